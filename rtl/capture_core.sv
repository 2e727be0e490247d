// Capture unit without its SDRAM pin registers, for out-of-context timing
module capture_core #(
  parameter int REFRESH_INTERVAL = 750,
  parameter int INIT_CYCLES      = 20_000,
  parameter int RING_STEPS       = 1_000_000,
  parameter int READOUT_ROOM     = 24
) (
  input  logic                  clk_sol,
  input  logic                  rst_sol,
  input  logic [15:0][15:0]     codes,
  input  logic                  codes_valid,
  input  logic                  trip_sol,
  input  logic                  clk_mem,
  input  logic                  rst_mem,
  input  lunette_pkg::reg_req_t reg_req,
  output lunette_pkg::reg_rsp_t reg_rsp,
  output logic                  cke, cs_n, ras_n, cas_n, we_n,
  output logic [1:0]            ba,
  output logic [12:0]           a,
  output logic [1:0]            dqm,
  output logic [15:0]           dq_out,
  output logic                  dq_oe,
  input  logic [15:0]           dq_in,
  input  logic                  clk_sys,
  input  logic                  rst_sys_side,
  input  logic                  readout_req_valid,
  input  logic [14:0]           readout_req_packet,
  output logic                  readout_req_ready,
  output logic                  readout_word_valid,
  output logic [31:0]           readout_word,
  input  logic                  readout_word_ready,
  output logic                  readout_available
);

  // code FIFO, four steps in a block RAM, and the buffer beside the ring
  logic        code_write;
  logic [19:0] code_write_data;
  logic        code_write_ready;
  logic [6:0]  code_free;
  logic        code_read;
  logic [19:0] code_head;
  logic [6:0]  code_fill;
  logic        fifo_valid;
  logic [19:0] fifo_data;
  logic        fifo_read;
  logic        fifo_reset;

  capture_codes u_codes (
    .clk(clk_sol), .rst(rst_sol), .codes, .codes_valid, .trip(trip_sol),
    .fifo_ready(code_write_ready), .fifo_free(code_free),
    .fifo_write(code_write), .fifo_data(code_write_data)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  capture_fifo #(.WIDTH(20), .ADDR_BITS(6), .BLOCK_RAM(1'b1)) u_code_fifo (
    .clk_write(clk_sol), .rst_write(rst_sol), .write(code_write), .write_data(code_write_data),
    .write_ready(code_write_ready), .write_free(code_free), .write_peer_up(),
    .clk_read(clk_mem), .rst_read(rst_mem), .read(fifo_read), .read_data(fifo_data),
    .read_valid(fifo_valid), .read_peer_up(), .read_link_reset(fifo_reset)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Either side's reset empties the code FIFO, and the buffer with it, so the
  // ring never sees part of a step ahead of whole ones.
  capture_prefetch #(.WIDTH(20)) u_code_buffer (
    .clk(clk_mem), .rst(fifo_reset), .source_valid(fifo_valid), .source_data(fifo_data),
    .source_read(fifo_read), .fill(code_fill), .head(code_head), .read(code_read)
  );

  // ring and triggers
  logic        initialized;
  logic        code_take;
  logic        code_drop;
  logic        write_active;
  logic        write_request;
  logic [19:0] write_step;
  logic        write_mark;
  logic        mark_last;

  assign code_read = code_take || code_drop;

  capture_ring #(.RING_STEPS(RING_STEPS)) u_ring (
    .clk(clk_mem), .rst(rst_mem), .reg_req, .reg_rsp, .initialized,
    .code_fill, .code_head, .code_drop,
    .code_take, .mark_last, .write_active, .write_request, .write_step, .write_mark
  );

  // readout requests and FIFO
  logic        read_start;
  logic [14:0] read_packet;
  logic        read_abort;
  logic        readout_write;
  logic [31:0] readout_data;
  logic [9:0]  readout_free;
  logic        readout_fifo_valid;
  logic [31:0] readout_fifo_data;
  logic        readout_fifo_read;
  logic        readout_peer_up;

  logic        word_valid;
  logic [31:0] word;
  logic        word_ready;

  // transport to the readout FIFO, below
  logic [1:0]       readout_write_near;
  logic [1:0][31:0] readout_data_near;
  logic             room_far;
  logic             read_room;

  capture_readout u_readout (
    .clk_sys, .rst_sys(rst_sys_side),
    .request_valid(readout_req_valid), .request_packet(readout_req_packet),
    .request_ready(readout_req_ready),
    .word_valid, .word, .word_ready,
    .available(readout_available),
    .fifo_valid(readout_fifo_valid), .fifo_data(readout_fifo_data), .fifo_read(readout_fifo_read),
    .fifo_peer_up(readout_peer_up),
    .clk_mem, .rst_mem, .initialized, .read_start, .read_packet, .read_abort
  );

  // The FIFO's read handshake stays beside it, and the words leave for the
  // bridge from a register slice. Words still in the slice when the capture
  // side goes away are dropped, as in the bridge's own slice.
  stream_register #(.WIDTH(32)) u_word_output (
    .clk(clk_sys), .rst(rst_sys_side), .clear(!readout_available),
    .in_valid(word_valid), .in_data(word), .in_ready(word_ready),
    .out_valid(readout_word_valid), .out_data(readout_word), .out_ready(readout_word_ready)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  capture_fifo #(.WIDTH(32), .ADDR_BITS(9), .BLOCK_RAM(1'b1)) u_readout_fifo (
    .clk_write(clk_mem), .rst_write(rst_mem), .write(readout_write_near[1]), .write_data(readout_data_near[1]),
    .write_ready(), .write_free(readout_free), .write_peer_up(),
    .clk_read(clk_sys), .rst_read(rst_sys_side), .read(readout_fifo_read), .read_data(readout_fifo_data),
    .read_valid(readout_fifo_valid), .read_peer_up(readout_peer_up), .read_link_reset()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // The readout FIFO's block RAM sits by the RGMII pins and the controller by
  // the SDRAM pins, so the words pass two clk_mem transport registers to the
  // FIFO, the room flag two back and the abort two on its way.
  //
  // The room flag counts a burst's last word 20 cycles after its READ, and
  // READs are at least 8 cycles apart, so when the flag lets a burst go the
  // two bursts before it can still be uncounted. That makes 12 words, and the
  // default of 24 leaves three bursts of margin.
  //
  // The controller sees an abort two cycles after this side, and words it
  // puts out in between must not reach the FIFO once its write side is out of
  // reset. So the first word register is cleared while the first abort
  // register is set and the second while the abort is, which drops every
  // word up to the cycle in which the controller stops. An abort lasts at
  // least three cycles, one more than that needs.
  logic [1:0] abort_near;

  always_ff @(posedge clk_mem or posedge rst_mem) begin
    if (rst_mem) begin
      abort_near         <= '1;
      readout_write_near <= '0;
      room_far           <= 1'b0;
      read_room          <= 1'b0;
    end else begin
      abort_near            <= {abort_near[0], read_abort};
      readout_write_near[0] <= readout_write && !abort_near[0];
      readout_write_near[1] <= readout_write_near[0] && !read_abort;
      room_far              <= readout_free >= 10'(READOUT_ROOM);
      read_room             <= room_far;
    end
  end

  always_ff @(posedge clk_mem) readout_data_near <= {readout_data_near[0], readout_data};

`ifndef SYNTHESIS
  always_ff @(posedge clk_mem) begin
    if (readout_write_near[1] && readout_free == '0)
      $error("capture_core: readout word arrived with the readout FIFO full");
  end
`endif

  // controller
  sdram_ctrl #(.REFRESH_INTERVAL(REFRESH_INTERVAL), .INIT_CYCLES(INIT_CYCLES)) u_ctrl (
    .clk(clk_mem), .rst(rst_mem), .initialized,
    .write_request, .write_step, .write_mark, .code_data(code_head[15:0]), .code_take, .write_active,
    .mark_last,
    .read_start, .read_packet, .read_room, .read_abort(abort_near[1]),
    .readout_write, .readout_data,
    .cke, .cs_n, .ras_n, .cas_n, .we_n, .ba, .a, .dqm, .dq_out, .dq_oe, .dq_in
  );

endmodule
