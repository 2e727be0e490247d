// Switch groups, sine table, parity and output scaling
#include "lunette/model.hpp"

#include <algorithm>

namespace lunette {

const uint32_t kSineTable[kSineEntries] =
#include "sine_table.inc"
    ;

uint32_t sine_at(uint32_t phase, unsigned offset_index) {
  static const uint32_t offsets[4] = {0x00000000, 0x55555555, 0xAAAAAAAB,
                                      0x40000000};
  if (offset_index > 3) return 0;
  return kSineTable[uint32_t(phase + offsets[offset_index]) >> 22];
}

GroupConfig GroupConfig::decode(uint32_t config, uint32_t current_threshold,
                                uint32_t voltage_threshold) {
  GroupConfig group;
  group.kind = config & 3;
  group.leg = (config >> 2) & 15;
  group.initial = (config >> 6) & 3;
  group.current_row = (config >> 8) & 31;
  group.low_row = (config >> 16) & 31;
  group.high_row = (config >> 24) & 31;
  group.current_threshold = current_threshold;
  group.voltage_threshold = voltage_threshold;
  return group;
}

unsigned next_group_state(const GroupConfig& config, unsigned previous,
                          const LegCount& count, uint32_t current,
                          uint32_t low_voltage, uint32_t high_voltage) {
  return group_rule<float>(config.kind, previous, count, to_float(current),
                           to_float(low_voltage), to_float(high_voltage),
                           to_float(config.current_threshold),
                           to_float(config.voltage_threshold));
}

unsigned group_key(const unsigned states[kGroups]) {
  unsigned key = 0;
  for (int g = 0; g < kGroups; g++) key |= (states[g] & 3) << (2 * g);
  return key;
}

uint64_t parity_word(uint32_t data) {
  uint64_t parity = 0;
  for (int i = 0; i < 4; i++)
    parity |= uint64_t(__builtin_parity((data >> (8 * i)) & 0xFF)) << i;
  return parity << 32 | data;
}

bool parity_ok(uint64_t word) {
  return parity_word(uint32_t(word)) == (word & 0xFFFFFFFFFull);
}

DacCode dac_code(uint32_t value, uint32_t gain, uint16_t offset) {
  DacCode out;
  unsigned exponent_x = (value >> 23) & 0xFF;
  unsigned exponent_g = (gain >> 23) & 0xFF;
  if (exponent_x == 0xFF || exponent_g == 0xFF) {
    out.fault = true;
    return out;
  }

  int64_t n = 0;
  if (exponent_x != 0 && exponent_g != 0) {
    uint64_t mx = ((value & 0x7FFFFF) | 0x800000) >> 6;
    uint64_t mg = ((gain & 0x7FFFFF) | 0x800000) >> 6;
    uint64_t product = mx * mg;
    int shift = int(exponent_x + exponent_g) - 288;
    if (shift >= 0)
      n = 65535;
    else if (shift >= -63)
      n = int64_t((product + (uint64_t(1) << (-shift - 1))) >> -shift);
  }

  bool negative = ((value ^ gain) & kSignBit) != 0;
  int64_t code = negative ? int64_t(offset) - n : int64_t(offset) + n;
  if (code < 0) code = 0;
  if (code > 65535) code = 65535;
  out.code = uint16_t(code);
  return out;
}

uint32_t dac_frame(unsigned channel, uint16_t code) {
  return 0x3u << 20 | (channel & 3u) << 16 | code;
}

uint32_t encoder_count(uint32_t angle, uint32_t lines) {
  return uint32_t((uint64_t(angle) * lines) >> 30);
}

EncoderLines encoder_position(uint32_t position, uint32_t lines) {
  EncoderLines out;
  if (lines == 0) return out;
  unsigned phase = position & 3;
  out.a = phase == 1 || phase == 2;
  out.b = phase >= 2;
  out.z = position == 0;
  return out;
}

EncoderLines encoder_lines(uint32_t angle, uint32_t lines) {
  return encoder_position(encoder_count(angle, lines), lines);
}

EncoderStep encoder_step_lines(EncoderState& state, uint32_t angle,
                               uint32_t lines, bool restart) {
  EncoderStep out;
  uint32_t target = encoder_count(angle, lines);
  int32_t modulus = int32_t(4 * lines);
  int32_t half = int32_t(2 * lines);

  // A restart shows the target at once and may skip states.
  if (restart || lines == 0) {
    state.position = target;
    state.backlog = 0;
  } else {
    int32_t delta = int32_t(target) - int32_t(state.target);
    if (delta > half)
      delta -= modulus;
    else if (delta <= -half)
      delta += modulus;
    int32_t sum = state.backlog + delta;
    int32_t backlog = std::clamp(sum, kEncoderBacklogMin, kEncoderBacklogMax);
    out.dropped = uint32_t(std::abs(sum - backlog));
    if (out.dropped != 0) {
      uint64_t dropped = uint64_t(state.dropped) + out.dropped;
      state.dropped = uint32_t(std::min<uint64_t>(dropped, UINT32_MAX));
      state.overspeed = true;
    }
    out.moves = std::clamp(backlog, -kEncoderMovesMax, kEncoderMovesMax);
    state.backlog = backlog - out.moves;
  }
  state.target = target;
  out.target = target;

  // move i of n is shown from cycle ceil(75 i / n) - 1
  uint32_t size = uint32_t(out.moves < 0 ? -out.moves : out.moves);
  uint32_t start = state.position;
  for (int c = 0; c < kStepCycles; c++) {
    uint32_t done = uint32_t(c + 1) * size / kStepCycles;
    uint32_t position = start;
    if (done != 0) {
      uint32_t offset = out.moves < 0 ? uint32_t(modulus) - done : done;
      position = (start + offset) % uint32_t(modulus);
    }
    out.cycle[c] = encoder_position(position, lines);
    if (c == kStepCycles - 1) state.position = position;
  }
  return out;
}

}  // namespace lunette
