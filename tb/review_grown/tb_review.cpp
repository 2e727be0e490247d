// Directed cases of the grown schedule on both tiles, against a reference of the row values
#include "Vreview_top.h"
#include "Vreview_top___024root.h"
#include "verilated.h"

#include <cmath>
#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <map>
#include <string>
#include <vector>

namespace {

constexpr int LANES = 13;
constexpr int ROWS = 2 * LANES;
constexpr int STEP = 75;
constexpr int OUT_BANK = 21;

uint32_t bits_of(float value) {
  uint32_t word;
  std::memcpy(&word, &value, 4);
  return word;
}

float float_of(uint32_t word) {
  float value;
  std::memcpy(&value, &word, 4);
  return value;
}

std::string format(const char* pattern, ...) {
  char text[512];
  va_list args;
  va_start(args, pattern);
  std::vsnprintf(text, sizeof text, pattern, args);
  va_end(args);
  return text;
}

// checks

struct Check {
  std::string name;
  long passed = 0;
  long failed = 0;
  std::vector<std::string> misses;

  void expect(bool condition, const std::string& what) {
    if (condition) {
      passed++;
      return;
    }
    failed++;
    if (misses.size() < 6) misses.push_back(what);
  }
};

std::map<std::string, Check> checks;
std::vector<std::string> check_order;

Check& check(const std::string& name) {
  if (!checks.count(name)) {
    checks[name].name = name;
    check_order.push_back(name);
  }
  return checks[name];
}

// tile register offsets
constexpr uint32_t RUN = 0x000;
constexpr uint32_t COLUMNS = 0x008;
constexpr uint32_t EXPORT = 0x00C;
constexpr uint32_t COLUMN = 0x100;
constexpr uint32_t ROW_MODE = 0x200;
constexpr uint32_t INPUT = 0x300;
constexpr uint32_t LIVE = 0x400;
constexpr uint32_t GROUP = 0x500;
constexpr uint32_t MAP = 0x800;

uint32_t coefficient_address(int lane, int topology, int slot, int column) {
  return 0x80000u + 0x2000u * lane + 4u * ((topology << 6) | (slot << 5) | column);
}

// reference of one tile, in whole numbers that binary32 holds exactly

struct Solve {
  long step = -1;
  bool initial = false;
  int columns = 0;
  int topology = 0;
  float rows[ROWS] = {};
};

struct Tile {
  // registers as the RTL holds them
  int columns = 0;
  int column_source[32] = {};
  int row_mode[ROWS] = {};
  uint32_t input_word[8] = {};
  int export_row = 0;
  std::vector<std::pair<long, float>> live_pending[16];
  float live[16] = {};
  std::vector<std::pair<long, bool>> run_pending;
  bool run_held = false;
  float threshold = 0;
  float voltage_threshold = 0;
  int initial_state = 0;
  int map[256] = {};
  std::map<uint32_t, float> coefficients;

  // state
  enum Mode { HALTED, INITIAL, NORMAL } mode = HALTED;
  float rows[ROWS] = {};
  float preload[ROWS] = {};
  float export_value = 0;
  bool export_due = false;
  int group_state = 0;
  float sense = 0;
  bool sense_valid = false;
  int solve_columns = 0;

  float coefficient(int lane, int topology, int slot, int column) const {
    auto found = coefficients.find(coefficient_address(lane, topology, slot, column));
    return found == coefficients.end() ? 0.0f : found->second;
  }

  void reset() {
    columns = 0;
    for (int& source : column_source) source = 0;
    for (int& mode_bits : row_mode) mode_bits = 0;
    for (uint32_t& word : input_word) word = 0;
    export_row = 0;
    for (int v = 0; v < 16; v++) live[v] = 0, live_pending[v].clear();
    run_pending.clear();
    run_held = false;
    threshold = voltage_threshold = 0;
    initial_state = 0;
    mode = HALTED;
    for (int r = 0; r < ROWS; r++) rows[r] = preload[r] = 0;
    export_value = 0;
    export_due = false;
    group_state = 0;
    sense = 0;
    sense_valid = false;
  }

  // a write that reached the register file in absolute cycle landed
  void write(uint32_t address, uint32_t data, long landed) {
    if (address >= 0x80000) {
      coefficients[address] = float_of(data);
    } else if (address == RUN) {
      run_pending.push_back({landed, bool(data & 1)});
    } else if (address == COLUMNS) {
      columns = data & 63;
    } else if (address == EXPORT) {
      export_row = data & 31;
    } else if (address >= COLUMN && address < COLUMN + 128) {
      column_source[(address - COLUMN) / 4] = data & 63;
    } else if (address >= ROW_MODE && address < ROW_MODE + 4 * ROWS) {
      row_mode[(address - ROW_MODE) / 4] = data & 3;
    } else if (address >= INPUT && address < INPUT + 32) {
      input_word[(address - INPUT) / 4] = data & 0x000FF7FF;
    } else if (address >= LIVE && address < LIVE + 64) {
      live_pending[(address - LIVE) / 4].push_back({landed, float_of(data)});
    } else if (address == GROUP) {
      initial_state = (data >> 6) & 3;
    } else if (address == GROUP + 4) {
      threshold = float_of(data);
    } else if (address == GROUP + 8) {
      voltage_threshold = float_of(data);
    } else if (address >= MAP && address < MAP + 1024) {
      map[(address - MAP) / 4] = data & 31;
    }
  }

