// Single-cycle event crossing with a request toggle and an acknowledge
// toggle. Events that arrive while one is in flight are merged into one, and
// events raised while either side is in reset, or before the far side has
// left reset, are dropped.
module pulse_crossing (
  input  logic clk_src,
  input  logic rst_src,
  input  logic pulse_src,
  input  logic clk_dst,
  input  logic rst_dst,
  output logic pulse_dst
);

  // link resets
  logic src_link_rst;
  logic dst_link_rst;

  reset_sync src_link (.clk(clk_src), .rst_async(rst_src | rst_dst), .rst(src_link_rst));
  reset_sync dst_link (.clk(clk_dst), .rst_async(rst_src | rst_dst), .rst(dst_link_rst));

  // source side
  logic       req_toggle;
  logic       ack_toggle;
  logic [1:0] ack_sync;
  logic       dst_up;
  logic [1:0] dst_up_sync;
  logic       pending;
  logic       busy;

  assign busy = ack_sync[1] != req_toggle;

  always_ff @(posedge clk_src or posedge src_link_rst) begin
    if (src_link_rst) begin
      ack_sync    <= '0;
      dst_up_sync <= '0;
      req_toggle  <= 1'b0;
      pending     <= 1'b0;
    end else begin
      ack_sync    <= {ack_sync[0], ack_toggle};
      dst_up_sync <= {dst_up_sync[0], dst_up};
      if (!dst_up_sync[1]) begin
        pending <= 1'b0;
      end else if (!busy && (pending || pulse_src)) begin
        req_toggle <= !req_toggle;
        pending    <= 1'b0;
      end else if (pulse_src) begin
        pending <= 1'b1;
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
      pulse_dst  <= 1'b0;
    end else begin
      dst_up     <= 1'b1;
      req_sync   <= {req_sync[0], req_toggle};
      pulse_dst  <= req_sync[1] != ack_toggle;
      ack_toggle <= req_sync[1];
    end
  end

endmodule
