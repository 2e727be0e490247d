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

bind bus_crossing crossing_boundary_probe u_boundary_probe (.clk_src, .dst_up_sync, .start, .src_req, .src_rsp);
bind posted_crossing crossing_boundary_probe u_boundary_probe (.clk_src, .dst_up_sync, .start, .src_req, .src_rsp);
bind async_fifo fifo_boundary_probe u_boundary_probe (.clk_write, .read_up_sync, .write, .write_ready);
bind capture_fifo fifo_boundary_probe u_boundary_probe (.clk_write, .read_up_sync, .write, .write_ready);
bind lunette_top reset_request_driver u_reset_request_driver (.clk_sys);
bind lunette_top encoder_probe u_encoder_probe (.clk_sol, .tb_sol, .enc_a, .enc_b, .enc_z);
bind sdram_model sdram_refresh_probe u_refresh_probe (.refreshes);
