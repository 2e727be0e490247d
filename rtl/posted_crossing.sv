// Register crossing into clk_sol with posted writes. Every access to regions
// 1 to 3 is queued in an asynchronous FIFO and run in order by an executor on
// the clk_sol region port. A write is acknowledged as soon as it is queued, a
// read waits until the executor has finished it, and a fence (the read of
// POSTED_STATUS) waits until the queue is empty, returns the first write that
// failed since the last fence and queues a marker that clears that record.
// After a failed write the executor drops every entry up to the next fence.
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

  assign start = src_req.valid && !src_rsp.ready && source_state == S_IDLE;

  // A fence with the clk_sol side down still answers, because it has to
  // report writes that the reset took with it.
  assign refuse       = start && !dst_up_sync[1] && !src_fence;
  assign post         = start && dst_up_sync[1] && !src_fence && src_req.write && queue_ready;
  assign answer_read  = source_state == S_READ && src_req.valid && drained;
  // The fence waits for queue_ready too, so its marker is never dropped in
  // the cycles after a link reset before the queue reports room.
  assign answer_fence = (source_state == S_FENCE && src_req.valid && drained && queue_ready)
                        || (start && src_fence && !dst_up_sync[1]);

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
      done_sync      <= '0;
      done_count_src <= '0;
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
      done_sync   <= {done_sync[0], done_gray};

      // The drained flag is registered, and cleared by every push so that it
      // is never stale in the cycle after one.
      done_count_src <= from_gray(done_sync[1]);
      drained        <= done_count_src == pushed && !(queue_write && queue_ready);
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

  // Writes that a clk_sol reset takes out of the queue are reported at the
  // next fence, with the index of the first write since the previous one,
  // because the source cannot tell how many of them had run.
  logic       outstanding, lost, since_fence, loss;
  logic [8:0] first_index, lost_index, loss_index;

  // a loss is reported from the cycle the link is seen down
  assign loss       = lost || (outstanding && !dst_up_sync[1]);
  assign loss_index = lost ? lost_index : first_index;

  always_ff @(posedge clk_src or posedge rst_src) begin
    if (rst_src) begin
      outstanding <= 1'b0;
      lost        <= 1'b0;
      since_fence <= 1'b0;
      first_index <= '0;
      lost_index  <= '0;
    end else begin
      if (post) begin
        outstanding <= 1'b1;
        if (!since_fence) begin
          since_fence <= 1'b1;
          first_index <= src_index;
        end
      end else if (drained && dst_up_sync[1]) begin
        outstanding <= 1'b0;
      end

      if (outstanding && !dst_up_sync[1] && !lost) begin
        lost       <= 1'b1;
        lost_index <= first_index;
      end

      if (answer_fence) begin
        outstanding <= 1'b0;
        lost        <= 1'b0;
        since_fence <= 1'b0;
      end
    end
  end

  // responses, reset by the source domain only so that they continue while
  // the link is held in reset
  always_ff @(posedge clk_src or posedge rst_src) begin
    if (rst_src) begin
      src_rsp <= '0;
    end else begin
      src_rsp <= '0;
      if (refuse) begin
        src_rsp.ready <= 1'b1;
        src_rsp.error <= 1'b1;
      end else if (post) begin
        src_rsp.ready <= 1'b1;
      end else if (answer_read) begin
        src_rsp.ready <= 1'b1;
        src_rsp.error <= error_held;
        src_rsp.rdata <= rdata_held;
      end else if (answer_fence) begin
        src_rsp.ready <= 1'b1;
        if (loss)                src_rsp.rdata <= {1'b1, 22'd0, loss_index};
        else if (failed_sync[1]) src_rsp.rdata <= {1'b1, 22'd0, failed_index};
      end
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
