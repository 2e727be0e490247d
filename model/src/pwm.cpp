// PWM controller model
#include "lunette/pwm.hpp"

#include <cmath>

namespace lunette {

double PwmController::duty(const PwmLeg& leg, double time) const {
  if (!leg.sine) return leg.duty;
  double radians = 2.0 * M_PI * leg.frequency * time * 1e-9 +
                   leg.angle * M_PI / 180.0;
  return leg.offset + leg.amplitude * std::sin(radians);
}

bool PwmController::command(const PwmLeg& leg, double time) const {
  double d = duty(leg, time);
  if (d >= 1.0) return true;
  if (d <= 0.0) return false;
  double position = std::fmod(time + leg.phase, leg.period) / leg.period;
  if (position < 0) position += 1.0;
  double carrier = position < 0.5 ? 2.0 * position : 2.0 - 2.0 * position;
  return d > carrier;
}

uint32_t PwmController::gates(int64_t sample) const {
  double time = double(sample * kSampleNs);
  uint32_t word = 0;
  for (const PwmLeg& leg : legs_) {
    if (leg.leg < 0 || leg.leg >= kLegs || leg.period <= 0) continue;
    bool now = command(leg, time);
    bool before = command(leg, time - leg.dead_time);
    if (now && before) word |= 1u << (2 * leg.leg);
    if (!now && !before && leg.lower_gate) word |= 1u << (2 * leg.leg + 1);
  }
  return word;
}

void PwmController::window(int64_t step, LegCount counts[kLegs]) const {
  for (int j = 0; j < kLegs; j++) counts[j] = LegCount();
  uint32_t word = 0;
  for (int i = 0; i < kSamplesPerStep; i++) {
    word = gates(step * kSamplesPerStep + i);
    for (int j = 0; j < kLegs; j++) {
      bool up = (word >> (2 * j)) & 1;
      bool lo = (word >> (2 * j + 1)) & 1;
      if (up && !lo) counts[j].n_up++;
      if (lo && !up) counts[j].n_lo++;
      if (!up && !lo) counts[j].n_off++;
    }
  }
  for (int j = 0; j < kLegs; j++) {
    counts[j].up_end = (word >> (2 * j)) & 1;
    counts[j].lo_end = (word >> (2 * j + 1)) & 1;
  }
}

}  // namespace lunette