  // The commit is high in cycle 0 and takes every shadow that landed before it.
  template <typename T>
  static void take(std::vector<std::pair<long, T>>& pending, T& live_value, long at) {
    std::vector<std::pair<long, T>> later;
    for (auto& entry : pending) {
      if (entry.first < at) live_value = entry.second;
      else later.push_back(entry);
    }
    pending = later;
  }

  void commit(long at) {
    for (int v = 0; v < 16; v++) take(live_pending[v], live[v], at);
    take(run_pending, run_held, at);
  }
};

Tile tiles[2];
std::deque<Solve> expected[2];
std::map<long, Solve> history[2];
float last_rows[2][ROWS];
int stale_row = -1;

// One step of the reference, evaluated in cycle 3 of the step, after the boundary
// decided the mode and cycle 2 latched the column count.
void reference_step(long step) {
  Tile::Mode previous[2] = {tiles[0].mode, tiles[1].mode};

  for (int t = 0; t < 2; t++) {
    Tile& tile = tiles[t];
    if (!tile.run_held) tile.mode = Tile::HALTED;
    else if (previous[t] == Tile::HALTED) tile.mode = Tile::INITIAL;
    else tile.mode = Tile::NORMAL;
  }

  // export of the previous solve, loaded in cycle 6
  for (int t = 0; t < 2; t++) {
    if (tiles[t].export_due) tiles[t].export_value = tiles[t].export_row < ROWS ? tiles[t].rows[tiles[t].export_row] : 0.0f;
    tiles[t].export_due = false;
  }

  float previous_rows[2][ROWS];
  for (int t = 0; t < 2; t++) std::memcpy(previous_rows[t], tiles[t].rows, sizeof previous_rows[t]);

  for (int t = 0; t < 2; t++) {
    Tile& tile = tiles[t];
    if (tile.mode == Tile::HALTED) continue;
    Solve solve;
    solve.step = step;
    solve.initial = tile.mode == Tile::INITIAL;
    solve.columns = tile.columns == 0 ? 1 : tile.columns;

    // group 0 reads row 12 against its current threshold
    if (tile.mode == Tile::INITIAL) {
      tile.group_state = tile.initial_state;
      solve.topology = 0;
    } else {
      // a leg with its gates off: a conducting leg follows the current, a blocked one the voltage
      bool above = tile.sense > tile.threshold;
      bool below = tile.sense < -tile.threshold;
      if (tile.group_state != 0) tile.group_state = above ? 2 : below ? 1 : 0;
      else tile.group_state = tile.sense < -tile.voltage_threshold ? 2 : tile.sense > tile.voltage_threshold ? 1 : 0;
      solve.topology = tile.map[tile.group_state];
    }

    float inputs[8];
    for (int i = 0; i < 8; i++) {
      uint32_t word = tile.input_word[i];
      int a_kind = word & 3;
      int a_index = (word >> 2) & 63;
      float a = 0;
      if (a_kind == 0) a = a_index < 16 ? tile.live[a_index] : 0.0f;
      if (a_kind == 1) a = tiles[1 - t].export_value;
      if (a_kind == 2) a = a_index < ROWS ? previous_rows[t][a_index] : 0.0f;
      inputs[i] = a;
    }

    for (int r = 0; r < ROWS; r++) {
      int lane = r % LANES;
      int slot = r / LANES;
      double sum;
      if (solve.initial) {
        sum = tile.coefficient(lane, 0, slot, 31);
      } else {
        sum = (tile.row_mode[r] & 1) ? tile.preload[r] : 0.0;
        for (int c = 0; c < solve.columns && c < 32; c++) {
          int source = tile.column_source[c];
          float x = (source & 32) ? inputs[source & 7] : (source < ROWS ? previous_rows[t][source] : 0.0f);
          sum += double(tile.coefficient(lane, solve.topology, slot, c)) * x;
        }
      }
      solve.rows[r] = float(sum);
    }

    for (int r = 0; r < ROWS; r++) {
      tile.rows[r] = solve.rows[r];
      tile.preload[r] = (tile.row_mode[r] & 1) ? solve.rows[r] : 0.0f;
    }
    tile.sense = solve.rows[12];
    tile.export_due = true;
    history[t][step] = solve;
    expected[t].push_back(solve);
  }
}

// simulation

Vreview_top* top;
long tick = -1;
long cycle = -1;
long sys_cycle = -1;
bool value_checks = true;
bool frame_checks = true;
bool expect_no_overrun = true;
long commit_arrival = -1000;
std::vector<long> overrun_cycles[2];
std::vector<long> trip_rises;
std::vector<long> trip_falls;
bool trip_last = true;
long trip_changed = -1000;
long bank_tick = -1;
bool safe_loaded = false;
long commit_sys_at = -1;
std::map<int, int> arrivals;

long step_of(long at) { return at / STEP; }
uint32_t export_of(int t) { return uint32_t(top->export_value >> (32 * t)); }
int cycle_of(long at) { return int(at % STEP); }

struct Access {
  int port;
  bool write;
  uint32_t address;
  uint32_t data;
  long land = -1;          // absolute cycle for the decode, or -1 for at once
  int expect_error = -1;   // -1 means do not care
  std::string label;
};

std::deque<Access> queue;
bool busy = false;
Access current;
uint32_t last_read = 0;

bool commit_request = false;
bool clear_request = false;
long rst_sol_until = -1;

// frames on the DAC pins
struct Frame {
  int bits = 0;
  uint32_t words[4] = {};
};
Frame frames[4];
uint16_t banked[16];
bool banked_valid = false;
int sync_fall[4] = {-1, -1, -1, -1};

void monitor() {
  int tb = top->tb_sol;
  Check& timebase = check("timebase");
  timebase.expect(tb == cycle_of(cycle), format("tb_sol %d at cycle %ld", tb, cycle));

  // commit crossing rule
  if (top->commit_arrived) {
    commit_arrival = cycle;
    arrivals[tb]++;
  }
  if (top->commit) {
    check("commit_at_boundary").expect(tb == 0 && commit_arrival >= cycle - STEP && commit_arrival < cycle,
                                       format("commit in cycle %d, arrival %ld cycles before", tb, cycle - commit_arrival));
    for (Tile& tile : tiles) tile.commit(cycle);
  }
  if (tb == 0 && !top->commit && commit_arrival >= cycle - STEP && commit_arrival < cycle)
    check("commit_at_boundary").expect(false, format("arrival at cycle %d of step %ld not committed", cycle_of(commit_arrival), step_of(cycle) - 1));

  // before any write of cycle 2 is applied, like the column count latch
  if (tb == 2) reference_step(step_of(cycle));

  // results
  for (int t = 0; t < 2; t++) {
    uint32_t valid = top->result_valid >> (13 * t) & 0x1FFF;
    if (!valid) continue;
    uint32_t slots = top->result_slot >> (13 * t) & 0x1FFF;
    Check& together = check("results_together");
    together.expect(valid == 0x1FFF && (slots == 0 || slots == 0x1FFF),
                    format("tile %d valid %04x slots %04x in cycle %d", t, valid, slots, tb));
    int slot = slots & 1;
    if (expected[t].empty()) {
      check("result_expected").expect(false, format("tile %d result in cycle %d of step %ld without a solve", t, tb, step_of(cycle)));
      continue;
    }
    Solve& solve = expected[t].front();
    long due = solve.step * STEP + 7 + (slot + 1) * solve.columns - 1 + 14;
    check("result_cycle").expect(cycle == due,
                                 format("tile %d slot %d of the solve of step %ld in cycle %ld, due %ld", t, slot + 1, solve.step, cycle, due));
    if (value_checks) {
      Check& values = check(slot ? "result_value_slot2" : "result_value_slot1");
      for (int l = 0; l < LANES; l++) {
        int row = slot * LANES + l;
        uint32_t got = top->result[t * 13 + l];
        uint32_t want = bits_of(solve.rows[row]);
        if (t == 0 && row == stale_row) {
          // column 1 samples row 25 at the edge that writes it, so it sees the solve before the last
          auto older = history[0].find(solve.step - 2);
          auto last = history[0].find(solve.step - 1);
          bool ready = older != history[0].end() && last != history[0].end() && !last->second.initial && !older->second.initial;
          if (ready && !check("n1_one_reads_older_row").passed)
            std::printf("n1 = 1: row %d of the solve of step %ld reads %g, row 25 of the solve before the last; the last gave %g\n",
                        row, solve.step, float_of(got), last->second.rows[25]);
          if (ready)
            check("n1_one_reads_older_row").expect(got == bits_of(older->second.rows[25]) && got != want,
                                                   format("row %d of the solve of step %ld: %g, solve before the last %g, spec %g",
                                                          row, solve.step, float_of(got), older->second.rows[25], float_of(want)));
          continue;
        }
        values.expect(got == want, format("tile %d row %d of the solve of step %ld: %g, want %g", t, row, solve.step,
                                          float_of(got), float_of(want)));
      }
    }
    if (slot) {
      std::memcpy(last_rows[t], solve.rows, sizeof last_rows[t]);
      expected[t].pop_front();
    }
  }

  // topology of this step's solve, from the map read in cycle 5
  if (tb == 7) {
    for (int t = 0; t < 2; t++) {
      auto solve = history[t].find(step_of(cycle));
      if (solve != history[t].end() && !solve->second.initial)
        check("topology").expect((top->topology >> (5 * t) & 31) == uint32_t(solve->second.topology),
                                 format("tile %d topology %u, want %d in step %ld", t, unsigned(top->topology >> (5 * t) & 31),
                                        solve->second.topology, step_of(cycle)));
    }
  }

  // export, loaded at the edge that ends cycle 6
  if (tb == 7 && value_checks) {
    for (int t = 0; t < 2; t++)
      check("export").expect(export_of(t) == bits_of(tiles[t].export_value),
                             format("tile %d export %g, want %g in step %ld", t, float_of(export_of(t)),
                                    tiles[t].export_value, step_of(cycle)));
  }

  // overrun and trip
  for (int t = 0; t < 2; t++) {
    if (top->fault_overrun >> t & 1) {
      overrun_cycles[t].push_back(cycle);
      if (expect_no_overrun) check("no_overrun").expect(false, format("tile %d overrun in cycle %d of step %ld", t, tb, step_of(cycle)));
    }
  }
  // one pass per running tile and step without an overrun
  if (tb == 74 && expect_no_overrun)
    for (int t = 0; t < 2; t++)
      if (top->running >> t & 1) check("no_overrun").expect(true, "");
  if (top->trip && !trip_last) trip_rises.push_back(cycle);
  if (!top->trip && trip_last) trip_falls.push_back(cycle);
  if (top->trip != trip_last) trip_changed = cycle;
  trip_last = top->trip;

  // code bank
  if (top->codes_valid) bank_tick = tick;
  if (top->codes_valid) {
    check("codes_cycle").expect(tb == OUT_BANK + 1, format("codes in cycle %d", tb));
    for (int ch = 0; ch < 16; ch++) banked[ch] = top->codes[ch / 2] >> (16 * (ch % 2));
    banked_valid = true;
  }
}

// channel sources, {row, tile}
const int channel_row[16] = {25, 12, 24, 13, 0, 11, 23, 1, 25, 12, 24, 13, 0, 22, 2, 14};
const int channel_tile[16] = {0, 0, 0, 0, 0, 0, 0, 0, 1, 1, 1, 1, 1, 1, 0, 1};

uint16_t code_of(float value) {
  long v = 0x8000 + lround(value);
  return uint16_t(v < 0 ? 0 : v > 65535 ? 65535 : v);
}

void check_codes() {
  // the bank of this step holds the solve that ended at cycle 5 or earlier
  if (!value_checks || stale_row >= 0 || top->trip || cycle - trip_changed < 2 * STEP) return;
  Check& codes = check("codes_value");
  for (int ch = 0; ch < 16; ch++) {
    float value = last_rows[channel_tile[ch]][channel_row[ch]];
    codes.expect(banked[ch] == code_of(value),
                 format("channel %d (row %d of tile %d) code %04x, want %04x in step %ld", ch, channel_row[ch],
                        channel_tile[ch], banked[ch], code_of(value), step_of(cycle)));
  }
}

void on_dac() {
  int tb = top->tb_dac;
  // the link captures at the edge that starts DAC_CAPTURE
  if (tb == 17 && bank_tick >= 0) {
    check("bank_to_capture").expect(tick - bank_tick == 70, format("capture %.1f ns after the bank", (tick - bank_tick) * 2.0 / 3.0));
    bank_tick = -1;
  }
  for (int g = 0; g < 4; g++) {
    bool low = !(top->dac_sync_n >> g & 1);
    if (low && sync_fall[g] < 0) sync_fall[g] = tb;
    if (!low && sync_fall[g] >= 0) {
      if (frame_checks && !top->trip && cycle - trip_changed > 2 * STEP)
        check("frame_sync").expect(sync_fall[g] == 18 && tb == 44,
                                   format("group %d sync low from clk_dac %d to %d", g, sync_fall[g], tb));
      sync_fall[g] = -1;
    }
    if (top->dac_sclk_en >> g & 1) {
      for (int i = 0; i < 4; i++) frames[g].words[i] = frames[g].words[i] << 1 | (top->dac_data >> (4 * g + i) & 1);
      frames[g].bits++;
    } else if (frames[g].bits) {
      if (safe_loaded && top->trip && cycle - trip_changed > 30) {
        for (int i = 0; i < 4; i++) {
          int ch = 4 * g + i;
          check("frame_safe").expect(frames[g].bits == 24 && (frames[g].words[i] & 0xFFFF) == uint32_t(0x1234 + ch),
                                     format("channel %d frame %06x while tripped", ch, frames[g].words[i]));
        }
      }
      if (frame_checks && stale_row < 0 && banked_valid && !top->trip && cycle - trip_changed > 2 * STEP) {
        for (int i = 0; i < 4; i++) {
          uint32_t word = frames[g].words[i];
          int ch = 4 * g + i;
          check("frame_code").expect(frames[g].bits == 24 && (word & 0xFFFF) == banked[ch] && (word >> 16) == uint32_t(0x30 | i),
                                     format("channel %d frame %06x, bank %04x", ch, word, banked[ch]));
        }
      }
      frames[g] = Frame();
    }
  }
}

void drive_host() {
  if (busy) {
    bool ready = top->host_ready >> current.port & 1;
    if (ready) {
      bool error = top->host_error >> current.port & 1;
      last_read = top->host_rdata;
      if (current.expect_error >= 0)
        check("access_" + current.label).expect(error == bool(current.expect_error),
                                              format("%s ended with error %d", current.label.c_str(), error));
      top->host_valid = 0;
      busy = false;
    }
    return;
  }
  if (queue.empty()) return;
  Access& next = queue.front();
  // the register file decodes one cycle after it sees the request
  if (next.land >= 0 && cycle + 1 < next.land) return;
  if (next.land >= 0)
    check("landing").expect(cycle + 1 == next.land, format("%s missed its cycle", next.label.c_str()));
  current = next;
  queue.pop_front();
  busy = true;
  top->host_valid = 1u << current.port;
  top->host_write = current.write;
  top->host_addr = current.address;
  top->host_wdata = current.data;
}

void on_sol() {
  cycle++;
  monitor();
  if (top->tb_sol == OUT_BANK + 1 && top->codes_valid) check_codes();

  // the register file applies a write in the cycle after it took the request
  for (int t = 0; t < 2; t++)
    if ((top->decode_write >> t & 1) && busy && current.port == t && current.write)
      tiles[t].write(current.address, current.data, cycle);

  drive_host();

  if (rst_sol_until >= 0 && cycle >= rst_sol_until) {
    top->rst_sol = 0;
    rst_sol_until = -1;
  }
}

void on_sys() {
  sys_cycle++;
  top->commit_sys = 0;
  top->clear_trip = 0;
  if (commit_request || sys_cycle == commit_sys_at) {
    top->commit_sys = 1;
    commit_request = false;
  }
  if (clear_request) {
    top->clear_trip = 1;
    clear_request = false;
  }
}

// A tick is 2/3 ns: clk_sys toggles every 6, clk_sol every 10 and clk_dac every 15.
void advance() {
  tick++;
  bool sys = (tick / 6) % 2 == 0;
  bool sol = (tick / 10) % 2 == 0;
  bool dac = (tick / 15) % 2 == 0;
  bool sys_rise = sys && !top->clk_sys;
  bool sol_rise = sol && !top->clk_sol;
  bool dac_rise = dac && !top->clk_dac;
  if (sys == bool(top->clk_sys) && sol == bool(top->clk_sol) && dac == bool(top->clk_dac)) return;
  top->clk_sys = sys;
  top->clk_sol = sol;
  top->clk_dac = dac;
  top->eval();
  if (sol_rise) on_sol();
  if (sys_rise) on_sys();
  if (dac_rise) on_dac();
  top->eval();
}

void next_cycle() {
  long target = cycle + 1;
  while (cycle < target) advance();
}

void run_until(long at) {
  while (cycle < at) advance();
}

void run_steps(int count) { run_until(cycle + count * STEP); }

void wait_host() {
  while (busy || !queue.empty()) next_cycle();
}

void access(int port, bool write, uint32_t address, uint32_t data, const std::string& label = "", int expect_error = 0,
            long land = -1) {
  queue.push_back({port, write, address, data, land, label.empty() ? -1 : expect_error, label});
}

void write(int port, uint32_t address, uint32_t data) { access(port, true, address, data); }

long next_step_start() { return (step_of(cycle) + 1) * STEP; }

// commit requested in clk_sys now, taken at a step boundary
void request_commit() { commit_request = true; }

void run_to_cycle(int tb) {
  long at = step_of(cycle) * STEP + tb;
  if (at <= cycle) at += STEP;
  run_until(at);
}

// tables of the case

int factor(int topology) { return topology == 2 ? 3 : 1; }

bool copy_row(int r) { return r == 0 || r == 1 || r == 12 || r == 13 || r == 23 || r == 24; }

void load_coefficients(int t) {
  for (int r = 0; r < ROWS; r++) {
    int lane = r % LANES;
    int slot = r / LANES;
    float initial = r == 12 ? 5.0f : float(100 * t + r + 1);
    write(t, coefficient_address(lane, 0, slot, 31), bits_of(initial));
    for (int topology = 1; topology <= 2; topology++) {
      auto put = [&](int column, float value) { write(t, coefficient_address(lane, topology, slot, column), bits_of(value)); };
      switch (r) {
        case 0: put(22, 1); break;               // the other tile's export
        case 1: put(23, 1); put(28, 1); break;   // own rows 25 and 24 through the input path
        case 12: put(12, -1); break;             // sense row, sign flips every step
        case 13: put(2, 1); break;               // row 25 through column 2
        case 23: put(25, 1); break;              // row 12 through the input path
        case 24: put(12, 1); put(0, 2); break;   // row 12 through column 12, row 0 through column 0
        default:
          put(29, float(factor(topology) * (r % 5 + 1)));
          if (r == 2 || r == 25) put(24, 1);     // LIVE[0]
          break;
      }
    }
  }
}

void load_tables(int t, int columns) {
  write(t, COLUMNS, columns);
  int sources[30];
  sources[0] = 0;
  sources[1] = 1;
  sources[2] = 25;
  for (int c = 3; c <= 11; c++) sources[c] = c - 1;
  sources[12] = 12;
  sources[13] = 11;
  for (int c = 14; c <= 21; c++) sources[c] = c - 1;
  for (int i = 0; i < 8; i++) sources[22 + i] = 32 | i;
  for (int c = 0; c < 30; c++) write(t, COLUMN + 4 * c, sources[c]);
  for (int r = 0; r < ROWS; r++) write(t, ROW_MODE + 4 * r, copy_row(r) ? 0 : 1);
  // a kind, a index, b kind 0 (1.0)
  const uint32_t inputs[8] = {1, 2 | 25 << 2, 0 | 0 << 2, 2 | 12 << 2, 0 | 1 << 2, 0 | 2 << 2, 2 | 24 << 2, 0 | 3 << 2};
  for (int i = 0; i < 8; i++) write(t, INPUT + 4 * i, inputs[i]);
  write(t, EXPORT, 25);
  write(t, GROUP, 1 | 0 << 2 | 1 << 6 | 12 << 8 | 12 << 16 | 12 << 24);
  write(t, GROUP + 4, bits_of(1.0f));
  write(t, GROUP + 8, bits_of(1.0f));
  write(t, MAP + 4 * 1, 1);
  write(t, MAP + 4 * 2, 2);
  write(t, LIVE + 4 * 0, bits_of(1.0f));
  write(t, LIVE + 4 * 3, bits_of(1.0f));
}

void load_outputs() {
  for (int ch = 0; ch < 16; ch++) {
    uint32_t base = ch << 4;
    write(2, base + 0, channel_row[ch] << 1 | channel_tile[ch]);
    write(2, base + 4, bits_of(1.0f));
    write(2, base + 8, 0x8000);
    write(2, base + 12, 0x1234 + ch);
  }
}

// the trip is held for 97 cycles after a clear
void clear_trip_now() {
  clear_request = true;
  run_steps(2);
  check("trip_cleared").expect(!top->trip, format("trip still set after a clear, FAULT %03x", top->fault_sys));
}

void start_both() {
  write(0, RUN, 1);
  write(1, RUN, 1);
  wait_host();
  request_commit();
}

// cases

void case_reset_and_refusal() {
  // a RUN of 1 before COLUMNS is refused in both tiles
  access(0, true, RUN, 1, "run_before_columns", 1);
  access(1, true, RUN, 1, "run_before_columns", 1);
  // a coefficient of the lone lane reads back while halted
  access(0, true, coefficient_address(12, 3, 1, 7), 0x40490FDB, "lone_lane_coefficient_write", 0);
  wait_host();
  access(0, false, coefficient_address(12, 3, 1, 7), 0, "lone_lane_coefficient_read", 0);
  wait_host();
  check("lone_lane_read_back").expect(last_read == 0x40490FDB, format("lane 12 word read back %08x", last_read));
  access(0, false, coefficient_address(11, 3, 1, 7), 0, "pair_lane_coefficient_read", 0);
  wait_host();
  check("lone_lane_read_back").expect(last_read == 0, format("lane 11 word read back %08x", last_read));
  access(0, true, 0x80000 + 0x2000 * 13, 1, "lane_13_unmapped", 1);
  wait_host();
}

void case_schedule() {
  for (int t = 0; t < 2; t++) load_coefficients(t);
  for (int t = 0; t < 2; t++) load_tables(t, 30);
  load_outputs();
  wait_host();
  start_both();
  run_steps(3);
  // the bank takes the new safe codes at the next OUT_BANK
  safe_loaded = true;
  clear_trip_now();
  run_steps(12);
}

// Live writes aimed at the last cycle of a step and at the commit cycle itself.
void case_commit_edges() {
  float value = 2.0f;
  const int lands[4] = {73, 74, 0, 1};
  for (int land : lands) {
    run_to_cycle(10);
    request_commit();
    long boundary = next_step_start();
    long at = land >= 70 ? boundary - STEP + land : boundary + land;
    access(1, true, LIVE, bits_of(value + 10), "live_write", 0);
    access(0, true, LIVE, bits_of(value), "live_write", 0, at);
    wait_host();
    run_steps(3);
    request_commit();
    run_steps(3);
    value += 1;
  }
}

// COLUMNS written to running tiles in cycles 1 and 2, and a halt and restart of one tile.
void case_columns_and_run() {
  run_to_cycle(40);
  access(0, true, COLUMNS, 20, "columns_cycle_1", 0, next_step_start() + 1);
  wait_host();
  run_steps(3);
  run_to_cycle(40);
  access(0, true, COLUMNS, 30, "columns_cycle_2", 0, next_step_start() + 2);
  wait_host();
  run_steps(3);
  run_to_cycle(40);
  access(1, true, COLUMNS, 13, "columns_13", 0, next_step_start() + 1);
  wait_host();
  run_steps(3);
  access(1, true, COLUMNS, 30, "columns_30", 0);
  wait_host();

  // halt tile 1 for three steps, tile 0 keeps reading its held export
  write(1, RUN, 0);
  wait_host();
  request_commit();
  run_steps(4);
  write(1, RUN, 1);
  wait_host();
  request_commit();
  run_steps(6);
}

// A solver reset asserted in the last cycles of a step, or while the slot-2 results land.
void case_solver_reset(int at_cycle) {
  run_to_cycle(at_cycle);
  top->rst_sol = 1;
  rst_sol_until = cycle + 10;
  long reset_cycle = cycle;
  for (Tile& tile : tiles) tile.reset();
  for (auto& queue_of_tile : expected) queue_of_tile.clear();
  for (auto& solves : history) solves.erase(solves.lower_bound(step_of(reset_cycle)), solves.end());
  std::memset(last_rows, 0, sizeof last_rows);
  run_steps(2);
  check("reset_halts").expect(top->running == 0 && export_of(0) == 0 && export_of(1) == 0 && top->trip &&
                                  (top->fault_sys & 0x3FF) == 0x100,
                              format("after a reset in cycle %d: running %d, export %08x %08x, trip %d, FAULT %03x",
                                     cycle_of(reset_cycle), top->running, export_of(0), export_of(1),
                                     top->trip, top->fault_sys));
  case_reset_and_refusal();
  for (int t = 0; t < 2; t++) load_tables(t, 30);
  wait_host();
  start_both();
  run_steps(3);
  clear_trip_now();
  run_steps(6);
}

// COLUMNS of 31 on tile 0: the overrun in the step that solves with it and again at the late results.
void case_overrun() {
  expect_no_overrun = false;
  value_checks = false;
  frame_checks = false;
  for (auto& list : overrun_cycles) list.clear();
  trip_rises.clear();
  trip_falls.clear();
  run_to_cycle(40);
  long step = step_of(cycle) + 1;
  access(0, true, COLUMNS, 31, "columns_31", 0, step * STEP + 1);
  access(0, true, COLUMNS, 30, "columns_back_to_30", 0, step * STEP + 40);
  wait_host();
  clear_request = true;
  run_until((step + 3) * STEP);

  std::vector<long>& seen = overrun_cycles[0];
  Check& overrun = check("overrun_twice");
  overrun.expect(seen.size() == 2, format("%zu overrun pulses", seen.size()));
  if (seen.size() >= 1)
    overrun.expect(seen[0] == step * STEP + 4, format("first pulse in cycle %d of step %+ld", cycle_of(seen[0]), step_of(seen[0]) - step));
  if (seen.size() >= 2)
    overrun.expect(seen[1] == (step + 1) * STEP + 9, format("second pulse in cycle %d of step %+ld", cycle_of(seen[1]), step_of(seen[1]) - step));
  // A clear holds the trip for 97 cycles, so the clear between the two
  // overruns may leave it asserted. Each pulse needs the trip within one step.
  Check& trip = check("overrun_trip");
  trip.expect(!trip_rises.empty(), "no trip rise");
  auto asserted_at = [&](long at) {
    bool high = false;
    for (long rise : trip_rises) if (rise <= at) high = true;
    for (long fall : trip_falls) if (fall <= at && fall > (trip_rises.empty() ? 0 : trip_rises.front())) {
      bool risen_again = false;
      for (long rise : trip_rises) if (rise > fall && rise <= at) risen_again = true;
      if (!risen_again) high = false;
    }
    return high;
  };
  for (long pulse : seen)
    trip.expect(asserted_at(pulse + STEP), format("trip low one step after the pulse in cycle %d of step %+ld",
                                                  cycle_of(pulse), step_of(pulse) - step));
  std::printf("overrun: COLUMNS 31 from step %ld, pulses at", step);
  for (long at : seen) std::printf(" %ld:%d", step_of(at) - step, cycle_of(at));
  std::printf(", trip rises at");
  for (long at : trip_rises) std::printf(" %ld:%d", step_of(at) - step, cycle_of(at));
  std::printf(" (step offset:cycle)\n");
  clear_trip_now();
  expect_no_overrun = true;
}

// State column n1 = 1: column 1 reads a slot-2 row, which the specification rules out after growth.
// Only the slot-1 pass samples it early, so the probe is row 10, a slot-1 row that reads column 1 alone.
void set_probe(bool on) {
  for (int topology = 1; topology <= 2; topology++) {
    write(0, coefficient_address(10, topology, 0, 1), bits_of(on ? 1.0f : 0.0f));
    write(0, coefficient_address(10, topology, 0, 29), bits_of(on ? 0.0f : float(factor(topology) * (10 % 5 + 1))));
  }
  write(0, ROW_MODE + 4 * 10, on ? 0 : 1);
}

void halt_both() {
  write(0, RUN, 0);
  write(1, RUN, 0);
  wait_host();
  request_commit();
  run_steps(3);
}

void case_n1_one() {
  halt_both();
  write(0, COLUMN + 4 * 1, 25);
  write(0, COLUMN + 4 * 2, 1);
  set_probe(true);
  wait_host();
  start_both();
  stale_row = 10;
  run_steps(10);
  halt_both();
  stale_row = -1;
  write(0, COLUMN + 4 * 1, 1);
  write(0, COLUMN + 4 * 2, 25);
  set_probe(false);
  wait_host();
  start_both();
  run_steps(6);
}


// Commits requested from clk_sys cycle 100 of a step to cycle 8 of the next, so that
// they reach clk_sol in every cycle from 63 to 74 and 0 to 7, each with a live write
// landing in cycle 73.
void case_commit_sweep() {
  float value = 20.0f;
  for (int k = 0; k < 34; k++) {
    run_to_cycle(40);
    long step = step_of(cycle);
    access(0, true, LIVE, bits_of(value), "sweep_live_write", 0, step * STEP + 73);
    commit_sys_at = step * 125 + 100 + k;
    wait_host();
    run_until((step + 2) * STEP + 10);
    commit_sys_at = -1;
    value += 1;
  }
  std::printf("commit arrivals by clk_sol cycle:");
  for (auto& entry : arrivals) std::printf(" %d:%d", entry.first, entry.second);
  std::printf("\n");
  bool every = true;
  for (int tb = 63; tb < STEP + 8; tb++) every = every && arrivals.count(tb % STEP);
  check("commit_arrivals_63_to_7").expect(every, "a cycle from 63 to 7 without an arrival");
}

// RUN written in the commit cycle waits, RUN written in cycle 74 is taken.
void case_run_edges() {
  run_to_cycle(10);
  request_commit();
  access(1, true, RUN, 0, "run_0_in_commit_cycle", 0, next_step_start());
  wait_host();
  run_steps(2);
  check("run_in_commit_cycle_waits").expect((top->running >> 1 & 1) == 1, "tile 1 halted by a RUN write of cycle 0");
  request_commit();
  run_steps(2);
  check("run_in_commit_cycle_waits").expect((top->running >> 1 & 1) == 0, "tile 1 still running after the next commit");
  run_to_cycle(10);
  request_commit();
  access(1, true, RUN, 1, "run_1_in_cycle_74", 0, next_step_start() - 1);
  wait_host();
  run_steps(2);
  check("run_in_cycle_74_taken").expect((top->running >> 1 & 1) == 1, "tile 1 not started by a RUN write of cycle 74");
  run_steps(6);
}


// A parity error in the lone lane's word for column 12 must reach the tile's parity fault and the trip.
void case_lone_lane_parity() {
  auto& block = top->rootp->review_top__DOT__u_tile0__DOT__single__DOT__lane_unit__DOT__coef__DOT__g_block__BRA__0__KET____DOT__memory;
  run_to_cycle(40);
  std::vector<long> pulses;
  for (int topology = 1; topology <= 2; topology++) block[(topology << 6) | 12] ^= 0x100;
  long start = cycle;
  while (cycle < start + 2 * STEP) {
    next_cycle();
    if (top->fault_parity & 1) pulses.push_back(cycle);
  }
  for (int topology = 1; topology <= 2; topology++) block[(topology << 6) | 12] ^= 0x100;
  Check& parity = check("lone_lane_parity");
  parity.expect(pulses.size() == 2, format("%zu parity pulses in two steps", pulses.size()));
  for (long at : pulses) parity.expect(cycle_of(at) == 23, format("parity fault in cycle %d", cycle_of(at)));
  parity.expect(top->trip && (top->fault_sys & 0x3FF) == 0x004, format("trip %d, FAULT %03x", top->trip, top->fault_sys));
  clear_trip_now();
  run_steps(3);
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  top = new Vreview_top;
  top->clk_sys = top->clk_sol = top->clk_dac = 0;
  top->rst_por = 1;
  top->rst_sol = 1;
  top->host_valid = 0;
  top->eval();

  run_until(4 * STEP);
  top->rst_por = 0;
  run_until(4 * STEP + 30);
  top->rst_sol = 0;
  run_steps(1);

  case_reset_and_refusal();
  case_schedule();
  case_commit_edges();
  case_columns_and_run();
  case_commit_sweep();
  case_run_edges();
  case_lone_lane_parity();
  const int reset_cycles[13] = {70, 71, 72, 73, 74, 0, 1, 2, 3, 4, 5, 6, 7};
  for (int at : reset_cycles) case_solver_reset(at);
  case_n1_one();
  case_overrun();
  value_checks = true;
  frame_checks = true;

  long failed = 0;
  for (const std::string& name : check_order) {
    Check& c = checks[name];
    std::printf("%-32s %8ld passed %6ld failed\n", name.c_str(), c.passed, c.failed);
    for (const std::string& miss : c.misses) std::printf("    %s\n", miss.c_str());
    failed += c.failed;
  }
  std::printf("%s after %ld clk_sol cycles (%ld steps)\n", failed ? "FAIL" : "PASS", cycle, step_of(cycle));
  top->final();
  delete top;
  return failed ? 1 : 0;
}
