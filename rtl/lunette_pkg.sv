// Shared sizes, schedule offsets and bus types
package lunette_pkg;

  // tile sizes, 13 lanes for 22 states
  localparam int LANES      = 13;
  localparam int C_MAX      = 30;
  localparam int ROWS       = 2 * LANES;
  localparam int INPUTS     = 8;
  localparam int LP         = 14;
  localparam int GROUPS     = 4;
  localparam int LEGS       = 12;
  localparam int LIVE_COUNT = 16;
  localparam int CHANNELS   = 16;

  // cycles per step
  localparam int STEP_SYS = 125;
  localparam int STEP_SOL = 75;
  localparam int STEP_DAC = 50;

  // clk_sol timebase offsets
  localparam int COUNT_VALID = 4;
  localparam int SOLVE_START = 7;
  localparam int OUT_START   = SOLVE_START + 2 * C_MAX + LP - STEP_SOL;
  localparam int OUT_BANK    = OUT_START + 15;
  // input rows and the other tile's export are read from the cycle after OUT_START
  localparam int INPUT_FETCH = OUT_START > COUNT_VALID ? OUT_START : COUNT_VALID;

  // clk_dac timebase offsets
  // The code bank is written (OUT_BANK + 1) * 40 / 3 ns into the step and is
  // captured at the first clk_dac edge 40 ns or more later, the cycle
  // ((OUT_BANK + 1) * 2 + 6) / 3 rounded up.
  localparam int DAC_CAPTURE   = ((OUT_BANK + 1) * 2 + 6 + 2) / 3;
  localparam int DAC_SYNC_FALL = DAC_CAPTURE + 1;
  localparam int DAC_SYNC_RISE = DAC_SYNC_FALL + 26;

  typedef struct packed {
    logic [6:0] n_up;
    logic [6:0] n_lo;
    logic [6:0] n_off;
    logic       up_end;
    logic       lo_end;
  } leg_count_t;

  // host register bus, clk_sys
  typedef struct packed {
    logic        valid;
    logic        write;
    logic [23:0] addr;
    logic [31:0] wdata;
  } bus_req_t;

  typedef struct packed {
    logic        ready;
    logic        error;
    logic [31:0] rdata;
  } bus_rsp_t;

  // Target of a bus address. The bus register stage decodes the request as it
  // takes it, so the system registers start from flip-flops.
  localparam logic [19:0] FENCE_OFFSET = 20'h00058;

  typedef struct packed {
    logic to_local;
    logic to_sol;
    logic to_mem;
    logic to_fence;
  } bus_decode_t;

  function automatic bus_decode_t decode_bus(logic [23:0] addr, logic write);
    bus_decode_t target;
    logic        aligned;
    aligned         = addr[1:0] == 2'b00;
    target.to_local = aligned && addr[23:20] == 4'd0;
    target.to_sol   = aligned && addr[23:20] != 4'd0 && addr[23:20] <= 4'd3;
    target.to_mem   = aligned && addr[23:20] == 4'd4;
    target.to_fence = target.to_local && addr[19:0] == FENCE_OFFSET && !write;
    return target;
  endfunction

  // region port, clk_sol or clk_mem side of a crossing
  typedef struct packed {
    logic        valid;
    logic        write;
    logic [19:0] addr;
    logic [31:0] wdata;
  } reg_req_t;

  typedef struct packed {
    logic        ready;
    logic        error;
    logic [31:0] rdata;
  } reg_rsp_t;

  localparam logic [31:0] ONE_F32 = 32'h3F80_0000;

endpackage
