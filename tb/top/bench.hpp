// Top-level bench: time loop, pin drivers, observers and the model alongside
#pragma once

#include <array>
#include <cstdint>
#include <deque>
#include <functional>
#include <map>
#include <memory>
#include <string>
#include <vector>

#include "checks.hpp"
#include "gates.hpp"
#include "host.hpp"
#include "lunette/model.hpp"
#include "lunette/pwm.hpp"
#include "phy.hpp"

class VerilatedContext;
class Vtb_top;

namespace tb {

constexpr int64_t kStep = 1000000;
constexpr int64_t kMillisecond = 1000000000;
constexpr int64_t kSysPeriod = 8000;
constexpr int64_t kDacPeriod = 20000;

// schedule offsets, derived from C_max and Lp as lunette_pkg derives them
constexpr int kSolveStart = 7;
constexpr int kOutStart = kSolveStart + 2 * int(lunette::kColumnLimit) + lunette::kLaneLatency - lunette::kStepCycles;
constexpr int kOutBank = kOutStart + 15;
constexpr int kDacCapture = ((kOutBank + 1) * 2 + 6 + 2) / 3;
constexpr int kDacSyncFall = kDacCapture + 1;
constexpr int kDacSyncRise = kDacSyncFall + 26;

// the slot frame ends at the pin on the clk_dac edge that starts this cycle,
// one cycle after the fabric register because of the output cell
constexpr int64_t kFrameEndCycle = kDacSyncRise + 1;
constexpr int64_t kLatencyLimit = 3000000;
constexpr uint32_t kControl = 0x000010;
constexpr uint32_t kPostedStatus = 0x000058;

struct Options {
  std::string cases = "tests/cases";
  int scale = 1;
  int lag = 2;
  bool verbose = false;
  std::string pipe_case;
  int pipe_output = -1;
};

// One regular or off-slot DAC frame of a group of four channels
struct Frame {
  int group = 0;
  int64_t start = 0;
  int64_t end = 0;
  int bits = 0;
  uint32_t word[4] = {};
};

struct Landing {
  int64_t time = 0;
  int64_t done = 0;  // the clk_sol edge that samples ready
  int64_t step = 0;
  int cycle = 0;
  uint32_t addr = 0;
  uint32_t data = 0;
  bool write = false;
  bool error = false;
};

// A schedule event of a tile, at the clk_sol edge that ends its cycle
struct TileEvent {
  enum Kind { kFirstColumn, kSlot2Result, kSlot2Read, kExport, kExchange, kOverrun };
  int64_t time = 0;
  int64_t step = 0;
  int tile = 0;
  int kind = 0;
  int cycle = 0;
  int index = 0;
  uint32_t value = 0;
  int64_t edge() const { return step * lunette::kStepCycles + cycle; }
};

// One solve of a tile as the schedule probe saw it, in absolute clk_sol cycles
struct Solve {
  int64_t first = -1;
  int64_t last = -1;
  int columns = 0;
  int topology = 0;
  bool normal = false;
  int64_t first_slot2_read = -1;
  int slot2_column = -1;
};

struct Access {
  int64_t start = 0;
  int64_t end = 0;
  uint32_t addr = 0;
  uint32_t data = 0;
  bool error = false;
  bool in_reset = false;
};

class Bench {
 public:
  Bench(const Options& options, Checks& checks, const std::string& scenario);
  ~Bench();

  // time
  int64_t now() const { return now_; }
  void advance(int64_t until);
  bool wait_for(const std::function<bool()>& done, int64_t timeout, const std::string& what, bool quiet = false);
  void run_steps(int64_t steps);
  int64_t step_of(int64_t time) const;
  int64_t step_start(int64_t step) const { return t0_ + step * kStep; }
  int64_t dac_step_start(int64_t step) const { return t0_dac_ + step * kStep; }
  int64_t window_start(int64_t window) const;

