// Coefficient memory of one lane, four 2048x9 blocks, one per byte and its parity bit
module lane_coef (
  input  logic        clk,
  input  logic [10:0] sched_addr,
  input  logic        host_write,
  input  logic        host_read,
  input  logic [10:0] host_addr,
  input  logic [31:0] host_wdata,
  input  logic [3:0]  host_wparity,
  output logic [35:0] word        // two cycles after its address
);

  logic [10:0] read_addr;
  logic [35:0] block_data;

  // The host port only reads while the tile is halted, so it simply takes the
  // read address over.
  assign read_addr = host_read ? host_addr : sched_addr;

  // Each block holds one byte of every word with its even parity bit, so the
  // word needs no block select. The parity comes registered from the tile,
  // because synthesis shares one parity tree between every lane of a tile,
  // and a tree placed by one lane reached the far end of the band too late. A read and a write never meet on one word,
  // because the tile reads only while running and the host writes only while
  // it is halted, so the collision bypass is left out.
  for (genvar b = 0; b < 4; b++) begin : g_block
    (* no_rw_check *)
    logic [8:0] memory [2048];
    logic [8:0] data;

    // configuration clears every block, and zero words have good parity
    initial begin
      for (int i = 0; i < 2048; i++) memory[i] = '0;
    end

    always_ff @(posedge clk) begin
      if (host_write) memory[host_addr] <= {host_wparity[b], host_wdata[8*b +: 8]};
      data <= memory[read_addr];
    end

    assign block_data[8*b +: 8] = data[7:0];
    assign block_data[32 + b]   = data[8];
  end

  always_ff @(posedge clk) begin
    word <= block_data;
  end

endmodule
