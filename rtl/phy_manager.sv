// PHY reset, advertisement and status poller. The PHY is held in reset for
// RESET_CYCLES after power-on or lock. After the first POLL_CYCLES wait we
// restrict its advertisement to 1000BASE-T full duplex and restart
// auto-negotiation, so a partner without gigabit gives no link. Every poll
// reads BMSR twice (the first read clears its latched link-down bit), the
// 1000BASE-T control and status registers and both ability registers. A
// poll that finds a link at any other speed powers the PHY down, and one that
// finds no link and the advertisement changed writes it again, both subject
// to a hold-off of HOLD_OFF_POLLS polls so that a negotiation can finish.
module phy_manager #(
  parameter int RESET_CYCLES = 1_250_000,
  parameter int POLL_CYCLES  = 125_000,
  parameter int HOLD_OFF_POLLS = 3_400,
  parameter logic [4:0] PHY_ADDRESS = 5'd1
) (
  input  logic       clk,
  input  logic       rst,
  output logic       phy_reset_n,
  output logic       mdc,
  output logic       mdio_out,
  output logic       mdio_oe,
  input  logic       mdio_in,
  output logic       link_up,
  output logic [1:0] link_speed,
  output logic       status_valid
);

  localparam int COUNT_BITS = $clog2((RESET_CYCLES > POLL_CYCLES ? RESET_CYCLES : POLL_CYCLES) + 1);

  // Advertisement writes, in this order because the restart takes the
  // registers as they are: 1000BASE-T full duplex only, no 10 and 100
  // abilities (selector IEEE 802.3), then auto-negotiation enabled and
  // restarted with full duplex and 1000 Mb/s in the manual bits.
  localparam logic [15:0] GIGABIT_CONTROL = 16'h0200;
  localparam logic [15:0] ADVERTISEMENT   = 16'h0001;
  localparam logic [15:0] CONTROL_RESTART = 16'h1340;

  // BMCR with the power-down bit, written alone as index 3
  localparam logic [15:0] CONTROL_DOWN = 16'h1940;

  function automatic logic [4:0] configure_register(logic [1:0] index);
    unique case (index)
      2'd0:    return 5'd9;
      2'd1:    return 5'd4;
      default: return 5'd0;
    endcase
  endfunction

  function automatic logic [15:0] configure_data(logic [1:0] index);
    unique case (index)
      2'd0:    return GIGABIT_CONTROL;
      2'd1:    return ADVERTISEMENT;
      2'd2:    return CONTROL_RESTART;
      default: return CONTROL_DOWN;
    endcase
  endfunction

  // register reads of one poll
  function automatic logic [4:0] poll_register(logic [2:0] index);
    unique case (index)
      3'd0, 3'd1: return 5'd1;
      3'd2:       return 5'd9;
      3'd3:       return 5'd10;
      3'd4:       return 5'd4;
      default:    return 5'd5;
    endcase
  endfunction

  typedef enum logic [2:0] {P_RESET, P_WAIT, P_CONFIGURE, P_READ, P_RESOLVE} state_t;

  state_t                state;
  logic [COUNT_BITS-1:0] count;
  logic [2:0]            read_index;
  logic [1:0]            configure_index;
  logic                  configure_due;
  logic                  power_down_due;
  logic                  written;

  localparam int HOLD_OFF_BITS = $clog2(HOLD_OFF_POLLS + 1);
  logic [HOLD_OFF_BITS-1:0] hold_off;

  logic        start;
  logic        busy;
  logic        done;
  logic [15:0] read_data;
  logic        answered;

  logic        configuring;
  logic [4:0]  register;
  logic [15:0] write_data;

  assign configuring = state == P_CONFIGURE;
  assign register    = configuring ? configure_register(configure_index) : poll_register(read_index);
  assign write_data  = configure_data(configure_index);

  mdio_master #(.PHY_ADDRESS(PHY_ADDRESS)) u_mdio (
    .clk, .rst, .start, .write(configuring), .register, .write_data, .busy, .done, .read_data, .answered,
    .mdc, .mdio_out, .mdio_oe, .mdio_in
  );

  logic                  all_answered;
  logic                  link_status;
  logic                  negotiated;
  logic [1:0]            gigabit_control;
  logic [1:0]            gigabit_status;
  logic [4:0]            advertised;
  logic [4:0]            partner;

  // highest common ability, abilities 100BASE-T4, TX full, TX half, 10 full, 10 half
  logic [4:0] common;
  logic       gigabit;
  logic [1:0] resolved;
  logic       restricted;

  assign common     = advertised & partner;
  assign gigabit    = |(gigabit_control & gigabit_status);
  assign restricted = gigabit_control == GIGABIT_CONTROL[9:8] && advertised == ADVERTISEMENT[9:5];

  always_comb begin
    if (!link_status || !negotiated) resolved = 2'd3;
    else if (gigabit)                resolved = 2'd2;
    else if (|common[4:2])           resolved = 2'd1;
    else if (|common[1:0])           resolved = 2'd0;
    else                             resolved = 2'd3;
  end

  assign start = (state == P_READ || configuring) && !busy && !done;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state           <= P_RESET;
      count           <= '0;
      read_index      <= '0;
      configure_index <= '0;
      configure_due   <= 1'b1;
      power_down_due  <= 1'b0;
      written         <= 1'b0;
      hold_off        <= '0;
      all_answered    <= 1'b1;
      link_status     <= 1'b0;
      negotiated      <= 1'b0;
      gigabit_control <= '0;
      gigabit_status  <= '0;
      advertised      <= '0;
      partner         <= '0;
      phy_reset_n     <= 1'b0;
      link_up         <= 1'b0;
      link_speed      <= 2'd3;
      status_valid    <= 1'b0;
    end else begin
      unique case (state)
        P_RESET: begin
          count <= count + 1'b1;
          if (count == COUNT_BITS'(RESET_CYCLES - 1)) begin
            phy_reset_n <= 1'b1;
            count       <= '0;
            state       <= P_WAIT;
          end
        end

        P_WAIT: begin
          count <= count + 1'b1;
          if (count == COUNT_BITS'(POLL_CYCLES - 1)) begin
            count        <= '0;
            read_index   <= '0;
            all_answered <= 1'b1;
            if (power_down_due) begin
              power_down_due  <= 1'b0;
              configure_index <= 2'd3;
              state           <= P_CONFIGURE;
            end else if (configure_due && hold_off == 0) begin
              configure_due   <= 1'b0;
              configure_index <= 2'd0;
              state           <= P_CONFIGURE;
            end else begin
              state <= P_READ;
            end
          end
        end

        // the poll follows at once and reads the advertisement back
        P_CONFIGURE: begin
          if (done) begin
            configure_index <= configure_index + 1'b1;
            if (configure_index == 2'd2) written <= 1'b1;
            if (configure_index[1]) state <= P_READ;
          end
        end

        P_READ: begin
          if (done) begin
            // a floating MDIO line reads all ones, so that is no answer either
            if (!answered || read_data == 16'hFFFF) all_answered <= 1'b0;
            unique case (read_index)
              3'd0, 3'd1: {negotiated, link_status} <= {read_data[5], read_data[2]};
              3'd2:       gigabit_control <= read_data[9:8];
              3'd3:       gigabit_status  <= read_data[11:10];
              3'd4:       advertised      <= read_data[9:5];
              default:    partner         <= read_data[9:5];
            endcase
            read_index <= read_index + 1'b1;
            if (read_index == 3'd5) state <= P_RESOLVE;
          end
        end

        P_RESOLVE: begin
          if (hold_off != 0) hold_off <= hold_off - 1'b1;

          // a poll that the PHY did not answer reports no link
          if (all_answered) begin
            status_valid <= 1'b1;
            link_up      <= link_status;
            link_speed   <= resolved;
            written      <= 1'b0;

            // A partner that forces 100 Mb/s is taken by parallel detection
            // on some PHYs whatever the advertisement says, so a link at any
            // speed but 1000 Mb/s is dropped by powering the PHY down until
            // the hold-off ends and the writes bring it up again.
            if (link_status && resolved != 2'd2) begin
              power_down_due <= 1'b1;
              configure_due  <= 1'b1;
              hold_off       <= HOLD_OFF_BITS'(HOLD_OFF_POLLS);
            end else if (!link_status && !restricted) begin
              configure_due <= 1'b1;

              // Writes that did not take are not repeated before a whole
              // negotiation could finish, because every restart starts it over.
              if (written) hold_off <= HOLD_OFF_BITS'(HOLD_OFF_POLLS);
            end else if (link_status) begin
              configure_due <= 1'b0;
            end
          end else begin
            link_up    <= 1'b0;
            link_speed <= 2'd3;
          end
          state <= P_WAIT;
        end

        default: state <= P_RESET;
      endcase
    end
  end

endmodule
