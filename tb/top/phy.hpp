// PHY model: RGMII receive and transmit pins and MDIO
#pragma once

#include <algorithm>
#include <cstddef>
#include <cstdint>
#include <deque>
#include <limits>
#include <string>
#include <vector>

#include "net.hpp"

namespace tb {

constexpr int64_t kNever = std::numeric_limits<int64_t>::max();

struct PinState {
  bool rxc = false;
  bool ctl = false;
  uint8_t rxd = 0;
};

// RXC and the DDR data pins. The data changes a quarter period before each
// RXC edge, so every edge sees settled data. Low nibble and DV go with the
// rising edge, high nibble and DV xor ER with the falling edge.
class Rgmii {
 public:
  explicit Rgmii(double period_ps = 8000.0) : period_(period_ps), active_period_(period_ps) {}

  // the gigabit period, which a drift changes
  void set_period(double period_ps) { period_ = period_ps; }
  double period() const { return period_; }

  // 1000 runs at the period above, 100 and 10 at 40 and 400 ns. Without a
  // link (0) RXC runs at 400 ns with idle pins and every frame queued or
  // sent is dropped. A new speed takes effect at the next RXC cycle.
  void set_speed(int mbps);
  int speed() const { return speed_; }

  // Bytes go out from the first cycle that starts at or after not_before.
  // Returns a frame number for frame_end().
  int send(const std::vector<uint8_t>& bytes, int64_t not_before);
  int64_t frame_end(int frame) const;
  int64_t frame_length_ps(std::size_t bytes) const;
  bool idle() const { return queue_.empty() && !current_.dv; }

  void stop() { stop_requested_ = true; }
  void resume(int64_t at);
  bool running() const { return running_; }
  int64_t last_rise() const { return last_rise_; }

  int64_t next_event() const { return running_ ? next_time_ : kNever; }
  void fire(int64_t now);
  const PinState& pins() const { return pins_; }

 private:
  struct Byte {
    uint8_t data = 0;
    bool dv = false;
    bool er = false;
    int frame = -1;
    bool last = false;
    int64_t not_before = 0;
  };

  int64_t quarter_time(int quarter) const;

  double speed_period() const;

  double period_;
  double active_period_;
  int speed_ = 1000;
  double cycle_start_ = 0;
  int quarter_ = 0;
  int64_t next_time_ = 0;
  bool running_ = true;
  bool stop_requested_ = false;
  int64_t last_rise_ = 0;
  PinState pins_;
  Byte current_;
  std::deque<Byte> queue_;
  std::vector<int64_t> frame_ends_;
};

// One frame decoded from the transmit pins, preamble included
struct TxFrame {
  int64_t start = 0;
  int64_t end = 0;
  int64_t gap = -1;  // idle TXC cycles before it, -1 for the first frame
  Bytes bytes;
  std::vector<std::string> problems;
};

// The board's RGMII transmit pins. TXD and TX_CTL are sampled on both TXC
// edges: low nibble and TX_EN on the rising edge, high nibble and TX_EN xor
// TX_ER on the falling edge. Data must be settled 1 ns before and held 1 ns
// after each edge.
class RgmiiTx {
 public:
  void pins(int64_t now, bool txc, bool ctl, uint8_t txd);
  bool frame_ready() const { return !frames_.empty(); }
  const std::deque<TxFrame>& frames() const { return frames_; }
  TxFrame take();
  const std::vector<std::string>& problems() const { return problems_; }
  long edges() const { return edges_; }
  bool in_frame() const { return in_frame_; }
  int64_t last_end() const { return last_end_; }

  // time from a data change to the next TXC edge, over the edges in frames
  // that follow a change by less than a nibble
  struct Leads {
    long count = 0;
    int64_t least = 0, most = 0;
  };
  const Leads& leads() const { return leads_; }
  void clear_leads() { leads_ = Leads(); }

 private:
  void problem(const std::string& text);

