// Bit-exact model of the lunette solver tiles and output unit
#pragma once

#include <array>
#include <cstdint>
#include <iosfwd>
#include <string>
#include <vector>

namespace lunette {

using int128 = __int128;

constexpr int kTiles = 2;
constexpr int kLanes = 13;
constexpr int kRows = 2 * kLanes;
constexpr int kInputs = 8;
constexpr int kGroups = 4;
constexpr int kLegs = 12;
constexpr int kLive = 16;
constexpr int kChannels = 16;
constexpr int kMapKeys = 256;
constexpr int kColumnSlots = 32;
constexpr unsigned kColumnLimit = 30;
// slot-1 columns that sample their row before the late slot-2 results of a C = 31 solve land
constexpr unsigned kLateColumns = 4;
constexpr int kCoefficientWords = 2048;
constexpr int kLaneLatency = 14;
constexpr int kStepCycles = 75;
constexpr int kInitialColumn = 31;
constexpr int kSineEntries = 1024;

constexpr uint32_t kOne = 0x3F800000;
constexpr uint32_t kSignBit = 0x80000000;

float to_float(uint32_t bits);
uint32_t to_bits(float value);

// Lane arithmetic

struct Window {
  int128 value = 0;  // 72-bit two's complement, weight 2^(16 q - 301)
  int q = 0;
};

struct Term {
  int128 value = 0;
  int q = 0;
  bool fault = false;
};

enum RowMode : unsigned { kKeepState = 1, kFeedback = 2 };

struct RowEnd {
  uint32_t result = 0;
  int128 residual = 0;
  bool overflow = false;
  bool underflow = false;
};

struct RowResult {
  uint32_t result = 0;
  Window preload;
  bool fault = false;
};

Term make_term(uint32_t a, uint32_t x);
int128 shr(int128 value, int coarse);
int128 wrap72(int128 value);
void accumulate(Window& window, const Term& term);
RowEnd round_window(const Window& window);
Window renormalise(int128 value, int q);
Window next_preload(const Window& window, const RowEnd& end, unsigned mode);

class LaneAccumulator {
 public:
  void start(const Window& preload = Window());
  void add(uint32_t a, uint32_t x);
  RowResult finish(unsigned mode) const;
  const Window& window() const { return window_; }
  bool fault() const { return fault_; }

 private:
  Window window_;
  bool fault_ = false;
};

// Input products, binary32 with flushed operands
uint32_t fmul(uint32_t a, uint32_t b, bool* fault);

extern const uint32_t kSineTable[kSineEntries];
uint32_t sine_at(uint32_t phase, unsigned offset_index);

// Switch groups and on-time counts

struct LegCount {
  uint8_t n_up = 0;
  uint8_t n_lo = 0;
  uint8_t n_off = 0;
  bool up_end = false;
  bool lo_end = false;
};

enum GroupKind : unsigned { kUnused = 0, kLeg = 1, kDiode = 2 };
enum GroupState : unsigned { kBlocked = 0, kUpper = 1, kLower = 2 };

struct GroupConfig {
  unsigned kind = kUnused;
  unsigned leg = 0;
  unsigned initial = kBlocked;
  unsigned current_row = 0;
  unsigned low_row = 0;
  unsigned high_row = 0;
  uint32_t current_threshold = 0;
  uint32_t voltage_threshold = 0;

