// Asynchronous FIFO of the capture unit, with a registered memory read so
// that it can map to block RAM. It keeps the Gray pointers and the reset rules of
// async_fifo (either side's reset empties it, writes are refused until the
// write side has seen the read side leave reset) and adds the free count on
// the write side and the fill count on the read side, both conservative.
module capture_fifo #(
  parameter int WIDTH     = 16,
  parameter int ADDR_BITS = 6
) (
  input  logic                 clk_write,
  input  logic                 rst_write,
  input  logic                 write,
  input  logic [WIDTH-1:0]     write_data,
  output logic                 write_ready,
  output logic [ADDR_BITS:0]   write_free,
  output logic                 write_peer_up,
  input  logic                 clk_read,
  input  logic                 rst_read,
  input  logic                 read,
  output logic [WIDTH-1:0]     read_data,
  output logic                 read_valid,
  output logic [ADDR_BITS:0]   read_fill,
  output logic                 read_peer_up,
  output logic                 read_link_reset
);

  localparam int DEPTH = 1 << ADDR_BITS;

  function automatic logic [ADDR_BITS:0] to_gray(logic [ADDR_BITS:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [ADDR_BITS:0] to_binary(logic [ADDR_BITS:0] gray);
    logic [ADDR_BITS:0] value;
    value[ADDR_BITS] = gray[ADDR_BITS];
    for (int i = ADDR_BITS - 1; i >= 0; i--) value[i] = value[i+1] ^ gray[i];
    return value;
  endfunction

  // link resets
  logic write_link_rst;
  logic read_link_rst;

  reset_sync write_link (.clk(clk_write), .rst_async(rst_write | rst_read), .rst(write_link_rst));
  reset_sync read_link  (.clk(clk_read),  .rst_async(rst_write | rst_read), .rst(read_link_rst));

  assign read_link_reset = read_link_rst;

  logic [WIDTH-1:0] memory [DEPTH];

  // write side
  logic [ADDR_BITS:0]      write_bin;
  logic [ADDR_BITS:0]      write_gray;
  logic [ADDR_BITS:0]      read_gray;
  logic [1:0][ADDR_BITS:0] read_gray_sync;
  logic [ADDR_BITS:0]      read_seen;
  logic                    write_up;
  logic                    read_up;
  logic [1:0]              read_up_sync;
  logic [1:0]              write_up_sync;

  assign write_free    = (ADDR_BITS+1)'(DEPTH) - (write_bin - read_seen);
  assign write_peer_up = read_up_sync[1];
  assign write_ready   = write_peer_up && write_free != 0;

  always_ff @(posedge clk_write or posedge write_link_rst) begin
    if (write_link_rst) begin
      write_up       <= 1'b0;
      write_bin      <= '0;
      write_gray     <= '0;
      read_gray_sync <= '0;
      read_seen      <= '0;
      read_up_sync   <= '0;
    end else begin
      write_up       <= 1'b1;
      read_gray_sync <= {read_gray_sync[0], read_gray};
      read_seen      <= to_binary(read_gray_sync[1]);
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
  logic [ADDR_BITS:0]      read_bin_plus;
  logic [ADDR_BITS:0]      read_next;
  logic [1:0][ADDR_BITS:0] write_gray_sync;
  logic [ADDR_BITS:0]      write_seen;

  assign read_fill    = write_seen - read_bin;
  assign read_valid   = write_seen != read_bin;
  assign read_next    = read && read_valid ? read_bin_plus : read_bin;
  assign read_peer_up = write_up_sync[1];

  always_ff @(posedge clk_read or posedge read_link_rst) begin
    if (read_link_rst) begin
      read_up         <= 1'b0;
      read_bin        <= '0;
      read_bin_plus   <= 1;
      read_gray       <= '0;
      write_gray_sync <= '0;
      write_seen      <= '0;
      write_up_sync   <= '0;
    end else begin
      read_up         <= 1'b1;
      write_gray_sync <= {write_gray_sync[0], write_gray};
      write_seen      <= to_binary(write_gray_sync[1]);
      write_up_sync   <= {write_up_sync[0], write_up};
      read_bin        <= read_next;
      read_bin_plus   <= read_next + 1'b1;
      read_gray       <= to_gray(read_next);
    end
  end

  // The head word is read again every cycle. A word is counted in read_fill
  // only three read cycles after its write, so the registered copy is never
  // taken while that address is being written.
  always_ff @(posedge clk_read) read_data <= memory[read_next[ADDR_BITS-1:0]];

endmodule
