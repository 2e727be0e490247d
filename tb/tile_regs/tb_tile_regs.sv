`timescale 1ps/1ps
// Tile register port against a model of the tile register map
module tb_tile_regs;

  import lunette_pkg::*;

  // lanes of a tile and the access times, as the interface document gives them
  localparam int L = 13;
  localparam int REGISTER_CYCLES = 4;
  int coefficient_read_cycles = 7;

  localparam int TIMEOUT = 16;
  localparam int REPORTED = 20;

  localparam logic [19:0] RUN_ADDRESS     = 20'h00000;
  localparam logic [19:0] STATUS_ADDRESS  = 20'h00004;
  localparam logic [19:0] COLUMNS_ADDRESS = 20'h00008;
  localparam logic [19:0] EXPORT_ADDRESS  = 20'h0000C;
  localparam logic [19:0] PHASE_ADDRESS   = 20'h00440;

  function automatic logic [19:0] column_address(int c);         return 20'('h100 + 4 * c); endfunction
  function automatic logic [19:0] mode_address(int r);           return 20'('h200 + 4 * r); endfunction
  function automatic logic [19:0] input_address(int i);          return 20'('h300 + 4 * i); endfunction
  function automatic logic [19:0] live_address(int v);           return 20'('h400 + 4 * v); endfunction
  function automatic logic [19:0] group_address(int g, int word); return 20'('h500 + 32 * g + 4 * word); endfunction
  function automatic logic [19:0] map_address(int k);            return 20'('h800 + 4 * k); endfunction
  function automatic logic [19:0] coefficient_address(int lane, int word);
    return 20'('h80000 + 'h2000 * lane + 4 * word);
  endfunction

  // clk_sol
  logic clk = 1'b0;
  always #6667 clk = ~clk;

  // unit under test
  logic                    rst = 1'b1;
  logic                    commit = 1'b0;
  reg_req_t                reg_req = '0;
  reg_rsp_t                reg_rsp;
  logic                    running = 1'b0;
  logic [4:0]              topology = '0;
  logic [GROUPS-1:0][1:0]  group_state = '0;
  logic                    overrun = 1'b0, parity = 1'b0, arith = 1'b0, status_clear = 1'b0;
  logic                    run, run_rise;
  logic [5:0]              columns;
  logic [4:0]              export_row;
  logic [ROWS-1:0][1:0]    row_mode;
  logic [GROUPS-1:0][28:0] group_config;
  logic [31:0]             phase_step;
  logic [4:0]              column_index = '0;
  logic [5:0]              column_source;
  logic [2:0]              input_index = '0;
  logic [19:0]             input_config;
  logic [3:0]              live_request_a = '0, live_request_b = '0;
  logic [31:0]             live_a, live_b;
  logic [2:0]              threshold_request = '0;
  logic [31:0]             threshold;
  logic                    map_lookup = 1'b0;
  logic [7:0]              map_key = '0;
  logic [4:0]              map_topology;
  logic [LANES-1:0]        coef_we, coef_re;
  logic [10:0]             coef_addr;
  logic [31:0]             coef_wdata;
  logic [3:0]              coef_wparity;
  logic [LANES-1:0]        coef_rvalid = '0;
  logic [LANES-1:0][31:0]  coef_rdata = '0;

  tile_regs dut (.*);

  // random numbers
  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int unsigned below(int unsigned n);
    return random32() % n;
  endfunction

  // register map model
  function automatic logic [31:0] field(int high, int low);
    return 32'(((64'd1 << (high - low + 1)) - 1) << low);
  endfunction

  localparam logic [31:0] MODE_MASK   = field(0, 0) | field(1, 1);
  localparam logic [31:0] INPUT_MASK  = field(1, 0) | field(7, 2) | field(10, 8) | field(15, 12) | field(19, 16);
  localparam logic [31:0] CONFIG_MASK = field(1, 0) | field(5, 2) | field(7, 6) | field(12, 8) | field(20, 16)
                                      | field(28, 24);

  logic        model_run, model_run_committed;
  logic [5:0]  model_columns;
  logic [4:0]  model_export;
  logic [5:0]  model_column [32];
  logic [1:0]  model_mode [26];
  logic [31:0] model_input [8];
  logic [31:0] model_live [16];
  logic [31:0] model_phase;
  logic [31:0] model_group [4][3];
  logic [4:0]  model_map [256];
  logic [31:0] model_coefficient [L][2048];
  logic        model_overrun, model_parity, model_arith;

  function automatic void model_reset();
    model_run           = 1'b0;
    model_run_committed = 1'b0;
    model_columns       = '0;
    model_export        = '0;
    foreach (model_column[c]) model_column[c] = '0;
    foreach (model_mode[r]) model_mode[r] = '0;
    foreach (model_input[i]) model_input[i] = '0;
    foreach (model_live[v]) model_live[v] = '0;
    model_phase = '0;
    foreach (model_group[g, word]) model_group[g][word] = '0;
    model_overrun = 1'b0;
    model_parity  = 1'b0;
    model_arith   = 1'b0;
  endfunction

  // coefficient and map memories start at zero after configuration
  function automatic void model_configure();
    foreach (model_map[k]) model_map[k] = '0;
    foreach (model_coefficient[l, w]) model_coefficient[l][w] = '0;
    model_reset();
  endfunction

  function automatic void model_commit();
    model_run_committed = model_run;
  endfunction

  function automatic logic [31:0] status_word();
    logic [31:0] word = '0;
    word[0]    = running;
    word[1]    = model_overrun;
    word[2]    = model_parity;
    word[3]    = model_arith;
    word[12:8] = topology;
    for (int g = 0; g < 4; g++) word[16 + 2 * g +: 2] = group_state[g];
    return word;
  endfunction

  typedef struct {
    logic        error;
    logic        check_data;
    logic [31:0] rdata;
    int          cycles;
    logic        lane_access;
    logic        lane_write;
    int          lane;
    int          word;
    logic [31:0] lane_data;
  } outcome_t;

  function automatic string register_name(logic [19:0] address);
    int unsigned offset = 32'(address);
    if (offset[1:0] != 2'd0) return $sformatf("unaligned %05h", offset);
    if (offset == 'h0) return "RUN";
    if (offset == 'h4) return "TILE_STATUS";
    if (offset == 'h8) return "COLUMNS";
    if (offset == 'hC) return "EXPORT";
    if (offset >= 'h100 && offset < 'h180) return $sformatf("COLUMN[%0d]", (offset - 'h100) / 4);
    if (offset >= 'h200 && offset < 'h268) return $sformatf("ROW_MODE[%0d]", (offset - 'h200) / 4);
    if (offset >= 'h300 && offset < 'h320) return $sformatf("INPUT[%0d]", (offset - 'h300) / 4);
    if (offset >= 'h400 && offset < 'h440) return $sformatf("LIVE[%0d]", (offset - 'h400) / 4);
    if (offset == 'h440) return "PHASE_STEP";
    if (offset >= 'h500 && offset < 'h580 && (offset - 'h500) % 32 < 12)
      return $sformatf("GROUP[%0d].%s", (offset - 'h500) / 32,
                       (offset - 'h500) % 32 == 0 ? "CONFIG" : (offset - 'h500) % 32 == 4 ? "CURRENT_THRESHOLD"
                                                                                          : "VOLTAGE_THRESHOLD");
    if (offset >= 'h800 && offset < 'hC00) return $sformatf("MAP[%0d]", (offset - 'h800) / 4);
    if (offset >= 'h80000 && offset < 'h80000 + L * 'h2000)
      return $sformatf("COEFFICIENT[%0d][%0d]", (offset - 'h80000) / 'h2000, ((offset - 'h80000) % 'h2000) / 4);
    return $sformatf("unmapped %05h", offset);
  endfunction

  // One access against the model. A write changes the model when it is taken,
  // which is safe because the port has one access outstanding.
  function automatic outcome_t execute(logic write, logic [19:0] address, logic [31:0] data);
    outcome_t    result;
    int unsigned offset = 32'(address);
    int          index;
    logic [31:0] value = '0;

    result.error       = 1'b0;
    result.check_data  = !write;
    result.rdata       = '0;
    result.cycles      = REGISTER_CYCLES;
    result.lane_access = 1'b0;
    result.lane_write  = write;
    result.lane        = 0;
    result.word        = 0;
    result.lane_data   = data;

    if (offset[1:0] != 2'd0) begin
      result.error = 1'b1;

    end else if (offset == 'h0) begin
      if (!write) value = 32'(model_run);
      else if (data[0] && model_columns < 6'd13) result.error = 1'b1;
      else model_run = data[0];

    end else if (offset == 'h4) begin
      if (write) result.error = 1'b1;
      else value = status_word();

    end else if (offset == 'h8) begin
      if (!write) value = 32'(model_columns);
      else if (data[5:0] < 6'd13 || data[5:0] > 6'd31) result.error = 1'b1;
      else model_columns = data[5:0];

    end else if (offset == 'hC) begin
      if (write) model_export = data[4:0];
      value = 32'(model_export);

    end else if (offset >= 'h100 && offset < 'h180) begin
      index = (offset - 'h100) / 4;
      if (write) model_column[index] = data[5:0];
      value = 32'(model_column[index]);

    end else if (offset >= 'h200 && offset < 'h200 + 4 * 26) begin
      index = (offset - 'h200) / 4;
      if (write) model_mode[index] = 2'(data & MODE_MASK);
      value = 32'(model_mode[index]);

    end else if (offset >= 'h300 && offset < 'h320) begin
      index = (offset - 'h300) / 4;
      if (write) model_input[index] = data & INPUT_MASK;
      value = model_input[index];

    end else if (offset >= 'h400 && offset < 'h440) begin
      index = (offset - 'h400) / 4;
      if (write) model_live[index] = data;
      value = model_live[index];

    end else if (offset == 'h440) begin
      if (write) model_phase = data;
      value = model_phase;

    end else if (offset >= 'h500 && offset < 'h580 && (offset - 'h500) % 32 < 12) begin
      index = (offset - 'h500) / 32;
      if ((offset - 'h500) % 32 == 0) begin
        if (!write) value = model_group[index][0];
        else if (data[12:8] >= 5'(L) || data[20:16] >= 5'(L) || data[28:24] >= 5'(L)) result.error = 1'b1;
        else model_group[index][0] = data & CONFIG_MASK;
      end else begin
        if (write) model_group[index][(offset - 'h500) % 32 / 4] = data;
        value = model_group[index][(offset - 'h500) % 32 / 4];
      end

    end else if (offset >= 'h800 && offset < 'hC00) begin
      index = (offset - 'h800) / 4;
      if (write) model_map[index] = data[4:0];
      value = 32'(model_map[index]);

    end else if (offset >= 'h80000 && offset < 'h80000 + L * 'h2000) begin
      result.lane = (offset - 'h80000) / 'h2000;
      result.word = ((offset - 'h80000) % 'h2000) / 4;
      if (model_run || model_run_committed || running) begin
        result.error = 1'b1;
      end else begin
        result.lane_access = 1'b1;
        if (write) model_coefficient[result.lane][result.word] = data;
        else result.cycles = coefficient_read_cycles;
        value = model_coefficient[result.lane][result.word];
      end

    end else begin
      result.error = 1'b1;
    end

    result.rdata = value;
    if (result.error) result.check_data = 1'b0;
    return result;
  endfunction

  function automatic logic [31:0] peek(logic [19:0] address);
    outcome_t result = execute(1'b0, address, '0);
    return result.rdata;
  endfunction

  // the bits that a write keeps
  function automatic logic [31:0] kept_bits(logic [19:0] address, logic [31:0] data);
    int unsigned offset = 32'(address);
    if (offset == 'hC) return data & field(4, 0);
    if (offset >= 'h100 && offset < 'h180) return data & field(5, 0);
    if (offset >= 'h200 && offset < 'h300) return data & MODE_MASK;
    if (offset >= 'h300 && offset < 'h320) return data & INPUT_MASK;
    if (offset >= 'h800 && offset < 'hC00) return data & field(4, 0);
    return data;
  endfunction

  // a value that the register takes and that reads back differently
  function automatic logic [31:0] legal_value(logic [19:0] address);
    logic [31:0] old = peek(address);
    logic [31:0] value;
    int unsigned offset = 32'(address);
    if (offset == 'h0) return {random32()} & ~32'h1 | 32'(!old[0]);
    if (offset == 'h8) begin
      do value = 32'(13 + below(19)); while (value == old);
      return {random32()} & ~32'h3F | value;
    end
    if (offset >= 'h500 && offset < 'h580 && (offset - 'h500) % 32 == 0) begin
      do begin
        value = random32();
        value[12:8]  = 5'(below(L));
        value[20:16] = 5'(below(L));
        value[28:24] = 5'(below(L));
      end while (((value ^ old) & CONFIG_MASK) == 0);
      return value;
    end
    do value = random32(); while (kept_bits(address, value) == old);
    return value;
  endfunction

  // results
  int    cycle = 0;
  int    failures = 0;
  int    requests = 0, responses = 0, abandoned = 0, stray_responses = 0, missing = 0, stray_strobes = 0;
  string case_name = "start";
  string case_order[$];
  int    case_requests[string], case_checks[string], case_failures[string];

  function automatic void begin_case(string name);
    case_name = name;
    case_order.push_back(name);
    case_requests[name] = 0;
    case_checks[name]   = 0;
    case_failures[name] = 0;
  endfunction

  function automatic void check(string name, logic good, string message);
    case_checks[name]++;
    if (good !== 1'b1) begin
      case_failures[name]++;
      failures++;
      if (failures <= REPORTED) $display("MISMATCH %s, cycle %0d: %s", name, cycle, message);
    end
  endfunction

  function automatic void fail(string name, string message);
    case_failures[name]++;
    failures++;
    if (failures <= REPORTED) $display("MISMATCH %s, cycle %0d: %s", name, cycle, message);
  endfunction

  // outstanding access
  logic        outstanding = 1'b0;
  logic        answered_now = 1'b0;
  int          start_cycle;
  outcome_t    expected;
  string       expected_case;
  logic        expected_write;
  logic [19:0] expected_address;
  int          lane_strobes;
  logic        lane_strobe_right;

  // lane model, answering a read two cycles after its strobe
  logic [31:0]      lane_memory [LANES][2048];
  logic [LANES-1:0] read_pipe [2];
  logic [31:0]      read_word [2][LANES];

  // side inputs
  logic side_random = 1'b0;
  int   commit_cycle = -1;
  int   reset_left = 0;

  function automatic logic side_allowed();
    return !(outstanding && (expected_address >= 20'h80000 || expected_address == STATUS_ADDRESS));
  endfunction

  function automatic logic run_write_outstanding();
    return outstanding && expected_write && expected_address == RUN_ADDRESS;
  endfunction

  // Everything is sampled and driven at the falling edge. A value driven
  // there is what the unit takes at the next rising edge.
  function automatic void observe();
    answered_now = 1'b0;

    // lane port
    for (int l = 0; l < LANES; l++) begin
      if (coef_we[l] || coef_re[l]) begin
        logic right = outstanding && expected.lane_access && l == expected.lane && 32'(coef_addr) == expected.word
                      && coef_we[l] == expected.lane_write && coef_re[l] == !expected.lane_write
                      && (!expected.lane_write || coef_wdata == expected.lane_data);
        if (outstanding) begin
          lane_strobes++;
          lane_strobe_right = right;
        end else begin
          stray_strobes++;
          fail(case_name, $sformatf("lane %0d strobe with no access outstanding", l));
        end
        if (running) fail(case_name, $sformatf("lane %0d strobe while the tile runs", l));
      end
      if (coef_we[l]) lane_memory[l][coef_addr] = coef_wdata;
    end

    for (int l = 0; l < LANES; l++) begin
      coef_rvalid[l] = read_pipe[1][l];
      coef_rdata[l]  = read_pipe[1][l] ? read_word[1][l] : random32();
    end
    read_pipe[1] = read_pipe[0];
    read_word[1] = read_word[0];
    read_pipe[0] = coef_re;
    for (int l = 0; l < LANES; l++) read_word[0][l] = lane_memory[l][coef_addr];

    // region port
    if (reg_rsp.ready) begin
      if (!outstanding) begin
        stray_responses++;
        fail(case_name, "response with no request outstanding");
      end else begin
        string name = register_name(expected_address);
        string kind = expected_write ? "write" : "read";
        int    cycles = cycle - start_cycle + 1;
        responses++;
        check(expected_case, cycles == expected.cycles,
              $sformatf("%s of %s answered in cycle %0d of the access, expected %0d", kind, name, cycles,
                        expected.cycles));
        check(expected_case, reg_rsp.error == expected.error,
              $sformatf("%s of %s: error %0b, expected %0b", kind, name, reg_rsp.error, expected.error));
        if (expected.check_data)
          check(expected_case, reg_rsp.rdata == expected.rdata,
                $sformatf("read of %s: %08h, expected %08h", name, reg_rsp.rdata, expected.rdata));
        if (expected_address >= 20'h80000 && !expected.error)
          check(expected_case, lane_strobes == 1 && lane_strobe_right,
                $sformatf("%s of %s: %0d lane strobes, %s", kind, name, lane_strobes,
                          lane_strobe_right ? "right" : "wrong"));
        else if (expected_address >= 20'h80000 || lane_strobes != 0)
          check(expected_case, lane_strobes == 0,
                $sformatf("%s of %s: %0d lane strobes, expected none", kind, name, lane_strobes));
        outstanding  = 1'b0;
        answered_now = 1'b1;
      end
    end else if (outstanding && cycle - start_cycle + 1 >= TIMEOUT) begin
      missing++;
      fail(expected_case, $sformatf("%s of %s not answered within %0d cycles", expected_write ? "write" : "read",
                                    register_name(expected_address), TIMEOUT));
      outstanding = 1'b0;
    end
  endfunction

  function automatic void drive();
    if (reset_left > 0) begin
      rst = 1'b1;
      reset_left--;
    end else begin
      rst = 1'b0;
    end

    // The bus fields are noise whenever valid is low.
    if (!outstanding && !answered_now) begin
      reg_req.valid = 1'b0;
      reg_req.write = 1'(random32());
      reg_req.addr  = 20'(random32());
      reg_req.wdata = random32();
    end

    commit = cycle == commit_cycle;
    if (side_random && !rst && !run_write_outstanding() && below(8) == 0) commit = 1'b1;
    if (commit) model_commit();

    overrun      = 1'b0;
    parity       = 1'b0;
    arith        = 1'b0;
    status_clear = 1'b0;
    if (side_random && !rst && side_allowed()) begin
      if (running ? below(60) == 0 : below(400) == 0) running = !running;
      if (below(20) == 0) topology = 5'(random32());
      if (below(20) == 0) group_state = 8'(random32());
      case (below(64))
        0: begin overrun = 1'b1; model_overrun = 1'b1; end
        1: begin parity = 1'b1; model_parity = 1'b1; end
        2: begin arith = 1'b1; model_arith = 1'b1; end
        3: begin
          status_clear  = 1'b1;
          model_overrun = 1'b0;
          model_parity  = 1'b0;
          model_arith   = 1'b0;
        end
        default: ;
      endcase
    end

    // the unit's other read ports
    column_index      = 5'(random32());
    input_index       = 3'(random32());
    live_request_a    = 4'(random32());
    live_request_b    = 4'(random32());
    threshold_request = 3'(random32());
    map_lookup        = 1'(random32());
    map_key           = 8'(random32());
  endfunction

  task automatic tick();
    @(negedge clk);
    cycle++;
    observe();
    drive();
  endtask

  task automatic settle();
    while (outstanding) tick();
    tick();
  endtask

  // The cases are written as a list of items that one loop plays. Every call
  // of a timed task is inlined by the simulator, and with the cases calling
  // the access tasks directly the bench took minutes to build.
  typedef enum {REQUEST, RESET, COMMIT, COMMIT_AT, RUNNING, STATUS_INPUTS, PULSE, SIDE, CASE} action_t;

  typedef struct {
    action_t     action;
    logic        write;
    logic        legal;
    logic [19:0] address;
    logic [31:0] data;
    int          gap;
    int          value;
    int          other;
  } item_t;

  item_t items[$];
  string names[$];

  function automatic void queue_item(action_t action, int value = 0, int other = 0);
    item_t item;
    item.action  = action;
    item.write   = 1'b0;
    item.legal   = 1'b0;
    item.address = '0;
    item.data    = '0;
    item.gap     = 0;
    item.value   = value;
    item.other   = other;
    items.push_back(item);
  endfunction

  function automatic void queue_access(logic write, logic legal, logic [19:0] address, logic [31:0] data, int gap);
    item_t item;
    item.action  = REQUEST;
    item.write   = write;
    item.legal   = legal;
    item.address = address;
    item.data    = data;
    item.gap     = gap;
    item.value   = 0;
    item.other   = 0;
    items.push_back(item);
  endfunction

  function automatic void queue_case(string name);
    names.push_back(name);
    queue_item(CASE, names.size() - 1);
  endfunction

  function automatic void queue_write(logic [19:0] address, logic [31:0] data, int gap = 0);
    queue_access(1'b1, 1'b0, address, data, gap);
  endfunction

  // written with a value that the register takes and that reads back differently
  function automatic void queue_legal(logic [19:0] address, int gap = 0);
    queue_access(1'b1, 1'b1, address, '0, gap);
  endfunction

  function automatic void queue_read(logic [19:0] address, int gap = 0);
    queue_access(1'b0, 1'b0, address, random32(), gap);
  endfunction

  function automatic void queue_write_read(logic [19:0] address, logic [31:0] data, int gap = 0);
    queue_write(address, data, gap);
    queue_read(address, gap);
  endfunction

  function automatic void queue_legal_read(logic [19:0] address, int gap = 0);
    queue_legal(address, gap);
    queue_read(address, gap);
  endfunction

  // The next access goes out in the cycle after the response, as the posted
  // crossing's executor sends it, or gap cycles later. A reset starts the
  // given cycles after the access before it went out, and one placed at -1
  // waits for that access's response.
  task automatic play();
    foreach (items[n]) begin
      item_t item;
      item = items[n];
      case (item.action)
        REQUEST: begin
          while (outstanding) tick();
          repeat (item.gap + 1) tick();
          if (item.legal) item.data = legal_value(item.address);
          expected          = execute(item.write, item.address, item.data);
          expected_case     = case_name;
          expected_write    = item.write;
          expected_address  = item.address;
          start_cycle       = cycle;
          lane_strobes      = 0;
          lane_strobe_right = 1'b0;
          outstanding       = 1'b1;
          reg_req.valid     = 1'b1;
          reg_req.write     = item.write;
          reg_req.addr      = item.address;
          reg_req.wdata     = item.data;
          requests++;
          case_requests[case_name]++;
        end
        RESET: begin
          if (item.value < 0) settle();
          else repeat (item.value) tick();
          if (outstanding) begin
            abandoned++;
            outstanding = 1'b0;
          end
          rst           = 1'b1;
          reset_left    = item.other - 1;
          reg_req.valid = 1'b0;
          read_pipe[0]  = '0;
          read_pipe[1]  = '0;
          model_reset();
          while (reset_left > 0) tick();
        end
        COMMIT: begin
          settle();
          commit = 1'b1;
          model_commit();
        end
        COMMIT_AT: begin
          if (item.value == 0) begin
            commit = 1'b1;
            model_commit();
          end else begin
            commit_cycle = cycle + item.value;
          end
        end
        RUNNING: begin
          settle();
          running = 1'(item.value);
        end
        STATUS_INPUTS: begin
          settle();
          topology    = 5'(item.value);
          group_state = 8'(item.other);
        end
        PULSE: begin
          settle();
          case (item.value)
            0: begin overrun = 1'b1; model_overrun = 1'b1; end
            1: begin parity = 1'b1; model_parity = 1'b1; end
            2: begin arith = 1'b1; model_arith = 1'b1; end
            default: begin
              status_clear  = 1'b1;
              model_overrun = 1'b0;
              model_parity  = 1'b0;
              model_arith   = 1'b0;
            end
          endcase
        end
        SIDE: begin
          settle();
          side_random = 1'(item.value);
        end
        CASE: begin_case(names[item.value]);
        default: ;
      endcase
    end
    settle();
  endtask

  // address lists
  logic [19:0] table_addresses[$];

  function automatic void list_tables();
    table_addresses.delete();
    table_addresses.push_back(COLUMNS_ADDRESS);
    table_addresses.push_back(EXPORT_ADDRESS);
    for (int r = 0; r < 26; r++) table_addresses.push_back(mode_address(r));
    for (int i = 0; i < 8; i++) table_addresses.push_back(input_address(i));
    for (int v = 0; v < 16; v++) table_addresses.push_back(live_address(v));
    table_addresses.push_back(PHASE_ADDRESS);
    for (int g = 0; g < 4; g++)
      for (int word = 0; word < 3; word++) table_addresses.push_back(group_address(g, word));
    for (int k = 0; k < 256; k++) table_addresses.push_back(map_address(k));
    for (int l = 0; l < L; l++) begin
      table_addresses.push_back(coefficient_address(l, 0));
      table_addresses.push_back(coefficient_address(l, 1 + below(2046)));
      table_addresses.push_back(coefficient_address(l, 2047));
    end
  endfunction

  logic [19:0] unmapped_addresses[$] = '{
    20'h00010, 20'h000FC, 20'h00180, 20'h001FC, 20'h00268, 20'h002FC, 20'h00320, 20'h003FC, 20'h00444,
    20'h004FC, 20'h0050C, 20'h0051C, 20'h0052C, 20'h0056C, 20'h0057C, 20'h00580, 20'h007FC, 20'h00C00,
    20'h00FFC, 20'h01000, 20'h40000, 20'h7FFFC, 20'h9A000, 20'h9C000, 20'h9E000, 20'h9FFFC, 20'hA0000,
    20'hFFFFC
  };

  // cases
  function automatic void reset_values();
    queue_case("reset_values");
    queue_item(RESET, -1, 4);
    queue_read(RUN_ADDRESS);
    queue_read(STATUS_ADDRESS);
    for (int c = 0; c < 32; c++) queue_read(column_address(c));
    list_tables();
    foreach (table_addresses[a]) queue_read(table_addresses[a]);
  endfunction

  function automatic void column_next_cycle();
    queue_case("column_next_cycle");
    for (int round = 0; round < 4; round++)
      for (int c = 0; c < 32; c++) queue_legal_read(column_address(round % 2 == 0 ? c : 31 - c));
    for (int c = 0; c < 32; c++) queue_write_read(column_address(c), 32'hFFFF_FFC0 | 32'(c ^ 6'h3F));
  endfunction

  function automatic void column_same_entry();
    queue_case("column_same_entry");
    for (int c = 0; c < 32; c++) begin
      queue_legal(column_address(c));
      queue_legal(column_address(c));
      queue_read(column_address(c));
      for (int n = 0; n < 3; n++) queue_legal(column_address(c));
      queue_read(column_address(c));
    end
  endfunction

  function automatic void column_other_entry();
    queue_case("column_other_entry");
    for (int c = 0; c < 32; c++) begin
      int other = (c + 1 + (c % 2 == 0 ? 0 : below(30))) % 32;
      queue_legal(column_address(c));
      queue_legal(column_address(other));
      queue_read(column_address(c));
      queue_read(column_address(other));
      queue_legal(column_address(c));
      queue_read(column_address(other));
      queue_read(column_address(c));
    end
  endfunction

  function automatic void column_alternating();
    queue_case("column_alternating");
    for (int n = 0; n < 64; n++) queue_legal_read(column_address(5));
    for (int c = 0; c < 32; c++) begin
      queue_legal(column_address(c));
      queue_read(column_address((c + 31) % 32));
      queue_legal(column_address((c + 1) % 32));
      queue_read(column_address(c));
    end
  endfunction

  function automatic void other_next_cycle();
    queue_case("other_next_cycle");
    list_tables();
    for (int round = 0; round < 2; round++)
      foreach (table_addresses[a]) queue_legal_read(table_addresses[a]);
    foreach (table_addresses[a]) begin
      queue_legal(table_addresses[a]);
      queue_legal(table_addresses[a]);
      queue_read(table_addresses[a]);
    end
    for (int a = 0; a + 1 < table_addresses.size(); a++) begin
      queue_legal(table_addresses[a]);
      queue_legal(table_addresses[a + 1]);
      queue_read(table_addresses[a]);
      queue_read(table_addresses[a + 1]);
    end
    for (int n = 0; n < 4; n++) queue_legal_read(RUN_ADDRESS);
    queue_write_read(RUN_ADDRESS, 32'hFFFF_FFFE);
  endfunction

  function automatic void refused_writes();
    int          refused_columns[7] = '{0, 1, 12, 32, 33, 45, 63};
    logic [19:0] targets[8];
    queue_case("refused_writes");
    queue_item(RESET, -1, 2);

    // RUN and COLUMNS after a reset
    queue_write_read(RUN_ADDRESS, 32'h1);
    foreach (refused_columns[n]) queue_write_read(COLUMNS_ADDRESS, {random32()} & ~32'h3F | 32'(refused_columns[n]));
    queue_write_read(RUN_ADDRESS, 32'hFFFF_FFFF);
    queue_write_read(COLUMNS_ADDRESS, 32'hFFFF_FFCD);
    queue_write_read(COLUMNS_ADDRESS, 32'h0000_001F);
    queue_write_read(COLUMNS_ADDRESS, 32'h0000_0020);
    queue_write_read(RUN_ADDRESS, 32'h1);
    queue_write_read(RUN_ADDRESS, 32'h0);

    // read-only status
    queue_write_read(STATUS_ADDRESS, 32'hFFFF_FFFF);

    // group rows of L or more in each field
    for (int g = 0; g < 4; g++) begin
      queue_legal_read(group_address(g, 0));
      for (int position = 8; position <= 24; position += 8) begin
        logic [31:0] value = random32();
        value[12:8]          = 5'(below(L));
        value[20:16]         = 5'(below(L));
        value[28:24]         = 5'(below(L));
        value[position +: 5] = 5'(L + below(32 - L));
        queue_write_read(group_address(g, 0), value);
      end
    end

    // coefficients behind the RUN shadow, the committed RUN and running
    for (int l = 0; l < L; l++) begin
      logic [19:0] address = coefficient_address(l, below(2048));
      queue_write_read(address, random32());
      queue_write_read(RUN_ADDRESS, 32'h1);
      queue_write_read(address, random32());
      queue_item(COMMIT);
      queue_write_read(RUN_ADDRESS, 32'h0);
      queue_write_read(address, random32());
      queue_item(COMMIT);
      queue_write_read(address, random32());
      queue_item(RUNNING, 1);
      queue_write_read(address, random32());
      queue_item(RUNNING, 0);
      queue_read(address);
    end

    // unaligned writes next to mapped registers
    targets[0] = COLUMNS_ADDRESS;
    targets[1] = column_address(3);
    targets[2] = mode_address(7);
    targets[3] = input_address(2);
    targets[4] = live_address(9);
    targets[5] = group_address(1, 0);
    targets[6] = map_address(77);
    targets[7] = coefficient_address(4, 9);
    for (int byte_offset = 1; byte_offset < 4; byte_offset++)
      foreach (targets[t]) begin
        queue_legal_read(targets[t]);
        queue_write(targets[t] + 20'(byte_offset), random32());
        queue_read(targets[t]);
        queue_read(targets[t] + 20'(byte_offset));
      end
  endfunction

  function automatic void unmapped();
    queue_case("unmapped");
    foreach (unmapped_addresses[a]) queue_write_read(unmapped_addresses[a], random32());
  endfunction

  // a commit in every cycle of a LIVE or PHASE_STEP write and of its read
  function automatic void live_commit();
    queue_case("live_commit");
    for (int offset = 0; offset < 2 * REGISTER_CYCLES; offset++)
      for (int v = 0; v < 17; v++) begin
        logic [19:0] address = v < 16 ? live_address(v) : PHASE_ADDRESS;
        queue_legal(address);
        queue_item(COMMIT_AT, offset);
        queue_read(address);
        queue_legal(address);
        queue_legal(address);
        queue_read(address);
      end
  endfunction

  function automatic void status_bits();
    queue_case("status_bits");
    queue_item(RUNNING, 1);
    queue_item(STATUS_INPUTS, 21, 'b10_01_00_10);
    queue_legal(EXPORT_ADDRESS);
    queue_read(STATUS_ADDRESS);
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      queue_item(PULSE, bit_index);
      queue_read(STATUS_ADDRESS);
      queue_write_read(STATUS_ADDRESS, 32'hFFFF_FFFF);
    end
    queue_item(RUNNING, 0);
    queue_item(STATUS_INPUTS, 0, 0);
    queue_read(STATUS_ADDRESS);
  endfunction

  function automatic void gaps();
    queue_case("gaps");
    list_tables();
    for (int gap = 1; gap <= 3; gap++) begin
      for (int c = 0; c < 32; c++) queue_legal_read(column_address(c), gap);
      for (int a = 0; a < 70; a++) queue_legal_read(table_addresses[a], gap);
      for (int c = 0; c < 32; c++) begin
        queue_legal(column_address(c), gap);
        queue_legal(column_address((c + 7) % 32), gap);
        queue_read(column_address(c), gap);
      end
    end
  endfunction

  // a reset in the middle of an access, then an access in the first cycle after it
  function automatic void reset_in_traffic();
    logic [19:0] targets[8];
    targets[0] = column_address(9);
    targets[1] = live_address(3);
    targets[2] = input_address(5);
    targets[3] = group_address(2, 0);
    targets[4] = group_address(3, 2);
    targets[5] = COLUMNS_ADDRESS;
    targets[6] = mode_address(25);
    targets[7] = column_address(30);
    queue_case("reset_in_traffic");
    for (int offset = 1; offset < REGISTER_CYCLES; offset++)
      foreach (targets[t]) begin
        int          k = below(256);
        logic [19:0] coefficient = coefficient_address(below(L), below(2048));
        queue_write_read(COLUMNS_ADDRESS, 32'd20);
        queue_legal_read(targets[t]);
        queue_legal_read(map_address(k));
        queue_write_read(coefficient, random32());
        if (t == 7) queue_read(targets[t]);
        else queue_legal(targets[t]);
        queue_item(RESET, offset, 1 + (offset + t) % 3);
        queue_read(targets[t]);
        queue_read(map_address(k));
        queue_read(coefficient);
        queue_read(COLUMNS_ADDRESS);
        queue_write_read(RUN_ADDRESS, 32'h1);
      end
  endfunction

  function automatic void random_traffic(int count);
    logic [19:0] last_write = COLUMNS_ADDRESS;
    queue_case("random_traffic");
    queue_item(SIDE, 1);
    for (int n = 0; n < count; n++) begin
      logic [19:0] address;
      logic        write = 1'(below(2));
      logic        legal = 1'b0;
      logic [31:0] data = random32();
      int          gap = below(10) < 8 ? 0 : 1 + below(3);
      int          pick = below(100);
      if (pick < 24)      address = column_address(below(32));
      else if (pick < 29) address = mode_address(below(64));
      else if (pick < 34) address = input_address(below(8));
      else if (pick < 43) address = live_address(below(16));
      else if (pick < 45) address = PHASE_ADDRESS;
      else if (pick < 52) address = group_address(below(4), below(8));
      else if (pick < 58) address = map_address(below(256));
      else if (pick < 72) address = coefficient_address(below(16), below(4) == 0 ? below(2048) : below(8));
      else if (pick < 75) begin
        address = RUN_ADDRESS;
        data    = {random32()} & ~32'h1 | 32'(below(3) == 0);
      end
      else if (pick < 78) address = COLUMNS_ADDRESS;
      else if (pick < 80) address = EXPORT_ADDRESS;
      else if (pick < 82) address = STATUS_ADDRESS;
      else if (pick < 86) address = unmapped_addresses[below(unmapped_addresses.size())];
      else if (pick < 98) begin
        address = last_write;
        write   = 1'b0;
      end
      else address = column_address(below(32)) + 20'(1 + below(3));
      if (write && (address == COLUMNS_ADDRESS || address >= 20'h500 && address < 20'h580 && address[4:0] == 5'd0))
        legal = 1'(below(2));
      queue_access(write, legal, address, data, gap);
      if (write) last_write = address;
    end
    queue_item(SIDE, 0);
  endfunction

  initial begin
    int count;
    int checks;
    string name;

    count = 20000;
    void'($value$plusargs("coefficient_read_cycles=%d", coefficient_read_cycles));
    void'($value$plusargs("random=%d", count));
    model_configure();
    foreach (lane_memory[l, w]) lane_memory[l][w] = '0;
    read_pipe[0] = '0;
    read_pipe[1] = '0;

    reset_values();
    column_next_cycle();
    column_same_entry();
    column_other_entry();
    column_alternating();
    other_next_cycle();
    refused_writes();
    unmapped();
    live_commit();
    status_bits();
    gaps();
    reset_in_traffic();
    random_traffic(count);
    play();
    repeat (TIMEOUT) tick();

    checks = 0;
    foreach (case_order[n]) begin
      name = case_order[n];
      checks += case_checks[name];
      $display("%s %s: %0d requests, %0d checks, %0d failed", case_failures[name] == 0 ? "PASS" : "FAIL", name,
               case_requests[name], case_checks[name], case_failures[name]);
    end
    $display("%0d requests, %0d responses, %0d dropped by a reset, %0d missing, %0d stray responses, %0d stray lane strobes",
             requests, responses, abandoned, missing, stray_responses, stray_strobes);
    if (failures == 0 && responses + abandoned == requests && missing == 0 && stray_responses == 0
        && stray_strobes == 0) begin
      $display("PASS tile_regs: %0d checks in %0d cycles, 0 failed", checks, cycle);
    end else begin
      $display("FAIL tile_regs: %0d checks in %0d cycles, %0d failed", checks, cycle, failures);
      $fatal(1, "tile register port");
    end
    $finish;
  end

endmodule