  // setup and traffic
  bool power_up();
  void start_gates(const std::vector<lunette::PwmLeg>& legs);
  int64_t window_of_change(int64_t time) const;
  // gate pins at the last sample of a window, which the switch groups take
  uint32_t gates_at_window_end(int64_t window) const {
    return gates_.word_at(window_start(window) + 124 * kSysPeriod);
  }
  bool send(const std::vector<Write>& writes, const std::string& what);
  int64_t send_timed(const std::vector<Write>& writes, int cycle, int64_t first_step,
                     const std::string& what, const Expect& expect = Expect());
  bool load_image(const std::vector<lunette::ImageLine>& lines);
  bool send_lines(const std::vector<lunette::ImageLine>& lines, const std::string& what);
  bool clear_trip();
  Host& host() { return *host_; }

  // network: frames to the board and datagrams from it
  int send_frame(const Bytes& bytes, int64_t not_before);
  int64_t frame_end(int frame) const { return phy_.frame_end(frame); }
  int64_t frame_length(size_t bytes) const { return phy_.frame_length_ps(bytes); }
  std::deque<Bytes>& datagrams() { return datagrams_; }
  std::deque<Parsed>& other_frames() { return other_frames_; }
  void request_sent(int64_t end) { last_request_ = std::max(last_request_, end); }
  MdioPhy& mdio() { return mdio_; }
  bool phy_reset_released() const;
  int64_t phy_reset_time() const { return phy_reset_time_; }
  bool network_in_reset() const;
  int64_t network_reset_after(int64_t time) const;
  int64_t load_time() const { return load_time_; }
  long live_frames() const { return compared_real_; }
  long tripped_frames() const { return compared_safe_; }

  // held register acknowledge and a network reset outside the protocol
  void hold_register_ack(bool hold);
  void pulse_network_reset();
  void set_partner(int mbps);

  // faults and the PHY clock
  void inject_parity(int lane, int word, int bit);
  Rgmii& phy() { return phy_; }
  RgmiiTx& phy_tx() { return tx_; }

  // observations
  bool trip_pin() const;
  uint32_t fault_register() const;
  bool trip_level_at(int64_t time) const { return trip_over(time, time) == 1; }
  int64_t last_request() const { return last_request_; }
  int64_t edge_latency_steps() const { return edge_latency_steps_; }
  int64_t worst_edge_latency() const { return worst_edge_latency_; }
  int64_t structural_latency() const { return structural_latency_; }
  int64_t trip_fall_after(int64_t time) const;
  int64_t phy_lost_after(int64_t time) const;
  int64_t trip_rise_after(int64_t time) const;
  const std::vector<Frame>& frames() const { return frames_; }
  const std::vector<Landing>& landings() const { return landings_; }
  const std::vector<Access>& accesses() const { return accesses_; }
  int64_t reset_fall_after(int64_t time) const;
  int64_t reset_rise_after(int64_t time) const;
  int64_t commit_step_after(int64_t time) const;
  int64_t run_window() const { return run_window_; }
  const lunette::StepOutputs* model_output(int64_t window) const;

  // the check of this scenario with the given short name
  Check& check(const std::string& name);
  const std::string& scenario() const { return scenario_; }
  const Options& options() const { return options_; }
  void note(const std::string& text);
  void finish();

  void lane_latency(int lane, bool ok);
  void tile_event(int tile, int kind, int cycle, int index, uint32_t value);
  const std::deque<TileEvent>& tile_events() const { return tile_events_; }
  const std::vector<Solve>& solves(int tile) const { return solves_[tile]; }

 private:
  struct Probe;
  struct Action;
  struct Window;

  void observe();
  void find_origins(const Probe& before, const Probe& after);
  void read_probe(Probe& probe) const;
  void on_sys_edge();
  void on_sol_edge();
  void on_dac_edge();
  void on_pins();
  void on_network();
  void follow_phy();
  void on_frame(const Frame& frame);
  void on_source_done(const Access& access);
  void model_step(int64_t window);
  void queue_action(const Action& action);
  int trip_over(int64_t from, int64_t to) const;
  bool timing_sensitive(uint32_t addr, uint32_t data) const;
  void compare_counts(const Probe& probe, int64_t window);
  void compare_frame(const Frame& frame, int64_t window);
  void end_solve(int tile, const Solve& solve);
  void count_cycles(int domain, int cycle, int per_step);

