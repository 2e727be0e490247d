// Double-precision reference run
#include "lunette/reference.hpp"

namespace lunette {

namespace {

double row_of(const std::array<double, kRows>& rows, unsigned row) {
  return row < unsigned(kRows) ? rows[row] : 0.0;
}

}  // namespace

Reference::Reference(const std::array<ReferenceTile, kTiles>& tiles)
    : tiles_(tiles) {
  for (int t = 0; t < kTiles; t++) {
    TileState& state = state_[t];
    const ReferenceTile& tile = tiles_[t];
    int next = 0;
    for (uint32_t source : tile.columns)
      state.state_column.push_back((source & 0x20) ? -1 : next++);
    state.by_index.assign(32, nullptr);
    for (const ReferenceTopology& topology : tile.topologies)
      state.by_index[size_t(topology.index & 31)] = &topology;
  }
}

void Reference::write(uint32_t addr, uint32_t data) {
  uint32_t region = addr >> 20;
  uint32_t offset = addr & 0xFFFFF;
  if (region == 0 && offset == reg::kControl) {
    if (data & (1u << kResetSolver)) {
      for (TileState& state : state_) {
        state.run = false;
        state.run_shadow = false;
        state.restart = false;
      }
      commit_pending_ = false;
    }
    if (data & (1u << kCommit)) commit_pending_ = true;
    return;
  }
  if (region != 1 && region != 2) return;
  TileState& state = state_[region - 1];
  if (offset == reg::kRun) {
    state.run_shadow = data & 1;
  } else if (offset >= reg::live(0) && offset < reg::live(kLive)) {
    state.live_shadow[(offset - reg::live(0)) / 4] = double(to_float(data));
  } else if (offset == reg::kPhaseStep) {
    state.phase_step_shadow = data;
  }
}

const Reference::Rows& Reference::step(const LegCount counts[kLegs]) {
  if (commit_pending_) {
    for (TileState& state : state_) {
      std::copy(std::begin(state.live_shadow), std::end(state.live_shadow),
                std::begin(state.live));
      state.phase_step = state.phase_step_shadow;
      if (state.run_shadow && !state.run) state.restart = true;
      state.run = state.run_shadow;
    }
    commit_pending_ = false;
  }

  double exported[kTiles] = {state_[0].exported, state_[1].exported};
  for (int t = 0; t < kTiles; t++) {
    TileState& state = state_[t];
    const ReferenceTile& tile = tiles_[t];
    if (!state.run) {
      state.restart = false;
      continue;
    }
    if (state.restart) {
      state.restart = false;
      std::copy(std::begin(tile.initial), std::end(tile.initial),
                rows_[t].begin());
      for (int g = 0; g < kGroups; g++)
        state.group_state[g] = (tile.group_config[g] >> 6) & 3;
      state.topology = 0;
      state.phase = 0;
      state.exported = row_of(rows_[t], tile.export_row);
      continue;
    }
    solve(t, counts, exported[1 - t]);
  }
  return rows_;
}

void Reference::solve(int t, const LegCount counts[kLegs],
                      double other_export) {
  TileState& state = state_[t];
  const ReferenceTile& tile = tiles_[t];
  const std::array<double, kRows> previous = rows_[t];
  static const LegCount idle;

  // switch groups
  unsigned states[kGroups];
  for (int g = 0; g < kGroups; g++) {
    GroupConfig config = GroupConfig::decode(tile.group_config[g], 0, 0);
    const LegCount& count =
        config.leg < unsigned(kLegs) ? counts[config.leg] : idle;
    states[g] = group_rule<double>(
        config.kind, state.group_state[g], count,
        row_of(previous, config.current_row), row_of(previous, config.low_row),
        row_of(previous, config.high_row), tile.current_threshold[g],
        tile.voltage_threshold[g]);
  }
  std::copy(states, states + kGroups, state.group_state);
  state.topology = tile.map[group_key(states)] & 31u;

  int corrected[kLegs];
  for (int j = 0; j < kLegs; j++) {
    double current = 0;
    for (int g = 0; g < kGroups; g++) {
      GroupConfig config = GroupConfig::decode(tile.group_config[g], 0, 0);
      if (config.kind == kLeg && config.leg == unsigned(j)) {
        current = row_of(previous, config.current_row);
        break;
      }
    }
    corrected[j] = corrected_count(counts[j], current);
  }

  // inputs
  double input[kInputs];
  for (int i = 0; i < kInputs; i++) {
    uint32_t config = tile.input[i];
    unsigned a_kind = config & 3;
    unsigned a_index = (config >> 2) & 63;
    unsigned b_kind = (config >> 8) & 7;
    unsigned b_index = (config >> 12) & 15;
    unsigned b_second = (config >> 16) & 15;

    double a = 0;
    if (a_kind == 0)
      a = a_index < unsigned(kLive) ? state.live[a_index] : 0.0;
    else if (a_kind == 1)
      a = other_export;
    else if (a_kind == 2)
      a = row_of(previous, a_index);

    int first = b_index < unsigned(kLegs) ? corrected[b_index] : 0;
    int second = b_second < unsigned(kLegs) ? corrected[b_second] : 0;
    double b = 0;
    if (b_kind == 0)
      b = 1.0;
    else if (b_kind == 1)
      b = first;
    else if (b_kind == 2)
      b = first - second;
    else if (b_kind == 3)
      b = double(to_float(sine_at(state.phase, b_index)));
    else if (b_kind == 4)
      b = b_index < unsigned(kLive) ? state.live[b_index] : 0.0;
    input[i] = a * b;
  }

  // rows
  const ReferenceTopology* topology = state.by_index[state.topology];
  for (int r = 0; r < kRows; r++) {
    double sum = 0;
    if (topology && topology->minus_identity &&
        (tile.row_mode[r] & kKeepState))
      sum = previous[size_t(r)];
    if (topology) {
      for (size_t c = 0; c < tile.columns.size(); c++) {
        uint32_t source = tile.columns[c];
        int j = state.state_column[c];
        if (j < 0) {
          if (size_t(r) < topology->b.size() &&
              (source & 7) < topology->b[size_t(r)].size())
            sum += topology->b[size_t(r)][source & 7] * input[source & 7];
        } else if (size_t(r) < topology->a.size() &&
                   size_t(j) < topology->a[size_t(r)].size()) {
          sum += topology->a[size_t(r)][size_t(j)] *
                 row_of(previous, source & 31);
        }
      }
    } else if (tile.row_mode[r] & kKeepState) {
      sum = previous[size_t(r)];
    }
    rows_[t][size_t(r)] = sum;
  }

  state.exported = row_of(rows_[t], tile.export_row);
  state.phase += state.phase_step;
}

}  // namespace lunette
