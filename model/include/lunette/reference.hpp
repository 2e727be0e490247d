// Case files and the double-precision reference of the same discrete system
#pragma once

#include <array>
#include <functional>
#include <iosfwd>
#include <string>
#include <vector>

#include "lunette/model.hpp"
#include "lunette/pwm.hpp"

namespace lunette {

struct ReferenceTopology {
  int index = 0;
  bool minus_identity = false;  // keep-state rows add their own value
  std::vector<std::vector<double>> a;  // row by state column, in column order
  std::vector<std::vector<double>> b;  // row by input
};

struct ReferenceTile {
  bool present = false;
  std::vector<uint32_t> columns;  // COLUMN encoding
  uint32_t row_mode[kRows] = {};
  uint32_t input[kInputs] = {};
  uint32_t group_config[kGroups] = {};
  double current_threshold[kGroups] = {};
  double voltage_threshold[kGroups] = {};
  unsigned map[kMapKeys] = {};
  unsigned export_row = 0;
  double initial[kRows] = {};
  std::vector<ReferenceTopology> topologies;
};

struct CaseEvent {
  int64_t step = 0;
  std::vector<ImageLine> writes;
};

struct CaseFile {
  std::string path;
  std::string name;
  std::string image;  // resolved against the case file's folder
  int64_t steps = 0;
  std::vector<PwmLeg> pwm;
  std::vector<CaseEvent> events;
  double full_scale[kTiles][kRows] = {};
  std::array<ReferenceTile, kTiles> reference;
};

CaseFile load_case(const std::string& path);

class Reference {
 public:
  using Rows = std::array<std::array<double, kRows>, kTiles>;

  explicit Reference(const std::array<ReferenceTile, kTiles>& tiles);

  void write(uint32_t addr, uint32_t data);
  const Rows& step(const LegCount counts[kLegs]);

  const Rows& rows() const { return rows_; }
  unsigned topology(int t) const { return state_[t].topology; }
  bool running(int t) const { return state_[t].run; }

 private:
  struct TileState {
    bool run = false;
    bool run_shadow = false;
    bool restart = false;
    double live_shadow[kLive] = {};
    double live[kLive] = {};
    uint32_t phase_step_shadow = 0;
    uint32_t phase_step = 0;
    uint32_t phase = 0;
    unsigned group_state[kGroups] = {};
    unsigned topology = 0;
    double exported = 0;
    std::vector<int> state_column;  // per column, index into a, or -1
    std::vector<const ReferenceTopology*> by_index;
  };

  void solve(int t, const LegCount counts[kLegs], double other_export);

  std::array<ReferenceTile, kTiles> tiles_;
  TileState state_[kTiles];
  Rows rows_{};
  bool commit_pending_ = false;
};

constexpr double kAccuracyBar = 1e-4;

struct RowAccuracy {
  bool compared = false;
  double worst = 0;  // of |model - reference| / full scale
  int64_t step = 0;
};

struct Accuracy {
  int64_t steps = 0;
  RowAccuracy row[kTiles][kRows];
  int64_t topology_mismatch[kTiles] = {};
  uint32_t faults = 0;

  uint32_t solver_faults() const;
  int rows_compared() const;
  bool pass() const;
};

using CountSource = std::function<void(int64_t step, LegCount counts[kLegs])>;

// Runs the image and events of a case on the model and the reference side by
// side. A trace, when given, gets one CSV line per compared row and step.
Accuracy run_accuracy(const CaseFile& scenario, int64_t steps,
                      const CountSource& counts, std::ostream* trace);

}  // namespace lunette
