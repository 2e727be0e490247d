// Gate pin waveform from the PWM controller model
#include "gates.hpp"

#include <algorithm>

namespace tb {

namespace {

constexpr int64_t kScan = 1000;
constexpr int64_t kSysPeriod = 8000;
constexpr int64_t kLookAhead = 2000000;

}  // namespace

void GateDriver::start(const std::vector<lunette::PwmLeg>& legs, int64_t origin, int64_t from,
                       int64_t sys_edge) {
  pwm_ = lunette::PwmController(legs);
  origin_ = origin;
  sys_edge_ = sys_edge;
  scan_time_ = from;
  scan_word_ = word_at(from);
  changes_.clear();
  changes_.push_back({off_edge(from), scan_word_});
  started_ = true;
}

uint32_t GateDriver::word_at(int64_t time) const {
  double ns = double(time - origin_) / 1000.0;
  uint32_t word = 0;
  for (const lunette::PwmLeg& leg : pwm_.legs()) {
    if (leg.leg < 0 || leg.leg >= lunette::kLegs || leg.period <= 0) continue;
    bool now = pwm_.command(leg, ns);
    bool before = pwm_.command(leg, ns - leg.dead_time);
    if (now && before) word |= 1u << (2 * leg.leg);
    if (!now && !before && leg.lower_gate) word |= 1u << (2 * leg.leg + 1);
  }
  return word;
}

int64_t GateDriver::off_edge(int64_t time) const {
  int64_t phase = (time - sys_edge_) % kSysPeriod;
  return phase == 0 ? time + 1 : time;
}

void GateDriver::generate(int64_t until) {
  while (scan_time_ < until) {
    int64_t next = scan_time_ + kScan;
    uint32_t word = word_at(next);
    uint32_t changed = word ^ scan_word_;
    if (changed) {
      // bisect each changed bit
      std::vector<std::pair<int64_t, int>> flips;
      for (int bit = 0; bit < 24; bit++) {
        if (!((changed >> bit) & 1)) continue;
        int64_t low = scan_time_, high = next;
        bool target = (word >> bit) & 1;
        while (high - low > 1) {
          int64_t middle = low + (high - low) / 2;
          if (bool((word_at(middle) >> bit) & 1) == target)
            high = middle;
          else
            low = middle;
        }
        flips.push_back({off_edge(high), bit});
      }
      std::sort(flips.begin(), flips.end());
      uint32_t running = scan_word_;
      for (const auto& flip : flips) {
        running ^= 1u << flip.second;
        if (!changes_.empty() && changes_.back().first == flip.first)
          changes_.back().second = running;
        else
          changes_.push_back({flip.first, running});
      }
    }
    scan_time_ = next;
    scan_word_ = word;
  }
}

// With no change ahead, the scan end serves as a wake-up time to scan on.
int64_t GateDriver::next_change() {
  if (!started_) return kNever;
  return changes_.empty() ? scan_time_ : changes_.front().first;
}

uint32_t GateDriver::apply(int64_t now) {
  if (!started_) return value_;
  if (scan_time_ <= now + kScan) generate(now + kLookAhead);
  while (!changes_.empty() && changes_.front().first <= now) {
    value_ = changes_.front().second;
    changes_.pop_front();
  }
  return value_;
}

}  // namespace tb
