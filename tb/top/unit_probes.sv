// Probes of the capture, encoder and reset scenarios, bound into the design
module encoder_probe (
  input logic       clk_sol,
  input logic [6:0] tb_sol,
  input logic       enc_a,
  input logic       enc_b,
  input logic       enc_z
);

  import "DPI-C" function void tb_encoder_cycle(input int cycle, input int lines);

  always @(posedge clk_sol) tb_encoder_cycle(int'(tb_sol), int'({enc_z, enc_b, enc_a}));

endmodule

module sdram_refresh_probe (
  input int unsigned refreshes
);

  import "DPI-C" function void tb_sdram_refreshes(input int count);

  always @(refreshes) tb_sdram_refreshes(int'(refreshes));

endmodule

// ACTIVE commands on the SDRAM pins, PRECHARGE ALL while a row is open (only
// a capture reset does that) and CKE sampled low while a row is open
module sdram_row_probe (
  input logic        sdram_clk,
  input logic        cke,
  input logic        cs_n,
  input logic        ras_n,
  input logic        cas_n,
  input logic        we_n,
  input logic [12:0] a
);

  import "DPI-C" function void tb_sdram_row(input int event_kind, input longint time_ps);

  bit row_open = 1'b0;

  always @(posedge sdram_clk) begin
    if (cke && !cs_n && {ras_n, cas_n, we_n} == 3'b011) begin
      row_open = 1'b1;
      tb_sdram_row(0, $time);
    end
    if (cke && !cs_n && {ras_n, cas_n, we_n} == 3'b010) begin
      if (a[10] && row_open) tb_sdram_row(1, $time);
      row_open = 1'b0;
    end
    if (!cke && row_open) begin
      tb_sdram_row(2, $time);
      row_open = 1'b0;
    end
  end

endmodule

// The first cycle in which the source side of a crossing sees its far side
// out of reset, with whether an access or a word was offered and taken then
module crossing_boundary_probe (
  input logic                  clk_src,
  input logic [1:0]            dst_up_sync,
  input logic                  start,
  input lunette_pkg::reg_req_t src_req,
  input lunette_pkg::reg_rsp_t src_rsp
);

  import "DPI-C" function void tb_boundary(input string where, input longint time_ps, input int offered,
                                           input int taken);

  logic was_up = 1'b0;

  always @(posedge clk_src) begin
    if (dst_up_sync[1] && !was_up)
      tb_boundary($sformatf("%m"), $time, int'(src_req.valid && !src_rsp.ready), int'(start));
    was_up <= dst_up_sync[1];
  end

endmodule

module fifo_boundary_probe (
  input logic       clk_write,
  input logic [1:0] read_up_sync,
  input logic       write,
  input logic       write_ready
);

  import "DPI-C" function void tb_boundary(input string where, input longint time_ps, input int offered,
                                           input int taken);

  logic was_up = 1'b0;

  always @(posedge clk_write) begin
    if (read_up_sync[1] && !was_up)
      tb_boundary($sformatf("%m"), $time, int'(write), int'(write && write_ready));
    was_up <= read_up_sync[1];
  end

endmodule

// A solver or capture domain reset request held from the bench at chosen
// clk_sys edges, the same request that a CONTROL write makes for 16 cycles
module reset_request_driver (
  input logic clk_sys
);

  import "DPI-C" function int tb_solver_reset_request(input longint time_ps);

  logic [1:0] request = 2'b00;

  always @(posedge clk_sys) request <= 2'(tb_solver_reset_request($time));

  always @(request[0])
    if (request[0]) force lunette_top.reset_sol_request = 1'b1;
    else            release lunette_top.reset_sol_request;

  always @(request[1])
    if (request[1]) force lunette_top.reset_mem_request = 1'b1;
    else            release lunette_top.reset_mem_request;

endmodule

// The code FIFO made to refuse the steps that the bench chooses, so that
// capture loses them
module capture_refusal_driver (
  input logic clk_sol
);

  import "DPI-C" function int tb_capture_refuse(input longint time_ps);

  logic refuse = 1'b0;

  always @(posedge clk_sol) refuse <= tb_capture_refuse($time) != 0;

  always @(refuse)
    if (refuse) force lunette_top.u_capture.u_core.code_write_ready = 1'b0;
    else        release lunette_top.u_capture.u_core.code_write_ready;

endmodule

// Domain reset requests at their synchronizers, the resets they give and
// PLL1's lock, every change with its time
module reset_edge_probe (
  input logic reset_sol_request,
  input logic reset_mem_request,
  input logic reset_net_request,
  input logic reset_rx_request,
  input logic rst_sol,
  input logic rst_mem,
  input logic rst_net_sys,
  input logic rst_rx,
  input logic pll1_locked
);

  import "DPI-C" function void tb_reset_edge(input int signal, input int level, input longint time_ps);

  always @(reset_sol_request) tb_reset_edge(0, int'(reset_sol_request), $time);
  always @(reset_mem_request) tb_reset_edge(1, int'(reset_mem_request), $time);
  always @(reset_net_request) tb_reset_edge(2, int'(reset_net_request), $time);
  always @(reset_rx_request)  tb_reset_edge(3, int'(reset_rx_request), $time);
  always @(rst_sol)           tb_reset_edge(4, int'(rst_sol), $time);
  always @(rst_mem)           tb_reset_edge(5, int'(rst_mem), $time);
  always @(rst_net_sys)       tb_reset_edge(6, int'(rst_net_sys), $time);
  always @(rst_rx)            tb_reset_edge(7, int'(rst_rx), $time);
  always @(pll1_locked)       tb_reset_edge(8, int'(pll1_locked), $time);

endmodule

// PLL1's lock output held low over spans of time that the bench chooses. Our
// PLL model loses lock only with its reference, which both PLLs share, so
// this is the only way to drop PLL1 alone. Its clocks run on meanwhile. The
// bench asks for a span at least a microsecond ahead, the longest wait here.
// The lock returns when the model next sets it, up to a reference period
// after the release, so the bench takes its time from the probe above.
module pll_lock_driver;

  import "DPI-C" function longint tb_pll1_lock_change(input longint time_ps);
  import "DPI-C" function int tb_pll1_unlocked(input longint time_ps);

  bit unlocked = 1'b0;

  initial forever begin
    longint next;
    next = tb_pll1_lock_change($time);
    #(next - $time);
    unlocked = tb_pll1_unlocked($time) != 0;
  end

  always @(unlocked)
    if (unlocked) force clocks.pll1_locked = 1'b0;
    else          release clocks.pll1_locked;

endmodule

bind bus_crossing crossing_boundary_probe u_boundary_probe (.clk_src, .dst_up_sync, .start, .src_req, .src_rsp);
bind posted_crossing crossing_boundary_probe u_boundary_probe (.clk_src, .dst_up_sync, .start, .src_req, .src_rsp);
bind async_fifo fifo_boundary_probe u_boundary_probe (.clk_write, .read_up_sync, .write, .write_ready);
bind capture_fifo fifo_boundary_probe u_boundary_probe (.clk_write, .read_up_sync, .write, .write_ready);
bind lunette_top reset_request_driver u_reset_request_driver (.clk_sys);
bind lunette_top capture_refusal_driver u_capture_refusal_driver (.clk_sol);
bind lunette_top encoder_probe u_encoder_probe (.clk_sol, .tb_sol, .enc_a, .enc_b, .enc_z);
bind sdram_model sdram_refresh_probe u_refresh_probe (.refreshes);
bind sdram_model sdram_row_probe u_row_probe (.sdram_clk, .cke, .cs_n, .ras_n, .cas_n, .we_n, .a);
bind lunette_top reset_edge_probe u_reset_edge_probe (.reset_sol_request, .reset_mem_request, .reset_net_request,
                                                      .reset_rx_request, .rst_sol, .rst_mem, .rst_net_sys, .rst_rx,
                                                      .pll1_locked);
bind clocks pll_lock_driver u_pll_lock_driver ();
