// Register crossing into clk_sol with posted writes. Every access to regions
// 1 to 3 is queued in an asynchronous FIFO and run in order by an executor on
// the clk_sol region port. A write is acknowledged as soon as it is queued, a
// read waits until the executor has finished it, and a fence (the read of
// POSTED_STATUS) waits until the queue is empty, returns the first write that
// failed since the last fence and queues a marker that clears that record.
// After a failed write the executor drops every entry up to the next fence,
// and after a clk_sol reset the fence reports the first write that the
// clk_sys side had not seen complete.
module posted_crossing #(
  parameter int ADDR_BITS = 4
) (
  input  logic                  clk_src,
  input  logic                  rst_src,
  input  lunette_pkg::reg_req_t src_req,
  input  logic [1:0]            src_region,
  input  logic                  src_fence,
  input  logic [8:0]            src_index,
  output lunette_pkg::reg_rsp_t src_rsp,
  output logic                  src_drained,
  output logic                  src_failed,
  input  logic                  clk_dst,
  input  logic                  rst_dst,
  output lunette_pkg::reg_req_t dst_req,
  output logic [1:0]            dst_region,
  input  lunette_pkg::reg_rsp_t dst_rsp
);

  localparam int COUNT_BITS = ADDR_BITS + 2;

  typedef struct packed {
    logic        fence;
    logic        write;
    logic [1:0]  region;
    logic [19:0] addr;
    logic [31:0] data;
    logic [8:0]  index;
  } entry_t;

  function automatic logic [COUNT_BITS-1:0] to_gray(logic [COUNT_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [COUNT_BITS-1:0] from_gray(logic [COUNT_BITS-1:0] value);
    logic [COUNT_BITS-1:0] binary;
    binary[COUNT_BITS-1] = value[COUNT_BITS-1];
    for (int i = COUNT_BITS - 2; i >= 0; i--) binary[i] = binary[i+1] ^ value[i];
    return binary;
  endfunction

  // link resets
  logic src_link_rst;
  logic dst_link_rst;

  reset_sync src_link (.clk(clk_src), .rst_async(rst_src | rst_dst), .rst(src_link_rst));
  reset_sync dst_link (.clk(clk_dst), .rst_async(rst_src | rst_dst), .rst(dst_link_rst));

  // queue
  entry_t queue_in, head;
  logic   queue_write, queue_ready;

  // One register in front of the queue keeps the bus decode and the queue's
  // distributed RAM out of one path. An entry is taken only while the
  // register is empty, and it waits there until the queue has room.
  entry_t stage;
  logic   stage_valid, fifo_ready;
  logic   head_valid, head_take;

  async_fifo #(.WIDTH($bits(entry_t)), .ADDR_BITS(ADDR_BITS)) u_queue (
    .clk_write(clk_src), .rst_write(rst_src), .write(stage_valid), .write_data(stage),
    .write_ready(fifo_ready),
    .clk_read(clk_dst), .rst_read(rst_dst), .read(head_take), .read_data(head),
    .read_valid(head_valid)
  );

  // Results written by the executor. They change only while entries are
  // outstanding and settle a clk_sol cycle before the completion count that
  // covers them, so the source reads them once it has seen the queue drain.
  logic                  dst_up;
  logic [COUNT_BITS-1:0] done_gray;
  logic                  failed;
  logic [8:0]            failed_index;
  logic [31:0]           rdata_held;
  logic                  error_held;

  // ------------------------------------------------------------------
  // source side

  typedef enum logic [1:0] {S_IDLE, S_READ, S_FENCE} source_t;
  source_t source_state;

  logic [1:0]                 dst_up_sync;
  logic [1:0]                 failed_sync;
  logic [1:0][COUNT_BITS-1:0] done_sync;
  logic [COUNT_BITS-1:0]      pushed, done_count_src;
  logic                       drained;
  logic                       start;
  logic                       answer_read, answer_fence, refuse, post;

  // loss record and fence word, below
  logic                       outstanding, pending, link_seen;
  logic [1:0]                 down_age;
  logic                       lost, lost_open, lost_missing, loss, fence_down;
  logic [8:0]                 lost_index;
  logic                       fence_failed;
  logic [8:0]                 fence_index;

  assign start = src_req.valid && !src_rsp.ready && source_state == S_IDLE;

  // A fence with the clk_sol side down still answers, because it has to
  // report writes that the reset took with it.
  assign refuse       = start && !dst_up_sync[1] && !src_fence;
  assign post         = start && dst_up_sync[1] && !src_fence && src_req.write && queue_ready;
  assign answer_read  = source_state == S_READ && src_req.valid && drained;
  // The fence waits for queue_ready too, so its marker is never dropped in
  // the cycles after a link reset before the queue reports room. With the
  // link down it waits until the loss record has settled (fence_down).
  assign answer_fence = (source_state == S_FENCE && src_req.valid && drained && queue_ready)
                        || (start && src_fence && !dst_up_sync[1] && fence_down);

  always_comb begin
    queue_in        = '0;
    queue_in.write  = src_req.write;
    queue_in.region = src_region;
    queue_in.addr   = src_req.addr;
    queue_in.data   = src_req.wdata;
    queue_in.index  = src_index;
    queue_write     = 1'b0;
    if (start && dst_up_sync[1] && !src_fence) begin
      queue_write = 1'b1;
    end else if (answer_fence && dst_up_sync[1]) begin
      queue_in       = '0;
      queue_in.fence = 1'b1;
      queue_write    = 1'b1;
    end
  end

  always_ff @(posedge clk_src or posedge src_link_rst) begin
    if (src_link_rst) begin
      dst_up_sync    <= '0;
      failed_sync    <= '0;
      drained        <= 1'b1;
      pushed         <= '0;
      stage_valid    <= 1'b0;
      queue_ready    <= 1'b0;
      stage          <= '0;
      source_state   <= S_IDLE;
    end else begin
      if (stage_valid && fifo_ready) stage_valid <= 1'b0;
      if (queue_write && queue_ready) begin
        stage_valid <= 1'b1;
        stage       <= queue_in;
      end

      // queue_ready is registered to keep the queue's pointer compare out of
      // the response path. It promises an empty register exactly and takes
      // the queue's room a cycle old, which is safe because the register
      // holds its entry until the queue takes it.
      queue_ready <= !((stage_valid && !fifo_ready) || (queue_write && queue_ready)) && fifo_ready;

      dst_up_sync <= {dst_up_sync[0], dst_up};
      failed_sync <= {failed_sync[0], failed};

      // The drained flag is registered, and cleared by every push so that it
      // is never stale in the cycle after one.
      drained <= done_count_src == pushed && !(queue_write && queue_ready);
      if (queue_write && queue_ready) pushed <= pushed + 1'b1;

      unique case (source_state)
        S_IDLE: if (start && dst_up_sync[1]) begin
          if (src_fence)                        source_state <= S_FENCE;
          else if (!src_req.write && queue_ready) source_state <= S_READ;
        end
        // a master that was reset drops valid, and the access is forgotten
        S_READ:  if (answer_read || !src_req.valid) source_state <= S_IDLE;
        S_FENCE: if (answer_fence || !src_req.valid) source_state <= S_IDLE;
        default: source_state <= S_IDLE;
      endcase
    end
  end

  // The completion count stays out of the link reset, so that the loss
  // record below can keep the last count seen before a clk_sol reset. The
  // clk_sol side's reset can leave a torn value in the synchronizer, but only
  // while the link reset holds drained and after link_seen has fallen.
  always_ff @(posedge clk_src or posedge rst_src) begin
    if (rst_src) begin
      done_sync      <= '0;
      done_count_src <= '0;
    end else begin
      done_sync      <= {done_sync[0], done_gray};
      done_count_src <= from_gray(done_sync[1]);
    end
  end

  // Loss record
  // A clk_sol reset takes the queued entries with it. The posted writes
  // between two drains form a run with consecutive entry numbers and
  // indices, so the first write that the count had not covered before the
  // reset follows from the run's last post. A failure seen before the reset
  // is reported instead, because every entry after it was dropped.
  logic                  failed_before, failure_seen, missing;
  logic [COUNT_BITS-1:0] seen_done, last_number, behind;
  logic [8:0]            first_index, last_index, failed_copy, run_span;
  logic [8:0]            behind_index, missing_index;

  assign pending       = outstanding || failure_seen;
  assign behind_index  = 9'(behind) > run_span ? first_index : last_index - 9'(behind);
  assign missing       = failure_seen || (outstanding && !behind[COUNT_BITS-1]);
  assign missing_index = failure_seen ? failed_copy : behind_index;

  // A loss is taken for every pending write from the cycle the link is seen
  // down until the record has settled, because the record's inputs pass
  // through a register of their own. Only flip-flops feed the response.
  assign loss = lost ? lost_missing || (lost_open && !down_age[1]) : !dst_up_sync[1] && pending;

  always_ff @(posedge clk_src or posedge rst_src) begin
    if (rst_src) begin
      outstanding   <= 1'b0;
      link_seen     <= 1'b0;
      down_age      <= '0;
      seen_done     <= '0;
      behind        <= '0;
      run_span      <= '0;
      failed_before <= 1'b0;
      failure_seen  <= 1'b0;
      failed_copy   <= '0;
      first_index   <= '0;
      last_index    <= '0;
      last_number   <= '0;
      lost          <= 1'b0;
      lost_open     <= 1'b0;
      lost_missing  <= 1'b0;
      lost_index    <= '0;
    end else begin
      // link_seen falls a cycle after the link reset, before the torn count
      // reaches done_count_src
      link_seen <= dst_up_sync[1];
      down_age  <= {down_age[0], !link_seen && !dst_up_sync[1]};
      if (link_seen) seen_done <= done_count_src;

      // distance from the run's last post, and the run's length
      behind   <= last_number - seen_done;
      run_span <= last_index - first_index;

      failed_before <= failed_sync[1];
      if (failed_sync[1] && !failed_before) begin
        failure_seen <= 1'b1;
        failed_copy  <= failed_index;
      end

      // run of posted writes
      if (post) begin
        outstanding <= 1'b1;
        if (!outstanding || !link_seen) first_index <= src_index;
        last_index  <= src_index;
        last_number <= pushed;
      end else if (drained && dst_up_sync[1]) begin
        outstanding <= 1'b0;
      end

      // The record follows the settling count while the link is down and is
      // kept from the first loss that misses a write until the fence.
      if (!dst_up_sync[1] && (lost_open || (!lost && pending))) begin
        lost         <= 1'b1;
        lost_open    <= 1'b1;
        lost_missing <= missing;
        lost_index   <= missing_index;
      end else if (lost_open) begin
        lost_open <= 1'b0;
        if (!lost_missing) lost <= 1'b0;
      end

      if (answer_fence) begin
        outstanding  <= 1'b0;
        failure_seen <= 1'b0;
        lost         <= 1'b0;
        lost_open    <= 1'b0;
      end
    end
  end

  // Fence word
  // The fence's answer is registered a cycle ahead, so the response takes
  // only flip-flops. The failure flag settles before the count that lets a
  // fence go, and with the link down nothing here moves once the record has
  // settled, so the copy is never stale when it is used.
  always_ff @(posedge clk_src or posedge rst_src) begin
    if (rst_src) begin
      fence_down   <= 1'b0;
      fence_failed <= 1'b0;
      fence_index  <= '0;
    end else begin
      fence_down   <= down_age[1] && (!pending || lost);
      fence_failed <= loss || failed_sync[1];
      fence_index  <= loss ? lost_index : failed_sync[1] ? failed_index : '0;
    end
  end

  // Responses, reset by the source domain only so that they continue while
  // the link is held in reset. The read data is chosen by the state and the
  // fence flag alone, and it is valid with ready like the rest.
  always_ff @(posedge clk_src or posedge rst_src) begin
    if (rst_src) begin
      src_rsp <= '0;
    end else begin
      src_rsp.ready <= refuse || post || answer_read || answer_fence;
      src_rsp.error <= refuse || (answer_read && error_held);
      if (source_state == S_READ) src_rsp.rdata <= rdata_held;
      else if (src_fence)         src_rsp.rdata <= {fence_failed, 22'd0, fence_index};
      else                        src_rsp.rdata <= '0;
    end
  end

  // Both flags leave on flip-flops of the same cycle, so the system registers
  // see them one cycle late but never one without the other. They are reset
  // with the source alone, because a clk_sol reset raises drained and the
  // loss together, and a link reset here would clear the loss first.
  always_ff @(posedge clk_src or posedge rst_src) begin
    if (rst_src) begin
      src_drained <= 1'b1;
      src_failed  <= 1'b0;
    end else begin
      src_drained <= drained && source_state == S_IDLE;
      src_failed  <= loss || failed_sync[1];
    end
  end

  // ------------------------------------------------------------------
  // executor, clk_sol

  logic                  active;
  logic                  active_write;
  logic [8:0]            active_index;
  logic                  dropping;
  logic                  finishing;
  logic                  drop_now;
  logic [COUNT_BITS-1:0] done_count, done_published;
  logic [1:0]            finished;

  // The next entry is taken in the cycle the current access is answered, so
  // the region port sees back-to-back accesses with valid held high.
  assign finishing = active && dst_rsp.ready;
  assign head_take = head_valid && (!active || finishing);
  assign drop_now  = dropping || (finishing && active_write && dst_rsp.error);

  always_comb begin
    finished = 2'(finishing);
    if (head_take && (head.fence || drop_now)) finished = finished + 2'd1;
  end

  always_ff @(posedge clk_dst or posedge dst_link_rst) begin
    if (dst_link_rst) begin
      dst_up         <= 1'b0;
      dst_req        <= '0;
      dst_region     <= '0;
      active         <= 1'b0;
      active_write   <= 1'b0;
      active_index   <= '0;
      dropping       <= 1'b0;
      failed         <= 1'b0;
      failed_index   <= '0;
      rdata_held     <= '0;
      error_held     <= 1'b0;
      done_count     <= '0;
      done_published <= '0;
      done_gray      <= '0;
    end else begin
      dst_up <= 1'b1;

      // completion of the current access
      if (finishing) begin
        active        <= 1'b0;
        dst_req.valid <= 1'b0;
        if (active_write && dst_rsp.error) begin
          dropping <= 1'b1;
          if (!failed) begin
            failed       <= 1'b1;
            failed_index <= active_index;
          end
        end
        if (!active_write) begin
          rdata_held <= dst_rsp.rdata;
          error_held <= dst_rsp.error;
        end
      end

      // next entry
      if (head_take) begin
        if (head.fence) begin
          dropping <= 1'b0;
          failed   <= 1'b0;
        end else if (drop_now) begin
          if (!head.write) begin
            rdata_held <= '0;
            error_held <= 1'b1;
          end
        end else begin
          active        <= 1'b1;
          active_write  <= head.write;
          active_index  <= head.index;
          dst_req.valid <= 1'b1;
          dst_req.write <= head.write;
          dst_req.addr  <= head.addr;
          dst_req.wdata <= head.data;
          dst_region    <= head.region;
        end
      end

      // The published count trails the finished count by at least a cycle
      // and moves one step at a time, so its Gray code changes one bit.
      done_count <= done_count + COUNT_BITS'(finished);
      if (done_published != done_count) begin
        done_published <= done_published + 1'b1;
        done_gray      <= to_gray(done_published + 1'b1);
      end
    end
  end

endmodule
