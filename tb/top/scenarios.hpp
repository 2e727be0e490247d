// Testbench scenarios: the registry and the helpers that scenario files share
#pragma once

#include <functional>
#include <initializer_list>
#include <string>
#include <vector>

#include "bench.hpp"
#include "lunette/reference.hpp"

namespace tb {

struct Scenario {
  std::string name;
  std::function<void(Bench&, const Options&)> run;
  bool long_only = false;
  bool named_only = false;  // runs only when asked for by name
  bool pipe = false;        // talks to a host program over standard input and output
};

// Every scenario file registers its own list with a static object:
//   static Registration units({{"capture_ring", capture_ring}, ...});
// Scenarios run in the order of their file's registration, files in link order.
struct Registration {
  Registration(std::initializer_list<Scenario> list);
};

const std::vector<Scenario>& scenarios();

// helpers

std::string format(const char* pattern, ...);
uint32_t bits(float value);
float value(uint32_t word);

struct Case {
  lunette::CaseFile file;
  std::vector<lunette::ImageLine> image;
};

bool read_case(Bench& bench, const std::string& name, Case& out);
uint32_t image_value(const Case& data, uint32_t addr, uint32_t otherwise);

// power-up, open, load, clear the trip and check that a tile started
bool bring_up(Bench& bench, const Case& data);

// the short length of a stretch, scaled by --scale
int64_t steps(const Options& options, int64_t count);

// the trip stays clear over a stretch that expects no fault
void expect_clear(Bench& bench, int64_t from, const std::string& what);

// frames compared in a stretch, from the frames check before and after it
struct Stretch {
  explicit Stretch(Bench& bench);
  long new_passed();
  long new_failed();
  Bench& bench;
  long passed, failed;
};

std::vector<Access> accesses_after(Bench& bench, int64_t from);
const Access* find_access(const std::vector<Access>& list, uint32_t addr, uint32_t data);

// system registers of the network domain
namespace net_reg {
constexpr uint32_t kNetStatus = 0x000020;
constexpr uint32_t kIpAddress = 0x000024;
constexpr uint32_t kMacHigh = 0x000028;
constexpr uint32_t kMacLow = 0x00002C;
constexpr uint32_t kFramesReceived = 0x000030;
constexpr uint32_t kFramesDropped = 0x000034;
constexpr uint32_t kFramesBad = 0x000038;
constexpr uint32_t kFramesSent = 0x00003C;
constexpr uint32_t kRequestsExecuted = 0x000040;
constexpr uint32_t kRejectedStale = 0x000044;
constexpr uint32_t kRejectedNumber = 0x000048;
constexpr uint32_t kRejectedMalformed = 0x00004C;
constexpr uint32_t kResponsesCached = 0x000050;
constexpr uint32_t kEpoch = 0x000054;
}  // namespace net_reg

}  // namespace tb
