// Capture unit: the code bank of every step goes through the code FIFO into
// clk_mem, where the ring logic hands whole steps to the SDRAM controller at
// the ring position and watches for the trigger. Packet reads for the host go
// from the same controller through the readout FIFO to clk_sys. Every SDRAM
// pin, the data output enable included, has its register in the I/O cell.
module capture #(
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
  output logic                  sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n,
  output logic [1:0]            sdram_ba,
  output logic [12:0]           sdram_a,
  output logic [1:0]            sdram_dqm,
  inout  wire  [15:0]           sdram_dq,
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

  logic        cke, cs_n, ras_n, cas_n, we_n;
  logic [1:0]  ba;
  logic [12:0] a;
  logic [1:0]  dqm;
  logic [15:0] dq_out;
  logic        dq_oe;
  logic [15:0] dq_in;

  capture_core #(
    .REFRESH_INTERVAL(REFRESH_INTERVAL), .INIT_CYCLES(INIT_CYCLES), .RING_STEPS(RING_STEPS),
    .READOUT_ROOM(READOUT_ROOM)
  ) u_core (
    .clk_sol, .rst_sol, .codes, .codes_valid, .trip_sol,
    .clk_mem, .rst_mem, .reg_req, .reg_rsp,
    .cke, .cs_n, .ras_n, .cas_n, .we_n, .ba, .a, .dqm, .dq_out, .dq_oe, .dq_in,
    .clk_sys, .rst_sys_side, .readout_req_valid, .readout_req_packet, .readout_req_ready,
    .readout_word_valid, .readout_word, .readout_word_ready, .readout_available
  );

  capture_pins u_pins (
    .clk(clk_mem),
    .cke_d(cke), .cs_n_d(cs_n), .ras_n_d(ras_n), .cas_n_d(cas_n), .we_n_d(we_n),
    .ba_d(ba), .a_d(a), .dqm_d(dqm), .dq_out_d(dq_out), .dq_oe_d(dq_oe),
    .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n), .cas_n(sdram_cas_n), .we_n(sdram_we_n),
    .ba(sdram_ba), .a(sdram_a), .dqm(sdram_dqm), .dq(sdram_dq), .dq_in
  );

endmodule
