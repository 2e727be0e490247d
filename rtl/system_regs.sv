// Register bus decode and system registers in clk_sys. Accesses to regions 1
// to 3 go to the posted clk_sol crossing with the region on its own port,
// region 4 to the clk_mem crossing, every other region and every unaligned
// address ends with an error, and the system registers answer two cycles after
// valid. A read of POSTED_STATUS is the crossing's fence, and every other
// access waits until the posted writes ahead of it have run and is refused
// while a failed one has not been reported. PLL lock and domain reset status
// are synchronized here, and the trip and FAULT inputs come synchronized from
// the safety unit. A small state machine steps PLL0's TXC output, one eighth
// of a VCO period at a time, until it sits at the phase that TX_PHASE asks for.
module system_regs #(
  parameter logic [47:0] MAC_ADDRESS = 48'h02_4C_4E_54_00_01
) (
  input  logic                  clk,
  input  logic                  rst,
  input  lunette_pkg::bus_req_t    bus_req,
  input  lunette_pkg::bus_decode_t bus_decode,
  output lunette_pkg::bus_rsp_t    bus_rsp,
  output lunette_pkg::reg_req_t sol_req,
  output logic [1:0]            sol_region,
  output logic                  sol_fence,
  output logic [8:0]            sol_index,
  input  lunette_pkg::reg_rsp_t sol_rsp,
  input  logic                  sol_drained,
  input  logic                  sol_failed,
  output lunette_pkg::reg_req_t mem_req,
  input  lunette_pkg::reg_rsp_t mem_rsp,
  input  logic                  pll0_locked,
  input  logic                  pll1_locked,
  input  logic                  timebase_aligned,
  input  logic                  sol_in_reset,
  input  logic                  mem_in_reset,
  input  logic                  net_in_reset,
  input  logic                  trip,
  input  logic [9:0]            fault,
  input  logic [31:0]           step_count,
  output logic                  clear_trip,
  output logic                  commit,
  (* keep *) output logic       reset_sol,
  (* keep *) output logic       reset_mem,
  (* keep *) output logic       reset_net,
  (* keep *) output logic       reset_rx,
  output logic                  watchdog_enable,
  output logic                  txc_phase_step,
  output logic                  txc_phase_direction,

  // network status and health, all in clk_sys
  output logic [31:0]           ip_address,
  input  logic                  link_up,
  input  logic [1:0]            link_speed,
  input  logic                  phy_status_valid,
  input  logic                  phy_reset_released,
  input  logic [31:0]           frames_received,
  input  logic [31:0]           frames_dropped,
  input  logic [31:0]           frames_bad,
  input  logic [31:0]           frames_sent,
  input  logic [31:0]           epoch,
  input  logic [31:0]           requests_executed,
  input  logic [31:0]           rejected_stale,
  input  logic [31:0]           rejected_number,
  input  logic [31:0]           rejected_malformed,
  input  logic [31:0]           responses_cached
);

  localparam logic [31:0] ID_VALUE      = 32'h4C4E_5431;
  localparam logic [31:0] VERSION_VALUE = 32'h0002_0001;

  localparam logic [19:0] ID       = 20'h00000;
  localparam logic [19:0] VERSION  = 20'h00004;
  localparam logic [19:0] STATUS   = 20'h00008;
  localparam logic [19:0] FAULT    = 20'h0000C;
  localparam logic [19:0] CONTROL  = 20'h00010;
  localparam logic [19:0] WATCHDOG = 20'h00014;
  localparam logic [19:0] STEP     = 20'h00018;
  localparam logic [19:0] TX_PHASE = 20'h0001C;

  localparam logic [19:0] NET_STATUS         = 20'h00020;
  localparam logic [19:0] IP_ADDRESS         = 20'h00024;
  localparam logic [19:0] MAC_HIGH           = 20'h00028;
  localparam logic [19:0] MAC_LOW            = 20'h0002C;
  localparam logic [19:0] FRAMES_RECEIVED    = 20'h00030;
  localparam logic [19:0] FRAMES_DROPPED     = 20'h00034;
  localparam logic [19:0] FRAMES_BAD         = 20'h00038;
  localparam logic [19:0] FRAMES_SENT        = 20'h0003C;
  localparam logic [19:0] REQUESTS_EXECUTED  = 20'h00040;
  localparam logic [19:0] REJECTED_STALE     = 20'h00044;
  localparam logic [19:0] REJECTED_NUMBER    = 20'h00048;
  localparam logic [19:0] REJECTED_MALFORMED = 20'h0004C;
  localparam logic [19:0] RESPONSES_CACHED   = 20'h00050;
  localparam logic [19:0] EPOCH              = 20'h00054;
  localparam logic [19:0] POSTED_STATUS      = 20'h00058;

  localparam logic [31:0] IP_DEFAULT = 32'hC0A8_0A14;

  // TXC 12 eighths of a 750 MHz VCO period (2.0 ns) after the data change
  localparam logic [4:0] TXC_DEFAULT = 5'd12;
  localparam logic [4:0] TXC_LAST    = 5'd23;

  // status synchronizers
  logic [1:0][5:0] status_sync;
  logic [5:0]      status_async;

  assign status_async = {net_in_reset, mem_in_reset, sol_in_reset, timebase_aligned, pll1_locked, pll0_locked};

  always_ff @(posedge clk or posedge rst) begin
    if (rst) status_sync <= '0;
    else     status_sync <= {status_sync[0], status_async};
  end

  logic [31:0] status_value;

  assign status_value = {25'd0, status_sync[1][5:2], trip, status_sync[1][1:0]};

  // decode
  logic [19:0] offset;
  logic        to_local;
  logic        to_sol;
  logic        to_mem;
  logic        to_fence;

  assign offset   = bus_req.addr[19:0];
  assign to_local = bus_decode.to_local;
  assign to_sol   = bus_decode.to_sol;
  assign to_mem   = bus_decode.to_mem;
  assign to_fence = bus_decode.to_fence;

  if (POSTED_STATUS != lunette_pkg::FENCE_OFFSET) begin : g_fence_offset
    $error("POSTED_STATUS differs from the fence offset of the bus decode");
  end

  always_comb begin
    sol_req.valid = bus_req.valid && (to_sol || to_fence);
    sol_req.write = bus_req.write;
    sol_req.addr  = offset;
    sol_req.wdata = bus_req.wdata;
  end

  assign sol_region = bus_req.addr[21:20];
  assign sol_fence  = to_fence;

  // position of the access since the last fence, carried by posted writes
  always_ff @(posedge clk or posedge rst) begin
    if (rst)                                sol_index <= '0;
    else if (bus_req.valid && bus_rsp.ready) sol_index <= to_fence ? 9'd0 : sol_index + 9'd1;
  end

  // accesses outside the posted crossing wait for it to drain
  logic refused;
  assign refused = sol_drained && sol_failed;

  always_comb begin
    mem_req.valid = bus_req.valid && to_mem && sol_drained && !sol_failed;
    mem_req.write = bus_req.write;
    mem_req.addr  = offset;
    mem_req.wdata = bus_req.wdata;
  end

  // local response
  lunette_pkg::bus_rsp_t local_rsp;
  logic                  local_access;
  logic                  local_accept;
  logic [3:0]            hold_sol;
  logic [4:0]            sol_settling;
  logic [3:0]            hold_mem;
  logic [3:0]            hold_net;
  logic [2:0]            reset_request;
  logic                  control_blocked;
  logic                  control_refused;
  logic                  control_accepted;
  logic [4:0]            txc_setting;
  logic [4:0]            txc_present;

  // The local register is selected from flip-flops, decoded from the held
  // request in its first cycle, so a local access is answered one cycle later
  // than the others and the read multiplexer starts at a one-hot select. The
  // error of the access is decoded with it, and only the CONTROL refusal and
  // the posted crossing's flags are left for the cycle that answers.
  typedef struct packed {
    logic id, version, status, fault, control, watchdog, step, tx_phase;
    logic net_status, ip_address, mac_high, mac_low;
    logic frames_received, frames_dropped, frames_bad, frames_sent;
    logic requests_executed, rejected_stale, rejected_number, rejected_malformed;
    logic responses_cached, epoch;
  } local_select_t;

  local_select_t select;
  logic          local_error;
  logic          control_guarded;
  logic          local_wait;

  // The registers fill the words from ID to EPOCH, so the error decode looks
  // up the word index in constant masks instead of the selects, which keeps
  // it a short path.
  if ($bits(local_select_t) != int'(EPOCH) / 4 + 1) begin : g_register_range
    $error("the local registers do not fill the words from ID to EPOCH");
  end

  localparam logic [31:0] MAPPED_WORDS   = (32'd2 << EPOCH[6:2]) - 32'd1;
  localparam logic [31:0] WRITABLE_WORDS = 32'd1 << CONTROL[6:2] | 32'd1 << WATCHDOG[6:2]
                                           | 32'd1 << TX_PHASE[6:2] | 32'd1 << IP_ADDRESS[6:2];

  logic local_word;
  logic mapped;
  logic writable;
  logic control_word;
  logic tx_phase_word;

  assign local_word    = to_local && offset[19:7] == '0;
  assign mapped        = local_word && MAPPED_WORDS[offset[6:2]];
  assign writable      = local_word && WRITABLE_WORDS[offset[6:2]];
  assign control_word  = local_word && offset[6:2] == CONTROL[6:2];
  assign tx_phase_word = local_word && offset[6:2] == TX_PHASE[6:2];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      select          <= '0;
      local_error     <= 1'b0;
      control_guarded <= 1'b0;
      local_wait      <= 1'b0;
    end else begin
      select.id                 <= to_local && offset == ID;
      select.version            <= to_local && offset == VERSION;
      select.status             <= to_local && offset == STATUS;
      select.fault              <= to_local && offset == FAULT;
      select.control            <= to_local && offset == CONTROL;
      select.watchdog           <= to_local && offset == WATCHDOG;
      select.step               <= to_local && offset == STEP;
      select.tx_phase           <= to_local && offset == TX_PHASE;
      select.net_status         <= to_local && offset == NET_STATUS;
      select.ip_address         <= to_local && offset == IP_ADDRESS;
      select.mac_high           <= to_local && offset == MAC_HIGH;
      select.mac_low            <= to_local && offset == MAC_LOW;
      select.frames_received    <= to_local && offset == FRAMES_RECEIVED;
      select.frames_dropped     <= to_local && offset == FRAMES_DROPPED;
      select.frames_bad         <= to_local && offset == FRAMES_BAD;
      select.frames_sent        <= to_local && offset == FRAMES_SENT;
      select.requests_executed  <= to_local && offset == REQUESTS_EXECUTED;
      select.rejected_stale     <= to_local && offset == REJECTED_STALE;
      select.rejected_number    <= to_local && offset == REJECTED_NUMBER;
      select.rejected_malformed <= to_local && offset == REJECTED_MALFORMED;
      select.responses_cached   <= to_local && offset == RESPONSES_CACHED;
      select.epoch              <= to_local && offset == EPOCH;

      local_error     <= !mapped || bus_req.write && !writable
                         || bus_req.write && tx_phase_word && bus_req.wdata[4:0] > TXC_LAST;
      control_guarded <= control_word && bus_req.write && (bus_req.wdata[0] || bus_req.wdata[4]);
      local_wait      <= bus_req.valid && !bus_rsp.ready && !local_access && !to_sol && !to_fence;
    end
  end

  // The request is held until its response, so whether it waits here is
  // known a cycle ahead, and only valid is taken in the access cycle because
  // the bus stage drops it at once when the bridge is reset. local_accept
  // leaves out to_mem and is used only together with a select, which implies
  // region 0.
  assign local_access = bus_req.valid && local_wait && sol_drained && (!to_mem || refused);
  assign local_accept = bus_req.valid && local_wait && sol_drained && !sol_failed;

  // CONTROL write decision
  assign control_refused  = control_guarded && (control_blocked || status_sync[1][3]);
  assign control_accepted = local_accept && select.control && bus_req.write && !control_refused;

  // The solver hold and the settling count that refuse bits 0 and 4 are
  // decoded a cycle early from their next values into one flop, so a CONTROL
  // write sees exactly what the counters hold in its own cycle. The
  // synchronized reset status joins it directly, because its next value is
  // the first synchronizer flop, which must feed no logic.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) control_blocked <= 1'b0;
    else     control_blocked <= status_sync[1][3] || (control_accepted && bus_req.wdata[1])
                                || reset_request[0] || hold_sol > 4'd1 || sol_settling > 5'd1;
  end

  // Domain resets. An accepted write is registered first and the hold
  // counters load from that register a cycle later with one count less.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      reset_request <= '0;
      hold_sol      <= '0;
      hold_mem      <= '0;
      hold_net      <= '0;
    end else begin
      reset_request <= control_accepted ? bus_req.wdata[3:1] : 3'd0;

      if (reset_request[0])  hold_sol <= 4'd15;
      else if (hold_sol != 0) hold_sol <= hold_sol - 1'b1;
      if (reset_request[1])  hold_mem <= 4'd15;
      else if (hold_mem != 0) hold_mem <= hold_mem - 1'b1;
      if (reset_request[2])  hold_net <= 4'd15;
      else if (hold_net != 0) hold_net <= hold_net - 1'b1;
    end
  end

  // The reset outputs drive asynchronous inputs, so each one is a flop. An
  // OR of request and counter would glitch low when the counter steps
  // several bits or the request falls as the counter loads. reset_early takes
  // the next value of that OR, and the outputs copy it a cycle later, so each
  // reset rises in the second cycle after the write and lasts 16 cycles. The
  // copies keep the decode here and are moved beside their synchronizers
  // after placement (flow/reset_copies.py), one for each synchronizer.
  logic [2:0] reset_early;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      reset_early <= '0;
      reset_sol   <= 1'b0;
      reset_mem   <= 1'b0;
      reset_net   <= 1'b0;
      reset_rx    <= 1'b0;
    end else begin
      reset_early <= (control_accepted ? bus_req.wdata[3:1] : 3'd0) | reset_request
                     | {hold_net > 4'd1, hold_mem > 4'd1, hold_sol > 4'd1};
      reset_sol   <= reset_early[0];
      reset_mem   <= reset_early[1];
      reset_net   <= reset_early[2];
      reset_rx    <= reset_early[2];
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      local_rsp       <= '0;
      clear_trip      <= 1'b0;
      commit          <= 1'b0;
      sol_settling    <= '0;
      watchdog_enable <= 1'b1;
      ip_address      <= IP_DEFAULT;
      txc_setting     <= TXC_DEFAULT;
    end else begin
      local_rsp  <= '0;
      clear_trip <= control_accepted && bus_req.wdata[0];
      commit     <= control_accepted && bus_req.wdata[4];

      // The commit and clear crossings drop a pulse until each has seen
      // clk_sol leave reset, up to about 70 ns after the release, so bits 0
      // and 4 stay refused for 16 cycles (128 ns) after the release is seen.
      if (status_sync[1][3])     sol_settling <= 5'd16;
      else if (sol_settling != 0) sol_settling <= sol_settling - 1'b1;

      if (local_access) begin
        local_rsp.ready <= 1'b1;
        local_rsp.error <= refused || local_error || control_refused;
      end

      if (local_accept) begin
        unique case (1'b1)
          select.id:                 local_rsp.rdata <= ID_VALUE;
          select.version:            local_rsp.rdata <= VERSION_VALUE;
          select.status:             local_rsp.rdata <= status_value;
          select.fault:              local_rsp.rdata <= {22'd0, fault};
          select.step:               local_rsp.rdata <= step_count;
          select.watchdog:           local_rsp.rdata <= {31'd0, watchdog_enable};
          select.tx_phase:           local_rsp.rdata <= {19'd0, txc_present, 3'd0, txc_setting};
          select.net_status:         local_rsp.rdata <= {27'd0, phy_reset_released, phy_status_valid,
                                                        link_speed, link_up};
          select.ip_address:         local_rsp.rdata <= ip_address;
          select.mac_high:           local_rsp.rdata <= {16'd0, MAC_ADDRESS[47:32]};
          select.mac_low:            local_rsp.rdata <= MAC_ADDRESS[31:0];
          select.frames_received:    local_rsp.rdata <= frames_received;
          select.frames_dropped:     local_rsp.rdata <= frames_dropped;
          select.frames_bad:         local_rsp.rdata <= frames_bad;
          select.frames_sent:        local_rsp.rdata <= frames_sent;
          select.requests_executed:  local_rsp.rdata <= requests_executed;
          select.rejected_stale:     local_rsp.rdata <= rejected_stale;
          select.rejected_number:    local_rsp.rdata <= rejected_number;
          select.rejected_malformed: local_rsp.rdata <= rejected_malformed;
          select.responses_cached:   local_rsp.rdata <= responses_cached;
          select.epoch:              local_rsp.rdata <= epoch;
          default:                   local_rsp.rdata <= '0;
        endcase

        // register writes
        if (bus_req.write) begin
          if (select.watchdog) watchdog_enable <= bus_req.wdata[0];
          if (select.tx_phase && bus_req.wdata[4:0] <= TXC_LAST) txc_setting <= bus_req.wdata[4:0];
          if (select.ip_address) ip_address <= bus_req.wdata;
        end
      end
    end
  end

  // TXC phase steps. PLL0 moves CLKOS by one eighth of a VCO period on each
  // falling edge of PHASESTEP, later with PHASEDIR low and earlier with it
  // high. PHASEDIR is set two cycles before the pulse and the pulse is two
  // cycles long, both above the 5 ns that the PLL needs.
  typedef enum logic [1:0] {PHASE_IDLE, PHASE_SETUP, PHASE_PULSE, PHASE_SETTLE} phase_state_t;

  phase_state_t phase_state;
  logic [3:0]   phase_count;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      phase_state         <= PHASE_IDLE;
      phase_count         <= '0;
      txc_phase_step      <= 1'b0;
      txc_phase_direction <= 1'b0;
      txc_present         <= TXC_DEFAULT;
    end else begin
      unique case (phase_state)
        PHASE_IDLE: begin
          if (txc_setting != txc_present) begin
            txc_phase_direction <= txc_setting < txc_present;
            phase_state         <= PHASE_SETUP;
          end
        end
        PHASE_SETUP: begin
          txc_phase_step <= 1'b1;
          phase_count    <= 4'd1;
          phase_state    <= PHASE_PULSE;
        end
        PHASE_PULSE: begin
          if (phase_count != 0) begin
            phase_count <= phase_count - 1'b1;
          end else begin
            txc_phase_step <= 1'b0;
            txc_present    <= txc_phase_direction ? txc_present - 1'b1 : txc_present + 1'b1;
            phase_count    <= 4'd15;
            phase_state    <= PHASE_SETTLE;
          end
        end
        PHASE_SETTLE: begin
          if (phase_count != 0) phase_count <= phase_count - 1'b1;
          else                  phase_state <= PHASE_IDLE;
        end
      endcase
    end
  end

  always_comb begin
    if (local_rsp.ready) bus_rsp = local_rsp;
    else if (to_mem)     bus_rsp = mem_rsp;
    else                 bus_rsp = sol_rsp;
  end

endmodule