  static GroupConfig decode(uint32_t config, uint32_t current_threshold,
                            uint32_t voltage_threshold);
};

// The rules are written once for binary32 (model) and double (reference).
// A state of 3 from a bad initial value counts as conducting.
template <class Value>
unsigned group_rule(unsigned kind, unsigned previous, const LegCount& count,
                    Value current, Value low_voltage, Value high_voltage,
                    Value current_threshold, Value voltage_threshold) {
  bool conducting = previous != kBlocked;
  if (kind == kLeg) {
    if (count.up_end) return kUpper;
    if (count.lo_end) return kLower;
    if (conducting) {
      if (current > current_threshold) return kLower;
      if (current < -current_threshold) return kUpper;
      return kBlocked;
    }
    if (low_voltage < -voltage_threshold) return kLower;
    if (high_voltage > voltage_threshold) return kUpper;
    if (count.n_up > 0) return kLower;
    if (count.n_lo > 0) return kUpper;
    return kBlocked;
  }
  if (kind == kDiode) {
    if (conducting) return current > current_threshold ? kUpper : kBlocked;
    return high_voltage > voltage_threshold ? kUpper : kBlocked;
  }
  return kBlocked;
}

unsigned next_group_state(const GroupConfig& config, unsigned previous,
                          const LegCount& count, uint32_t current,
                          uint32_t low_voltage, uint32_t high_voltage);
unsigned group_key(const unsigned states[kGroups]);

template <class Value>
int corrected_count(const LegCount& count, Value current) {
  return current < Value(0) ? count.n_up + count.n_off : count.n_up;
}

// Output unit

struct DacCode {
  uint16_t code = 0;
  bool fault = false;  // Inf or NaN, the channel sends its safe code
};

DacCode dac_code(uint32_t value, uint32_t gain, uint16_t offset);
uint32_t dac_frame(unsigned channel, uint16_t code);

// The encoder turns a 32-bit shaft angle (a full turn is 2^32) into
// quadrature counts, 4 per line. A leads B for a rising angle, and Z is high
// during count 0 of every turn.
struct EncoderLines {
  bool a = false;
  bool b = false;
  bool z = false;
};

constexpr int kEncoderMovesMax = 8;
constexpr int32_t kEncoderBacklogMax = 8 * kEncoderMovesMax;
constexpr int32_t kEncoderBacklogMin = -kEncoderBacklogMax;

uint32_t encoder_count(uint32_t angle, uint32_t lines);
EncoderLines encoder_position(uint32_t position, uint32_t lines);
EncoderLines encoder_lines(uint32_t angle, uint32_t lines);

// The lines show a position that walks toward the count of the angle one
// quadrature state at a time, at most kEncoderMovesMax a step, spread over
// the step's clk_sol cycles. Counts that do not fit wait in the backlog, and
// counts beyond the backlog's limits are dropped and counted.
struct EncoderState {
  uint32_t target = 0;
  uint32_t position = 0;
  int32_t backlog = 0;
  uint32_t dropped = 0;  // saturates at 2^32 - 1
  bool overspeed = false;
};

struct EncoderStep {
  EncoderLines cycle[kStepCycles];
  uint32_t target = 0;
  int moves = 0;
  uint32_t dropped = 0;
};

EncoderStep encoder_step_lines(EncoderState& state, uint32_t angle,
                               uint32_t lines, bool restart);

// Register map

struct BusResult {
  uint32_t data = 0;
  bool error = false;
};

namespace reg {
constexpr uint32_t kId = 0x000000;
constexpr uint32_t kVersion = 0x000004;
constexpr uint32_t kStatus = 0x000008;
constexpr uint32_t kFault = 0x00000C;
constexpr uint32_t kControl = 0x000010;
constexpr uint32_t kWatchdog = 0x000014;
constexpr uint32_t kStep = 0x000018;

constexpr uint32_t tile(int t) { return 0x100000u * uint32_t(t + 1); }
constexpr uint32_t kRun = 0x0000;
constexpr uint32_t kTileStatus = 0x0004;
constexpr uint32_t kColumns = 0x0008;
constexpr uint32_t kExport = 0x000C;
constexpr uint32_t column(int c) { return 0x0100u + 4u * uint32_t(c); }
constexpr uint32_t row_mode(int r) { return 0x0200u + 4u * uint32_t(r); }
constexpr uint32_t input(int i) { return 0x0300u + 4u * uint32_t(i); }
constexpr uint32_t live(int v) { return 0x0400u + 4u * uint32_t(v); }
constexpr uint32_t kPhaseStep = 0x0440;
constexpr uint32_t group_config(int g) { return 0x0500u + 32u * uint32_t(g); }
constexpr uint32_t group_current(int g) { return 0x0504u + 32u * uint32_t(g); }
constexpr uint32_t group_voltage(int g) { return 0x0508u + 32u * uint32_t(g); }
constexpr uint32_t map(int k) { return 0x0800u + 4u * uint32_t(k); }
constexpr uint32_t coefficient(int lane, int word) {
  return 0x80000u + 0x2000u * uint32_t(lane) + 4u * uint32_t(word);
}

constexpr uint32_t kOutput = 0x300000;
constexpr uint32_t dac_source(int n) { return 0x0000u + 16u * uint32_t(n); }
constexpr uint32_t dac_gain(int n) { return 0x0004u + 16u * uint32_t(n); }
constexpr uint32_t dac_offset(int n) { return 0x0008u + 16u * uint32_t(n); }
constexpr uint32_t dac_safe(int n) { return 0x000Cu + 16u * uint32_t(n); }
constexpr uint32_t kEncoderStep = 0x0100;
constexpr uint32_t kEncoderLines = 0x0104;
constexpr uint32_t kEncoderStatus = 0x0108;
constexpr uint32_t kEncoderDropped = 0x010C;
}  // namespace reg

enum ControlBit : unsigned {
  kClearTrip = 0,
  kResetSolver = 1,
  kResetCapture = 2,
  kResetNetwork = 3,
  kCommit = 4,
};

enum FaultBit : unsigned {
  kOverrun0 = 0,
  kParity0 = 2,
  kArithmetic0 = 4,
  kPhyClockLost = 6,
  kHostSilent = 7,
  kSolverReset = 8,
  kOutputArithmetic = 9,
};

constexpr uint32_t coefficient_word(unsigned topology, unsigned slot,
                                    unsigned column) {
  return (topology & 31u) << 6 | (slot & 1u) << 5 | (column & 31u);
}

uint64_t parity_word(uint32_t data);
bool parity_ok(uint64_t word);

// Tile and system

struct StepOutputs {
  uint16_t code[kChannels] = {};
  uint32_t frame[kChannels] = {};
  uint32_t row[kTiles][kRows] = {};
  uint32_t input[kTiles][kInputs] = {};
  uint8_t topology[kTiles] = {};
  uint8_t group_state[kTiles][kGroups] = {};
  bool solved[kTiles] = {};
  bool initial[kTiles] = {};
  uint32_t angle = 0;
  EncoderLines encoder;  // at the last cycle of the step
  EncoderLines encoder_cycle[kStepCycles];
  uint32_t encoder_position = 0;
  int32_t encoder_backlog = 0;
  uint32_t faults = 0;
  bool trip = false;
};

struct Tile {
  // host registers
  bool run = false;
  bool run_shadow = false;
  unsigned columns = 0;
  unsigned export_row = 0;
  uint32_t column[kColumnSlots] = {};
  uint32_t row_mode[kRows] = {};
  uint32_t input[kInputs] = {};
  uint32_t live_shadow[kLive] = {};
  uint32_t live[kLive] = {};
  uint32_t phase_step_shadow = 0;
  uint32_t phase_step = 0;
  uint32_t group_config[kGroups] = {};
  uint32_t current_threshold[kGroups] = {};
  uint32_t voltage_threshold[kGroups] = {};
  uint8_t map[kMapKeys] = {};
  std::vector<uint64_t> coefficient =
      std::vector<uint64_t>(size_t(kLanes) * kCoefficientWords, parity_word(0));

