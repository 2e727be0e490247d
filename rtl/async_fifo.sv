// Asynchronous FIFO with Gray-coded pointers and first-word fall-through.
// Both sides are reset by either domain's reset, so a reset of one side
// empties the whole FIFO and no stale word is replayed. The write side
// refuses writes until it has seen the read side leave reset.
module async_fifo #(
  parameter int WIDTH     = 10,
  parameter int ADDR_BITS = 4
) (
  input  logic             clk_write,
  input  logic             rst_write,
  input  logic             write,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_ready,
  input  logic             clk_read,
  input  logic             rst_read,
  input  logic             read,
  output logic [WIDTH-1:0] read_data,
  output logic             read_valid
);

  localparam int DEPTH = 1 << ADDR_BITS;

  function automatic logic [ADDR_BITS:0] to_gray(logic [ADDR_BITS:0] value);
    return value ^ (value >> 1);
  endfunction

  // link resets
  logic write_link_rst;
  logic read_link_rst;

  reset_sync write_link (.clk(clk_write), .rst_async(rst_write | rst_read), .rst(write_link_rst));
  reset_sync read_link  (.clk(clk_read),  .rst_async(rst_write | rst_read), .rst(read_link_rst));

  logic [WIDTH-1:0] memory [DEPTH];

  // write side
  logic [ADDR_BITS:0]      write_bin;
  logic [ADDR_BITS:0]      write_gray;
  logic [ADDR_BITS:0]      read_gray;
  logic [1:0][ADDR_BITS:0] read_gray_sync;
  logic                    read_up;
  logic [1:0]              read_up_sync;
  logic                    full;

  assign full        = write_gray == {~read_gray_sync[1][ADDR_BITS:ADDR_BITS-1], read_gray_sync[1][ADDR_BITS-2:0]};
  assign write_ready = read_up_sync[1] && !full;

  always_ff @(posedge clk_write or posedge write_link_rst) begin
    if (write_link_rst) begin
      write_bin      <= '0;
      write_gray     <= '0;
      read_gray_sync <= '0;
      read_up_sync   <= '0;
    end else begin
      read_gray_sync <= {read_gray_sync[0], read_gray};
      read_up_sync   <= {read_up_sync[0], read_up};
      if (write && write_ready) begin
        write_bin  <= write_bin + 1'b1;
        write_gray <= to_gray(write_bin + 1'b1);
      end
    end
  end

  always_ff @(posedge clk_write) begin
    if (write && write_ready) memory[write_bin[ADDR_BITS-1:0]] <= write_data;
  end

  // read side
  logic [ADDR_BITS:0]      read_bin;
  logic [1:0][ADDR_BITS:0] write_gray_sync;

  assign read_valid = read_gray != write_gray_sync[1];
  assign read_data  = memory[read_bin[ADDR_BITS-1:0]];

  always_ff @(posedge clk_read or posedge read_link_rst) begin
    if (read_link_rst) begin
      read_up         <= 1'b0;
      read_bin        <= '0;
      read_gray       <= '0;
      write_gray_sync <= '0;
    end else begin
      read_up         <= 1'b1;
      write_gray_sync <= {write_gray_sync[0], write_gray};
      if (read && read_valid) begin
        read_bin  <= read_bin + 1'b1;
        read_gray <= to_gray(read_bin + 1'b1);
      end
    end
  end

endmodule
