// Capture registers, ring position and triggers in clk_mem. While armed,
// every whole step in the code FIFO is handed to the SDRAM controller at the
// ring position, and the trigger conditions are evaluated on the step's words
// as the controller takes them. Steps lost in clk_sol are counted in the next
// step's channel 0 word, and that many lost-step marks are written ahead of
// it, so every step keeps its ring position. Outside armed the steps are
// dropped from the FIFO. Arm and stop take effect between two step writes.
module capture_ring #(
  parameter int RING_STEPS = 1_000_000
) (
  input  logic                  clk,
  input  logic                  rst,
  input  lunette_pkg::reg_req_t reg_req,
  output lunette_pkg::reg_rsp_t reg_rsp,
  input  logic                  initialized,

  // code FIFO head
  input  logic [6:0]            code_fill,
  input  logic [19:0]           code_head,
  output logic                  code_drop,

  // controller
  input  logic                  code_take,
  input  logic                  mark_last,
  input  logic                  write_active,
  output logic                  write_request,
  output logic [19:0]           write_step,
  output logic                  write_mark
);

  // register offsets
  localparam logic [19:0] CAPTURE_CONTROL  = 20'h00000;
  localparam logic [19:0] CAPTURE_STATUS   = 20'h00004;
  localparam logic [19:0] TRIGGER_MODE     = 20'h00008;
  localparam logic [19:0] TRIGGER_LEVEL    = 20'h0000C;
  localparam logic [19:0] POST_TRIGGER     = 20'h00010;
  localparam logic [19:0] WRITE_POSITION   = 20'h00014;
  localparam logic [19:0] TRIGGER_POSITION = 20'h00018;
  localparam logic [19:0] STEPS_WRITTEN    = 20'h0001C;
  localparam logic [19:0] SAMPLES_LOST     = 20'h00020;

  // settings
  logic        trip_enable;
  logic        level_enable;
  logic [3:0]  level_channel;
  logic        level_falling;
  logic [15:0] trigger_level;
  logic [19:0] post_trigger;

  // state
  logic        armed;
  logic        triggered;
  logic        done;
  logic        wrapped;
  logic        lost;
  logic [19:0] position;
  logic [19:0] trigger_position;
  logic [19:0] steps_left;
  logic [31:0] steps_written;
  logic [31:0] samples_lost;

  // host actions, applied between step writes
  logic arm_pending;
  logic stop_pending;
  logic arm_trigger;
  logic trigger_request;
  logic apply;

  logic step_done;

  logic write_request_next;

  assign apply = (arm_pending || stop_pending) && initialized && !write_active && !step_done && !write_request;

  // step hand-off
  logic [3:0] word_index;
  logic       dropping;
  logic       drop_next;
  logic       step_end;
  logic       head_whole;
  logic       head_counted;
  logic [2:0] marks_left;

  assign head_whole         = armed && !write_active && !step_done && !step_end && !dropping &&
                              word_index == 4'd0 && code_fill >= 7'd16;
  assign write_request_next = head_whole && head_counted && !arm_pending && !stop_pending;
  assign write_step    = position;
  assign code_drop     = dropping || (drop_next && !armed);
  assign step_end      = (code_take && word_index == 4'd15) || mark_last;

  // Trigger inputs are reduced to flags as the words pass, and the step is
  // booked a cycle after its last word, to keep the level compare out of the
  // bookkeeping path.
  logic step_trip;
  logic step_above;
  logic previous_valid;
  logic previous_trip;
  logic previous_above;
  logic trip_rise;
  logic level_cross;

  assign trip_rise   = trip_enable && previous_valid && step_trip && !previous_trip;
  assign level_cross = level_enable && previous_valid &&
                       (level_falling ? previous_above && !step_above : !previous_above && step_above);

  // Transport registers. The crossing's held request sits by the system
  // registers at the left edge, while the ring belongs by the SDRAM pins and
  // the code buffer at the right. The request passes TRANSPORT clk_mem
  // registers on its way here and the response as many on its way back, so
  // that the placer can spread the distance over them instead of pulling the
  // ring towards the crossing. They hold no logic, and the request's valid
  // passes the same number of registers as its fields, so the ring sees each
  // access as the crossing gives it, TRANSPORT cycles later. The first
  // transport register takes the fields straight from clk_sys registers of
  // the crossing; they settle a clk_mem period before valid rises there.
  localparam int TRANSPORT = 2;
  localparam int FIELDS    = 1 + 20 + 20;

  logic [TRANSPORT-1:0]             near_valid;
  logic [TRANSPORT-1:0][FIELDS-1:0] near_fields;
  lunette_pkg::reg_rsp_t            response;
  lunette_pkg::reg_rsp_t [TRANSPORT-1:0] far_response;

  always_ff @(posedge clk) begin
    near_fields[0] <= {reg_req.write, reg_req.addr[19:0], reg_req.wdata[19:0]};
    for (int stage = 1; stage < TRANSPORT; stage++) near_fields[stage] <= near_fields[stage - 1];
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      near_valid   <= '0;
      far_response <= '0;
    end else begin
      near_valid      <= {near_valid[TRANSPORT-2:0], reg_req.valid};
      far_response[0] <= response;
      for (int stage = 1; stage < TRANSPORT; stage++) far_response[stage] <= far_response[stage - 1];
    end
  end

  assign reg_rsp = far_response[TRANSPORT - 1];

  // The request fields are copied from the last transport register with no
  // logic in front of the copy, and the copy is decoded into one flag per
  // register in the next cycle. An access starts only two cycles after valid
  // is first seen, so the fields have been stable for two clk_mem periods
  // when the copy is taken and the flags are those of the copy.
  logic        request_valid;
  logic        request_write;
  logic [19:0] request_address;
  logic [19:0] request_data;
  logic        valid_seen;
  logic        valid_decoded;

  assign request_valid = near_valid[TRANSPORT - 1];

  always_ff @(posedge clk) begin
    {request_write, request_address, request_data} <= near_fields[TRANSPORT - 1];
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      valid_seen    <= 1'b0;
      valid_decoded <= 1'b0;
    end else begin
      valid_seen    <= request_valid;
      valid_decoded <= valid_seen && request_valid;
    end
  end

  // register decode
  struct packed {
    logic control, status, mode, level, post, position, trigger_at, written, lost;
  } select;

  always_ff @(posedge clk) begin
    select.control    <= request_address == CAPTURE_CONTROL;
    select.status     <= request_address == CAPTURE_STATUS;
    select.mode       <= request_address == TRIGGER_MODE;
    select.level      <= request_address == TRIGGER_LEVEL;
    select.post       <= request_address == POST_TRIGGER;
    select.position   <= request_address == WRITE_POSITION;
    select.trigger_at <= request_address == TRIGGER_POSITION;
    select.written    <= request_address == STEPS_WRITTEN;
    select.lost       <= request_address == SAMPLES_LOST;
  end

  // register access
  // The response reaches the crossing TRANSPORT cycles after it is given, and
  // the crossing's valid falls a cycle after that, so each access is served
  // once: served is set with the response and held while valid is seen.
  logic access;
  logic served;
  assign access = request_valid && valid_decoded && !served;

  logic [31:0] read_value;
  logic        mapped;
  logic        writable;

  assign mapped     = |select;
  assign writable   = select.control || select.mode || select.level || select.post;
  assign read_value = ({26'd0, initialized, lost, wrapped, done, triggered, armed} & {32{select.status}})
                    | ({23'd0, level_falling, level_channel, 2'd0, level_enable, trip_enable} & {32{select.mode}})
                    | ({16'd0, trigger_level}    & {32{select.level}})
                    | ({12'd0, post_trigger}     & {32{select.post}})
                    | ({12'd0, position}         & {32{select.position}})
                    | ({12'd0, trigger_position} & {32{select.trigger_at}})
                    | (steps_written             & {32{select.written}})
                    | (samples_lost              & {32{select.lost}});

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      response         <= '0;
      served           <= 1'b0;
      trip_enable      <= 1'b0;
      level_enable     <= 1'b0;
      level_channel    <= '0;
      level_falling    <= 1'b0;
      trigger_level    <= '0;
      post_trigger     <= 20'd500_000;
      armed            <= 1'b0;
      triggered        <= 1'b0;
      done             <= 1'b0;
      wrapped          <= 1'b0;
      lost             <= 1'b0;
      position         <= '0;
      trigger_position <= '0;
      steps_left       <= '0;
      steps_written    <= '0;
      samples_lost     <= '0;
      arm_pending      <= 1'b0;
      stop_pending     <= 1'b0;
      arm_trigger      <= 1'b0;
      trigger_request  <= 1'b0;
      word_index       <= '0;
      dropping         <= 1'b0;
      drop_next        <= 1'b0;
      head_counted     <= 1'b0;
      marks_left       <= '0;
      write_request    <= 1'b0;
      write_mark       <= 1'b0;
      step_trip        <= 1'b0;
      step_above       <= 1'b0;
      step_done        <= 1'b0;
      previous_valid   <= 1'b0;
      previous_trip    <= 1'b0;
      previous_above   <= 1'b0;
    end else begin

      // register access
      response <= '0;
      served   <= request_valid && (served || access);
      if (access) begin
        response.ready <= 1'b1;
        response.error <= !mapped || (request_write && !writable);
        response.rdata <= request_write ? '0 : read_value;
        if (request_write && select.control) begin
          if (request_data[0]) begin
            arm_pending <= 1'b1;
            arm_trigger <= request_data[1];
          end else if (request_data[1] && armed) begin
            trigger_request <= 1'b1;
          end
          if (request_data[2]) stop_pending <= 1'b1;
        end
        if (request_write && select.mode) begin
          trip_enable   <= request_data[0];
          level_enable  <= request_data[1];
          level_channel <= request_data[7:4];
          level_falling <= request_data[8];
        end
        if (request_write && select.level) trigger_level <= request_data[15:0];
        if (request_write && select.post)
          post_trigger <= request_data[19:0] < 20'(RING_STEPS) ? request_data[19:0] : 20'(RING_STEPS - 1);
      end

      // words leaving the FIFO, written or dropped
      if (code_take || code_drop) begin
        word_index <= word_index + 1'b1;
        if (word_index == 4'd0)          step_trip <= code_head[16];
        if (word_index == level_channel) step_above <= code_head[15:0] >= trigger_level;
      end
      if (code_drop) begin
        dropping     <= word_index != 4'd15;
        head_counted <= 1'b0;
        marks_left   <= '0;
      end

      // The lost count of the step at the head is taken once, and none for
      // the first step after the arm, because the ring starts with it.
      if (head_whole && !head_counted) begin
        head_counted <= 1'b1;
        marks_left   <= steps_written == 0 ? '0 : code_head[19:17];
      end

      // A step is dropped from the cycle after it is seen whole, which keeps
      // the fill count out of the FIFO's read path.
      write_request <= write_request_next;
      write_mark    <= marks_left != 0;
      drop_next <= !armed && !write_active && !code_drop && word_index == 4'd0 && code_fill >= 7'd16;

      // Step or mark written. A mark takes its ring position and counts
      // after a trigger, but it never triggers and the trigger compares the
      // steps on either side of it.
      step_done <= step_end;
      if (step_done && write_mark) begin
        marks_left <= marks_left - 1'b1;
        lost       <= 1'b1;
        if (samples_lost != '1) samples_lost <= samples_lost + 1'b1;
      end else if (step_done) begin
        head_counted   <= 1'b0;
        previous_valid <= 1'b1;
        previous_trip  <= step_trip;
        previous_above <= step_above;
      end
      if (step_done) begin
        if (steps_written != '1) steps_written <= steps_written + 1'b1;
        if (position == 20'(RING_STEPS - 1)) begin
          position <= '0;
          wrapped  <= 1'b1;
        end else begin
          position <= position + 1'b1;
        end

        if (!triggered && !write_mark && (trigger_request || trip_rise || level_cross)) begin
          triggered        <= 1'b1;
          trigger_request  <= 1'b0;
          trigger_position <= position;
          steps_left       <= post_trigger;
          if (post_trigger == '0) begin
            armed <= 1'b0;
            done  <= 1'b1;
          end
        end else if (triggered) begin
          steps_left <= steps_left - 1'b1;
          if (steps_left == 20'd1) begin
            armed <= 1'b0;
            done  <= 1'b1;
          end
        end
      end

      // arm and stop
      if (apply) begin
        arm_pending  <= 1'b0;
        stop_pending <= 1'b0;
        if (arm_pending) begin
          armed           <= 1'b1;
          head_counted    <= 1'b0;
          trigger_request <= arm_trigger;
          triggered       <= 1'b0;
          done            <= 1'b0;
          wrapped         <= 1'b0;
          lost            <= 1'b0;
          position        <= '0;
          steps_written   <= '0;
          samples_lost    <= '0;
          previous_valid  <= 1'b0;
        end
        if (stop_pending) begin
          armed           <= 1'b0;
          trigger_request <= 1'b0;
        end
      end
    end
  end

endmodule
