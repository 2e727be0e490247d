// Register access crossing with a request toggle and an acknowledge toggle.
// The source side registers an access, flips req_toggle and holds the access
// stable until the destination has synchronized the toggle, served the access
// and flipped ack_toggle back, with rdata and error held for the source to
// take. Both sides are reset by either domain's reset and leave reset on
// their own clock, and the source answers every access with an error at once
// until it has seen the destination side leave reset.
module bus_crossing (
  input  logic                  clk_src,
  input  logic                  rst_src,
  input  lunette_pkg::reg_req_t src_req,
  output lunette_pkg::reg_rsp_t src_rsp,
  input  logic [1:0]            src_region,
  input  logic                  clk_dst,
  input  logic                  rst_dst,
  output lunette_pkg::reg_req_t dst_req,
  output logic [1:0]            dst_region,
  input  lunette_pkg::reg_rsp_t dst_rsp
);

  // link resets
  logic src_link_rst;
  logic dst_link_rst;

  reset_sync src_link (.clk(clk_src), .rst_async(rst_src | rst_dst), .rst(src_link_rst));
  reset_sync dst_link (.clk(clk_dst), .rst_async(rst_src | rst_dst), .rst(dst_link_rst));

  // toggles, held access and held response
  logic                  req_toggle;
  logic                  ack_toggle;
  lunette_pkg::reg_req_t held;
  logic [1:0]            held_region;
  logic [31:0]           rdata_held;
  logic                  error_held;
  logic                  dst_up;

  // source side
  logic [1:0] ack_sync;
  logic [1:0] dst_up_sync;
  logic       busy;
  logic       abandoned;
  logic       ack_seen;
  logic       start;

  assign ack_seen = busy && ack_sync[1] == req_toggle;
  assign start    = !busy && src_req.valid && !src_rsp.ready && dst_up_sync[1];

  always_ff @(posedge clk_src or posedge src_link_rst) begin
    if (src_link_rst) begin
      ack_sync    <= '0;
      dst_up_sync <= '0;
      req_toggle  <= 1'b0;
      busy        <= 1'b0;
      abandoned   <= 1'b0;
      held        <= '0;
      held_region <= '0;
    end else begin
      ack_sync    <= {ack_sync[0], ack_toggle};
      dst_up_sync <= {dst_up_sync[0], dst_up};

      if (start) begin
        held        <= src_req;
        held_region <= src_region;
        req_toggle  <= !req_toggle;
        busy        <= 1'b1;
        abandoned   <= 1'b0;
      end else if (busy) begin
        // A master that was reset drops valid without waiting. Its late
        // response is swallowed so that it never completes a newer access.
        if (!src_req.valid) abandoned <= 1'b1;
        if (ack_seen)       busy      <= 1'b0;
      end
    end
  end

  // response pulse, reset by the source domain only so that it still answers
  // while the link is held
  always_ff @(posedge clk_src or posedge rst_src) begin
    if (rst_src) begin
      src_rsp <= '0;
    end else begin
      src_rsp <= '0;
      if (src_req.valid && !src_rsp.ready) begin
        if (!busy && !dst_up_sync[1]) begin
          src_rsp.ready <= 1'b1;
          src_rsp.error <= 1'b1;
        end else if (ack_seen && !abandoned) begin
          src_rsp.ready <= 1'b1;
          src_rsp.error <= error_held;
          src_rsp.rdata <= rdata_held;
        end
      end
    end
  end

  // destination side
  logic [1:0] req_sync;

  always_ff @(posedge clk_dst or posedge dst_link_rst) begin
    if (dst_link_rst) begin
      dst_up     <= 1'b0;
      req_sync   <= '0;
      ack_toggle <= 1'b0;
      rdata_held <= '0;
      error_held <= 1'b0;
    end else begin
      dst_up   <= 1'b1;
      req_sync <= {req_sync[0], req_toggle};
      if (dst_req.valid && dst_rsp.ready) begin
        ack_toggle <= !ack_toggle;
        rdata_held <= dst_rsp.rdata;
        error_held <= dst_rsp.error;
      end
    end
  end

  // The access fields come straight from the source registers. They settle
  // at least one destination cycle before valid rises, so the routed delay of
  // this path only has to stay below one clk_dst period.
  always_comb begin
    dst_req       = held;
    dst_req.valid = req_sync[1] != ack_toggle;
  end

  assign dst_region = held_region;

endmodule
