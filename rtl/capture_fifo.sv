// Asynchronous FIFO of the capture unit. It keeps the Gray pointers and the
// reset rules of async_fifo (either side's reset empties it, writes are
// refused until the write side has seen the read side leave reset) and adds a
// conservative free count on the write side. The read side fetches words from
// distributed RAM, or from an EBR read through its output register, into a
// short queue that the reader sees.
module capture_fifo #(
  parameter int WIDTH     = 16,
  parameter int ADDR_BITS = 6,
  parameter bit BLOCK_RAM = 1'b0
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

  // write side
  logic [ADDR_BITS:0]      write_bin;
  logic [ADDR_BITS:0]      write_gray;
  logic [ADDR_BITS:0]      read_gray;
  logic [1:0][ADDR_BITS:0] read_gray_sync;
  logic [ADDR_BITS:0]      write_gray_ahead;
  logic [ADDR_BITS:0]      read_seen;
  logic [ADDR_BITS:0]      full_gray;
  logic                    write_room;
  logic                    write_take;
  logic                    write_up;
  logic                    read_up;
  logic [1:0]              read_up_sync;
  logic [1:0]              write_up_sync;

  assign write_free    = (ADDR_BITS+1)'(DEPTH) - (write_bin - read_seen);
  assign write_peer_up = read_up_sync[1];
  assign write_ready   = write_peer_up && write_room;
  assign write_take    = write && write_ready;

  // The room flag is a register, so the block RAM's write enable is a single
  // gate after flip-flops. It compares the next cycle's write pointer in Gray
  // code with the synchronized read pointer one lap on, whose two top Gray
  // bits are those of the read pointer inverted, and so it is low exactly
  // when the next cycle's free count is zero. The peer flag is ANDed in
  // afterwards, because its next value would come from the first
  // synchronizer stage.
  assign full_gray = read_gray_sync[1] ^ {2'b11, (ADDR_BITS-1)'(0)};

  always_ff @(posedge clk_write or posedge write_link_rst) begin
    if (write_link_rst) begin
      write_up         <= 1'b0;
      write_bin        <= '0;
      write_gray       <= '0;
      write_gray_ahead <= to_gray(1);
      read_gray_sync   <= '0;
      read_seen        <= '0;
      read_up_sync     <= '0;
      write_room       <= 1'b1;
    end else begin
      write_up       <= 1'b1;
      read_gray_sync <= {read_gray_sync[0], read_gray};
      read_seen      <= to_binary(read_gray_sync[1]);
      read_up_sync   <= {read_up_sync[0], read_up};
      write_room     <= write_take ? write_gray_ahead != full_gray : write_gray != full_gray;
      if (write_take) begin
        write_bin        <= write_bin + 1'b1;
        write_gray       <= write_gray_ahead;
        write_gray_ahead <= to_gray(write_bin + (ADDR_BITS+1)'(2));
      end
    end
  end


  // read side
  // Words are fetched into a four-entry queue, and the reader sees only the
  // queue, so its valid and data leave flip-flops and its read never reaches
  // the memory address. A word is freed to the writer when it is fetched.
  logic [ADDR_BITS:0]      fetch_bin;
  logic [1:0][ADDR_BITS:0] write_gray_sync;
  logic [ADDR_BITS:0]      read_gray_ahead;
  logic                    waiting;
  logic                    issue;
  logic                    arrive;
  logic [WIDTH-1:0]        fetch_data;
  logic [3:0][WIDTH-1:0]   entry_data;
  logic [3:0][WIDTH-1:0]   shifted;
  logic [2:0]              count;
  logic [2:0]              reserved;
  logic                    pop;
  logic [2:0]              kept;

  // reserved counts the queue's words and those in flight, at most four
  assign read_valid   = count != 0;
  assign read_data    = entry_data[0];
  assign read_peer_up = write_up_sync[1];
  assign pop          = read && read_valid;
  assign kept         = count - 3'(pop);
  assign issue        = waiting && !reserved[2];

  always_ff @(posedge clk_read or posedge read_link_rst) begin
    if (read_link_rst) begin
      read_up         <= 1'b0;
      fetch_bin       <= '0;
      read_gray       <= '0;
      read_gray_ahead <= to_gray(1);
      write_gray_sync <= '0;
      waiting         <= 1'b0;
      write_up_sync   <= '0;
      count           <= '0;
      reserved        <= '0;
    end else begin
      read_up         <= 1'b1;
      write_gray_sync <= {write_gray_sync[0], write_gray};
      write_up_sync   <= {write_up_sync[0], write_up};

      // A word waits while the fetch pointer is behind the synchronized
      // write pointer. Both Gray compares are made for the next cycle's
      // pointer and registered, so the issue decision is a single gate.
      waiting <= issue ? read_gray_ahead != write_gray_sync[1] : read_gray != write_gray_sync[1];
      if (issue) begin
        fetch_bin       <= fetch_bin + 1'b1;
        read_gray       <= read_gray_ahead;
        read_gray_ahead <= to_gray(fetch_bin + (ADDR_BITS+1)'(2));
      end
      count <= kept + 3'(arrive);
      if (issue && !pop)      reserved <= reserved + 1'b1;
      else if (!issue && pop) reserved <= reserved - 1'b1;
    end
  end

  // Each entry takes its word for either case of the pop, and the pop, which
  // comes late from the reader, picks between them last. A word arrives only
  // into a queue of three or fewer.
  assign shifted = {entry_data[3], entry_data[3:1]};

  always_ff @(posedge clk_read) begin
    for (int i = 0; i < 4; i++) begin
      if (pop)                           entry_data[i] <= arrive && count == 3'(i + 1) ? fetch_data : shifted[i];
      else if (arrive && count == 3'(i)) entry_data[i] <= fetch_data;
    end
  end

  if (BLOCK_RAM) begin : g_block
    // The EBR is read through its output register, two cycles after the
    // address, because its bare clock-to-output takes most of a clk_sys
    // cycle. A word is counted three read cycles after its write and is
    // never written again before it is fetched, so a fetch never meets a
    // write of its word.
    // The 36-bit port holds four 8-bit lanes, so a word of up to 32 bits
    // takes one EBR, and a FIFO of up to 512 words takes its low addresses.
    logic [1:0]  flight;
    logic        write_enable;
    logic [31:0] write_padded;
    logic [35:0] write_word;
    logic [8:0]  write_address;
    logic [8:0]  fetch_address;
    // the ninth bit of every lane, and the lanes above WIDTH, are left unread
    /* verilator lint_off UNUSEDSIGNAL */
    logic [35:0] read_word;
    logic [31:0] fetch_word;
    /* verilator lint_on UNUSEDSIGNAL */

    if (WIDTH > 32 || ADDR_BITS > 9) begin : g_too_large
      $error("capture_fifo: the block RAM form holds at most 512 words of 32 bits");
    end

    assign write_padded  = 32'(write_data);
    assign write_address = 9'(write_bin[ADDR_BITS-1:0]);
    assign fetch_address = 9'(fetch_bin[ADDR_BITS-1:0]);
    assign fetch_data    = fetch_word[WIDTH-1:0];

    always_ff @(posedge clk_read or posedge read_link_rst) begin
      if (read_link_rst) flight <= '0;
      else               flight <= {flight[0], issue};
    end

    assign arrive       = flight[1];
    assign write_enable = write && write_ready;

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      assign write_word[9 * lane +: 9] = {1'b0, write_padded[8 * lane +: 8]};
      assign fetch_word[8 * lane +: 8] = read_word[9 * lane +: 8];
    end

    // the 36-bit ports take their word address on ADW8 to ADW0 and ADR13 to ADR5
    PDPW16KD #(
      .DATA_WIDTH_W(36), .DATA_WIDTH_R(36), .REGMODE("OUTREG"), .RESETMODE("SYNC"),
      .CSDECODE_W("0b000"), .CSDECODE_R("0b000"), .GSR("DISABLED")
    ) u_ebr (
      .CLKW(clk_write), .CEW(1'b1), .CSW0(1'b0), .CSW1(1'b0), .CSW2(1'b0),
      .BE0(write_enable), .BE1(write_enable), .BE2(write_enable), .BE3(write_enable),
      .ADW0(write_address[0]), .ADW1(write_address[1]), .ADW2(write_address[2]), .ADW3(write_address[3]),
      .ADW4(write_address[4]), .ADW5(write_address[5]), .ADW6(write_address[6]), .ADW7(write_address[7]),
      .ADW8(write_address[8]),
      .DI0(write_word[0]), .DI1(write_word[1]), .DI2(write_word[2]), .DI3(write_word[3]),
      .DI4(write_word[4]), .DI5(write_word[5]), .DI6(write_word[6]), .DI7(write_word[7]),
      .DI8(write_word[8]), .DI9(write_word[9]), .DI10(write_word[10]), .DI11(write_word[11]),
      .DI12(write_word[12]), .DI13(write_word[13]), .DI14(write_word[14]), .DI15(write_word[15]),
      .DI16(write_word[16]), .DI17(write_word[17]), .DI18(write_word[18]), .DI19(write_word[19]),
      .DI20(write_word[20]), .DI21(write_word[21]), .DI22(write_word[22]), .DI23(write_word[23]),
      .DI24(write_word[24]), .DI25(write_word[25]), .DI26(write_word[26]), .DI27(write_word[27]),
      .DI28(write_word[28]), .DI29(write_word[29]), .DI30(write_word[30]), .DI31(write_word[31]),
      .DI32(write_word[32]), .DI33(write_word[33]), .DI34(write_word[34]), .DI35(write_word[35]),
      .CLKR(clk_read), .CER(1'b1), .OCER(1'b1), .RST(1'b0), .CSR0(1'b0), .CSR1(1'b0), .CSR2(1'b0),
      .ADR0(1'b0), .ADR1(1'b0), .ADR2(1'b0), .ADR3(1'b0), .ADR4(1'b0), .ADR5(fetch_address[0]),
      .ADR6(fetch_address[1]), .ADR7(fetch_address[2]), .ADR8(fetch_address[3]), .ADR9(fetch_address[4]),
      .ADR10(fetch_address[5]), .ADR11(fetch_address[6]), .ADR12(fetch_address[7]), .ADR13(fetch_address[8]),
      .DO0(read_word[0]), .DO1(read_word[1]), .DO2(read_word[2]), .DO3(read_word[3]),
      .DO4(read_word[4]), .DO5(read_word[5]), .DO6(read_word[6]), .DO7(read_word[7]),
      .DO8(read_word[8]), .DO9(read_word[9]), .DO10(read_word[10]), .DO11(read_word[11]),
      .DO12(read_word[12]), .DO13(read_word[13]), .DO14(read_word[14]), .DO15(read_word[15]),
      .DO16(read_word[16]), .DO17(read_word[17]), .DO18(read_word[18]), .DO19(read_word[19]),
      .DO20(read_word[20]), .DO21(read_word[21]), .DO22(read_word[22]), .DO23(read_word[23]),
      .DO24(read_word[24]), .DO25(read_word[25]), .DO26(read_word[26]), .DO27(read_word[27]),
      .DO28(read_word[28]), .DO29(read_word[29]), .DO30(read_word[30]), .DO31(read_word[31]),
      .DO32(read_word[32]), .DO33(read_word[33]), .DO34(read_word[34]), .DO35(read_word[35])
    );
  end else begin : g_distributed
    logic [WIDTH-1:0] memory [DEPTH];

    always_ff @(posedge clk_write) begin
      if (write && write_ready) memory[write_bin[ADDR_BITS-1:0]] <= write_data;
    end

    assign arrive     = issue;
    assign fetch_data = memory[fetch_bin[ADDR_BITS-1:0]];
  end

endmodule
