// Input formation
//
// A normal step forms its eight inputs u_i = a_i * b_i through one pipelined
// multiplier, one input per cycle, and writes them to a small distributed RAM
// that the column broadcast reads. Counts are corrected for dead time at
// COUNT_VALID and converted to binary32 just ahead of the multiplier, so input
// 7 leaves the multiplier in timebase cycle 19. The sine operand reads a 1024-entry table
// at the tile phase, which the initial step clears and every normal step
// advances by the live PHASE_STEP.
module input_former
  import lunette_pkg::*;
#(
  parameter string SINE_FILE = "rtl/sine_table.mem"
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic [6:0]            tb_cycle,
  input  logic                  step_initial,
  input  logic                  step_normal,
  input  leg_count_t [LEGS-1:0] counts,
  input  logic [LEGS-1:0]       leg_negative,

  (* keep *) output logic [2:0] config_index,
  input  logic [19:0]           input_config,
  output logic [3:0]            live_request_a,
  input  logic [31:0]           live_a,
  output logic [3:0]            live_request_b,
  input  logic [31:0]           live_b,
  input  logic [31:0]           phase_step,
  input  logic [31:0]           exchange_value,
  output logic                  row_request,
  output logic [4:0]            row_request_index,
  input  logic [31:0]           row_value,

  input  logic [2:0]            u_index,
  output logic [31:0]           u_value,
  output logic                  fault
);

  localparam int FETCH_FIRST = INPUT_FETCH;

  localparam logic [2:0] B_ONE        = 3'd0;
  localparam logic [2:0] B_COUNT      = 3'd1;
  localparam logic [2:0] B_DIFFERENCE = 3'd2;
  localparam logic [2:0] B_SINE       = 3'd3;
  localparam logic [2:0] B_LIVE       = 3'd4;

  // corrected upper counts
  logic [LEGS-1:0][6:0] corrected;

  always_ff @(posedge clk) begin
    if (tb_cycle == 7'(COUNT_VALID)) begin
      for (int l = 0; l < LEGS; l++)
        corrected[l] <= counts[l].n_up + (leg_negative[l] ? counts[l].n_off : 7'd0);
    end
  end

  // phase
  logic [31:0] phase;

  always_ff @(posedge clk) begin
    if (rst) phase <= '0;
    else if (tb_cycle == 7'(STEP_SOL - 1)) begin
      if (step_initial)     phase <= '0;
      else if (step_normal) phase <= phase + phase_step;
    end
  end

  // table entry
  logic        fetch_valid;
  logic [2:0]  fetch_index;
  logic [19:0] fetch_config;

  wire fetch_now = step_normal && tb_cycle >= 7'(FETCH_FIRST) && tb_cycle < 7'(FETCH_FIRST + INPUTS);

  // Both tiles compute the same index, and synthesis merged the two copies,
  // so one tile's input table was addressed from the other tile. The keep
  // attribute holds a copy in each tile.
  always_ff @(posedge clk) config_index <= 3'(tb_cycle + 7'd1 - 7'(FETCH_FIRST));

  // row, live values and counts are requested one cycle ahead of their read
  assign row_request       = fetch_now && input_config[1:0] == 2'd2 && !input_config[7];
  assign row_request_index = input_config[6:2];
  assign live_request_a    = input_config[5:2];
  assign live_request_b    = input_config[15:12];

  logic [LEGS-1:0] first_select, second_select;

  always_ff @(posedge clk) begin
    if (rst) fetch_valid <= 1'b0;
    else     fetch_valid <= fetch_now;
    fetch_index  <= config_index;
    fetch_config <= input_config;
    for (int l = 0; l < LEGS; l++) begin
      first_select[l]  <= input_config[15:12] == 4'(l);
      second_select[l] <= input_config[10:8] == B_DIFFERENCE && input_config[19:16] == 4'(l);
    end
  end

  // operands
  wire [1:0] a_kind   = fetch_config[1:0];
  wire [5:0] a_index  = fetch_config[7:2];
  wire [2:0] b_kind   = fetch_config[10:8];
  wire [3:0] b_index  = fetch_config[15:12];
  wire [4:0] unused_config_bits = {fetch_config[19:16], fetch_config[11]};


  logic [31:0] a_value, b_value;
  logic [6:0]  count_first, count_second;
  logic [31:0] sine_offset;

  always_comb begin
    unique case (a_kind)
      2'd0:    a_value = a_index < 6'(LIVE_COUNT) ? live_a : '0;
      2'd1:    a_value = exchange_value;
      2'd2:    a_value = row_value;
      default: a_value = '0;
    endcase

    count_first  = '0;
    count_second = '0;
    for (int l = 0; l < LEGS; l++) begin
      count_first  |= corrected[l] & {7{first_select[l]}};
      count_second |= corrected[l] & {7{second_select[l]}};
    end

    unique case (b_index[1:0])
      2'd0:    sine_offset = 32'h0000_0000;
      2'd1:    sine_offset = 32'h5555_5555;
      2'd2:    sine_offset = 32'hAAAA_AAAB;
      default: sine_offset = 32'h4000_0000;
    endcase

    unique case (b_kind)
      B_ONE:   b_value = ONE_F32;
      B_LIVE:  b_value = live_b;
      default: b_value = '0;
    endcase
  end

  // sine table
  (* rom_style = "block" *) logic [31:0] sine_table [1024];
  logic [31:0] sine_value;

  initial $readmemh(SINE_FILE, sine_table);

  wire [9:0] sine_entry = 10'((phase + sine_offset) >> 22);

  always_ff @(posedge clk) sine_value <= sine_table[sine_entry];

  // operand registers
  typedef enum logic [1:0] {FROM_VALUE, FROM_COUNT, FROM_SINE} b_source_t;

  logic        operand_valid;
  logic [2:0]  operand_index;
  logic [31:0] operand_a, operand_b;
  b_source_t   operand_b_source;
  logic        count_negative;
  logic [6:0]  count_magnitude;

  always_ff @(posedge clk) begin
    if (rst) operand_valid <= 1'b0;
    else     operand_valid <= fetch_valid;
    operand_index   <= fetch_index;
    operand_a       <= a_value;
    operand_b       <= b_value;
    count_negative  <= count_first < count_second;
    count_magnitude <= count_first < count_second ? count_second - count_first
                                                  : count_first - count_second;
    if (b_kind == B_COUNT || b_kind == B_DIFFERENCE) operand_b_source <= FROM_COUNT;
    else if (b_kind == B_SINE && b_index < 4'd4)     operand_b_source <= FROM_SINE;
    else                                             operand_b_source <= FROM_VALUE;
  end

  // count to binary32, exact
  logic [31:0] count_value;
  logic [2:0]  count_top;
  logic [22:0] count_fraction;

  always_comb begin
    count_top = '0;
    for (int k = 0; k < 7; k++)
      if (count_magnitude[k]) count_top = 3'(k);
    count_fraction = 23'(24'(count_magnitude) << (5'd23 - 5'(count_top)));
    count_value = count_magnitude == '0 ? '0
                : {count_negative, 8'(8'd127 + 8'(count_top)), count_fraction};
  end

  logic [31:0] b_selected;

  always_comb begin
    unique case (operand_b_source)
      FROM_COUNT: b_selected = count_value;
      FROM_SINE:  b_selected = sine_value;
      default:    b_selected = operand_b;
    endcase
  end

  // multiplier operands
  // The sine table's block RAM output and the count conversion pass one more
  // register before the multiplier, because their path into its unpack
  // stage missed 100 MHz out of context.
  logic        multiplier_valid;
  logic [2:0]  multiplier_index;
  logic [31:0] multiplier_a, multiplier_b;

  always_ff @(posedge clk) begin
    if (rst) multiplier_valid <= 1'b0;
    else     multiplier_valid <= operand_valid;
    multiplier_index <= operand_index;
    multiplier_a     <= operand_a;
    multiplier_b     <= b_selected;
  end

  // product and input store
  logic        product_valid, product_fault;
  logic [2:0]  product_index;
  logic [31:0] product;

  fp_mul multiplier (
    .clk,
    .rst,
    .in_valid  (multiplier_valid),
    .in_tag    (multiplier_index),
    .a         (multiplier_a),
    .b         (multiplier_b),
    .out_valid (product_valid),
    .out_tag   (product_index),
    .result    (product),
    .fault     (product_fault)
  );

  logic [31:0] u_memory [INPUTS];

  initial for (int i = 0; i < INPUTS; i++) u_memory[i] = '0;

  always_ff @(posedge clk)
    if (product_valid) u_memory[product_index] <= product;

  // The column broadcast reads an input in the cycle that writes it, so the
  // product bypasses the store.
  assign u_value = product_valid && product_index == u_index ? product : u_memory[u_index];
  assign fault   = product_fault;

endmodule