  // step state
  bool active = false;
  bool restart = false;
  uint32_t row[kRows] = {};
  Window preload[kRows];
  uint32_t input_value[kInputs] = {};
  unsigned group_state[kGroups] = {};
  unsigned topology = 0;
  uint32_t phase = 0;
  uint32_t exported = 0;
  // TILE_STATUS bits 1 to 3, set with the tile's faults and cleared when it starts
  uint32_t status = 0;
  // this step's solve had more columns than C_max, so its last results come late
  bool late = false;
  // rows before the latest solve, whose slot-2 part the first readers after a late solve still see
  uint32_t earlier_row[kRows] = {};
};

class System {
 public:
  System();

  BusResult write(uint32_t addr, uint32_t data);
  BusResult read(uint32_t addr) const;
  StepOutputs step(const LegCount counts[kLegs]);

  // PHY clock and host silence are detected outside the model
  void set_external_fault(unsigned bit, bool present);
  void corrupt_coefficient(int tile, int lane, int word, int bit);

  const Tile& tile(int t) const { return tiles_[t]; }
  uint32_t faults() const { return fault_; }
  bool trip() const { return fault_ != 0; }
  uint32_t step_count() const { return step_count_; }

 private:
  BusResult write_tile(int t, uint32_t offset, uint32_t data);
  BusResult read_tile(int t, uint32_t offset) const;
  BusResult write_output(uint32_t offset, uint32_t data);
  BusResult read_output(uint32_t offset) const;
  void control(uint32_t data);
  void reset_solver();
  void initial_step(int t);
  void update_export(Tile& tile, bool was_late);
  void solve_step(int t, const LegCount counts[kLegs], uint32_t other_export);
  uint32_t scheduled_read(int t, int lane, uint32_t word);
  void raise_tile_fault(int t, unsigned first_bit);

  Tile tiles_[kTiles];
  uint32_t dac_source_[kChannels] = {};
  uint32_t dac_gain_[kChannels] = {};
  uint16_t dac_offset_[kChannels] = {};
  uint16_t dac_safe_[kChannels] = {};
  uint32_t encoder_step_shadow_ = 0;
  uint32_t encoder_step_ = 0;
  uint32_t encoder_lines_ = 1024;
  bool encoder_restart_ = false;
  EncoderState encoder_;
  uint32_t angle_ = 0;

  uint32_t fault_ = 0;
  uint32_t external_ = 0;
  uint32_t watchdog_ = 1;
  uint32_t step_count_ = 0;
  bool commit_pending_ = false;
};

// Load images

struct ImageLine {
  bool commit = false;
  uint32_t addr = 0;
  uint32_t data = 0;
  int line = 0;
};

std::vector<ImageLine> parse_image(std::istream& in, const std::string& name);
std::vector<ImageLine> read_image(const std::string& path);
ImageLine parse_image_line(const std::string& text, const std::string& name,
                           int line, bool* empty);

struct ImageError {
  int line = 0;
  uint32_t addr = 0;
};

std::vector<ImageError> apply_image(System& system,
                                    const std::vector<ImageLine>& lines);

}  // namespace lunette
