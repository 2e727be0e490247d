// Coefficient memory of one lane, four 512x36 blocks with byte parity
module lane_coef (
  input  logic        clk,
  input  logic [10:0] sched_addr,
  input  logic        host_write,
  input  logic        host_read,
  input  logic [10:0] host_addr,
  input  logic [31:0] host_wdata,
  output logic [35:0] word        // two cycles after its address
);

  logic [35:0] write_word;
  logic [10:0] read_addr;
  logic [35:0] block_data [4];

  // parity per byte
  assign write_word = {^host_wdata[31:24], ^host_wdata[23:16], ^host_wdata[15:8], ^host_wdata[7:0],
                       host_wdata};

  // The host port only reads while the tile is halted, so it simply takes the
  // read address over.
  assign read_addr = host_read ? host_addr : sched_addr;

  // A read and a write never meet on one word, because the tile reads only
  // while running and the host writes only while it is halted. Dropping the
  // collision check saves the bypass logic that yosys would otherwise add.
  for (genvar b = 0; b < 4; b++) begin : g_block
    (* no_rw_check *)
    logic [35:0] memory [512];
    logic [35:0] data;

    // configuration clears every block, and zero words have good parity
    initial begin
      for (int i = 0; i < 512; i++) memory[i] = '0;
    end

    always_ff @(posedge clk) begin
      if (host_write && host_addr[10:9] == 2'(b)) memory[host_addr[8:0]] <= write_word;
    end

    // An unaddressed block resets its output register, so the block select
    // below is a plain OR.
    always_ff @(posedge clk) begin
      if (read_addr[10:9] != 2'(b)) data <= '0;
      else                          data <= memory[read_addr[8:0]];
    end

    assign block_data[b] = data;
  end

  // block select
  always_ff @(posedge clk) begin
    word <= block_data[0] | block_data[1] | block_data[2] | block_data[3];
  end

endmodule
