// lunette_model: runs a case on the bit-exact model and the double reference
#include <cmath>
#include <cstdio>
#include <cstring>
#include <fstream>
#include <iostream>
#include <memory>
#include <sstream>
#include <stdexcept>
#include <string>

#include "lunette/model.hpp"
#include "lunette/pwm.hpp"
#include "lunette/reference.hpp"

using namespace lunette;

namespace {

int usage() {
  std::fprintf(stderr,
               "usage: lunette_model run CASE.json [--steps N] "
               "[--counts FILE] [--out FILE]\n");
  return 2;
}

// A counts file has one line per step with n_up n_lo n_off up_end lo_end for
// each of the 12 legs. Blank lines and lines starting with # are skipped.
class CountsFile {
 public:
  explicit CountsFile(const std::string& path) : in_(path), path_(path) {
    if (!in_) throw std::runtime_error("cannot open counts file " + path);
  }

  void next(LegCount counts[kLegs]) {
    std::string text;
    while (std::getline(in_, text)) {
      line_++;
      if (text.empty() || text[0] == '#') continue;
      std::istringstream fields(text);
      for (int j = 0; j < kLegs; j++) {
        int n_up, n_lo, n_off, up, lo;
        if (!(fields >> n_up >> n_lo >> n_off >> up >> lo) || n_up < 0 ||
            n_lo < 0 || n_off < 0 || n_up + n_lo + n_off > kSamplesPerStep)
          throw std::runtime_error(path_ + ":" + std::to_string(line_) +
                                   ": bad counts of leg " + std::to_string(j));
        counts[j] = LegCount{uint8_t(n_up), uint8_t(n_lo), uint8_t(n_off),
                             up != 0, lo != 0};
      }
      return;
    }
    throw std::runtime_error(path_ + ": ends after " + std::to_string(line_) +
                             " lines, before the last step");
  }

 private:
  std::ifstream in_;
  std::string path_;
  int line_ = 0;
};

int run(int argc, char** argv) {
  if (argc < 3) return usage();
  std::string case_path = argv[2];
  int64_t steps = -1;
  std::string counts_path, out_path;
  for (int i = 3; i < argc; i++) {
    std::string option = argv[i];
    if (i + 1 >= argc) return usage();
    if (option == "--steps")
      steps = std::stoll(argv[++i]);
    else if (option == "--counts")
      counts_path = argv[++i];
    else if (option == "--out")
      out_path = argv[++i];
    else
      return usage();
  }

  CaseFile scenario = load_case(case_path);
  if (steps < 0) steps = scenario.steps;

  PwmController pwm(scenario.pwm);
  std::shared_ptr<CountsFile> counts_file;
  if (!counts_path.empty()) counts_file.reset(new CountsFile(counts_path));
  CountSource counts = [&](int64_t step, LegCount window[kLegs]) {
    if (counts_file)
      counts_file->next(window);
    else
      pwm.window(step, window);
  };

  std::ofstream out;
  if (!out_path.empty()) {
    out.open(out_path);
    if (!out) throw std::runtime_error("cannot write " + out_path);
  }
  Accuracy accuracy =
      run_accuracy(scenario, steps, counts, out.is_open() ? &out : nullptr);

  std::printf("case %s, %lld steps\n", scenario.name.c_str(), (long long)steps);
  std::printf("tile  row  full scale     max error  at step\n");
  for (int t = 0; t < kTiles; t++) {
    for (int r = 0; r < kRows; r++) {
      const RowAccuracy& item = accuracy.row[t][r];
      if (!item.compared) continue;
      std::printf("%4d %4d %11.4g %13.3e %8lld%s\n", t, r,
                  scenario.full_scale[t][r], item.worst, (long long)item.step,
                  item.worst < kAccuracyBar ? "" : "  over bar");
    }
  }
  for (int t = 0; t < kTiles; t++)
    if (accuracy.topology_mismatch[t])
      std::printf("tile %d: topology differs from the reference in %lld "
                  "steps\n", t, (long long)accuracy.topology_mismatch[t]);
  if (accuracy.solver_faults())
    std::printf("faults latched: 0x%03X\n", accuracy.solver_faults());
  if (accuracy.rows_compared() == 0) std::printf("no row was compared\n");
  bool pass = accuracy.pass();
  std::printf("%s (bar %.0e of full scale)\n", pass ? "PASS" : "FAIL",
              kAccuracyBar);
  return pass ? 0 : 1;
}

}  // namespace

int main(int argc, char** argv) {
  if (argc < 2) return usage();
  try {
    if (std::strcmp(argv[1], "run") == 0) return run(argc, argv);
  } catch (const std::exception& error) {
    std::fprintf(stderr, "lunette_model: %s\n", error.what());
    return 1;
  }
  return usage();
}
