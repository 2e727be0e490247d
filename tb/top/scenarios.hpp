// Testbench scenarios
#pragma once

#include <functional>
#include <string>
#include <vector>

namespace tb {

class Bench;
struct Options;

struct Scenario {
  std::string name;
  std::function<void(Bench&, const Options&)> run;
  bool long_only = false;
};

const std::vector<Scenario>& scenarios();

}  // namespace tb
