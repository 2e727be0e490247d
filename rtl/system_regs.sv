// Register bus decode and system registers in clk_sys. Accesses to regions 1
// to 3 go to the clk_sol crossing with the region on its own port, every
// other region and every unaligned address ends with an error, and the system
// registers answer one cycle after valid. PLL lock and domain reset status
// are synchronized here, and the trip and FAULT inputs come synchronized from
// the safety unit.
module system_regs (
  input  logic                  clk,
  input  logic                  rst,
  input  lunette_pkg::bus_req_t bus_req,
  output lunette_pkg::bus_rsp_t bus_rsp,
  output lunette_pkg::reg_req_t sol_req,
  output logic [1:0]            sol_region,
  input  lunette_pkg::reg_rsp_t sol_rsp,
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
  output logic                  reset_sol,
  output logic                  reset_mem,
  output logic                  reset_net,
  output logic                  watchdog_enable
);

  localparam logic [31:0] ID_VALUE      = 32'h4C4E_5431;
  localparam logic [31:0] VERSION_VALUE = 32'h0001_0000;

  localparam logic [19:0] ID       = 20'h00000;
  localparam logic [19:0] VERSION  = 20'h00004;
  localparam logic [19:0] STATUS   = 20'h00008;
  localparam logic [19:0] FAULT    = 20'h0000C;
  localparam logic [19:0] CONTROL  = 20'h00010;
  localparam logic [19:0] WATCHDOG = 20'h00014;
  localparam logic [19:0] STEP     = 20'h00018;

  // status synchronizers
  logic [1:0][5:0] status_sync;
  logic [5:0]      status_async;

  assign status_async = {net_in_reset, mem_in_reset, sol_in_reset, timebase_aligned, pll1_locked, pll0_locked};

  always_ff @(posedge clk or posedge rst) begin
    if (rst) status_sync <= '0;
    else     status_sync <= {status_sync[0], status_async};
  end

  logic [31:0] status_value;

  assign status_value = {25'd0, status_sync[1][5:3], trip, status_sync[1][2:0]};

  // decode
  logic [3:0]  region;
  logic [19:0] offset;
  logic        aligned;
  logic        to_sol;

  assign region  = bus_req.addr[23:20];
  assign offset  = bus_req.addr[19:0];
  assign aligned = bus_req.addr[1:0] == 2'b00;
  assign to_sol  = aligned && region != 4'd0 && region <= 4'd3;

  always_comb begin
    sol_req.valid = bus_req.valid && to_sol;
    sol_req.write = bus_req.write;
    sol_req.addr  = offset;
    sol_req.wdata = bus_req.wdata;
  end

  assign sol_region = region[1:0];

  // local response
  lunette_pkg::bus_rsp_t local_rsp;
  logic                  local_access;
  logic [4:0]            hold_sol;
  logic [4:0]            hold_mem;
  logic [4:0]            hold_net;

  assign local_access = bus_req.valid && !to_sol && !local_rsp.ready;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      local_rsp       <= '0;
      clear_trip      <= 1'b0;
      commit          <= 1'b0;
      hold_sol        <= '0;
      hold_mem        <= '0;
      hold_net        <= '0;
      watchdog_enable <= 1'b1;
    end else begin
      local_rsp  <= '0;
      clear_trip <= 1'b0;
      commit     <= 1'b0;
      if (hold_sol != 0) hold_sol <= hold_sol - 1'b1;
      if (hold_mem != 0) hold_mem <= hold_mem - 1'b1;
      if (hold_net != 0) hold_net <= hold_net - 1'b1;

      if (local_access) begin
        local_rsp.ready <= 1'b1;
        local_rsp.error <= 1'b1;
        if (aligned && region == 4'd0) begin
          local_rsp.error <= bus_req.write;
          unique case (offset)
            ID:       local_rsp.rdata <= ID_VALUE;
            VERSION:  local_rsp.rdata <= VERSION_VALUE;
            STATUS:   local_rsp.rdata <= status_value;
            FAULT:    local_rsp.rdata <= {22'd0, fault};
            STEP:     local_rsp.rdata <= step_count;
            CONTROL: begin
              // clear and commit cross into clk_sol, so they are refused while it is in reset
              local_rsp.error <= bus_req.write && (bus_req.wdata[0] || bus_req.wdata[4])
                                 && (status_sync[1][3] || hold_sol != 0);
              if (bus_req.write && !((bus_req.wdata[0] || bus_req.wdata[4])
                                     && (status_sync[1][3] || hold_sol != 0))) begin
                clear_trip <= bus_req.wdata[0];
                commit     <= bus_req.wdata[4];
                if (bus_req.wdata[1]) hold_sol <= 5'd16;
                if (bus_req.wdata[2]) hold_mem <= 5'd16;
                if (bus_req.wdata[3]) hold_net <= 5'd16;
              end
            end
            WATCHDOG: begin
              local_rsp.error <= 1'b0;
              local_rsp.rdata <= {31'd0, watchdog_enable};
              if (bus_req.write) watchdog_enable <= bus_req.wdata[0];
            end
            default:  local_rsp.error <= 1'b1;
          endcase
        end
      end
    end
  end

  assign reset_sol = hold_sol != 0;
  assign reset_mem = hold_mem != 0;
  assign reset_net = hold_net != 0;

  assign bus_rsp = local_rsp.ready ? local_rsp : sol_rsp;

endmodule
