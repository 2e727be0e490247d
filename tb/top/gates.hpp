// Gate pin waveform from the PWM controller model
#pragma once

#include <cstdint>
#include <deque>
#include <vector>

#include "lunette/pwm.hpp"
#include "phy.hpp"

namespace tb {

// Pin changes are found at 1 ps resolution by scanning the controller at 1 ns
// and bisecting every bit that changed. A change that would fall exactly on
// a clk_sys edge is moved 1 ps later, so that no edge samples a pin in the
// same time slot as it changes.
class GateDriver {
 public:
  void start(const std::vector<lunette::PwmLeg>& legs, int64_t origin, int64_t from,
             int64_t sys_edge);
  bool started() const { return started_; }

  int64_t next_change();
  uint32_t apply(int64_t now);
  uint32_t value() const { return value_; }
  uint32_t word_at(int64_t time) const;

 private:
  void generate(int64_t until);
  int64_t off_edge(int64_t time) const;

  lunette::PwmController pwm_;
  bool started_ = false;
  int64_t origin_ = 0;
  int64_t sys_edge_ = 0;
  int64_t scan_time_ = 0;
  uint32_t scan_word_ = 0;
  uint32_t value_ = 0;
  std::deque<std::pair<int64_t, uint32_t>> changes_;
};

}  // namespace tb
