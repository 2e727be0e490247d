// Register slice of a valid and ready stream. Both directions leave from
// flip-flops: the data through an output register, and the ready from a
// second register that parks the one item that arrives while the output is
// held, so the upstream logic never waits on the downstream ready in one path.
// The parking register takes the input in every cycle in which nothing is
// parked, whether the item is taken or not, so its enable is a flip-flop and
// not the input's valid. That flip-flop is kept in copies (flow/keep_copies.ys),
// each driving at most GROUP bits.
module stream_register #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             clear,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  localparam int GROUP  = 32;
  localparam int COPIES = (WIDTH + GROUP - 1) / GROUP;

  logic             parked, parked_next;
  logic [WIDTH-1:0] parked_data;
  logic             take, output_free;

  // copies of !parked, each the enable of a share of parked_data
  (* keep *) logic [COPIES-1:0] park_free;

  assign in_ready    = !parked;
  assign take        = in_valid && !parked;
  assign output_free = !out_valid || out_ready;

  always_comb begin
    if (clear)            parked_next = 1'b0;
    else if (output_free) parked_next = 1'b0;
    else                  parked_next = parked || take;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_data  <= '0;
    end else if (clear) begin
      out_valid <= 1'b0;
    end else if (output_free) begin
      if (parked) begin
        out_data  <= parked_data;
        out_valid <= 1'b1;
      end else begin
        out_data  <= in_data;
        out_valid <= take;
      end
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      parked    <= 1'b0;
      park_free <= '1;
    end else begin
      parked    <= parked_next;
      park_free <= {COPIES{!parked_next}};
    end
  end

  for (genvar c = 0; c < COPIES; c++) begin : g_copy
    localparam int LOW  = c * GROUP;
    localparam int BITS = WIDTH - LOW < GROUP ? WIDTH - LOW : GROUP;

    always_ff @(posedge clk or posedge rst) begin
      if (rst)               parked_data[LOW +: BITS] <= '0;
      else if (park_free[c]) parked_data[LOW +: BITS] <= in_data[LOW +: BITS];
    end
  end

`ifndef SYNTHESIS
  // The enable copies follow the parking flag, so an arriving item is
  // parked. Flip-flops hold no defined state before the first reset.
  /* verilator lint_off PROCASSINIT */
  logic reset_seen = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always @(posedge rst) reset_seen <= 1'b1;

  always_ff @(posedge clk) begin
    if (reset_seen && park_free != {COPIES{!parked}})
      $error("stream_register: enables %b with parked %b", park_free, parked);
  end
`endif

endmodule
