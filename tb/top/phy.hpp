// RGMII receive side of the PHY and the load frames that it carries
#pragma once

#include <cstddef>
#include <cstdint>
#include <deque>
#include <limits>
#include <vector>

namespace tb {

constexpr int64_t kNever = std::numeric_limits<int64_t>::max();

struct Write {
  uint32_t addr = 0;
  uint32_t data = 0;
};

// Ethernet II frame with EtherType 0x88B5 and its FCS, preamble included.
// The payload holds the writes as records of consecutive words and ends with
// an empty record. At most 375 payload words fit in one frame.
std::vector<uint8_t> load_frame(const std::vector<Write>& writes);
std::vector<std::vector<Write>> split_frames(const std::vector<Write>& writes);
uint32_t crc32(const uint8_t* data, std::size_t size);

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
  explicit Rgmii(double period_ps = 8000.0) : period_(period_ps) {}

  void set_period(double period_ps) { period_ = period_ps; }
  double period() const { return period_; }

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

  double period_;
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

}  // namespace tb
