// PHY model: RGMII pins and MDIO
#include "phy.hpp"

#include <algorithm>
#include <cmath>
#include <cstdio>

namespace tb {

int Rgmii::send(const std::vector<uint8_t>& bytes, int64_t not_before) {
  int frame = int(frame_ends_.size());
  frame_ends_.push_back(kNever);
  if (speed_ == 0) return frame;
  for (size_t i = 0; i < bytes.size(); i++) {
    Byte byte;
    byte.data = bytes[i];
    byte.dv = true;
    byte.frame = frame;
    byte.last = i + 1 == bytes.size();
    byte.not_before = not_before;
    queue_.push_back(byte);
  }

  // inter-frame gap
  for (int i = 0; i < 12; i++) queue_.push_back(Byte());
  return frame;
}

int64_t Rgmii::frame_end(int frame) const {
  return frame >= 0 && size_t(frame) < frame_ends_.size() ? frame_ends_[size_t(frame)] : kNever;
}

int64_t Rgmii::frame_length_ps(size_t bytes) const {
  return int64_t(std::llround(double(bytes) * period_));
}

int64_t Rgmii::quarter_time(int quarter) const {
  return int64_t(std::llround(cycle_start_ + quarter * active_period_ / 4.0));
}

double Rgmii::speed_period() const {
  return speed_ == 1000 ? period_ : speed_ == 100 ? 40000.0 : 400000.0;
}

void Rgmii::set_speed(int mbps) {
  speed_ = mbps;
  if (mbps != 0) return;
  queue_.clear();
  current_ = Byte();
}

void Rgmii::resume(int64_t at) {
  active_period_ = speed_period();
  running_ = true;
  stop_requested_ = false;
  cycle_start_ = double(at);
  quarter_ = 0;
  next_time_ = at;
}

void Rgmii::fire(int64_t now) {
  if (!running_ || now < next_time_) return;
  switch (quarter_) {
    case 0:
      if (stop_requested_) {
        running_ = false;
        stop_requested_ = false;
        return;
      }
      active_period_ = speed_period();
      pins_.rxc = true;
      last_rise_ = now;
      break;
    case 1:
      pins_.rxd = current_.data >> 4;
      pins_.ctl = current_.dv != current_.er;
      break;
    case 2:
      pins_.rxc = false;
      if (current_.last) frame_ends_[size_t(current_.frame)] = now;
      break;
    default: {
      double next_start = cycle_start_ + active_period_;
      if (!queue_.empty() && double(queue_.front().not_before) <= next_start) {
        current_ = queue_.front();
        queue_.pop_front();
      } else {
        current_ = Byte();
      }
      pins_.rxd = current_.data & 15;
      pins_.ctl = current_.dv;
      break;
    }
  }
  quarter_++;
  if (quarter_ == 4) {
    quarter_ = 0;
    cycle_start_ += active_period_;
  }
  next_time_ = quarter_time(quarter_);
}

// transmit pins

namespace {

std::string text(const char* pattern, long a = 0, long b = 0, long c = 0) {
  char buffer[200];
  std::snprintf(buffer, sizeof buffer, pattern, a, b, c);
  return buffer;
}

}  // namespace

void RgmiiTx::problem(const std::string& message) {
  if (in_frame_)
    current_.problems.push_back(message);
  else if (problems_.size() < 64)
    problems_.push_back(message);
}

TxFrame RgmiiTx::take() {
  TxFrame frame = frames_.front();
  frames_.pop_front();
  return frame;
}

void RgmiiTx::pins(int64_t now, bool txc, bool ctl, uint8_t txd) {
  bool edge = txc != txc_;
  if (ctl != ctl_ || txd != txd_) {
    if (last_edge_ >= 0 && now - last_edge_ < 1000 && (in_frame_ || enable_))
      problem(text("TXD or TX_CTL changed %ld ps after a TXC edge at %ld ps", long(now - last_edge_), long(last_edge_)));
    data_change_ = now;
  }
  ctl_ = ctl;
  txd_ = txd;
  if (!edge) return;
  txc_ = txc;
  edges_++;

  if (data_change_ >= 0 && now - data_change_ < 1000 && (in_frame_ || ctl))
    problem(text("TXD or TX_CTL changed %ld ps before a TXC edge at %ld ps", long(now - data_change_), long(now)));
  if (data_change_ >= 0 && now - data_change_ < 4000 && (in_frame_ || ctl)) {
    int64_t lead = now - data_change_;
    leads_.least = leads_.count ? std::min(leads_.least, lead) : lead;
    leads_.most = leads_.count ? std::max(leads_.most, lead) : lead;
    leads_.count++;
  }
  last_edge_ = now;

  // A TX_PHASE step moves one TXC edge by an eighth of the VCO period (167 ps)
  if (txc) {
    if (in_frame_ && last_rise_ >= 0 && std::llabs(now - last_rise_ - 8000) > 200)
      problem(text("TXC period %ld ps in a frame", long(now - last_rise_)));
    last_rise_ = now;
    enable_ = ctl;
    low_ = txd & 15;
    return;
  }
  if (last_rise_ < 0) return;

  bool error = ctl != enable_;
  uint8_t byte = uint8_t(low_ | (txd & 15) << 4);
  if (enable_) {
    if (!in_frame_) {
      current_ = TxFrame();
      current_.start = last_rise_;
      current_.gap = seen_frame_ ? idle_cycles_ : -1;
      in_frame_ = true;
      if (current_.gap >= 0 && current_.gap < 12)
        problem(text("inter-frame gap of %ld TXC cycles, at least 12 expected", current_.gap));
    }
    if (error) problem(text("TX_ER asserted in byte %ld", long(current_.bytes.size())));
    current_.bytes.push_back(byte);
    return;
  }
  if (in_frame_) {
    current_.end = last_rise_;
    frames_.push_back(current_);
    in_frame_ = false;
    seen_frame_ = true;
    idle_cycles_ = 0;
    last_end_ = last_rise_;
  }
  idle_cycles_++;
  if (error) problem(text("TX_CTL high on a falling TXC edge outside a frame at %ld ps", long(now)));
}

// management

namespace {

constexpr uint16_t kBmcr = 0x1140;          // auto-negotiation on, full duplex, 1000 Mb/s
constexpr uint16_t kBmsr = 0x7909;  // abilities, extended status, auto-negotiation ability
constexpr uint16_t kBmsrLink = 0x0004;
constexpr uint16_t kBmsrComplete = 0x0020;
constexpr uint16_t kAnar = 0x01E1;
constexpr uint16_t kGigabitControl = 0x0300;

// BMCR bits
constexpr uint16_t kReset = 0x8000, kLoopback = 0x4000, kNegotiation = 0x1000, kPowerDown = 0x0800,
                   kIsolate = 0x0400, kRestart = 0x0200;

// register 4 bits 9 to 5 and register 9 bits 9 and 8 of 1000BASE-T full duplex only
constexpr uint16_t kAbilities = 0x03E0;
constexpr uint16_t kGigabitAbilities = 0x0300;
constexpr uint16_t kGigabitFull = 0x0200;

}  // namespace

MdioPhy::MdioPhy(int address) : address_(address) { defaults(); }

void MdioPhy::problem(const std::string& message) {
  if (problems_.size() < 64) problems_.push_back(message);
}

void MdioPhy::defaults() {
  registers_[0] = kBmcr;
  registers_[1] = kBmsr;
  registers_[2] = 0x4C4E;
  registers_[3] = 0x5001;
  registers_[4] = kAnar;
  registers_[5] = 0;
  registers_[9] = kGigabitControl;
  registers_[10] = 0;
  registers_[15] = 0x3000;
  speed_ = 0;
  resolved_ = 0;
  link_latched_low_ = false;
  negotiation_end_ = kNever;
}

bool MdioPhy::restricted() const {
  return (registers_[4] & kAbilities) == 0 && (registers_[9] & kGigabitAbilities) == kGigabitFull;
}

int MdioPhy::rxc_speed() const { return !reset_n_ ? 0 : speed_ > 0 ? speed_ : -1; }

void MdioPhy::set_partner(int mbps, int64_t now) {
  partner_ = mbps;
  if (!reset_n_) return;
  set_link(false);
  start_negotiation(now + kRestartTime);
}

void MdioPhy::set_link(bool up) {
  if (!up) link_latched_low_ = true;
  speed_ = up ? resolved_ : 0;
  registers_[1] = uint16_t((registers_[1] & ~(kBmsrLink | kBmsrComplete)) | (up ? kBmsrLink | kBmsrComplete : 0));
}

void MdioPhy::start_negotiation(int64_t end) {
  negotiation_end_ = end;
  negotiated_abilities_ = registers_[4];
  negotiated_gigabit_ = registers_[9];
}

// The partner's pages arrive whether or not the two ends share a speed.
void MdioPhy::resolve() {
  negotiation_end_ = kNever;
  negotiations_++;
  uint16_t partner_abilities = partner_ >= 100 ? 0x41E1 : 0x4061;
  uint16_t partner_gigabit = partner_ == 1000 ? 0x3C00 : 0x3000;
  registers_[5] = partner_abilities;
  registers_[10] = partner_gigabit;

  uint16_t common = negotiated_abilities_ & partner_abilities & kAbilities;
  bool gigabit = (negotiated_gigabit_ & kGigabitAbilities) & (partner_gigabit >> 2);
  resolved_ = gigabit ? 1000 : (common & 0x0380) ? 100 : (common & 0x0060) ? 10 : 0;
  set_link(resolved_ > 0);
  if ((negotiated_abilities_ & kAbilities) != 0 || (negotiated_gigabit_ & kGigabitAbilities) != kGigabitFull)
    problem(text("auto-negotiation ran with register 4 at %04lX and register 9 at %04lX, not 1000BASE-T full "
                 "duplex only",
                 negotiated_abilities_, negotiated_gigabit_));
}

void MdioPhy::schedule(int64_t at, bool drive, bool level) {
  pending_ = true;
  pending_time_ = at;
  pending_drive_ = drive;
  pending_level_ = level;
}

void MdioPhy::fire(int64_t now) {
  if (now >= negotiation_end_) resolve();
  if (!pending_ || now < pending_time_) return;
  pending_ = false;
  drive_ = pending_drive_;
  level_ = pending_level_;
}

void MdioPhy::pins(int64_t now, bool mdc, bool line, bool reset_n) {
  if (!reset_n) {
    if (reset_n_ || release_time_ < 0) defaults();
    reset_n_ = false;
    ones_ = 0;
    bit_ = -1;
    start_zero_ = false;
    pending_ = false;
    drive_ = false;
    if (mdc && !mdc_) ignored_in_reset_++;
    mdc_ = mdc;
    return;
  }
  if (!reset_n_) {
    release_time_ = now;
    start_negotiation(now + kResetTime);
  }
  reset_n_ = true;
  bool rise = mdc && !mdc_;
  mdc_ = mdc;
  if (rise) rising(now, line);
}

void MdioPhy::written(int64_t now, int index, uint16_t value) {
  writes_++;
  if (index == 4 || index == 9) {
    if (index == 4 && (value & 0x1F) != 1) problem(text("register 4 written %04lX, selector field not IEEE 802.3", value));
    registers_[index] = value;
    return;
  }
  if (index != 0) {
    problem(text("write of %04lX to register %ld", value, index));
    return;
  }
  if (value & (kReset | kLoopback | kPowerDown | kIsolate))
    problem(text("BMCR written %04lX, with reset, loopback, power-down or isolate", value));
  if (!(value & kNegotiation)) problem(text("BMCR written %04lX, auto-negotiation disabled", value));
  registers_[0] = uint16_t(value & ~kRestart);
  if ((value & kRestart) && (value & kNegotiation)) {
    restarts_++;
    set_link(false);
    start_negotiation(now + kRestartTime);
  }
}

void MdioPhy::rising(int64_t now, bool line) {
  if (bit_ < 0) {
    if (start_zero_) {
      start_zero_ = false;
      if (line) {
        bit_ = 0;
        shift_ = 0;
      }
      ones_ = 0;
      return;
    }
    if (line) {
      ones_++;
      return;
    }
    if (ones_ >= 32) {
      start_zero_ = true;
    } else if (ones_ > 0) {
      problems_.push_back(text("MDIO frame start after %ld preamble bits, 32 expected", ones_));
    }
    ones_ = 0;
    return;
  }

  bit_++;
  if (bit_ <= 12) {
    shift_ = shift_ << 1 | (line ? 1u : 0u);
    if (bit_ < 12) return;
    unsigned operation = shift_ >> 10 & 3;
    ours_ = int(shift_ >> 5 & 31) == address_;
    read_register_ = int(shift_ & 31);
    if (operation != 1 && operation != 2) {
      problems_.push_back(text("MDIO operation %ld is not a clause 22 read or write", long(operation)));
      bit_ = -1;
      return;
    }
    reading_ = operation == 2;
    shift_ = 0;
    return;
  }

  if (reading_) {
    if (bit_ == 13) {
      if (!line) problems_.push_back("MDIO driven low in the first turnaround bit of a read");
      if (ours_) schedule(now + 10000, true, false);
      return;
    }
    if (bit_ < 30) {
      int data_bit = 15 - (bit_ - 14);
      uint16_t value = registers_[read_register_];
      if (read_register_ == 1 && link_latched_low_) value &= uint16_t(~kBmsrLink);
      if (ours_) schedule(now + 10000, true, (value >> data_bit) & 1);
      return;
    }
    if (ours_) {
      reads_++;
      if (read_register_ == 1) link_latched_low_ = false;
      schedule(now + 10000, false, true);
    }
    bit_ = -1;
    ones_ = 0;
    return;
  }

  // write: turnaround 1 0, then 16 data bits
  if (bit_ == 13 || bit_ == 14) {
    if (line != (bit_ == 13)) problems_.push_back("MDIO write turnaround is not 1 0");
    return;
  }
  shift_ = shift_ << 1 | (line ? 1u : 0u);
  if (bit_ < 30) return;
  if (ours_) written(now, read_register_, uint16_t(shift_ & 0xFFFF));
  bit_ = -1;
  ones_ = 0;
}

}  // namespace tb
