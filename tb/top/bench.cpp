// Top-level bench: time loop, pin drivers, observers and the model alongside
#include "bench.hpp"

#include <algorithm>
#include <cinttypes>
#include <cstdarg>
#include <cstdio>

#include "Vtb_top.h"
#include "verilated.h"

namespace tb {

namespace {

Bench* active_bench = nullptr;

constexpr int kLegs = lunette::kLegs;
constexpr int kChannels = lunette::kChannels;

// The model steps window k in this clk_sol cycle of step k + 2, after every
// access that can still affect the window has completed, and before the
// window's frame ends at the pins.
constexpr int kModelCycle = 24;

// Three clk_sol periods, because one is not a whole number of picoseconds
constexpr int64_t kSolThirds = 40000;

static_assert(kModelCycle > kOutStart + 10 && kModelCycle * kSolThirds < kFrameEndCycle * 3 * kDacPeriod,
              "the model must step between the last output write of a window and its frame end");

std::string format(const char* pattern, ...) {
  char text[512];
  va_list args;
  va_start(args, pattern);
  std::vsnprintf(text, sizeof text, pattern, args);
  va_end(args);
  return text;
}

int64_t floor_div(int64_t value, int64_t divisor) {
  int64_t quotient = value / divisor;
  return (value % divisor != 0 && (value < 0) != (divisor < 0)) ? quotient - 1 : quotient;
}

bool tile_region(uint32_t addr) {
  uint32_t region = addr >> 20;
  return region == 1 || region == 2;
}

}  // namespace

struct Bench::Probe {
  bool clk_sys = false, clk_sol = false, clk_dac = false;
  bool locked = false, aligned = false;
  int tb_sys = 0, tb_sol = 0, tb_dac = 0;
  uint32_t count_bank[9] = {};
  uint32_t code_bank[16] = {};
  bool bus_valid = false, bus_write = false, bus_ready = false, bus_error = false;
  uint32_t bus_addr = 0, bus_wdata = 0;
  bool sol_valid = false, sol_write = false, sol_ready = false, sol_error = false;
  uint32_t sol_region = 0, sol_addr = 0, sol_wdata = 0;
  bool commit = false, rst_sol = false, rst_sys = false;
  bool rst_net = false, phy_lost = false, trip = false;
  bool txc = false, tx_ctl = false, mdc = false, mdio = false, phy_reset_n = false;
  uint32_t txd = 0;
  uint32_t fault = 0;
  uint32_t dac_data = 0, dac_sclk = 0, dac_sync_n = 0;
  bool trip_n = false;
};

struct Bench::Action {
  enum Kind { kWrite, kCommit, kReset, kCorrupt } kind = kWrite;
  int64_t tag = 0;
  int64_t sequence = 0;
  uint32_t addr = 0;
  uint32_t data = 0;
  bool rtl_error = false;
  bool sensitive = false;
  int lane = 0;
  int word = 0;
  int bit = 0;
};

struct Bench::Window {
  int samples = 0;
  bool broken = false;
  bool complete = false;
  lunette::LegCount counts[lunette::kLegs];
};

Bench::Bench(const Options& options, Checks& checks, const std::string& scenario)
    : options_(options),
      checks_(checks),
      scenario_(scenario),
      context_(new VerilatedContext),
      previous_(new Probe),
      current_(new Probe) {
  active_bench = this;
  context_->randReset(2);
  context_->randSeed(1);
  top_.reset(new Vtb_top{context_.get(), "tb_top"});
  top_->gate_in = 0;
  top_->rgmii_rxc = 0;
  top_->rgmii_rx_ctl = 0;
  top_->rgmii_rxd = 0;
  top_->inject = 0;
  top_->inject_lane = 0;
  top_->inject_word = 0;
  top_->inject_bit = 0;
  top_->mdio_phy_drive = 0;
  top_->mdio_phy_level = 1;
  top_->hold_sol = 0;
  top_->force_network_reset = 0;
  host_.reset(new Host(*this));
  follow_phy();
  top_->eval();

  // every standard check is listed, so that one that never runs fails
  for (const char* name : {"flow", "timebase", "load", "registers", "counts", "count_bank", "code_bank", "frames",
                           "frame_structure", "latency", "protocol", "board_frames", "mdio"})
    check(name);
  if (top_->lane_checks) check("lane_latency");
  read_probe(*current_);
  *previous_ = *current_;
  trip_edges_.push_back({0, true});
}

Bench::~Bench() {
  if (top_) top_->final();
  if (active_bench == this) active_bench = nullptr;
}

Check& Bench::check(const std::string& name) { return checks_.get(scenario_ + "." + name); }

void Bench::note(const std::string& text) {
  if (options_.verbose) std::printf("[%s %8.3f us] %s\n", scenario_.c_str(), now_ / 1e6, text.c_str());
}

// time loop

void Bench::advance(int64_t until) {
  while (now_ < until) {
    int64_t next = until;
    if (top_->eventsPending()) next = std::min<int64_t>(next, int64_t(top_->nextTimeSlot()));
    next = std::min(next, phy_.next_event());
    next = std::min(next, mdio_.next_event());
    next = std::min(next, gates_.next_change());
    if (next <= now_) next = now_ + 1;
    now_ = next;
    context_->time(uint64_t(now_));

    phy_.fire(now_);
    const PinState& pins = phy_.pins();
    top_->rgmii_rxc = pins.rxc;
    top_->rgmii_rx_ctl = pins.ctl;
    top_->rgmii_rxd = pins.rxd;
    mdio_.fire(now_);
    top_->mdio_phy_drive = mdio_.drive();
    top_->mdio_phy_level = mdio_.level();

    uint32_t before = gates_.value();
    uint32_t after = gates_.apply(now_);
    if (after != before && timebase_known_) first_edge_.emplace(window_of_change(now_), now_);
    if (after != before) gate_changes_++;
    top_->gate_in = after;

    if (inject_level_) {
      inject_level_ = false;
      top_->inject = 0;
    }
    top_->eval();
    observe();
    follow_phy();
  }
}

bool Bench::wait_for(const std::function<bool()>& done, int64_t timeout, const std::string& what, bool quiet) {
  int64_t deadline = now_ + timeout;
  while (!done()) {
    if (now_ >= deadline) {
      if (!quiet) check("flow").fail(format("timeout after %.1f us waiting for %s", timeout / 1e6, what.c_str()));
      return false;
    }
    advance(std::min(deadline, now_ + kSysPeriod));
  }
  return true;
}

void Bench::run_steps(int64_t steps) { advance(now_ + steps * kStep); }

int64_t Bench::step_of(int64_t time) const { return floor_div(time - t0_, kStep); }

// window of the first sample that sees a pin change at this time
int64_t Bench::window_of_change(int64_t time) const {
  int64_t sample = t0_sys_ + (floor_div(time - t0_sys_, kSysPeriod) + 1) * kSysPeriod;
  int64_t step = floor_div(sample - t0_sys_, kStep);
  int cycle = int((sample - t0_sys_ - step * kStep) / kSysPeriod);
  return cycle + options_.lag >= 125 ? step + 1 : step;
}

int64_t Bench::window_start(int64_t window) const {
  return t0_sys_ + window * kStep - options_.lag * kSysPeriod;
}

// probes

void Bench::read_probe(Probe& probe) const {
  const Vtb_top& top = *top_;
  probe.clk_sys = top.clk_sys;
  probe.clk_sol = top.clk_sol;
  probe.clk_dac = top.clk_dac;
  probe.locked = top.pll0_locked;
  probe.aligned = top.aligned;
  probe.tb_sys = top.tb_sys;
  probe.tb_sol = top.tb_sol;
  probe.tb_dac = top.tb_dac;
  for (int i = 0; i < 9; i++) probe.count_bank[i] = top.count_bank[i];
  for (int i = 0; i < 16; i++) probe.code_bank[i] = top.code_bank[i];
  probe.bus_valid = top.bus_valid;
  probe.bus_write = top.bus_write;
  probe.bus_ready = top.bus_ready;
  probe.bus_error = top.bus_error;
  probe.bus_addr = top.bus_addr;
  probe.bus_wdata = top.bus_wdata;
  probe.sol_valid = top.sol_valid;
  probe.sol_write = top.sol_write;
  probe.sol_ready = top.sol_ready;
  probe.sol_error = top.sol_error;
  probe.sol_region = top.sol_region;
  probe.sol_addr = top.sol_addr;
  probe.sol_wdata = top.sol_wdata;
  probe.commit = top.commit;
  probe.rst_sol = top.rst_sol;
  probe.rst_sys = top.rst_sys;
  probe.rst_net = top.rst_net;
  probe.txc = top.rgmii_txc;
  probe.tx_ctl = top.rgmii_tx_ctl;
  probe.txd = top.rgmii_txd;
  probe.mdc = top.phy_mdc;
  probe.mdio = top.mdio_line;
  probe.phy_reset_n = top.phy_reset_n;
  probe.phy_lost = top.phy_lost;
  probe.trip = top.trip;
  probe.fault = top.fault;
  probe.dac_data = top.dac_data;
  probe.dac_sclk = top.dac_sclk;
  probe.dac_sync_n = top.dac_sync_n;
  probe.trip_n = top.trip_n;
}

void Bench::observe() {
  std::swap(previous_, current_);
  read_probe(*current_);
  const Probe& before = *previous_;
  const Probe& after = *current_;

  if (!timebase_known_ && after.aligned) find_origins(before, after);

  if (after.clk_sys && !before.clk_sys) on_sys_edge();
  if (after.clk_sol && !before.clk_sol) on_sol_edge();
  if (after.clk_dac && !before.clk_dac) on_dac_edge();

  if (timebase_known_) {
    // stable banks
    if (!std::equal(before.count_bank, before.count_bank + 9, after.count_bank)) {
      count_change_ = now_;
      if (count_capture_ >= 0)
        check("count_bank").expect(3 * (now_ - count_capture_) >= 2 * kSolThirds,
                                   format("count bank changed %" PRId64 " ps after its capture", now_ - count_capture_));
    }
    if (!std::equal(before.code_bank, before.code_bank + 16, after.code_bank)) {
      code_change_ = now_;
      if (code_capture_ >= 0)
        check("code_bank").expect(now_ - code_capture_ >= 2 * kDacPeriod,
                                  format("code bank changed %" PRId64 " ps after its capture", now_ - code_capture_));
    }

    // solver domain reset
    if (after.rst_sol != before.rst_sol) {
      reset_edges_.push_back({now_, after.rst_sol});
      if (after.rst_sol) {
        Action action;
        action.kind = Action::kReset;
        action.tag = step_of(now_);
        queue_action(action);
        note("solver domain reset asserted");
      }
    }
  }

  on_pins();
  on_network();
}

// Each domain's step origin is the first edge that starts its cycle 0 after
// alignment, taken within 40 ns of the clk_sol one. All three must be the
// same edge, and the timebase check holds them to it, but the rest of the
// bench works from each domain's own origin so that an offset shows up once
// instead of in every check.
void Bench::find_origins(const Probe& before, const Probe& after) {
  if (after.clk_sys && !before.clk_sys && after.tb_sys == 0) last_zero_[0] = now_;
  if (after.clk_sol && !before.clk_sol && after.tb_sol == 0) last_zero_[1] = now_;
  if (after.clk_dac && !before.clk_dac && after.tb_dac == 0) last_zero_[2] = now_;
  if (last_zero_[1] < 0) return;
  for (int domain : {0, 2}) {
    if (last_zero_[domain] < last_zero_[1] - 40000) return;
    if (std::abs(last_zero_[domain] - last_zero_[1]) > 40000) return;
  }
  t0_sys_ = last_zero_[0];
  t0_ = last_zero_[1];
  t0_dac_ = last_zero_[2];
  timebase_known_ = true;
  Check& timebase = check("timebase");
  timebase.expect(t0_sys_ == t0_ && t0_dac_ == t0_,
                  format("step boundaries differ: clk_sys %+" PRId64 " ps, clk_dac %+" PRId64 " ps from clk_sol",
                         t0_sys_ - t0_, t0_dac_ - t0_));
  note(format("timebase origins: clk_sys %+" PRId64 " ps, clk_dac %+" PRId64 " ps from clk_sol at %" PRId64, t0_sys_ - t0_,
              t0_dac_ - t0_, t0_));
}

// clk_sys: timebase, gate samples and the source side of register accesses

void Bench::on_sys_edge() {
  if (!timebase_known_) return;
  const Probe& before = *previous_;
  const Probe& after = *current_;

  int64_t offset = now_ - t0_sys_;
  int64_t step = floor_div(offset, kStep);
  int64_t in_step = offset - step * kStep;
  int cycle = int(in_step / kSysPeriod);
  check("timebase").expect(in_step % kSysPeriod == 0 && after.tb_sys == cycle,
                           format("clk_sys edge %" PRId64 " ps into step %" PRId64 ": counter %d, expected %d",
                                  in_step, step, after.tb_sys, cycle));
  count_cycles(0, cycle, 125);

  // gate sample taken at this edge
  int position = cycle + options_.lag;
  int64_t window = step;
  if (position >= 125) {
    position -= 125;
    window++;
  }
  std::unique_ptr<Window>& slot = windows_[window];
  if (!slot) slot.reset(new Window);
  Window& sample = *slot;
  if (sample.samples != position) sample.broken = true;
  uint32_t pins = top_->gate_in;
  for (int j = 0; j < kLegs; j++) {
    bool up = (pins >> (2 * j)) & 1;
    bool lo = (pins >> (2 * j + 1)) & 1;
    lunette::LegCount& count = sample.counts[j];
    if (up && !lo) count.n_up++;
    if (lo && !up) count.n_lo++;
    if (!up && !lo) count.n_off++;
    if (position == 124) {
      count.up_end = up;
      count.lo_end = lo;
    }
  }
  sample.samples++;
  if (position == 124) sample.complete = !sample.broken && sample.samples == 125;

  // register bus handshake, sampled before this edge
  if (before.bus_valid && !sys_valid_seen_) {
    pending_access_ = Access();
    pending_access_.start = now_;
    pending_access_.addr = before.bus_addr;
    pending_access_.data = before.bus_wdata;
    pending_access_.in_reset = before.rst_sol;
    sys_valid_seen_ = true;
  }
  if (before.bus_valid && before.bus_ready) {
    pending_access_.end = now_;
    pending_access_.error = before.bus_error;
    sys_valid_seen_ = false;
    on_source_done(pending_access_);
  }
}

// An access to clk_sol either lands before its clk_sys side ends, or, when
// the crossing posts writes, after it. Whichever side comes second matches
// the two in order.
void Bench::on_source_done(const Access& access) {
  accesses_.push_back(access);
  uint32_t region = access.addr >> 20;
  bool to_sol = region >= 1 && region <= 3 && (access.addr & 3) == 0;
  Check& registers = check("registers");

  // A fence waits for every posted write, so the ones still waiting were
  // dropped behind a failed write or lost in a solver reset, the only
  // reasons allowed.
  if (access.addr == kPostedStatus && !access.error) {
    for (const Access& left : awaiting_)
      registers.expect(dropping_ || reset_rise_after(left.start) < access.end,
                       format("posted write %06X=%08X never reached clk_sol", left.addr, left.data));
    dropped_writes_ += dropping_ ? long(awaiting_.size()) : 0;
    awaiting_.clear();
    dropping_ = false;
  }

  while (!unmatched_.empty() && !orphans_.empty() && unmatched_.front().addr == (orphans_.front().addr & 0xFFFFFF) &&
         unmatched_.front().data == orphans_.front().data) {
    unmatched_.pop_front();
    orphans_.pop_front();
  }

  if (to_sol) {
    if (!unmatched_.empty()) {
      Landing landing = unmatched_.front();
      unmatched_.pop_front();
      registers.expect(landing.addr == (access.addr & 0xFFFFFF) && landing.data == access.data,
                       format("write %06X=%08X reached clk_sol as %06X=%08X", access.addr, access.data,
                              landing.addr, landing.data));
    } else if (!access.error) {
      awaiting_.push_back(access);
    }
    while (!unmatched_.empty()) {
      registers.fail(format("clk_sol access %06X=%08X at step %" PRId64 " without a request", unmatched_.front().addr,
                            unmatched_.front().data, unmatched_.front().step));
      unmatched_.pop_front();
    }
    if (access.in_reset)
      check("reset_refusal")
          .expect(access.error && access.end - access.start <= 10 * kSysPeriod,
                  format("write %06X issued while the solver domain was in reset: error %d after %" PRId64 " ns",
                         access.addr, access.error, (access.end - access.start) / 1000));
  } else {
    while (!unmatched_.empty()) {
      registers.fail(format("clk_sol access %06X=%08X without a request", unmatched_.front().addr,
                            unmatched_.front().data));
      unmatched_.pop_front();
    }
    // Clear and commit are refused while the solver domain is in reset and
    // for 16 clk_sys cycles after its release is seen in clk_sys, which is
    // up to 21 cycles after rst_sol falls, counted to the answer.
    int64_t release = -1;
    for (const auto& edge : reset_edges_)
      if (!edge.second && edge.first <= access.end) release = edge.first;
    bool settling = release >= 0 && access.end - release <= 21 * kSysPeriod;
    bool refusable = (access.in_reset || settling) && (access.data & 0x11) != 0;
    registers.expect(!access.error || access.addr != kControl || refusable,
                     "write of CONTROL ended with error");
  }
}

// clk_sol: timebase, destination side of accesses, commit, captures, model

void Bench::on_sol_edge() {
  if (!timebase_known_) return;
  const Probe& before = *previous_;
  const Probe& after = *current_;

  int64_t offset = now_ - t0_;
  int64_t step = floor_div(offset, kStep);
  int64_t in_step = offset - step * kStep;
  int cycle = int((in_step * 3 + kSolThirds / 2) / kSolThirds);
  int64_t grid = cycle * kSolThirds / 3;
  check("timebase").expect(std::abs(in_step - grid) <= 1 && after.tb_sol == cycle,
                           format("clk_sol edge %" PRId64 " ps into step %" PRId64 ": counter %d, expected %d",
                                  in_step, step, after.tb_sol, cycle));
  count_cycles(1, cycle, lunette::kStepCycles);
  int ending_cycle = cycle == 0 ? 74 : cycle - 1;
  int64_t ending_step = cycle == 0 ? step - 1 : step;

  // destination side of the register crossing. An access that a solver
  // reset cuts off drops valid without ready and never landed.
  if (!before.sol_valid && sol_valid_seen_) {
    landings_.pop_back();
    sol_valid_seen_ = false;
  }
  if (before.sol_valid && !sol_valid_seen_) {
    Landing landing;
    landing.time = now_;
    landing.step = ending_step;
    landing.cycle = ending_cycle;
    landings_.push_back(landing);
    sol_valid_seen_ = true;
  }
  if (before.sol_valid && before.sol_ready) {
    sol_valid_seen_ = false;
    Landing& landing = landings_.back();
    landing.done = now_;
    landing.addr = (before.sol_region << 20) | before.sol_addr;
    landing.data = before.sol_wdata;
    landing.write = before.sol_write;
    landing.error = before.sol_error;
    if (!awaiting_.empty()) {
      Access posted = awaiting_.front();
      awaiting_.pop_front();
      check("registers").expect(landing.addr == (posted.addr & 0xFFFFFF) && landing.data == posted.data,
                                format("posted write %06X=%08X reached clk_sol as %06X=%08X", posted.addr,
                                       posted.data, landing.addr, landing.data));
      if (landing.error) dropping_ = true;
    } else {
      unmatched_.push_back(landing);
    }

    if (landing.write) {
      Action action;
      action.kind = Action::kWrite;
      action.addr = landing.addr;
      action.data = landing.data;
      action.rtl_error = before.sol_error;
      action.tag = landing.step;
      bool sensitive = timing_sensitive(landing.addr, landing.data);
      action.sensitive = sensitive;
      if (landing.addr >> 20 == 3) {
        // output registers are read by the scaling of the window before
        action.tag = landing.cycle >= kOutStart + 10 ? landing.step - 1 : landing.step - 2;
        // A line write is sampled at the next boundary and restarts the lines
        // of the step after, which are those of window landing.step + 1.
        if (landing.addr == lunette::reg::kOutput + lunette::reg::kEncoderLines) action.tag = landing.step + 1;
        if (sensitive)
          check("write_timing").expect(landing.cycle >= kOutStart + 10 || landing.cycle < kOutStart,
                                       format("output write %06X landed in cycle %d, during scaling",
                                              landing.addr, landing.cycle));
      } else if (sensitive) {
        check("write_timing").expect(landing.cycle < 68,
                                     format("tile write %06X landed in cycle %d, too close to the step boundary",
                                            landing.addr, landing.cycle));
      }
      queue_action(action);
    }
  }

  // commit, high during cycle 0
  if (before.commit) {
    check("timebase").expect(ending_cycle == 0, format("commit high in cycle %d", ending_cycle));
    Action action;
    action.kind = Action::kCommit;
    action.sensitive = true;
    action.tag = ending_step - 1;
    queue_action(action);
    commit_steps_.push_back(ending_step);
  }

  // count bank capture at the edge that ends cycle 3
  if (ending_cycle == 3) {
    compare_counts(before, ending_step - 1);
    count_capture_ = now_;
    if (count_change_ >= 0)
      check("count_bank").expect(3 * (now_ - count_change_) >= 2 * kSolThirds,
                                 format("count bank changed %" PRId64 " ps before its capture", now_ - count_change_));
  }

  if (cycle == kModelCycle) model_step(step - 2);
}

// The count bank at its capture against the counts of the same window taken
// from the pins
void Bench::compare_counts(const Probe& probe, int64_t window) {
  if (model_start_ < 0 || window < model_start_) return;
  auto found = windows_.find(window);
  if (found == windows_.end() || !found->second->complete) return;
  Check& counts = check("counts");
  for (int j = 0; j < kLegs; j++) {
    int bit = 23 * j;
    uint32_t field = 0;
    for (int b = 0; b < 23; b++) field |= ((probe.count_bank[(bit + b) / 32] >> ((bit + b) % 32)) & 1u) << b;
    const lunette::LegCount& want = found->second->counts[j];
    unsigned up = field >> 16 & 127, lo = field >> 9 & 127, off = field >> 2 & 127;
    bool up_end = field >> 1 & 1, lo_end = field & 1;
    counts.expect(up == want.n_up && lo == want.n_lo && off == want.n_off && up_end == want.up_end &&
                      lo_end == want.lo_end,
                  format("window %" PRId64 " leg %d: bank up %u lo %u off %u end %d%d, pins give up %u lo %u off %u end %d%d",
                         window, j, up, lo, off, up_end, lo_end, want.n_up, want.n_lo, want.n_off, want.up_end,
                         want.lo_end));
  }
}

bool Bench::timing_sensitive(uint32_t addr, uint32_t data) const {
  uint32_t offset = addr & 0xFFFFF;
  if (addr >> 20 == 3) return trip_pin() == false;
  if (!tile_region(addr)) return false;
  // RUN is a shadow taken by the commit, which carries the timing
  if (offset == 0) return false;
  bool table = offset < 0x400 || (offset >= 0x500 && offset < 0x580) || (offset >= 0x800 && offset < 0xC00);
  return table && model_.tile(int(addr >> 20) - 1).run;
}

void Bench::queue_action(const Action& action) {
  Action queued = action;
  queued.sequence = action_sequence_++;
  if (queued.tag <= last_model_window_ && queued.sensitive)
    check("write_timing").fail(format("write %06X for window %" PRId64 " arrived after the model stepped it",
                                      queued.addr, queued.tag));
  actions_.push_back(queued);
}

void Bench::model_step(int64_t window) {
  if (model_start_ < 0 || window < model_start_) return;
  auto found = windows_.find(window);
  if (found == windows_.end() || !found->second->complete) {
    check("flow").fail(format("counts of window %" PRId64 " are incomplete", window));
    return;
  }

  // host actions that take effect in this window, in arrival order
  std::vector<Action> due;
  std::deque<Action> later;
  for (const Action& action : actions_) {
    if (action.tag <= window)
      due.push_back(action);
    else
      later.push_back(action);
  }
  actions_.swap(later);
  std::sort(due.begin(), due.end(), [](const Action& a, const Action& b) { return a.sequence < b.sequence; });
  for (const Action& action : due) {
    switch (action.kind) {
      case Action::kWrite: {
        bool was_running = tile_region(action.addr) && model_.tile(int(action.addr >> 20) - 1).run;
        lunette::BusResult result = model_.write(action.addr, action.data);
        check("registers").expect(result.error == action.rtl_error,
                                  format("write %06X=%08X: model error %d, RTL error %d", action.addr, action.data,
                                         result.error, action.rtl_error));
        if (tile_region(action.addr) && (action.addr & 0xFFFFF) == 0 && (action.data & 1) && !was_running &&
            run_window_ < 0)
          run_window_ = window;

        break;
      }
      case Action::kCommit:
        model_.write(kControl, 1u << lunette::kCommit);
        break;
      case Action::kReset:
        model_.write(kControl, 1u << lunette::kResetSolver);
        break;
      case Action::kCorrupt:
        model_.corrupt_coefficient(0, action.lane, action.word, action.bit);
        break;
    }
  }

  // The trip is judged from the pin, so the model's latch is cleared every
  // step and its codes are safe only in a step that raises a fault.
  model_.write(kControl, 1u << lunette::kClearTrip);
  lunette::StepOutputs out = model_.step(found->second->counts);
  std::array<uint16_t, 16> safe;
  for (int n = 0; n < kChannels; n++)
    safe[size_t(n)] = uint16_t(model_.read(lunette::reg::kOutput + lunette::reg::dac_safe(n)).data);
  expected_[window] = out;
  expected_safe_[window] = safe;
  last_model_window_ = window;

  windows_.erase(windows_.begin(), windows_.lower_bound(window - 4));
  expected_.erase(expected_.begin(), expected_.lower_bound(window - 8));
  expected_safe_.erase(expected_safe_.begin(), expected_safe_.lower_bound(window - 8));
  first_edge_.erase(first_edge_.begin(), first_edge_.lower_bound(window - 8));
}

const lunette::StepOutputs* Bench::model_output(int64_t window) const {
  auto found = expected_.find(window);
  return found == expected_.end() ? nullptr : &found->second;
}

// clk_dac: timebase and the code bank capture

void Bench::on_dac_edge() {
  if (!timebase_known_) return;
  const Probe& after = *current_;
  int64_t offset = now_ - t0_dac_;
  int64_t step = floor_div(offset, kStep);
  int64_t in_step = offset - step * kStep;
  int cycle = int(in_step / kDacPeriod);
  check("timebase").expect(in_step % kDacPeriod == 0 && after.tb_dac == cycle,
                           format("clk_dac edge %" PRId64 " ps into step %" PRId64 ": counter %d, expected %d",
                                  in_step, step, after.tb_dac, cycle));
  count_cycles(2, cycle, 50);
  if (cycle == kDacCapture) {
    code_capture_ = now_;
    if (code_change_ >= 0)
      check("code_bank").expect(now_ - code_change_ >= 2 * kDacPeriod,
                                format("code bank changed %" PRId64 " ps before its capture", now_ - code_change_));
  }
}

// pins: trip and the DAC links

bool Bench::trip_pin() const { return !current_->trip_n; }

uint32_t Bench::fault_register() const { return current_->fault; }

int Bench::trip_over(int64_t from, int64_t to) const {
  bool level = true;
  for (const auto& edge : trip_edges_) {
    if (edge.first > from) break;
    level = edge.second;
  }
  for (const auto& edge : trip_edges_)
    if (edge.first > from && edge.first <= to && edge.second != level) return 2;
  return level ? 1 : 0;
}

int64_t Bench::trip_fall_after(int64_t time) const {
  for (const auto& edge : trip_edges_)
    if (edge.first >= time && edge.second) return edge.first;
  return kNever;
}

int64_t Bench::phy_lost_after(int64_t time) const {
  for (int64_t rise : phy_lost_rises_)
    if (rise >= time) return rise;
  return kNever;
}

int64_t Bench::trip_rise_after(int64_t time) const {
  for (const auto& edge : trip_edges_)
    if (edge.first >= time && !edge.second) return edge.first;
  return kNever;
}

int64_t Bench::reset_fall_after(int64_t time) const {
  for (const auto& edge : reset_edges_)
    if (edge.first >= time && !edge.second) return edge.first;
  return kNever;
}

int64_t Bench::reset_rise_after(int64_t time) const {
  for (const auto& edge : reset_edges_)
    if (edge.first >= time && edge.second) return edge.first;
  return kNever;
}

int64_t Bench::commit_step_after(int64_t time) const {
  for (int64_t step : commit_steps_)
    if (step_start(step) >= time) return step;
  return -1;
}

void Bench::on_pins() {
  const Probe& before = *previous_;
  const Probe& after = *current_;
  if (after.phy_lost && !before.phy_lost) phy_lost_rises_.push_back(now_);
  if (after.trip_n != before.trip_n) {
    trip_edges_.push_back({now_, !after.trip_n});
    note(format("trip %s, FAULT %03X", after.trip_n ? "released" : "asserted", after.fault));
  }
  if (!timebase_known_) return;

  for (int g = 0; g < 4; g++) {
    bool sync_before = (before.dac_sync_n >> g) & 1, sync_after = (after.dac_sync_n >> g) & 1;
    bool sclk_before = (before.dac_sclk >> g) & 1, sclk_after = (after.dac_sclk >> g) & 1;
    Frame& frame = building_[g];

    if (sync_before && !sync_after) {
      frame = Frame();
      frame.group = g;
      frame.start = now_;
      in_frame_[g] = true;
      if (abort_pending_[g]) {
        abort_pending_[g] = false;
        check("frame_structure")
            .expect(now_ - last_sync_rise_[g] == 2 * kDacPeriod,
                    format("group %d: frame after an abort starts %" PRId64 " ns after it, not two bit periods", g,
                           (now_ - last_sync_rise_[g]) / 1000));
      }
    }
    if (sclk_before && !sclk_after) {
      if (in_frame_[g]) {
        for (int i = 0; i < 4; i++) frame.word[i] = (frame.word[i] << 1 | ((after.dac_data >> (4 * g + i)) & 1)) & 0xFFFFFF;
        frame.bits++;
      } else {
        check("frame_structure").fail(format("group %d: clock pulse outside a frame at %" PRId64 " ps", g, now_));
      }
    }
    if (!sync_before && sync_after && in_frame_[g]) {
      in_frame_[g] = false;
      frame.end = now_;
      last_sync_rise_[g] = now_;
      on_frame(frame);
    }
  }
}

void Bench::on_frame(const Frame& frame) {
  Check& structure = check("frame_structure");
  if (frame.bits != 24) {
    if (frame.bits < 24) {
      structure.expect(trip_over(frame.start - 200000, frame.end) != 0,
                       format("group %d: frame of %d bits ended at %" PRId64 " ps without a trip", frame.group,
                              frame.bits, frame.end));
      abort_pending_[frame.group] = true;
    } else {
      structure.fail(format("group %d: frame of %d bits", frame.group, frame.bits));
    }
    return;
  }
  frames_.push_back(frame);
  if (frames_.size() > 4096) frames_.erase(frames_.begin(), frames_.begin() + 2048);

  int64_t offset = frame.end - t0_dac_;
  int64_t step = floor_div(offset, kStep);
  int64_t in_step = offset - step * kStep;

  // A trip in the last bit period of a slot frame raises the frame sync one
  // period early, after the 24th bit, so the frame may carry either code and
  // the safe frame follows two bit periods later.
  if (in_step == (kFrameEndCycle - 1) * kDacPeriod && frame.start == frame.end - 25 * kDacPeriod &&
      trip_over(frame.end - 2 * kDacPeriod, frame.end) != 0) {
    abort_pending_[frame.group] = true;
    structure.expect(true, "");
    Check& frames = check("frames");
    const lunette::StepOutputs* out = model_output(step - 2);
    for (int i = 0; i < 4; i++) {
      int channel = 4 * frame.group + i;
      uint16_t safe = uint16_t(model_.read(lunette::reg::kOutput + lunette::reg::dac_safe(channel)).data);
      uint32_t got = frame.word[i];
      bool ok = got == lunette::dac_frame(unsigned(channel), safe) || (out && got == out->frame[channel]);
      frames.expect(ok, format("slot frame cut after its last bit at %" PRId64 " ps, channel %d: %06X is neither the "
                               "model's code nor the safe code", frame.end, channel, got));
    }
    compared_changing_++;
    return;
  }

  if (in_step == kFrameEndCycle * kDacPeriod) {
    structure.expect(frame.start == frame.end - 26 * kDacPeriod,
                     format("group %d: slot frame starts %" PRId64 " ps before its end", frame.group,
                            frame.end - frame.start));
    compare_frame(frame, step - 2);
    return;
  }

  // off the slot only a safe frame may be sent, and only while tripped
  int64_t start_in_step = (frame.start - t0_dac_) - floor_div(frame.start - t0_dac_, kStep) * kStep;
  structure.expect(trip_over(frame.start - 200000, frame.start) != 0,
                   format("group %d: frame from clk_dac cycle %.1f to %.1f of step %" PRId64 " is off the slot, without a trip",
                          frame.group, double(start_in_step) / kDacPeriod, double(in_step) / kDacPeriod, step));
  Check& frames = check("frames");
  for (int i = 0; i < 4; i++) {
    int channel = 4 * frame.group + i;
    uint16_t safe = uint16_t(model_.read(lunette::reg::kOutput + lunette::reg::dac_safe(channel)).data);
    uint32_t want = lunette::dac_frame(unsigned(channel), safe);
    frames.expect(frame.word[i] == want, format("off-slot frame ending %" PRId64 " ps, channel %d: expected safe %06X, got %06X",
                                                frame.end, channel, want, frame.word[i]));
  }
}

void Bench::compare_frame(const Frame& frame, int64_t window) {
  Check& frames = check("frames");
  // The trip decides between live and safe codes from the start of the
  // scaling, so it is judged from 20 ns before the step of the frame.
  int trip = trip_over(frame.start - (kDacSyncFall + 2) * kDacPeriod, frame.end);
  const lunette::StepOutputs* out = model_output(window);
  auto safe_found = expected_safe_.find(window);

  bool matched = true;
  for (int i = 0; i < 4; i++) {
    int channel = 4 * frame.group + i;
    uint16_t safe = safe_found != expected_safe_.end() ? safe_found->second[size_t(channel)] : 0x8000;
    uint32_t safe_word = lunette::dac_frame(unsigned(channel), safe);
    uint32_t got = frame.word[i];
    if (!out) {
      // before the model starts only the power-on safe frames are known
      if (trip == 1)
        frames.expect(got == safe_word, format("window %" PRId64 " channel %d: expected safe %06X, got %06X", window,
                                               channel, safe_word, got));
      continue;
    }
    uint32_t real_word = out->frame[channel];
    bool ok = trip == 0 ? got == real_word : trip == 1 ? got == safe_word : (got == real_word || got == safe_word);
    matched = matched && ok;
    (trip == 0 ? compared_real_ : trip == 1 ? compared_safe_ : compared_changing_)++;
    frames.expect(ok, format("window %" PRId64 " (model step %" PRId64 ") channel %d: expected %06X, got %06X%s", window,
                             run_window_ >= 0 ? window - run_window_ : -1, channel,
                             trip == 1 ? safe_word : real_word, got,
                             trip == 1 ? " (tripped)" : trip == 2 ? " (trip changing)" : ""));
  }
  if (frame.group != 0 || window < 1) return;

  // latency
  Check& latency = check("latency");
  int64_t structural = frame.end - window_start(window);
  if (structural_latency_ < 0) structural_latency_ = structural;
  latency.expect(structural == structural_latency_ && structural <= kLatencyLimit,
                 format("window %" PRId64 ": frame ends %" PRId64 " ps after the first sample, earlier steps %" PRId64,
                        window, structural, structural_latency_));
  auto edge = first_edge_.find(window);
  if (out && trip == 0 && matched && edge != first_edge_.end()) {
    int64_t edge_latency = frame.end - edge->second;
    latency.expect(edge_latency <= kLatencyLimit && edge_latency > 0,
                   format("window %" PRId64 ": gate edge at %" PRId64 " ps reached its frame end %" PRId64 " ps later",
                          window, edge->second, edge_latency));
    worst_edge_latency_ = std::max(worst_edge_latency_, edge_latency);
    edge_latency_steps_++;
  }
  latency.summary(format("frame end %.3f us after the window's first sample, %" PRId64
                         " steps with a gate edge, worst edge %.3f us",
                         structural_latency_ / 1e6, edge_latency_steps_, worst_edge_latency_ / 1e6));
}

// host traffic

bool Bench::power_up() {
  bool ok = wait_for([this] { return timebase_known_; }, 20 * kStep, "PLL lock and timebase alignment");
  ok = ok && wait_for([this] { return current_->phy_reset_n; }, 12 * kMillisecond, "PHY reset release");
  ok = ok && wait_for([this] { return mdio_.link(); }, 4 * kMillisecond, "PHY link");
  if (ok) check("flow").expect(true, "");
  advance(now_ + 2 * kStep);
  return ok && host_->open("open after power-on");
}

bool Bench::phy_reset_released() const { return current_->phy_reset_n; }

bool Bench::network_in_reset() const { return current_->rst_net; }

int64_t Bench::network_reset_after(int64_t time) const {
  for (int64_t reset : network_resets_)
    if (reset >= time) return reset;
  return kNever;
}

int Bench::send_frame(const Bytes& bytes, int64_t not_before) {
  return phy_.send(bytes, std::max(not_before, now_));
}

void Bench::start_gates(const std::vector<lunette::PwmLeg>& legs) {
  int64_t from = now_ + 1;
  model_start_ = step_of(from) + 1;
  while (window_start(model_start_) <= from) model_start_++;
  gates_.start(legs, window_start(model_start_), from, t0_sys_);
}

bool Bench::send(const std::vector<Write>& writes, const std::string& what) {
  size_t landed = landings_.size();
  bool ok = host_->write(writes, what);
  bool first_to_sol = !writes.empty() && writes.front().addr >> 20 != 0 && writes.front().addr >> 20 <= 3;
  if (ok && first_to_sol && landings_.size() > landed && host_->first_end() >= 0)
    calibrated_latency_ = landings_[landed].time - host_->first_end();
  return ok;
}

int64_t Bench::send_timed(const std::vector<Write>& writes, int cycle, int64_t first_step, const std::string& what,
                          const Expect& expect) {
  int64_t latency = calibrated_latency_ >= 0 ? calibrated_latency_ : 2000000;
  Packet request = write_request(host_->epoch(), host_->number(), writes);
  int64_t length = phy_.frame_length_ps(host_datagram(encode(request)).size());
  int64_t step = std::max(first_step, step_of(now_) + 1);
  int64_t start = 0;
  for (;; step++) {
    int64_t land = step_start(step) + cycle * kSolThirds / 3;
    start = land - latency - length;
    if (start > now_ + 2 * kSysPeriod) break;
  }
  host_->send_at(start);
  Reply reply = host_->write_pairs(writes, expect, what);
  if (!reply.answered && !expect.judged_by_caller) return -1;
  return step;
}

bool Bench::send_lines(const std::vector<lunette::ImageLine>& lines, const std::string& what) {
  std::vector<Write> writes;
  for (const lunette::ImageLine& line : lines) {
    if (!line.commit) {
      writes.push_back({line.addr, line.data});
      continue;
    }
    if (!writes.empty() && !send(writes, what)) return false;
    load_words_ += long(writes.size());
    writes.clear();
    Reply reply = host_->commit(what + ", commit");
    if (!reply.answered || reply.packet.status != kDone) return false;
  }
  load_words_ += long(writes.size());
  return writes.empty() || send(writes, what);
}

bool Bench::load_image(const std::vector<lunette::ImageLine>& lines) {
  int64_t start = now_;
  long requests = host_->requests();
  load_words_ = 0;
  if (!send_lines(lines, "load image")) return false;
  load_time_ = now_ - start;
  load_requests_ = host_->requests() - requests;
  check("load").expect(true, "");
  check("load").summary(format("%ld words in %ld requests, %.1f us, %.0f ns per word", load_words_, load_requests_,
                               load_time_ / 1e6, load_words_ ? double(load_time_) / 1000.0 / double(load_words_) : 0.0));
  run_steps(2);
  return true;
}

bool Bench::clear_trip() {
  if (!send({{kControl, 1u << lunette::kClearTrip}}, "clear trip")) return false;
  cleared_ = wait_for([this] { return !trip_pin(); }, 5 * kStep, "trip release");
  return cleared_;
}

// frames from the board and the management interface

void Bench::on_network() {
  const Probe& before = *previous_;
  const Probe& after = *current_;

  if (after.rst_net && !before.rst_net) {
    network_resets_.push_back(now_);
    note("network domain reset asserted");
    // The bridge drops the access that it was making, so the bench closes
    // it here. One bound for clk_sol still lands there later.
    if (sys_valid_seen_) {
      sys_valid_seen_ = false;
      pending_access_.end = now_;
      accesses_.push_back(pending_access_);
      uint32_t region = pending_access_.addr >> 20;
      if (region >= 1 && region <= 3) orphans_.push_back(pending_access_);
    }
  }

  if (after.txc != before.txc || after.tx_ctl != before.tx_ctl || after.txd != before.txd)
    tx_.pins(now_, after.txc, after.tx_ctl, uint8_t(after.txd));

  if (after.mdc != before.mdc || after.phy_reset_n != before.phy_reset_n) {
    bool rise = after.mdc && !before.mdc;
    if (rise && after.phy_reset_n) {
      Check& mdio = check("mdio");
      mdio.expect(last_mdc_rise_ < 0 || now_ - last_mdc_rise_ >= 400000,
                  format("MDC period %.1f ns, shorter than 400 ns", (now_ - last_mdc_rise_) / 1000.0));
      mdio.expect(before.mdio == after.mdio || mdio_.drive(), "MDIO changed on a rising MDC edge");
      last_mdc_rise_ = now_;
    }
    if (after.phy_reset_n && !before.phy_reset_n) phy_reset_time_ = now_;
    mdio_.pins(now_, after.mdc, before.mdio, after.phy_reset_n);
  }

  while (tx_.frame_ready()) {
    TxFrame frame = tx_.take();
    Check& frames = check("board_frames");
    board_frames_++;
    for (const std::string& problem : frame.problems)
      frames.fail(format("frame at %.3f us: %s", frame.start / 1e6, problem.c_str()));
    // A network reset cuts the frame being sent, which the link partner
    // drops for its FCS. Only such a frame may break the rules.
    bool cut = false;
    for (int64_t reset : network_resets_) cut = cut || (reset >= frame.start && reset <= frame.end + 100000);
    if (cut) {
      cut_frames_++;
      continue;
    }
    Parsed parsed;
    std::string error;
    if (!parse_wire(frame.bytes, parsed, error)) {
      frames.fail(format("frame at %.3f us: %s: %s", frame.start / 1e6, error.c_str(), hex(frame.bytes, 64).c_str()));
      continue;
    }
    bool from_board = parsed.source == kBoardMac &&
                      (parsed.kind == Parsed::kArp ? parsed.sender_mac == kBoardMac : parsed.source_ip == kBoardIp);
    frames.expect(from_board, format("frame at %.3f us from %012" PRIX64 ", not from the board's addresses",
                                     frame.start / 1e6, parsed.source));
    if (parsed.kind == Parsed::kUdp) {
      frames.expect(parsed.source_port == kBoardPort && parsed.udp_checksum == 0,
                    format("datagram at %.3f us from port %u with UDP checksum %04X", frame.start / 1e6,
                           parsed.source_port, parsed.udp_checksum));
      if (parsed.destination == kHostMac && parsed.destination_ip == kHostIp && parsed.destination_port == kHostPort) {
        datagrams_.push_back(parsed.payload);
        continue;
      }
    }
    other_frames_.push_back(parsed);
  }
}

void Bench::hold_register_ack(bool hold) {
  top_->hold_sol = hold;
  top_->eval();
  note(hold ? "register acknowledge held" : "register acknowledge released");
}

void Bench::pulse_network_reset() {
  top_->force_network_reset = 1;
  top_->eval();
  advance(now_ + 4 * kSysPeriod);
  top_->force_network_reset = 0;
  top_->eval();
}

// A new partner starts a negotiation, and RXC follows its outcome.
void Bench::set_partner(int mbps) {
  mdio_.set_partner(mbps, now_);
  follow_phy();
}

// RXC stops while the PHY is in reset and runs at 2.5 MHz without a link.
void Bench::follow_phy() {
  int speed = mdio_.rxc_speed();
  if (speed == rxc_speed_) return;
  rxc_speed_ = speed;
  if (speed == 0) {
    phy_.set_speed(0);
    phy_.stop();
    note("PHY in reset, RXC stopped");
    return;
  }
  phy_.set_speed(std::max(speed, 0));
  if (!phy_.running()) phy_.resume(now_ + 1000);
  note(speed > 0 ? format("link up at %d Mb/s", speed) : std::string("no link, RXC at 2.5 MHz"));
}

void Bench::inject_parity(int lane, int word, int bit) {
  top_->inject_lane = uint8_t(lane);
  top_->inject_word = uint16_t(word);
  top_->inject_bit = uint8_t(bit);
  top_->inject = 1;
  inject_level_ = true;
  top_->eval();

  int64_t step = step_of(now_);
  int cycle = int(((now_ - step_start(step)) * 3) / kSolThirds);
  check("write_timing").expect(cycle >= 64, format("coefficient flipped in cycle %d, while the tile reads", cycle));
  Action action;
  action.kind = Action::kCorrupt;
  action.sensitive = true;
  action.tag = step;
  action.lane = lane;
  action.word = word;
  action.bit = bit;
  queue_action(action);

  // the flip must stay until the next edge turns inject off, so time moves on
  advance(now_ + 1);
}

void Bench::lane_latency(int lane, bool ok) {
  check("lane_latency").expect(ok, format("lane %d: result not exactly 14 cycles after its last column at %" PRId64
                                          " ps", lane, now_));
}

// Cycles of each domain between two cycle-0 edges, which the timebase check
// holds to the step
void Bench::count_cycles(int domain, int cycle, int per_step) {
  if (cycle == 0 && step_cycles_[domain] >= 0) {
    static const char* const names[3] = {"clk_sys", "clk_sol", "clk_dac"};
    check("timebase").expect(step_cycles_[domain] == per_step,
                             format("%s step of %d cycles", names[domain], step_cycles_[domain]));
    whole_steps_[domain]++;
  }
  if (cycle == 0) step_cycles_[domain] = 0;
  if (step_cycles_[domain] >= 0) step_cycles_[domain]++;
}

// Schedule events of the tiles. A solve is closed when the next one starts,
// and a slot-2 result earlier than Lp cycles into a solve still belongs to
// the one before.
void Bench::tile_event(int tile, int kind, int cycle, int index, uint32_t value) {
  TileEvent event;
  event.time = now_;
  event.step = step_of(now_ - 1);
  event.tile = tile;
  event.kind = kind;
  event.cycle = cycle;
  event.index = index;
  event.value = value;
  tile_events_.push_back(event);
  while (tile_events_.size() > 200000) tile_events_.pop_front();

  Solve& solving = solving_[tile];
  Solve& finishing = finishing_[tile];
  int64_t edge = event.edge();
  switch (kind) {
    case TileEvent::kFirstColumn:
      end_solve(tile, finishing);
      finishing = solving;
      solving = Solve();
      solving.first = edge;
      solving.columns = int(value);
      solving.normal = (index & 1) != 0;
      solving.topology = index >> 1;
      if (early_read_[tile].time != 0 && early_read_[tile].step == event.step) {
        solving.first_slot2_read = early_read_[tile].edge();
        solving.slot2_column = early_read_[tile].index;
      }
      early_read_[tile] = TileEvent();
      break;
    case TileEvent::kSlot2Result: {
      Solve& owner = solving.first >= 0 && edge >= solving.first + lunette::kLaneLatency ? solving : finishing;
      owner.last = std::max(owner.last, edge);
      break;
    }
    case TileEvent::kSlot2Read:
      // Column c is looked up in cycle c + 4, so the reads of columns 0 to 2
      // come before their solve's first column reaches the lanes.
      if (cycle < kSolveStart) {
        if (early_read_[tile].time == 0) early_read_[tile] = event;
        break;
      }
      if (solving.first_slot2_read < 0) {
        solving.first_slot2_read = edge;
        solving.slot2_column = index;
      }
      break;
    case TileEvent::kExport: {
      last_export_[tile] = event;
      // an input of the other tile that read the export earlier in this step
      const TileEvent& early = early_exchange_[1 - tile];
      if (early.time != 0 && early.step == event.step)
        check("export_margin").fail(format("tile %d input %d read the export at the edge ending cycle %d, before tile %d "
                                           "wrote it at the edge ending cycle %d",
                                           1 - tile, early.index, early.cycle, tile, cycle));
      break;
    }
    case TileEvent::kExchange: {
      const TileEvent& other = last_export_[1 - tile];
      if (other.time == 0 || other.step != event.step) {
        early_exchange_[tile] = event;
        break;
      }
      Check& exchange = check("export_margin");
      int64_t margin = edge - other.edge();
      exchange.expect(margin >= 1 && value == other.value,
                      format("tile %d input %d took %08X at the edge ending cycle %d, tile %d exported %08X at the edge "
                             "ending cycle %d",
                             tile, index, value, cycle, 1 - tile, other.value, other.cycle));
      if (smallest_export_margin_ < 0 || margin < smallest_export_margin_) {
        smallest_export_margin_ = margin;
        export_input_ = index;
      }
      exchange.summary(format("smallest margin %" PRId64 " edge%s, input %d, from the export at the edge ending cycle %d",
                              smallest_export_margin_, smallest_export_margin_ == 1 ? "" : "s", export_input_,
                              other.cycle));
      break;
    }
    default:
      break;
  }
}

// A solve that fits its step has its first column at the lanes in cycle
// SOLVE_START, takes 2C + Lp cycles, and writes its last result before cycle
// OUT_START of the next step reads it.
void Bench::end_solve(int tile, const Solve& solve) {
  if (!solve.normal || solve.first < 0 || solve.last < 0) return;
  solves_[tile].push_back(solve);
  if (solves_[tile].size() > 4096) solves_[tile].erase(solves_[tile].begin(), solves_[tile].begin() + 2048);
  if (solve.columns > int(lunette::kColumnLimit)) return;

  Check& check_solve = check("solve");
  const int64_t length = solve.last - solve.first + 1;
  const int64_t step = solve.first / lunette::kStepCycles;
  const int64_t read = (step + 1) * lunette::kStepCycles + kOutStart;
  check_solve.expect(solve.first % lunette::kStepCycles == kSolveStart && length == 2 * solve.columns + lunette::kLaneLatency &&
                         solve.last < read,
                     format("tile %d, C = %d: first column in cycle %" PRId64 ", %" PRId64 " cycles to the last result, "
                            "which is written %" PRId64 " edges before cycle %d of the next step reads it",
                            tile, solve.columns, solve.first % lunette::kStepCycles, length, read - solve.last,
                            kOutStart));
  if (length > longest_.last - longest_.first + 1) longest_ = solve;
  const int64_t longest = longest_.last - longest_.first + 1;
  const bool spills = longest_.last / lunette::kStepCycles > longest_.first / lunette::kStepCycles;
  check_solve.summary(format("longest solve %" PRId64 " of %d clk_sol cycles (C = %d), last result at the edge ending "
                             "cycle %" PRId64 " of %s step, first read in cycle %d of the next",
                             longest, lunette::kStepCycles, longest_.columns, longest_.last % lunette::kStepCycles,
                             spills ? "the next" : "its own", kOutStart));

  // the next solve, which reads the slot-2 rows of this one, has read them all
  const Solve& next = solving_[tile];
  if (next.normal && next.first_slot2_read >= 0 && next.first > solve.first) {
    Check& slot2 = check("slot2_margin");
    int64_t margin = next.first_slot2_read - solve.last;
    slot2.expect(margin >= 1, format("tile %d: column %d sampled a slot-2 row %" PRId64 " edges after it was written",
                                     tile, next.slot2_column, margin));
    if (smallest_slot2_margin_ < 0 || margin < smallest_slot2_margin_) {
      smallest_slot2_margin_ = margin;
      slot2_column_ = next.slot2_column;
    }
    slot2.summary(format("smallest margin %" PRId64 " edge%s, at column %d", smallest_slot2_margin_,
                         smallest_slot2_margin_ == 1 ? "" : "s", slot2_column_));
  }
}

void Bench::finish() {
  note(format("at the end: trip %d, FAULT %03X", trip_pin(), current_->fault));
  Check& registers = check("registers");
  registers.expect(unmatched_.empty(), format("%zu clk_sol accesses without a request", unmatched_.size()));
  registers.expect(awaiting_.empty() || dropping_, format("%zu posted writes never reached clk_sol", awaiting_.size()));
  registers.expect(top_->posted_stale == 0, format("%u of %u local or capture-region accesses went on a stale drained "
                                                   "flag of the posted crossing", top_->posted_stale,
                                                   top_->posted_decisions));
  std::string posted = format("%u local or capture-region accesses on the posted crossing's drained flag",
                              top_->posted_decisions);
  if (dropped_writes_ > 0) posted = format("%ld posted writes dropped behind a failed one, ", dropped_writes_) + posted;
  registers.summary(posted);
  Check& frames = check("board_frames");
  for (const std::string& problem : tx_.problems()) frames.fail(problem);
  frames.summary(format("%ld frames from the board, %zu of them not for the host port, %ld cut by a network reset",
                        board_frames_, other_frames_.size(), cut_frames_));
  Check& sdram = check("sdram");
  sdram.expect(top_->sdram_violations == 0, format("%u SDRAM timing violations", top_->sdram_violations));
  sdram.summary(format("%u commands, %u violations", top_->sdram_commands, top_->sdram_violations));
  Check& mdio = check("mdio");
  for (const std::string& problem : mdio_.problems()) mdio.fail(problem);
  if (!mdio_.in_reset())
    mdio.expect(mdio_.restricted(), format("advertisement at the end: register 4 %04X, register 9 %04X", mdio_.reg(4),
                                           mdio_.reg(9)));
  mdio.summary(format("%ld reads, %ld writes, %ld negotiations, %ld MDC edges while the PHY was in reset",
                      mdio_.reads(), mdio_.writes(), mdio_.negotiations(), mdio_.ignored_in_reset()));
  check("protocol").summary(format("%ld requests, %ld sent again", host_->requests(), host_->retransmissions()));
  check("timebase").summary(format("%ld steps of %d clk_sol cycles, %ld of 125 clk_sys and %ld of 50 clk_dac cycles",
                                   whole_steps_[1], lunette::kStepCycles, whole_steps_[0], whole_steps_[2]));
  if (cleared_) check("frames").expect(compared_real_ > 0, "no frame with live codes was compared");
  check("frames").summary(format("%ld with live codes, %ld tripped, %ld while the trip changed, %ld gate pin changes",
                                 compared_real_, compared_safe_, compared_changing_, gate_changes_));
}

}  // namespace tb

extern "C" void tb_lane_latency(int lane, int ok) {
  if (tb::active_bench) tb::active_bench->lane_latency(lane, ok != 0);
}

extern "C" void tb_tile_event(int tile, int kind, int cycle, int index, int value) {
  if (tb::active_bench) tb::active_bench->tile_event(tile, kind, cycle, index, uint32_t(value));
}
