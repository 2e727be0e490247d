// Tile register file
//
// Decodes host accesses in the tile region, holds the step tables and routes
// coefficient accesses to the lanes. The decode, the table words that a host
// read returns and one write strobe per table are registered with the
// request, so the write enables and the read data start at flip-flops. Tables
// read one word at a time sit in distributed RAM with a valid bit per word, so
// that a reset clears them in one cycle. Every live value has two slots, and a
// commit flips the slot of each word written since the last commit, which
// copies all shadows at once, and only the topology map keeps its contents
// through a reset.
module tile_regs
  import lunette_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          commit,
  input  reg_req_t                      reg_req,
  output reg_rsp_t                      reg_rsp,

  // status
  input  logic                          running,
  input  logic [4:0]                    topology,
  input  logic [GROUPS-1:0][1:0]        group_state,
  input  logic                          overrun,
  input  logic                          parity,
  input  logic                          arith,
  input  logic                          status_clear,

  // step control and tables
  output logic                          run,
  output logic                          run_rise,
  output logic [5:0]                    columns,
  output logic [4:0]                    export_row,
  output logic [ROWS-1:0][1:0]          row_mode,
  output logic [GROUPS-1:0][28:0]       group_config,
  output logic [31:0]                   phase_step,
  input  logic [4:0]                    column_index,
  output logic [5:0]                    column_source,
  input  logic [2:0]                    input_index,
  output logic [19:0]                   input_config,
  input  logic [3:0]                    live_request_a,
  output logic [31:0]                   live_a,
  input  logic [3:0]                    live_request_b,
  output logic [31:0]                   live_b,
  input  logic [2:0]                    threshold_request,
  output logic [31:0]                   threshold,
  input  logic                          map_lookup,
  input  logic [7:0]                    map_key,
  output logic [4:0]                    map_topology,

  // coefficient port of the lanes
  output logic [LANES-1:0]              coef_we,
  output logic [LANES-1:0]              coef_re,
  output logic [10:0]                   coef_addr,
  output logic [31:0]                   coef_wdata,
  output logic [3:0]                    coef_wparity,
  input  logic [LANES-1:0]              coef_rvalid,
  input  logic [LANES-1:0][31:0]        coef_rdata
);

  localparam logic [31:0] INPUT_MASK = 32'h000F_F7FF;
  localparam logic [31:0] GROUP_MASK = 32'h1F1F_1FFF;
  // a lane answers a read within this many cycles, or the access ends with error
  localparam int LANE_WAIT = 5;

  // access sequence
  typedef enum logic [2:0] {IDLE, DECODE, RESPOND, WAIT_LANE, DONE} access_t;
  access_t access;

  logic        req_write;
  logic [12:0] req_addr;
  logic [31:0] req_wdata;

  // decode, registered with the request so that the read data is an AND-OR of flags
  wire [11:2] next_offset   = reg_req.addr[11:2];
  wire        next_in_table = reg_req.addr[19:12] == 8'd0;
  wire [3:0]  next_lane     = reg_req.addr[16:13];

  wire next_run     = next_in_table && next_offset[11:2] == 10'h000;
  wire next_status  = next_in_table && next_offset[11:2] == 10'h001;
  wire next_columns = next_in_table && next_offset[11:2] == 10'h002;
  wire next_export  = next_in_table && next_offset[11:2] == 10'h003;
  wire next_column  = next_in_table && next_offset[11:7] == 5'b00010;
  wire next_mode    = next_in_table && next_offset[11:8] == 4'h2 && next_offset[7:2] < 6'(ROWS);
  wire next_input   = next_in_table && next_offset[11:5] == 7'b0011000;
  wire next_live    = next_in_table && next_offset[11:6] == 6'b010000;
  wire next_phase   = next_in_table && next_offset[11:2] == 10'h110;
  wire next_group   = next_in_table && next_offset[11:7] == 5'b01010 && next_offset[4:2] < 3'd3;
  wire next_map     = next_in_table && next_offset[11:10] == 2'b10;
  wire next_coef    = reg_req.addr[19] && reg_req.addr[18:17] == 2'b00 && next_lane < 4'(LANES);

  wire next_config        = next_offset[4:2] == 3'd0;
  wire next_sense_outside = reg_req.wdata[12:8] >= 5'(LANES) || reg_req.wdata[20:16] >= 5'(LANES)
                         || reg_req.wdata[28:24] >= 5'(LANES);
  wire next_columns_short = reg_req.wdata[5:0] < 6'd13 || reg_req.wdata[5];

  logic run_shadow, run_held;
  logic hit_run, hit_status, hit_columns, hit_export, hit_column, hit_mode, hit_input;
  logic hit_live, hit_phase, hit_group, hit_map, hit_coef;
  logic [LANES-1:0] coef_lane;
  logic sense_outside, columns_short, columns_low;

  always_ff @(posedge clk) begin
    if (access == IDLE) begin
      req_write   <= reg_req.write;
      req_addr    <= reg_req.addr[12:0];
      req_wdata   <= reg_req.wdata;
      hit_run     <= next_run;
      hit_status  <= next_status;
      hit_columns <= next_columns;
      hit_export  <= next_export;
      hit_column  <= next_column;
      hit_mode    <= next_mode;
      hit_input   <= next_input;
      hit_live    <= next_live;
      hit_phase   <= next_phase;
      hit_group   <= next_group;
      hit_map     <= next_map;
      hit_coef    <= next_coef;
      for (int l = 0; l < LANES; l++) coef_lane[l] <= next_lane == 4'(l);
      sense_outside <= next_sense_outside;
      columns_short <= next_columns_short;
    end
  end

  // write strobes
  // Each strobe is high exactly in the DECODE cycle of a write to its table
  // that will not end with error. The hit flags are exclusive, so only the
  // address alignment and the table's own data check can refuse such a write.
  // columns_low changes only in a DECODE cycle, so it is the same one cycle
  // earlier.
  wire next_write = reg_req.valid && reg_req.write && reg_req.addr[1:0] == 2'd0;

  logic write_run, write_columns, write_export, write_column, write_mode, write_input;
  logic write_live, write_phase, write_config, write_threshold, write_map;

  always_ff @(posedge clk) begin
    if (rst || access != IDLE || !next_write) begin
      write_run       <= 1'b0;
      write_columns   <= 1'b0;
      write_export    <= 1'b0;
      write_column    <= 1'b0;
      write_mode      <= 1'b0;
      write_input     <= 1'b0;
      write_live      <= 1'b0;
      write_phase     <= 1'b0;
      write_config    <= 1'b0;
      write_threshold <= 1'b0;
      write_map       <= 1'b0;
    end else begin
      write_run       <= next_run && !(reg_req.wdata[0] && columns_low);
      write_columns   <= next_columns && !next_columns_short;
      write_export    <= next_export;
      write_column    <= next_column;
      write_mode      <= next_mode;
      write_input     <= next_input;
      write_live      <= next_live;
      write_phase     <= next_phase;
      write_config    <= next_group && next_config && !next_sense_outside;
      write_threshold <= next_group && !next_config;
      write_map       <= next_map;
    end
  end

  wire [9:2] offset = req_addr[9:2];

  wire group_field_config    = offset[4:2] == 3'd0;
  wire [1:0] group_index     = offset[6:5];
  wire [2:0] threshold_write = {group_index, offset[3]};

  wire mapped = hit_run || hit_status || hit_columns || hit_export || hit_column || hit_mode
             || hit_input || hit_live || hit_phase || hit_group || hit_map || hit_coef;
  // A tile started with fewer than 13 columns (COLUMNS after a reset) would end
  // a lane's two rows one cycle apart, which the shared row end cannot take.
  // Sense rows are read from the slot 1 results only, so a group word naming a
  // row of L or above is refused instead of reading a row that is not there.
  // Both data checks are taken with the request, because with 13 lanes the
  // row compare needs a carry chain in front of every table's write enable.
  // A COLUMNS write is taken only at 13 or more, so COLUMNS stays below 13
  // from a reset until its first write, which columns_low follows.
  wire access_error = req_addr[1:0] != 2'd0 || !mapped || (req_write && hit_status)
                   || (hit_coef && (run_shadow || run_held || running))
                   || (req_write && hit_columns && columns_short)
                   || (req_write && hit_run && req_wdata[0] && columns_low)
                   || (req_write && hit_group && group_field_config && sense_outside);

  wire decode    = access == DECODE;
  wire lane_read = hit_coef && !req_write && !access_error;

  logic [2:0]  wait_count;
  logic        lane_answered;
  logic [31:0] lane_word;

  wire lane_answer  = access == WAIT_LANE && lane_answered;
  wire lane_timeout = access == WAIT_LANE && wait_count == 3'(LANE_WAIT);

  always_ff @(posedge clk) begin
    if (rst) access <= IDLE;
    else begin
      unique case (access)
        IDLE:      if (reg_req.valid) access <= DECODE;
        DECODE:    if (lane_read) access <= WAIT_LANE;
                   else           access <= RESPOND;
        RESPOND:   access <= DONE;
        WAIT_LANE: if (lane_answer || lane_timeout) access <= DONE;
        DONE:      access <= IDLE;
        default:   access <= IDLE;
      endcase
    end
  end

  // plain registers
  logic [31:0] phase_step_shadow;

  always_ff @(posedge clk) begin
    if (rst) begin
      run_held          <= 1'b0;
      run_shadow        <= 1'b0;
      columns           <= '0;
      columns_low       <= 1'b1;
      export_row        <= '0;
      row_mode          <= '0;
      group_config      <= '0;
      phase_step_shadow <= '0;
      phase_step        <= '0;
    end else begin
      if (commit) begin
        phase_step <= phase_step_shadow;
        run_held   <= run_shadow;
      end
      if (write_run)     run_shadow <= req_wdata[0];
      if (write_columns) columns    <= req_wdata[5:0];
      if (write_columns) columns_low <= 1'b0;
      if (write_export)  export_row <= req_wdata[4:0];
      if (write_mode)    row_mode[offset[6:2]] <= req_wdata[1:0];
      if (write_phase)   phase_step_shadow <= req_wdata;
      if (write_config)  group_config[group_index] <= 29'(req_wdata & GROUP_MASK);
    end
  end

  // RUN is committed like a live value, so both tiles start in the same step.
  // The commit pulse comes at the boundary cycle, where the sequencer decides
  // the step's mode, so it sees the committed value in that same cycle.
  assign run      = commit ? run_shadow : run_held;
  assign run_rise = commit && run_shadow && !run_held;

  // sticky fault bits, cleared when the tile starts
  logic status_overrun, status_parity, status_arith;

  always_ff @(posedge clk) begin
    if (rst || status_clear) begin
      status_overrun <= 1'b0;
      status_parity  <= 1'b0;
      status_arith   <= 1'b0;
    end else begin
      if (overrun) status_overrun <= 1'b1;
      if (parity)  status_parity  <= 1'b1;
      if (arith)   status_arith   <= 1'b1;
    end
  end

  // column table
  logic [5:0]  column_memory [32];
  logic [31:0] column_valid;

  initial for (int i = 0; i < 32; i++) column_memory[i] = '0;

  always_ff @(posedge clk)
    if (write_column) column_memory[offset[6:2]] <= req_wdata[5:0];

  always_ff @(posedge clk) begin
    if (rst) column_valid <= '0;
    else if (write_column) column_valid[offset[6:2]] <= 1'b1;
  end

  assign column_source = column_valid[column_index] ? column_memory[column_index] : '0;
  // Host reads look the word up in the request's first cycle. A table is
  // written only at the end of a DECODE cycle, so it holds the same words
  // then as in the DECODE cycle that follows.
  logic [5:0] column_host;

  always_ff @(posedge clk)
    if (access == IDLE) column_host <= column_valid[next_offset[6:2]] ? column_memory[next_offset[6:2]] : '0;

  // input table
  logic [19:0] input_memory [8];
  logic [7:0]  input_valid;

  initial for (int i = 0; i < 8; i++) input_memory[i] = '0;

  always_ff @(posedge clk)
    if (write_input) input_memory[offset[4:2]] <= 20'(req_wdata & INPUT_MASK);

  always_ff @(posedge clk) begin
    if (rst) input_valid <= '0;
    else if (write_input) input_valid[offset[4:2]] <= 1'b1;
  end

  assign input_config = input_valid[input_index] ? input_memory[input_index] : '0;
  logic [19:0] input_host;

  always_ff @(posedge clk)
    if (access == IDLE) input_host <= input_valid[next_offset[4:2]] ? input_memory[next_offset[4:2]] : '0;

  // thresholds, word {group, voltage}
  logic [31:0] threshold_memory [8];
  logic [7:0]  threshold_valid;
  logic [2:0]  threshold_address, threshold_host_address;
  logic        threshold_present, threshold_host_present;
  wire [2:0]   next_threshold = {next_offset[6:5], next_offset[3]};

  initial for (int i = 0; i < 8; i++) threshold_memory[i] = '0;

  always_ff @(posedge clk)
    if (write_threshold) threshold_memory[threshold_write] <= req_wdata;

  always_ff @(posedge clk) begin
    if (rst) threshold_valid <= '0;
    else if (write_threshold) threshold_valid[threshold_write] <= 1'b1;
  end

  always_ff @(posedge clk) begin
    threshold_address <= threshold_request;
    threshold_present <= threshold_valid[threshold_request];
    if (access == IDLE) begin
      threshold_host_address <= next_threshold;
      threshold_host_present <= threshold_valid[next_threshold];
    end
  end

  assign threshold = threshold_present ? threshold_memory[threshold_address] : '0;
  wire [31:0] threshold_host =
      threshold_host_present ? threshold_memory[threshold_host_address] : '0;

  // live values, word {slot, value}, in block RAM
  // We keep three copies, one per reader, because a block RAM with a 32-bit
  // word has only one write and one read port.
  (* ram_style = "block" *) logic [31:0] live_memory_a    [32];
  (* ram_style = "block" *) logic [31:0] live_memory_b    [32];
  (* ram_style = "block" *) logic [31:0] live_memory_host [32];
  logic [31:0] live_valid;
  logic [15:0] live_slot, live_dirty;

  wire [3:0] live_word = offset[5:2];
  wire       live_write = write_live;
  // A shadow write in the commit cycle must miss the slot that becomes live.
  wire       live_write_slot = (commit && live_dirty[live_word]) ? live_slot[live_word]
                                                                 : !live_slot[live_word];
  wire [4:0] live_write_address = {live_write_slot, live_word};

  initial begin
    for (int i = 0; i < 32; i++) live_memory_a[i] = '0;
    for (int i = 0; i < 32; i++) live_memory_b[i] = '0;
    for (int i = 0; i < 32; i++) live_memory_host[i] = '0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      live_valid <= '0;
      live_slot  <= '0;
      live_dirty <= '0;
    end else begin
      if (commit) begin
        live_slot  <= live_slot ^ live_dirty;
        live_dirty <= '0;
      end
      if (live_write) begin
        live_dirty[live_word] <= 1'b1;
        live_valid[live_write_address] <= 1'b1;
      end
    end
  end

  // Operands read the live slot and a write always goes to the other one, so
  // reading the old word at a write edge gives the same value as the new one.
  logic [31:0] live_word_a, live_word_b, live_word_host;
  logic        live_present_a, live_present_b, live_present_host;
  wire  [3:0] next_live_word = next_offset[5:2];
  wire  [4:0] next_address_a = {live_slot[live_request_a], live_request_a};
  wire  [4:0] next_address_b = {live_slot[live_request_b], live_request_b};
  wire  [4:0] next_address_host = {live_slot[next_live_word] ^ live_dirty[next_live_word],
                                   next_live_word};

  always_ff @(posedge clk) begin
    if (live_write) live_memory_a[live_write_address] <= req_wdata;
    live_word_a <= live_memory_a[next_address_a];
  end

  always_ff @(posedge clk) begin
    if (live_write) live_memory_b[live_write_address] <= req_wdata;
    live_word_b <= live_memory_b[next_address_b];
  end

  always_ff @(posedge clk) begin
    if (live_write) live_memory_host[live_write_address] <= req_wdata;
    if (access == IDLE) live_word_host <= live_memory_host[next_address_host];
  end

  always_ff @(posedge clk) begin
    live_present_a <= live_valid[next_address_a];
    live_present_b <= live_valid[next_address_b];
    if (access == IDLE) live_present_host <= live_valid[next_address_host];
  end

  assign live_a = live_present_a ? live_word_a : '0;
  assign live_b = live_present_b ? live_word_b : '0;
  wire [31:0] live_host = live_present_host ? live_word_host : '0;

  // topology map
  (* ram_style = "block" *) logic [4:0] map_memory [256];
  logic [4:0] map_host;
  logic       map_host_read;

  initial for (int i = 0; i < 256; i++) map_memory[i] = '0;

  always_ff @(posedge clk) begin
    if (write_map) map_memory[offset[9:2]] <= req_wdata[4:0];
    if (decode && hit_map) map_host <= map_memory[offset[9:2]];
  end

  always_ff @(posedge clk)
    if (map_lookup) map_topology <= map_memory[map_key];

  // read data
  wire [31:0] status_word = {8'd0, group_state[3], group_state[2], group_state[1], group_state[0],
                             3'd0, topology, 4'd0, status_arith, status_parity, status_overrun,
                             running};
  logic [1:0]  mode_host;
  logic [28:0] config_host;

  always_ff @(posedge clk) begin
    if (access == IDLE) begin
      mode_host   <= row_mode[next_offset[6:2]];
      config_host <= group_config[next_offset[6:5]];
    end
  end

  wire [31:0] group_word = group_field_config ? {3'd0, config_host} : threshold_host;
  logic [31:0] read_value, read_data;

  assign read_value = ({31'd0, run_shadow}            & {32{hit_run}})
                    | (status_word                    & {32{hit_status}})
                    | ({26'd0, columns}               & {32{hit_columns}})
                    | ({27'd0, export_row}            & {32{hit_export}})
                    | ({26'd0, column_host}           & {32{hit_column}})
                    | ({30'd0, mode_host}             & {32{hit_mode}})
                    | ({12'd0, input_host}            & {32{hit_input}})
                    | (live_host                      & {32{hit_live}})
                    | (phase_step_shadow              & {32{hit_phase}})
                    | (group_word                     & {32{hit_group}});

  always_ff @(posedge clk) begin
    if (decode) begin
      read_data     <= read_value;
      map_host_read <= hit_map;
    end
  end

  // coefficient access
  always_ff @(posedge clk) begin
    if (rst) begin
      coef_we <= '0;
      coef_re <= '0;
    end else begin
      coef_we <= '0;
      coef_re <= '0;
      if (decode && hit_coef && !access_error) begin
        coef_we <= coef_lane & {LANES{req_write}};
        coef_re <= coef_lane & {LANES{!req_write}};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (decode) begin
      coef_addr  <= req_addr[12:2];
      coef_wdata <= req_wdata;
      for (int b = 0; b < 4; b++) coef_wparity[b] <= ^req_wdata[8*b +: 8];
    end
    if (access == WAIT_LANE) wait_count <= wait_count + 3'd1;
    else                     wait_count <= '0;
  end

  // The lane's word is registered here before it meets the response
  // multiplexer, because the lanes lie far apart. This adds one cycle to a
  // coefficient read, and the answer is seen before LANE_WAIT runs out.
  logic [31:0] lane_data;

  always_comb begin
    lane_data = '0;
    for (int l = 0; l < LANES; l++) lane_data |= coef_rdata[l] & {32{coef_lane[l]}};
  end

  always_ff @(posedge clk) begin
    lane_answered <= access == WAIT_LANE && |(coef_rvalid & coef_lane);
    lane_word     <= lane_data;
  end

  // response
  logic response_error;

  always_ff @(posedge clk) begin
    if (decode) response_error <= access_error;
  end

  always_ff @(posedge clk) begin
    if (rst) reg_rsp <= '0;
    else begin
      reg_rsp.ready <= 1'b0;
      if (access == RESPOND) begin
        reg_rsp.ready <= 1'b1;
        reg_rsp.error <= response_error;
        reg_rsp.rdata <= (response_error || req_write) ? '0
                       : map_host_read ? {27'd0, map_host} : read_data;
      end else if (lane_answer) begin
        reg_rsp.ready <= 1'b1;
        reg_rsp.error <= 1'b0;
        reg_rsp.rdata <= lane_word;
      end else if (lane_timeout) begin
        reg_rsp.ready <= 1'b1;
        reg_rsp.error <= 1'b1;
        reg_rsp.rdata <= '0;
      end
    end
  end

endmodule