  const Options& options_;
  Checks& checks_;
  std::string scenario_;
  std::unique_ptr<VerilatedContext> context_;
  std::unique_ptr<Vtb_top> top_;
  std::unique_ptr<Probe> previous_, current_;
  int64_t now_ = 0;

  // pin drivers
  Rgmii phy_;
  RgmiiTx tx_;
  MdioPhy mdio_;
  int rxc_speed_ = -2;
  std::unique_ptr<Host> host_;
  std::deque<Bytes> datagrams_;
  std::deque<Parsed> other_frames_;
  long board_frames_ = 0;
  long cut_frames_ = 0;
  int64_t last_mdc_rise_ = -1;
  int64_t phy_reset_time_ = -1;
  std::vector<int64_t> network_resets_;
  int64_t load_time_ = -1;
  long load_words_ = 0, load_requests_ = 0;
  GateDriver gates_;
  bool inject_level_ = false;

  // timebase
  bool timebase_known_ = false;
  int64_t t0_ = 0;
  int64_t t0_sys_ = 0;
  int64_t t0_dac_ = 0;
  int64_t last_zero_[3] = {-1, -1, -1};
  int step_cycles_[3] = {-1, -1, -1};
  long whole_steps_[3] = {};
  int64_t model_start_ = -1;

  // windows, counts and the model
  std::map<int64_t, std::unique_ptr<Window>> windows_;
  std::map<int64_t, int64_t> first_edge_;
  lunette::System model_;
  std::deque<Action> actions_;
  int64_t action_sequence_ = 0;
  std::map<int64_t, lunette::StepOutputs> expected_;
  std::map<int64_t, std::array<uint16_t, 16>> expected_safe_;
  int64_t last_model_window_ = -1;
  int64_t run_window_ = -1;

  // register traffic
  bool sys_valid_seen_ = false;
  bool sol_valid_seen_ = false;
  Access pending_access_;
  std::deque<Landing> unmatched_;
  std::deque<Access> orphans_;
  std::deque<Access> awaiting_;
  bool dropping_ = false;
  long dropped_writes_ = 0;
  std::vector<Landing> landings_;
  std::vector<Access> accesses_;
  std::vector<int64_t> commit_steps_;
  std::vector<std::pair<int64_t, bool>> reset_edges_;
  int64_t calibrated_latency_ = -1;
  int64_t last_request_ = -1;

  // banks
  int64_t count_change_ = -1, count_capture_ = -1;
  int64_t code_change_ = -1, code_capture_ = -1;

  // DAC links and trip
  Frame building_[4];
  bool in_frame_[4] = {};
  int64_t last_sync_rise_[4] = {-1, -1, -1, -1};
  bool abort_pending_[4] = {};
  std::vector<Frame> frames_;
  std::vector<std::pair<int64_t, bool>> trip_edges_;
  std::vector<int64_t> phy_lost_rises_;
  int64_t structural_latency_ = -1;
  int64_t worst_edge_latency_ = -1;
  int64_t edge_latency_steps_ = 0;
  bool cleared_ = false;

  // schedule probe
  std::deque<TileEvent> tile_events_;
  Solve solving_[2], finishing_[2];
  std::vector<Solve> solves_[2];
  TileEvent last_export_[2], early_exchange_[2];
  TileEvent early_read_[2];
  Solve longest_;
  int64_t smallest_slot2_margin_ = -1, smallest_export_margin_ = -1;
  int slot2_column_ = -1, export_input_ = -1;
  long compared_real_ = 0, compared_safe_ = 0, compared_changing_ = 0, gate_changes_ = 0;
};

}  // namespace tb
