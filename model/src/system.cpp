// Register map and step of both tiles and the output unit
#include "lunette/model.hpp"

#include <algorithm>

namespace lunette {

namespace {

constexpr uint32_t kIdValue = 0x4C4E5431;
constexpr uint32_t kVersionValue = 0x00010000;
constexpr uint32_t kInputMask = 0x000FF7FF;
constexpr uint32_t kGroupMask = 0x1F1F1FFF;
constexpr uint32_t kCoefficientBase = 0x80000;
constexpr uint32_t kCoefficientEnd = kCoefficientBase + 0x2000 * kLanes;

BusResult ok(uint32_t data = 0) { return BusResult{data, false}; }
BusResult fail() { return BusResult{0, true}; }

uint32_t row_value(const uint32_t rows[kRows], unsigned row) {
  return row < unsigned(kRows) ? rows[row] : 0;
}

}  // namespace

System::System() {
  for (int n = 0; n < kChannels; n++) {
    dac_offset_[n] = 0x8000;
    dac_safe_[n] = 0x8000;
  }
  fault_ = 1u << kSolverReset;
}

BusResult System::write(uint32_t addr, uint32_t data) {
  if ((addr & 3) || addr > 0xFFFFFF) return fail();
  uint32_t region = addr >> 20;
  uint32_t offset = addr & 0xFFFFF;
  switch (region) {
    case 0:
      if (offset == reg::kControl) {
        control(data);
        return ok();
      }
      if (offset == reg::kWatchdog) {
        watchdog_ = data & 1;
        return ok();
      }
      return fail();
    case 1:
    case 2:
      return write_tile(int(region) - 1, offset, data);
    case 3:
      return write_output(offset, data);
    default:
      return fail();
  }
}

BusResult System::read(uint32_t addr) const {
  if ((addr & 3) || addr > 0xFFFFFF) return fail();
  uint32_t region = addr >> 20;
  uint32_t offset = addr & 0xFFFFF;
  switch (region) {
    case 0:
      switch (offset) {
        case reg::kId:
          return ok(kIdValue);
        case reg::kVersion:
          return ok(kVersionValue);
        case reg::kStatus:
          return ok(0x1u | 0x2u | (trip() ? 0x4u : 0u) | 0x8u);
        case reg::kFault:
          return ok(fault_);
        case reg::kControl:
          return ok(0);
        case reg::kWatchdog:
          return ok(watchdog_);
        case reg::kStep:
          return ok(step_count_);
        default:
          return fail();
      }
    case 1:
    case 2:
      return read_tile(int(region) - 1, offset);
    case 3:
      return read_output(offset);
    default:
      return fail();
  }
}

void System::control(uint32_t data) {
  if (data & (1u << kClearTrip)) fault_ &= external_;
  if (data & (1u << kResetSolver)) reset_solver();
  if (data & (1u << kCommit)) commit_pending_ = true;
}

// A solver reset returns every tile register to its reset value. The
// coefficient and map memories keep their contents, and the output region
// keeps its registers, which only power-on resets.
void System::reset_solver() {
  for (Tile& tile : tiles_) {
    Tile fresh;
    fresh.coefficient.swap(tile.coefficient);
    std::copy(std::begin(tile.map), std::end(tile.map), std::begin(fresh.map));
    tile = std::move(fresh);
  }
  commit_pending_ = false;
  fault_ |= 1u << kSolverReset;
}

void System::set_external_fault(unsigned bit, bool present) {
  if (present) {
    external_ |= 1u << bit;
    fault_ |= 1u << bit;
  } else {
    external_ &= ~(1u << bit);
  }
}

void System::corrupt_coefficient(int tile, int lane, int word, int bit) {
  tiles_[tile].coefficient[size_t(lane) * kCoefficientWords + size_t(word)] ^=
      uint64_t(1) << bit;
}

BusResult System::write_tile(int t, uint32_t offset, uint32_t data) {
  Tile& tile = tiles_[t];

  if (offset >= kCoefficientBase && offset < kCoefficientEnd) {
    if (tile.run_shadow || tile.run || tile.active) return fail();
    size_t index = (offset - kCoefficientBase) / 4;
    tile.coefficient[index] = parity_word(data);
    return ok();
  }

  if (offset == reg::kRun) {
    if ((data & 1) && tile.columns < 13) return fail();
    tile.run_shadow = data & 1;
    return ok();
  }
  if (offset == reg::kColumns) {
    if ((data & 0x3F) < 13 || (data & 0x20)) return fail();
    tile.columns = data & 0x3F;
    return ok();
  }
  if (offset == reg::kExport) {
    tile.export_row = data & 0x1F;
    return ok();
  }
  if (offset >= reg::column(0) && offset < reg::column(kColumnSlots)) {
    tile.column[(offset - reg::column(0)) / 4] = data & 0x3F;
    return ok();
  }
  if (offset >= reg::row_mode(0) && offset < reg::row_mode(kRows)) {
    tile.row_mode[(offset - reg::row_mode(0)) / 4] = data & 3;
    return ok();
  }
  if (offset >= reg::input(0) && offset < reg::input(kInputs)) {
    tile.input[(offset - reg::input(0)) / 4] = data & kInputMask;
    return ok();
  }
  if (offset >= reg::live(0) && offset < reg::live(kLive)) {
    tile.live_shadow[(offset - reg::live(0)) / 4] = data;
    return ok();
  }
  if (offset == reg::kPhaseStep) {
    tile.phase_step_shadow = data;
    return ok();
  }
  if (offset >= reg::group_config(0) && offset < reg::group_config(kGroups)) {
    int g = int(offset - reg::group_config(0)) / 32;
    switch (offset - reg::group_config(g)) {
      case 0:
        // sense rows are read from slot 1 only
        if (((data >> 8) & 31) >= unsigned(kLanes) ||
            ((data >> 16) & 31) >= unsigned(kLanes) ||
            ((data >> 24) & 31) >= unsigned(kLanes))
          return fail();
        tile.group_config[g] = data & kGroupMask;
        return ok();
      case 4:
        tile.current_threshold[g] = data;
        return ok();
      case 8:
        tile.voltage_threshold[g] = data;
        return ok();
      default:
        return fail();
    }
  }
  if (offset >= reg::map(0) && offset < reg::map(kMapKeys)) {
    tile.map[(offset - reg::map(0)) / 4] = uint8_t(data & 31);
    return ok();
  }
  return fail();
}

BusResult System::read_tile(int t, uint32_t offset) const {
  const Tile& tile = tiles_[t];

  if (offset >= kCoefficientBase && offset < kCoefficientEnd) {
    if (tile.run_shadow || tile.run || tile.active) return fail();
    return ok(uint32_t(tile.coefficient[(offset - kCoefficientBase) / 4]));
  }

  if (offset == reg::kRun) return ok(tile.run_shadow ? 1 : 0);
  if (offset == reg::kTileStatus) {
    uint32_t status = (tile.active ? 1 : 0) | tile.status;
    status |= (tile.topology & 31) << 8;
    for (int g = 0; g < kGroups; g++)
      status |= (tile.group_state[g] & 3) << (16 + 2 * g);
    return ok(status);
  }
  if (offset == reg::kColumns) return ok(tile.columns);
  if (offset == reg::kExport) return ok(tile.export_row);
  if (offset >= reg::column(0) && offset < reg::column(kColumnSlots))
    return ok(tile.column[(offset - reg::column(0)) / 4]);
  if (offset >= reg::row_mode(0) && offset < reg::row_mode(kRows))
    return ok(tile.row_mode[(offset - reg::row_mode(0)) / 4]);
  if (offset >= reg::input(0) && offset < reg::input(kInputs))
    return ok(tile.input[(offset - reg::input(0)) / 4]);
  if (offset >= reg::live(0) && offset < reg::live(kLive))
    return ok(tile.live_shadow[(offset - reg::live(0)) / 4]);
  if (offset == reg::kPhaseStep) return ok(tile.phase_step_shadow);
  if (offset >= reg::group_config(0) && offset < reg::group_config(kGroups)) {
    int g = int(offset - reg::group_config(0)) / 32;
    switch (offset - reg::group_config(g)) {
      case 0:
        return ok(tile.group_config[g]);
      case 4:
        return ok(tile.current_threshold[g]);
      case 8:
        return ok(tile.voltage_threshold[g]);
      default:
        return fail();
    }
  }
  if (offset >= reg::map(0) && offset < reg::map(kMapKeys))
    return ok(tile.map[(offset - reg::map(0)) / 4]);
  return fail();
}

BusResult System::write_output(uint32_t offset, uint32_t data) {
  if (offset < 16u * kChannels) {
    int n = int(offset / 16);
    switch (offset % 16) {
      case 0:
        dac_source_[n] = data & 0x3F;
        break;
      case 4:
        dac_gain_[n] = data;
        break;
      case 8:
        dac_offset_[n] = uint16_t(data);
        break;
      default:
        dac_safe_[n] = uint16_t(data);
        break;
    }
    return ok();
  }
  if (offset == reg::kEncoderStep) {
    encoder_step_shadow_ = data;
    return ok();
  }
  if (offset == reg::kEncoderLines) {
    encoder_lines_ = data & 0xFFFF;
    encoder_restart_ = true;
    encoder_.dropped = 0;
    encoder_.overspeed = false;
    return ok();
  }
  return fail();
}

BusResult System::read_output(uint32_t offset) const {
  if (offset < 16u * kChannels) {
    int n = int(offset / 16);
    switch (offset % 16) {
      case 0:
        return ok(dac_source_[n]);
      case 4:
        return ok(dac_gain_[n]);
      case 8:
        return ok(dac_offset_[n]);
      default:
        return ok(dac_safe_[n]);
    }
  }
  if (offset == reg::kEncoderStep) return ok(encoder_step_shadow_);
  if (offset == reg::kEncoderLines) return ok(encoder_lines_);
  if (offset == reg::kEncoderStatus) return ok(encoder_.overspeed ? 1u : 0u);
  if (offset == reg::kEncoderDropped) return ok(encoder_.dropped);
  return fail();
}

uint32_t System::scheduled_read(int t, int lane, uint32_t word) {
  uint64_t stored =
      tiles_[t].coefficient[size_t(lane) * kCoefficientWords + word];
  if (!parity_ok(stored)) raise_tile_fault(t, kParity0);
  return uint32_t(stored);
}

void System::raise_tile_fault(int t, unsigned first_bit) {
  fault_ |= 1u << (first_bit + unsigned(t));
  switch (first_bit) {
    case kOverrun0:
      tiles_[t].status |= 1u << 1;
      break;
    case kParity0:
      tiles_[t].status |= 1u << 2;
      break;
    default:
      tiles_[t].status |= 1u << 3;
      break;
  }
}

void System::initial_step(int t) {
  Tile& tile = tiles_[t];
  bool fault = false;
  std::copy(std::begin(tile.row), std::end(tile.row), std::begin(tile.earlier_row));
  for (int r = 0; r < kRows; r++) {
    int lane = r % kLanes;
    unsigned slot = unsigned(r / kLanes);
    LaneAccumulator lane_accumulator;
    lane_accumulator.start();
    lane_accumulator.add(
        scheduled_read(t, lane, coefficient_word(0, slot, kInitialColumn)),
        kOne);
    RowResult result = lane_accumulator.finish(tile.row_mode[r]);
    tile.row[r] = result.result;
    tile.preload[r] = result.preload;
    fault = fault || result.fault;
  }
  if (fault) raise_tile_fault(t, kArithmetic0);
  if (tile.columns > kColumnLimit) raise_tile_fault(t, kOverrun0);
  bool was_late = tile.late;
  tile.late = tile.columns > kColumnLimit;

  for (int g = 0; g < kGroups; g++)
    tile.group_state[g] = (tile.group_config[g] >> 6) & 3;
  tile.topology = 0;
  tile.phase = 0;
  std::fill(std::begin(tile.input_value), std::end(tile.input_value), 0u);
  update_export(tile, was_late);
}

void System::solve_step(int t, const LegCount counts[kLegs],
                        uint32_t other_export) {
  Tile& tile = tiles_[t];
  const uint32_t* previous = tile.row;
  bool fault = false;
  static const LegCount idle;

  // the previous solve's last results are still missing
  const bool was_late = tile.late;
  if (was_late) raise_tile_fault(t, kOverrun0);

  // switch groups
  GroupConfig groups[kGroups];
  unsigned states[kGroups];
  for (int g = 0; g < kGroups; g++) {
    groups[g] = GroupConfig::decode(tile.group_config[g],
                                    tile.current_threshold[g],
                                    tile.voltage_threshold[g]);
    const LegCount& count =
        groups[g].leg < unsigned(kLegs) ? counts[groups[g].leg] : idle;
    states[g] = next_group_state(groups[g], tile.group_state[g], count,
                                 row_value(previous, groups[g].current_row),
                                 row_value(previous, groups[g].low_row),
                                 row_value(previous, groups[g].high_row));
  }
  std::copy(states, states + kGroups, tile.group_state);
  tile.topology = tile.map[group_key(states)] & 31u;

  // dead-time corrected counts, from the first leg group of each leg
  int corrected[kLegs];
  for (int j = 0; j < kLegs; j++) {
    uint32_t current = 0;
    for (int g = 0; g < kGroups; g++) {
      if (groups[g].kind == kLeg && groups[g].leg == unsigned(j)) {
        current = row_value(previous, groups[g].current_row);
        break;
      }
    }
    corrected[j] = corrected_count(counts[j], to_float(current));
  }

  // input formation
  for (int i = 0; i < kInputs; i++) {
    uint32_t config = tile.input[i];
    unsigned a_kind = config & 3;
    unsigned a_index = (config >> 2) & 63;
    unsigned b_kind = (config >> 8) & 7;
    unsigned b_index = (config >> 12) & 15;
    unsigned b_second = (config >> 16) & 15;

    uint32_t a = 0;
    switch (a_kind) {
      case 0:
        a = a_index < unsigned(kLive) ? tile.live[a_index] : 0;
        break;
      case 1:
        a = other_export;
        break;
      case 2:
        // input 0 is sampled at the edge that writes the late slot-2 rows
        a = row_value(i == 0 && was_late && a_index >= unsigned(kLanes)
                          ? tile.earlier_row
                          : previous,
                      a_index);
        break;
      default:
        break;
    }

    int first = b_index < unsigned(kLegs) ? corrected[b_index] : 0;
    int second = b_second < unsigned(kLegs) ? corrected[b_second] : 0;
    uint32_t b = 0;
    switch (b_kind) {
      case 0:
        b = kOne;
        break;
      case 1:
        b = to_bits(float(first));
        break;
      case 2:
        b = to_bits(float(first - second));
        break;
      case 3:
        b = sine_at(tile.phase, b_index);
        break;
      case 4:
        b = b_index < unsigned(kLive) ? tile.live[b_index] : 0;
        break;
      default:
        break;
    }
    tile.input_value[i] = fmul(a, b, &fault);
  }

  // rows
  unsigned columns = std::min(tile.columns, unsigned(kColumnSlots));
  // the output unit reads at a fixed cycle sized for C_max columns
  if (tile.columns > kColumnLimit) raise_tile_fault(t, kOverrun0);
  tile.late = tile.columns > kColumnLimit;

  // After a late solve its slot-2 rows are written at the edge that ends
  // cycle OUT_START + 1, so slot-1 columns 0 to 3 still sample the slot-2
  // rows of the solve before it.
  uint32_t operand[2][kColumnSlots];
  for (unsigned c = 0; c < columns; c++) {
    uint32_t source = tile.column[c];
    unsigned row = source & 31;
    operand[1][c] = (source & 0x20) ? tile.input_value[source & 7]
                                    : row_value(previous, row);
    bool stale = was_late && !(source & 0x20) && c < kLateColumns && row >= unsigned(kLanes);
    operand[0][c] = stale ? row_value(tile.earlier_row, row) : operand[1][c];
  }

  uint32_t next[kRows];
  for (int r = 0; r < kRows; r++) {
    int lane = r % kLanes;
    unsigned slot = unsigned(r / kLanes);
    LaneAccumulator lane_accumulator;
    lane_accumulator.start(tile.preload[r]);
    for (unsigned c = 0; c < columns; c++)
      lane_accumulator.add(
          scheduled_read(t, lane, coefficient_word(tile.topology, slot, c)),
          operand[slot][c]);
    RowResult result = lane_accumulator.finish(tile.row_mode[r]);
    next[r] = result.result;
    tile.preload[r] = result.preload;
    fault = fault || result.fault;
  }
  std::copy(std::begin(tile.row), std::end(tile.row), std::begin(tile.earlier_row));
  std::copy(next, next + kRows, tile.row);
  if (fault) raise_tile_fault(t, kArithmetic0);

  update_export(tile, was_late);
  tile.phase += tile.phase_step;
}

// The export register takes the export row at OUT_START only when a solve
// has completed since the last export. A late solve completes after that
// cycle, so it is exported one step later, and a slot-2 export row then
// still holds the solve before it.
void System::update_export(Tile& tile, bool was_late) {
  if (tile.late && !was_late) return;
  const uint32_t* rows =
      tile.late && tile.export_row >= unsigned(kLanes) ? tile.earlier_row : tile.row;
  tile.exported = row_value(rows, tile.export_row);
}

StepOutputs System::step(const LegCount counts[kLegs]) {
  StepOutputs out;

  if (commit_pending_) {
    for (Tile& tile : tiles_) {
      std::copy(std::begin(tile.live_shadow), std::end(tile.live_shadow),
                std::begin(tile.live));
      tile.phase_step = tile.phase_step_shadow;
      if (tile.run_shadow && !tile.run) tile.restart = true;
      tile.run = tile.run_shadow;
    }
    encoder_step_ = encoder_step_shadow_;
    commit_pending_ = false;
  }

  uint32_t exported[kTiles] = {tiles_[0].exported, tiles_[1].exported};
  for (int t = 0; t < kTiles; t++) {
    Tile& tile = tiles_[t];
    if (!tile.run) {
      // a late solve still completes and is exported in the next step
      if (tile.late) tile.exported = row_value(tile.row, tile.export_row);
      tile.active = false;
      tile.restart = false;
      tile.late = false;
      continue;
    }
    tile.active = true;
    if (tile.restart) {
      tile.restart = false;
      tile.status = 0;
      initial_step(t);
      out.initial[t] = true;
    } else {
      solve_step(t, counts, exported[1 - t]);
    }
    out.solved[t] = true;
  }

  for (int t = 0; t < kTiles; t++) {
    const Tile& tile = tiles_[t];
    std::copy(std::begin(tile.row), std::end(tile.row), out.row[t]);
    std::copy(std::begin(tile.input_value), std::end(tile.input_value),
              out.input[t]);
    out.topology[t] = uint8_t(tile.topology);
    for (int g = 0; g < kGroups; g++)
      out.group_state[t][g] = uint8_t(tile.group_state[g]);
  }

  // DAC codes
  for (int n = 0; n < kChannels; n++) {
    unsigned source_tile = dac_source_[n] & 1;
    unsigned source_row = (dac_source_[n] >> 1) & 31;
    DacCode code = dac_code(row_value(tiles_[source_tile].row, source_row),
                            dac_gain_[n], dac_offset_[n]);
    if (code.fault) {
      fault_ |= 1u << kOutputArithmetic;
      out.code[n] = dac_safe_[n];
    } else {
      out.code[n] = code.code;
    }
  }
  fault_ |= external_;
  out.faults = fault_;
  out.trip = fault_ != 0;
  for (int n = 0; n < kChannels; n++) {
    if (out.trip) out.code[n] = dac_safe_[n];
    out.frame[n] = dac_frame(unsigned(n), out.code[n]);
  }

  out.angle = angle_;
  EncoderStep encoder =
      encoder_step_lines(encoder_, angle_, encoder_lines_, encoder_restart_);
  encoder_restart_ = false;
  std::copy(std::begin(encoder.cycle), std::end(encoder.cycle),
            std::begin(out.encoder_cycle));
  out.encoder = encoder.cycle[kStepCycles - 1];
  out.encoder_position = encoder_.position;
  out.encoder_backlog = encoder_.backlog;
  angle_ += encoder_step_;

  step_count_++;
  return out;
}

}  // namespace lunette
