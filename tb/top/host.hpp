// Host side of the UDP protocol, driven through the bench's PHY model
#pragma once

#include <cstdint>
#include <map>
#include <string>
#include <vector>

#include "net.hpp"

namespace tb {

class Bench;
class Check;

// What the board should answer. A count of -1 stands for every word or pair
// of the request, and words are compared only when given.
struct Expect {
  uint16_t status = kDone;
  int count = -1;
  std::vector<uint32_t> words;
  bool words_known = false;
  bool judged_by_caller = false;
  int tries = 3;
};

struct Reply {
  bool answered = false;
  Packet packet;
  Bytes bytes;
  int64_t sent = 0;
  int64_t received = 0;
  int64_t frame_end = -1;
  int tries = 0;
};

class Host {
 public:
  explicit Host(Bench& bench);

  // session
  bool open(const std::string& what);
  Reply open_nonce(uint64_t nonce, const std::string& what);
  uint32_t epoch() const { return epoch_; }
  uint32_t number() const { return number_; }
  bool session() const { return open_; }
  uint64_t nonce() const { return nonce_; }
  void forget() { open_ = false; }
  void set_number(uint32_t number) { number_ = number; }

  // One request of the session, retransmitted on time-out. The reply is
  // compared byte for byte with the documents' response for the outcome
  // expected, unless the caller judges it.
  Reply call(Packet request, const Expect& expect, const std::string& what);
  bool write(const std::vector<Write>& writes, const std::string& what);
  Reply write_pairs(const std::vector<Write>& pairs, const Expect& expect, const std::string& what);
  Reply read(uint32_t addr, unsigned words, const std::string& what, const Expect& expect = Expect());
  bool read_word(uint32_t addr, uint32_t& value, const std::string& what);
  Reply commit(const std::string& what);

  // Readout of a packet range, asking again for the packets lost. Packets
  // of the latest readout are kept by index.
  bool readout(uint32_t first, uint32_t last, const std::string& what, int rounds = 3);
  const std::map<uint32_t, Bytes>& packets() const { return packets_; }
  long stray_packets() const { return stray_packets_; }
  int64_t last_packet_time() const { return last_packet_time_; }

  // the next request leaves no earlier than this
  void send_at(int64_t time) { not_before_ = time; }
  int64_t first_end() const { return first_end_; }

  // raw datagrams, for malformed and out-of-session traffic
  int send_payload(const Bytes& payload, int64_t not_before = 0);
  bool receive(Packet& packet, Bytes& bytes, int64_t timeout);
  bool quiet_for(int64_t time);

  // bytes in and out of the board and requests, for the load figures
  long requests() const { return requests_; }
  long retransmissions() const { return retransmissions_; }
  int64_t timeout_for(const Packet& request) const;
  uint64_t next_nonce() { return 0x4C4E000000000000ull + ++nonce_count_; }

  Check& protocol();

 private:
  void take_packet(const Packet& packet, const Bytes& bytes);

  Bench& bench_;
  bool open_ = false;
  uint64_t nonce_ = 0;
  uint64_t nonce_count_ = 0;
  uint32_t epoch_ = 0;
  uint32_t number_ = 1;
  long requests_ = 0;
  long retransmissions_ = 0;
  int64_t not_before_ = 0;
  int64_t first_end_ = -1;

  uint32_t readout_number_ = 0;
  uint32_t readout_first_ = 0, readout_last_ = 0;
  std::map<uint32_t, Bytes> packets_;
  long stray_packets_ = 0;
  int64_t last_packet_time_ = -1;
};

}  // namespace tb
