// Turns 16 row results into DAC codes once a step and sends them on 16 serial
// links. Two scaling pipelines read channels 0 to 7 and 8 to 15 from the
// tiles, one channel per cycle, and their codes and safe codes are banked in
// clk_sol at a fixed step cycle. Each group link captures the bank at a fixed
// clk_dac cycle, and the trip, synchronized on its own path, makes the links
// send safe frames at once. The encoder lines are made here too.

module output_unit (
  input  logic                  clk_sol,
  input  logic                  rst_por_sol,
  input  logic [6:0]            tb_sol,
  input  logic                  commit,
  input  lunette_pkg::reg_req_t reg_req,
  output lunette_pkg::reg_rsp_t reg_rsp,
  output logic [4:0]            rd_row_a,
  output logic [4:0]            rd_row_b,
  input  logic [31:0]           value_a_t0,
  input  logic [31:0]           value_a_t1,
  input  logic [31:0]           value_b_t0,
  input  logic [31:0]           value_b_t1,
  input  logic                  trip_sol,
  output logic                  fault_nan,
  output logic [15:0][15:0]     capture_codes,
  output logic                  capture_valid,
  output logic                  enc_a,
  output logic                  enc_b,
  output logic                  enc_z,

  input  logic                  clk_dac,
  input  logic                  rst_dac,
  input  logic [5:0]            tb_dac,
  input  logic                  trip_async,
  output logic [15:0]           dac_data,
  output logic [3:0]            dac_sync_n,
  output logic [3:0]            dac_sclk_en
);

  localparam int OUT_START = lunette_pkg::OUT_START;
  localparam int OUT_BANK  = lunette_pkg::OUT_BANK;

  localparam logic [15:0] OFFSET_RESET = 16'h8000;
  localparam logic [15:0] SAFE_RESET   = 16'h8000;

  // register decode
  logic [3:0] channel;
  logic [1:0] field;
  logic       mapped, encoder_mapped, encoder_writable, access, write, encoder_write;
  logic [3:0] write_field;

  assign channel        = reg_req.addr[7:4];
  assign field          = reg_req.addr[3:2];
  assign mapped         = reg_req.addr[19:8] == '0 && reg_req.addr[1:0] == '0;
  assign encoder_mapped = reg_req.addr[19:4] == 16'h0010 && reg_req.addr[1:0] == '0;
  assign access         = reg_req.valid && !reg_rsp.ready;
  assign write          = access && reg_req.write && mapped;

  // ENCODER_STATUS and ENCODER_DROPPED are read only
  assign encoder_writable = encoder_mapped && !reg_req.addr[3];
  assign encoder_write    = access && reg_req.write && encoder_writable;

  always_comb begin
    write_field = '0;
    write_field[field] = write;
  end

  // The registers live in LUT RAM, one copy per read port, and a flag per
  // register tells whether it was written since power-on. A clear flag reads
  // as the reset value, because the RAM itself cannot be reset.
  logic [15:0] written_source, written_gain, written_offset, written_safe;

  always_ff @(posedge clk_sol or posedge rst_por_sol) begin
    if (rst_por_sol) begin
      written_source <= '0;
      written_gain   <= '0;
      written_offset <= '0;
      written_safe   <= '0;
    end else begin
      if (write_field[0]) written_source[channel] <= 1'b1;
      if (write_field[1]) written_gain[channel]   <= 1'b1;
      if (write_field[2]) written_offset[channel] <= 1'b1;
      if (write_field[3]) written_safe[channel]   <= 1'b1;
    end
  end

  // host copy
  logic [5:0]  source_host [16];
  logic [31:0] gain_host   [16];
  logic [15:0] offset_host [16];
  logic [15:0] safe_host   [16];
  logic [31:0] read_value;

  always_ff @(posedge clk_sol) begin
    if (write_field[0]) source_host[channel] <= reg_req.wdata[5:0];
    if (write_field[1]) gain_host[channel]   <= reg_req.wdata;
    if (write_field[2]) offset_host[channel] <= reg_req.wdata[15:0];
    if (write_field[3]) safe_host[channel]   <= reg_req.wdata[15:0];
  end

  always_comb begin
    case (field)
      2'd0:    read_value = written_source[channel] ? 32'(source_host[channel]) : '0;
      2'd1:    read_value = written_gain[channel] ? gain_host[channel] : '0;
      2'd2:    read_value = 32'(written_offset[channel] ? offset_host[channel] : OFFSET_RESET);
      default: read_value = 32'(written_safe[channel] ? safe_host[channel] : SAFE_RESET);
    endcase
  end

  // encoder registers
  logic [31:0] encoder_step;
  logic [15:0] encoder_lines;
  logic        lines_written;
  logic        encoder_overspeed;
  logic [31:0] encoder_dropped;
  logic [31:0] encoder_value;

  assign lines_written = encoder_write && reg_req.addr[2];

  always_ff @(posedge clk_sol or posedge rst_por_sol) begin
    if (rst_por_sol) begin
      encoder_step  <= '0;
      encoder_lines <= 16'd1024;
    end else begin
      if (encoder_write && !reg_req.addr[2]) encoder_step <= reg_req.wdata;
      if (lines_written) encoder_lines <= reg_req.wdata[15:0];
    end
  end

  encoder u_encoder (
    .clk           (clk_sol),
    .rst           (rst_por_sol),
    .tb_cycle      (tb_sol),
    .commit,
    .step_shadow   (encoder_step),
    .lines         (encoder_lines),
    .lines_written,
    .enc_a,
    .enc_b,
    .enc_z,
    .overspeed     (encoder_overspeed),
    .dropped       (encoder_dropped)
  );

  always_comb begin
    case (reg_req.addr[3:2])
      2'd0:    encoder_value = encoder_step;
      2'd1:    encoder_value = 32'(encoder_lines);
      2'd2:    encoder_value = 32'(encoder_overspeed);
      default: encoder_value = encoder_dropped;
    endcase
  end

  // register response
  always_ff @(posedge clk_sol or posedge rst_por_sol) begin
    if (rst_por_sol) begin
      reg_rsp <= '0;
    end else begin
      reg_rsp.ready <= access;
      if (access) begin
        reg_rsp.error <= reg_req.write ? !mapped && !encoder_writable
                                       : !mapped && !encoder_mapped;
        if (reg_req.write || !(mapped || encoder_mapped))
          reg_rsp.rdata <= '0;
        else if (encoder_mapped)
          reg_rsp.rdata <= encoder_value;
        else
          reg_rsp.rdata <= read_value;
      end
    end
  end

  // scaling pipelines
  // Channel n of pipeline p has its row addressed in cycle OUT_START + n - 1,
  // a cycle ahead of the tile's read so that the tile can register its row
  // select. The tile reads in two stages, so the value and registers arrive in
  // cycle OUT_START + n + 2, and the code leaves the pipeline six cycles after
  // that, so the last code is ready in OUT_BANK.
  logic [2:0]             slot, slot_ahead;
  logic [1:0][4:0]        rd_row;
  logic [1:0][31:0]       value_t0, value_t1;
  logic [1:0]             nan;
  logic [1:0][7:0][15:0]  codes, safes;

  assign slot       = 3'(tb_sol - 7'(OUT_START - 1));
  assign slot_ahead = 3'(tb_sol - 7'(OUT_START - 2));
  assign value_t0 = {value_b_t0, value_a_t0};
  assign value_t1 = {value_b_t1, value_a_t1};
  assign rd_row_a = rd_row[0];
  assign rd_row_b = rd_row[1];

  for (genvar p = 0; p < 2; p++) begin : pipe
    logic [5:0]  source_copy [8];
    logic [25:0] gain_copy   [8];
    logic [15:0] offset_copy [8];
    logic [15:0] safe_copy   [8];
    logic        write_here;
    logic [7:0]  source_valid, gain_valid, offset_valid, safe_valid;
    logic [2:0]  slot_row;
    logic        tile_row, tile_read, tile_fetch, tile_value;
    logic [31:0] gain_fetch, gain_value;
    logic [15:0] offset_fetch, safe_fetch, offset_value, safe_value;
    logic [15:0] code, code_safe;
    logic [6:0][15:0] code_stage, safe_stage;

    assign write_here   = channel[3] == 1'(p);
    assign source_valid = written_source[8*p +: 8];
    assign gain_valid   = written_gain[8*p +: 8];
    assign offset_valid = written_offset[8*p +: 8];
    assign safe_valid   = written_safe[8*p +: 8];

    always_ff @(posedge clk_sol) begin
      if (write_here) begin
        if (write_field[0]) source_copy[channel[2:0]] <= reg_req.wdata[5:0];
        if (write_field[1]) gain_copy[channel[2:0]]   <= reg_req.wdata[31:6];
        if (write_field[2]) offset_copy[channel[2:0]] <= reg_req.wdata[15:0];
        if (write_field[3]) safe_copy[channel[2:0]]   <= reg_req.wdata[15:0];
      end
    end

    // row address
    always_ff @(posedge clk_sol) begin
      slot_row  <= slot;
      tile_read <= tile_row;
      if (source_valid[slot_ahead])
        {rd_row[p], tile_row} <= source_copy[slot_ahead];
      else
        {rd_row[p], tile_row} <= '0;
    end

    // gain, offset and safe code
    always_ff @(posedge clk_sol) begin
      tile_fetch   <= tile_read;
      gain_fetch   <= gain_valid[slot_row] ? {gain_copy[slot_row], 6'd0} : '0;
      offset_fetch <= offset_valid[slot_row] ? offset_copy[slot_row] : OFFSET_RESET;
      safe_fetch   <= safe_valid[slot_row] ? safe_copy[slot_row] : SAFE_RESET;
      tile_value   <= tile_fetch;
      gain_value   <= gain_fetch;
      offset_value <= offset_fetch;
      safe_value   <= safe_fetch;
    end

    // While tripped the bank holds safe codes too, so a frame that starts
    // just after the trip clears still sends them.
    dac_scale scale (
      .clk        (clk_sol),
      .x          (tile_value ? value_t1[p] : value_t0[p]),
      .gain       (gain_value),
      .offset     (offset_value),
      .safe       (safe_value),
      .force_safe (trip_sol),
      .code       (code),
      .code_safe  (code_safe),
      .nan        (nan[p])
    );

    // codes wait here until the bank is written
    always_ff @(posedge clk_sol) begin
      code_stage <= {code, code_stage[6:1]};
      safe_stage <= {code_safe, safe_stage[6:1]};
    end

    assign codes[p] = {code, code_stage};
    assign safes[p] = {code_safe, safe_stage};
  end

  // code bank
  logic [15:0][15:0] bank_code, bank_safe;
  logic              code_window;

  assign code_window = tb_sol >= 7'(OUT_BANK - 7) && tb_sol <= 7'(OUT_BANK);

  always_ff @(posedge clk_sol or posedge rst_por_sol) begin
    if (rst_por_sol) begin
      bank_code     <= {16{SAFE_RESET}};
      bank_safe     <= {16{SAFE_RESET}};
      fault_nan     <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      if (tb_sol == 7'(OUT_BANK)) begin
        bank_code <= codes;
        bank_safe <= safes;
      end
      fault_nan     <= code_window && |nan;
      capture_valid <= tb_sol == 7'(OUT_BANK);
    end
  end

  assign capture_codes = bank_code;

  // trip and reset into clk_dac
  // The trip has its own synchronizer, apart from the code bank. The reset
  // is synchronized as a level too, because the links keep sending safe
  // frames while it is held.
  (* async_reg = "true" *) logic [1:0] trip_sync;
  (* async_reg = "true" *) logic [1:0] hold_sync;

  always_ff @(posedge clk_dac) begin
    trip_sync <= {trip_sync[0], trip_async};
    hold_sync <= {hold_sync[0], rst_dac};
  end

  // links, one per group of four channels
  for (genvar g = 0; g < 4; g++) begin : group
    dac_link link (
      .clk       (clk_dac),
      .hold      (hold_sync[1]),
      .trip      (trip_sync[1]),
      .tb        (tb_dac),
      .bank_code (bank_code[4*g +: 4]),
      .bank_safe (bank_safe[4*g +: 4]),
      .data      (dac_data[4*g +: 4]),
      .sync_n    (dac_sync_n[g]),
      .sclk_en   (dac_sclk_en[g])
    );
  end

endmodule
