// PWM controller model that drives the gate inputs
#pragma once

#include <cstdint>
#include <vector>

#include "lunette/model.hpp"

namespace lunette {

constexpr int kSamplesPerStep = 125;
constexpr int64_t kSampleNs = 8;

// Times are in ns. The carrier is a triangle from 0 up to 1 and back over one
// period, and the upper command is on while the duty is above it. Each gate
// turns on only after its command has held for the dead time.
struct PwmLeg {
  int leg = 0;
  double period = 0;
  double phase = 0;
  double dead_time = 0;
  double duty = 0;
  bool sine = false;
  double amplitude = 0;
  double frequency = 0;  // Hz
  double angle = 0;      // degrees
  double offset = 0.5;
  bool lower_gate = true;  // false for a leg with a diode in place of its lower switch
};

class PwmController {
 public:
  PwmController() = default;
  explicit PwmController(std::vector<PwmLeg> legs) : legs_(std::move(legs)) {}

  double duty(const PwmLeg& leg, double time) const;
  bool command(const PwmLeg& leg, double time) const;

  // bit 2j upper and bit 2j+1 lower gate of leg j at sample index
  uint32_t gates(int64_t sample) const;
  void window(int64_t step, LegCount counts[kLegs]) const;

  const std::vector<PwmLeg>& legs() const { return legs_; }

 private:
  std::vector<PwmLeg> legs_;
};

}  // namespace lunette
