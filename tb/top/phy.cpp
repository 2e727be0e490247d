// RGMII receive pins and load frames
#include "phy.hpp"

#include <cmath>

namespace tb {

uint32_t crc32(const uint8_t* data, size_t size) {
  uint32_t crc = 0xFFFFFFFFu;
  for (size_t i = 0; i < size; i++) {
    crc ^= data[i];
    for (int b = 0; b < 8; b++) crc = (crc >> 1) ^ (0xEDB88320u & (0u - (crc & 1u)));
  }
  return ~crc;
}

namespace {

constexpr size_t kPayloadWords = 375;

void put32(std::vector<uint8_t>& out, uint32_t value) {
  for (int shift = 24; shift >= 0; shift -= 8) out.push_back(uint8_t(value >> shift));
}

// words a list of writes takes as records, with the closing record
size_t record_words(const std::vector<Write>& writes) {
  size_t words = 2;
  for (size_t i = 0; i < writes.size(); i++) {
    if (i == 0 || writes[i].addr != writes[i - 1].addr + 4) words += 2;
    words++;
  }
  return words;
}

}  // namespace

std::vector<std::vector<Write>> split_frames(const std::vector<Write>& writes) {
  std::vector<std::vector<Write>> frames;
  std::vector<Write> frame;
  for (const Write& write : writes) {
    frame.push_back(write);
    if (record_words(frame) > kPayloadWords) {
      frame.pop_back();
      frames.push_back(frame);
      frame.assign(1, write);
    }
  }
  if (!frame.empty()) frames.push_back(frame);
  return frames;
}

std::vector<uint8_t> load_frame(const std::vector<Write>& writes) {
  std::vector<uint8_t> body = {0x02, 0x00, 0x00, 0x00, 0x00, 0x01,
                               0x02, 0x00, 0x00, 0x00, 0x00, 0x02, 0x88, 0xB5};

  // records of consecutive words
  size_t i = 0;
  while (i < writes.size()) {
    size_t end = i + 1;
    while (end < writes.size() && writes[end].addr == writes[end - 1].addr + 4) end++;
    put32(body, writes[i].addr);
    put32(body, uint32_t(end - i));
    for (size_t k = i; k < end; k++) put32(body, writes[k].data);
    i = end;
  }
  put32(body, 0);
  put32(body, 0);
  while (body.size() < 60) body.push_back(0);

  uint32_t fcs = crc32(body.data(), body.size());
  for (int b = 0; b < 4; b++) body.push_back(uint8_t(fcs >> (8 * b)));

  std::vector<uint8_t> frame(7, 0x55);
  frame.push_back(0xD5);
  frame.insert(frame.end(), body.begin(), body.end());
  return frame;
}

int Rgmii::send(const std::vector<uint8_t>& bytes, int64_t not_before) {
  int frame = int(frame_ends_.size());
  frame_ends_.push_back(kNever);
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
  return int64_t(std::llround(cycle_start_ + quarter * period_ / 4.0));
}

void Rgmii::resume(int64_t at) {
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
      double next_start = cycle_start_ + period_;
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
    cycle_start_ += period_;
  }
  next_time_ = quarter_time(quarter_);
}

}  // namespace tb
