// Buffer of a valid and ready stream that holds two items. Its ready and
// valid are flip-flops, and a taken item only moves the read slot, so the
// consumer's ready drives a few flip-flops rather than the enables of every
// data bit.
//
// The items sit in three slots, so the slot after the last item is always
// free. That slot takes the input in every cycle, whether the item is taken
// or not, and an item not taken is overwritten before it is counted. So the
// slot enables wait on neither the input's valid nor the consumer's ready:
// they are the write slot itself, kept one-hot in flip-flops, in copies that
// synthesis keeps (flow/keep_copies.ys), each driving at most GROUP bits.
module stream_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  localparam int SLOTS  = 3;
  localparam int GROUP  = 32;
  localparam int COPIES = (WIDTH + GROUP - 1) / GROUP;

  logic [SLOTS-1:0][WIDTH-1:0] entry;
  logic [1:0]                  write_slot, read_slot, write_slot_next;
  logic [1:0]                  count, count_next;
  logic                        push, pop;

  // load[i][c] enables bits c * GROUP and up of slot i; it is set while slot
  // i is the write slot
  (* keep *) logic [SLOTS-1:0][COPIES-1:0] load;

  function automatic logic [1:0] next_slot(input logic [1:0] slot);
    return slot == 2'(SLOTS - 1) ? 2'd0 : slot + 2'd1;
  endfunction

  assign in_ready        = !count[1];
  assign count_next      = count + 2'(push) - 2'(pop);
  assign write_slot_next = push ? next_slot(write_slot) : write_slot;
  assign out_data        = entry[read_slot];
  assign push            = in_valid && in_ready;
  assign pop             = out_valid && out_ready;

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    for (genvar c = 0; c < COPIES; c++) begin : g_copy
      localparam int LOW  = c * GROUP;
      localparam int BITS = WIDTH - LOW < GROUP ? WIDTH - LOW : GROUP;

      always_ff @(posedge clk) begin
        if (load[i][c]) entry[i][LOW +: BITS] <= in_data[LOW +: BITS];
      end
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      write_slot <= '0;
      read_slot  <= '0;
      count      <= '0;
      out_valid  <= 1'b0;
      for (int i = 0; i < SLOTS; i++) load[i] <= {COPIES{i == 0}};
    end else begin
      write_slot <= write_slot_next;
      if (pop) read_slot <= next_slot(read_slot);
      count      <= count_next;
      out_valid  <= count_next != 2'd0;
      for (int i = 0; i < SLOTS; i++) load[i] <= {COPIES{write_slot_next == 2'(i)}};
    end
  end

`ifndef SYNTHESIS
  // The write slot is never a slot that holds an item, and only its enables
  // are set, so a taken item lands in it and no held item is overwritten.
  // Flip-flops hold no defined state before the first reset.
  /* verilator lint_off PROCASSINIT */
  logic reset_seen = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always @(posedge rst) reset_seen <= 1'b1;

  always_ff @(posedge clk) begin
    if (reset_seen && count > 2'd2)
      $error("stream_buffer: %0d items held", count);
    if (reset_seen && int'(write_slot) != (int'(read_slot) + int'(count)) % SLOTS)
      $error("stream_buffer: write slot %0d, read slot %0d, %0d items", write_slot, read_slot, count);
    for (int i = 0; i < SLOTS; i++)
      if (reset_seen && load[i] != {COPIES{write_slot == 2'(i)}})
        $error("stream_buffer: enables of slot %0d are %b with write slot %0d", i, load[i], write_slot);
  end
`endif

endmodule