  bool txc_ = false, ctl_ = false;
  uint8_t txd_ = 0;
  int64_t data_change_ = -1;
  int64_t last_edge_ = -1;
  int64_t last_rise_ = -1;
  long edges_ = 0;
  bool enable_ = false;
  uint8_t low_ = 0;
  bool in_frame_ = false;
  long idle_cycles_ = 0;
  bool seen_frame_ = false;
  int64_t last_end_ = -1;
  TxFrame current_;
  std::deque<TxFrame> frames_;
  std::vector<std::string> problems_;
  Leads leads_;
};

// Clause 22 management and auto-negotiation of a PHY at one address. Reads
// drive MDIO 10 ns after the rising MDC edge, as the standard allows up to
// 300 ns. While phy_reset_n is low every frame is ignored and the registers
// return to their defaults, which advertise every ability. A negotiation
// takes the advertisement as it stands when it starts and resolves the
// highest ability that both ends share, or no link when they share none.
class MdioPhy {
 public:
  // A restart through BMCR or a new partner completes in 20 us, where a real
  // PHY takes seconds. The one that starts at the reset release takes 3 ms,
  // so that it is still running when the board's first frame comes.
  static constexpr int64_t kRestartTime = 20000000;
  static constexpr int64_t kResetTime = 3000000000;

  explicit MdioPhy(int address = 1);

  // partner abilities: 1000 (every ability), 100 (100BASE-TX and 10BASE-T) or 10
  void set_partner(int mbps, int64_t now);
  int partner() const { return partner_; }
  // a drop and return of the negotiated link, the return at the same speed
  void set_link(bool up);
  void pins(int64_t now, bool mdc, bool line, bool reset_n);
  int64_t next_event() const { return std::min(pending_ ? pending_time_ : kNever, negotiation_end_); }
  void fire(int64_t now);
  bool drive() const { return drive_; }
  bool level() const { return level_; }
  uint16_t reg(int index) const { return registers_[index & 31]; }

  // 0 in reset, -1 without a link, else the resolved speed in Mb/s
  int rxc_speed() const;
  bool link() const { return speed_ > 0; }
  int speed() const { return speed_; }
  bool in_reset() const { return !reset_n_; }
  int64_t release_time() const { return release_time_; }
  long negotiations() const { return negotiations_; }
  long restarts() const { return restarts_; }
  bool restricted() const;

  long reads() const { return reads_; }
  long writes() const { return writes_; }
  long ignored_in_reset() const { return ignored_in_reset_; }
  const std::vector<std::string>& problems() const { return problems_; }

 private:
  void rising(int64_t now, bool line);
  void written(int64_t now, int index, uint16_t value);
  void defaults();
  void start_negotiation(int64_t end);
  void resolve();
  void schedule(int64_t at, bool drive, bool level);
  void problem(const std::string& text);

  int address_;
  int partner_ = 1000;
  int speed_ = 0, resolved_ = 0;
  uint16_t registers_[32] = {};
  bool link_latched_low_ = false;
  bool mdc_ = false;
  bool reset_n_ = false;
  int64_t release_time_ = -1;

  // auto-negotiation in progress and the advertisement it took
  int64_t negotiation_end_ = kNever;
  uint16_t negotiated_abilities_ = 0, negotiated_gigabit_ = 0;
  long negotiations_ = 0, restarts_ = 0;

  // frame receiver
  int ones_ = 0;
  int bit_ = -1;  // bits after the start pattern, -1 while waiting for it
  bool start_zero_ = false;
  uint32_t shift_ = 0;
  bool reading_ = false;
  int read_register_ = 0;
  bool ours_ = false;

  bool drive_ = false, level_ = true;
  bool pending_ = false;
  int64_t pending_time_ = 0;
  bool pending_drive_ = false, pending_level_ = true;

  long reads_ = 0, writes_ = 0, ignored_in_reset_ = 0;
  std::vector<std::string> problems_;
};

}  // namespace tb
