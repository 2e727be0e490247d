// Bad case for tools/check_enables.py: a two-entry stream buffer whose
// entries are enabled by the input's valid in the same cycle, the form the
// check must refuse. Each entry is 40 bits wide, so both enables are wide.
module port_enable (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [39:0] in_data,
  output logic        in_ready,
  output logic        out_valid,
  output logic [39:0] out_data,
  input  logic        out_ready
);

  logic [1:0][39:0] entry;
  logic             write_slot, read_slot, push, pop;
  logic [1:0]       count;

  assign in_ready  = !count[1];
  assign push      = in_valid && in_ready;
  assign pop       = out_valid && out_ready;
  assign out_valid = count != 2'd0;
  assign out_data  = entry[read_slot];

  always_ff @(posedge clk) begin
    if (push) entry[write_slot] <= in_data;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      write_slot <= 1'b0;
      read_slot  <= 1'b0;
      count      <= '0;
    end else begin
      if (push) write_slot <= !write_slot;
      if (pop)  read_slot  <= !read_slot;
      count <= count + 2'(push) - 2'(pop);
    end
  end

endmodule
