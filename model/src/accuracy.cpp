// Model against reference over a case
#include <cmath>
#include <ostream>
#include <stdexcept>

#include "lunette/reference.hpp"

namespace lunette {

uint32_t Accuracy::solver_faults() const {
  return faults & ~((1u << kPhyClockLost) | (1u << kHostSilent) |
                    (1u << kSolverReset));
}

int Accuracy::rows_compared() const {
  int count = 0;
  for (const auto& tile : row)
    for (const RowAccuracy& item : tile) count += item.compared ? 1 : 0;
  return count;
}

bool Accuracy::pass() const {
  if (rows_compared() == 0 || solver_faults() != 0) return false;
  for (const auto& tile : row)
    for (const RowAccuracy& item : tile)
      if (item.compared && !(item.worst < kAccuracyBar)) return false;
  return true;
}

namespace {

void apply(System& model, Reference& reference,
           const std::vector<ImageLine>& lines, const std::string& where) {
  for (const ImageLine& line : lines) {
    if (model.write(line.addr, line.data).error)
      throw std::runtime_error(where + ":" + std::to_string(line.line) +
                               ": write ended with error");
    reference.write(line.addr, line.data);
  }
}

}  // namespace

Accuracy run_accuracy(const CaseFile& scenario, int64_t steps,
                      const CountSource& counts, std::ostream* trace) {
  System model;
  Reference reference(scenario.reference);
  apply(model, reference, read_image(scenario.image), scenario.image);

  Accuracy accuracy;
  accuracy.steps = steps;
  if (trace) {
    *trace << "step,tile,row,model,reference\n";
    trace->precision(17);
  }

  for (int64_t k = 0; k < steps; k++) {
    for (const CaseEvent& event : scenario.events)
      if (event.step == k)
        apply(model, reference, event.writes,
              scenario.path + " event at step " + std::to_string(k));

    LegCount window[kLegs];
    counts(k, window);
    StepOutputs result = model.step(window);
    const Reference::Rows& rows = reference.step(window);
    accuracy.faults |= result.faults;

    for (int t = 0; t < kTiles; t++) {
      if (!result.solved[t] || !scenario.reference[size_t(t)].present) continue;
      if (!result.initial[t] && result.topology[t] != reference.topology(t))
        accuracy.topology_mismatch[t]++;
      for (int r = 0; r < kRows; r++) {
        double scale = scenario.full_scale[t][r];
        if (scale <= 0) continue;
        double value = double(to_float(result.row[t][r]));
        double error = std::fabs(value - rows[size_t(t)][size_t(r)]) / scale;
        if (!std::isfinite(error)) error = INFINITY;
        RowAccuracy& item = accuracy.row[t][r];
        if (!item.compared || error > item.worst) {
          item.worst = error;
          item.step = k;
        }
        item.compared = true;
        if (trace)
          *trace << k << ',' << t << ',' << r << ',' << value << ','
                 << rows[size_t(t)][size_t(r)] << '\n';
      }
    }
  }
  return accuracy;
}

}  // namespace lunette
