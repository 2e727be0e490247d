// Case files, load images and a buck converter against the double reference
#include <cmath>
#include <cstdlib>
#include <fstream>
#include <sstream>
#include <stdexcept>

#include "check.hpp"
#include "lunette/reference.hpp"

using namespace lunette;

namespace {

using Matrix = std::vector<std::vector<double>>;

Matrix multiply(const Matrix& a, const Matrix& b) {
  Matrix out(a.size(), std::vector<double>(b[0].size(), 0.0));
  for (size_t i = 0; i < a.size(); i++)
    for (size_t k = 0; k < b.size(); k++)
      for (size_t j = 0; j < b[0].size(); j++) out[i][j] += a[i][k] * b[k][j];
  return out;
}

// exp(A h) - I and the input integral by their series
void discretize(const Matrix& a, const Matrix& b, double h, Matrix* minus_i,
                Matrix* bd) {
  size_t n = a.size();
  Matrix term(n, std::vector<double>(n, 0.0));
  for (size_t i = 0; i < n; i++) term[i][i] = 1.0;
  Matrix sum_a(n, std::vector<double>(n, 0.0));
  Matrix integral(n, std::vector<double>(n, 0.0));
  for (int k = 1; k < 30; k++) {
    for (size_t i = 0; i < n; i++)
      for (size_t j = 0; j < n; j++) integral[i][j] += term[i][j] * h / k;
    term = multiply(term, a);
    for (auto& row : term)
      for (double& value : row) value *= h / k;
    for (size_t i = 0; i < n; i++)
      for (size_t j = 0; j < n; j++) sum_a[i][j] += term[i][j];
  }
  *minus_i = sum_a;
  *bd = multiply(integral, b);
}

std::string hex(uint32_t value) {
  char text[16];
  std::snprintf(text, sizeof text, "%X", value);
  return text;
}

std::string json_matrix(const Matrix& m) {
  std::ostringstream out;
  out.precision(17);
  out << '[';
  for (size_t i = 0; i < m.size(); i++) {
    out << (i ? "," : "") << '[';
    for (size_t j = 0; j < m[i].size(); j++) out << (j ? "," : "") << m[i][j];
    out << ']';
  }
  out << ']';
  return out.str();
}

std::string temporary_folder() {
  char pattern[] = "/tmp/lunette_model_XXXXXX";
  char* folder = mkdtemp(pattern);
  if (!folder) throw std::runtime_error("mkdtemp failed");
  return folder;
}

// A synchronous buck (48 V, 100 uH, 100 uF, 5 ohm) on tile 0. The averaged
// leg voltage is 48 V times the upper count, so B carries the 1/125.
std::string write_buck(const std::string& folder, unsigned row_mode,
                       int64_t steps) {
  const double h = 1e-6, inductance = 100e-6, capacitance = 100e-6, load = 5.0;
  Matrix a = {{0, -1 / inductance}, {1 / capacitance, -1 / (load * capacitance)}};
  Matrix b = {{1 / inductance}, {0}};
  Matrix minus_i, bd;
  discretize(a, b, h, &minus_i, &bd);
  for (auto& row : bd) row[0] /= 125.0;

  std::ofstream image(folder + "/buck.img");
  image << "# buck converter\n";
  const uint32_t t0 = reg::tile(0);
  image << "W " << hex(t0 + reg::kColumns) << " d\n";
  image << "W " << hex(t0 + reg::column(0)) << " 0\n";
  image << "W " << hex(t0 + reg::column(1)) << " 1\n";
  image << "W " << hex(t0 + reg::column(2)) << " 20\n";
  image << "W " << hex(t0 + reg::input(0)) << " 100\n";
  image << "W " << hex(t0 + reg::group_config(0)) << " 1\n";
  for (int r = 0; r < 2; r++) {
    image << "W " << hex(t0 + reg::row_mode(r)) << ' ' << hex(row_mode) << '\n';
    for (int c = 0; c < 2; c++)
      image << "W " << hex(t0 + reg::coefficient(r, c)) << ' '
            << hex(to_bits(float(minus_i[size_t(r)][size_t(c)]))) << '\n';
    image << "W " << hex(t0 + reg::coefficient(r, 2)) << ' '
          << hex(to_bits(float(bd[size_t(r)][0]))) << '\n';
  }
  image << "W " << hex(t0 + reg::live(0)) << ' ' << hex(to_bits(48.0f)) << '\n';
  image << "C\n";
  image << "W " << hex(reg::kControl) << " 1\n";
  image << "W " << hex(t0 + reg::kRun) << " 1\n";

  std::string path = folder + "/buck.json";
  std::ofstream json(path);
  json.precision(17);
  json << "{\"name\": \"buck\", \"image\": \"buck.img\", \"steps\": " << steps
       << ",\n \"pwm\": [{\"leg\": 0, \"period\": 10000, \"phase\": 0, "
          "\"dead_time\": 100, \"duty\": 0.4}],\n"
       << " \"events\": [{\"step\": 3000, \"writes\": [\"W "
       << hex(t0 + reg::live(0)) << ' ' << hex(to_bits(36.0f))
       << "\", \"C\"]}],\n"
       << " \"full_scale\": [[10, 48], null],\n"
       << " \"reference\": [{\"columns\": [0, 1, 32], \"row_mode\": ["
       << row_mode << ", " << row_mode << "], \"inputs\": [256],"
       << " \"groups\": [{\"config\": 1, \"current_threshold\": 0,"
          " \"voltage_threshold\": 0}],"
       << " \"map\": [], \"export\": 0, \"initial\": [0, 0],"
       << " \"topologies\": [{\"index\": 0, \"a_minus_i\": "
       << json_matrix(minus_i) << ", \"b\": " << json_matrix(bd)
       << "}]}, null]}\n";
  return path;
}

Accuracy run_buck(unsigned row_mode, int64_t steps) {
  std::string folder = temporary_folder();
  CaseFile scenario = load_case(write_buck(folder, row_mode, steps));
  PwmController pwm(scenario.pwm);
  Accuracy accuracy = run_accuracy(
      scenario, scenario.steps,
      [&](int64_t step, LegCount counts[kLegs]) { pwm.window(step, counts); },
      nullptr);
  std::system(("rm -rf " + folder).c_str());
  return accuracy;
}

bool throws(const std::string& text) {
  std::istringstream in(text);
  try {
    parse_image(in, "test");
  } catch (const std::runtime_error&) {
    return true;
  }
  return false;
}

}  // namespace

TEST(image_lines) {
  std::istringstream in("# header\n\nW 100008 1c  # columns\r\nC\n  W 0 0\n");
  std::vector<ImageLine> lines = parse_image(in, "test");
  CHECK_EQ(lines.size(), 3u);
  CHECK_EQ(lines[0].addr, 0x100008u);
  CHECK_EQ(lines[0].data, 0x1Cu);
  CHECK_EQ(lines[0].line, 3);
  CHECK(lines[1].commit);
  CHECK_EQ(lines[1].addr, reg::kControl);
  CHECK_EQ(lines[1].data, 1u << kCommit);
  CHECK(throws("W 100008\n"));
  CHECK(throws("W 100008 1 2\n"));
  CHECK(throws("W 10000G 1\n"));
  CHECK(throws("W 123456789 1\n"));
  CHECK(throws("R 100008\n"));
  CHECK(throws("C 1\n"));

  System system;
  std::istringstream bad("W 100008 d\nW 100002 1\nW 100000 1\nW 180000 1\n");
  std::vector<ImageError> errors = apply_image(system, parse_image(bad, "bad"));
  CHECK_EQ(errors.size(), 2u);
  CHECK_EQ(errors[0].line, 2);
  CHECK_EQ(errors[1].line, 4);
}

TEST(case_file_errors) {
  std::string folder = temporary_folder();
  std::string path = folder + "/bad.json";
  auto rejects = [&](const std::string& text) {
    std::ofstream(path) << text;
    try {
      load_case(path);
    } catch (const std::runtime_error&) {
      return true;
    }
    return false;
  };
  const std::string good_tail =
      "\"full_scale\": [[1], null], \"reference\": [null, null]}";
  CHECK(!rejects("{\"name\": \"x\", \"image\": \"x.img\", \"steps\": 1, "
                 "\"pwm\": [], " + good_tail));
  CHECK(rejects("{\"name\": \"x\", \"image\": \"x.img\", \"steps\": 1, " +
                good_tail));
  CHECK(rejects("{\"name\": \"x\", \"image\": \"x.img\", \"steps\": 1, "
                "\"pwm\": [{\"leg\": 12, \"period\": 1, \"duty\": 0}], " +
                good_tail));
  CHECK(rejects("{\"name\": \"x\", \"image\": \"x.img\", \"steps\": 1, "
                "\"pwm\": [], \"full_scale\": [[1], null], \"reference\": "
                "[{\"columns\": []}, null]}"));
  CHECK(rejects("{\"name\": \"x\", "));
  CHECK(rejects(""));
  std::system(("rm -rf " + folder).c_str());
}

TEST(pwm_counts) {
  PwmLeg leg;
  leg.leg = 2;
  leg.period = 2000;
  leg.dead_time = 48;
  leg.duty = 0.25;
  PwmController pwm({leg});
  LegCount counts[kLegs];
  int64_t up = 0, lo = 0, off = 0;
  for (int64_t k = 0; k < 20; k++) {
    pwm.window(k, counts);
    CHECK_EQ(counts[2].n_up + counts[2].n_lo + counts[2].n_off, 125);
    CHECK_EQ(counts[0].n_off, 125);
    up += counts[2].n_up;
    lo += counts[2].n_lo;
    off += counts[2].n_off;
  }
  // a 2 us carrier, 63 samples on per period, two 6-sample dead times
  CHECK_EQ(up, 10 * (63 - 6));
  CHECK_EQ(off, 10 * 12);
  CHECK_EQ(lo, 2500 - up - off);
  CHECK_EQ(pwm.gates(0) >> 4 & 3, 1u);
  uint32_t centre = pwm.gates(125) >> 4 & 3;
  CHECK_EQ(centre, 2u);
  CHECK_EQ(pwm.gates(10) >> 4 & 3, 1u);

  leg.sine = true;
  leg.amplitude = 0.5;
  leg.frequency = 50;
  leg.offset = 0.5;
  CHECK(std::fabs(pwm.duty(leg, 5e6) - 1.0) < 1e-12);
}

TEST(buck_against_reference) {
  Accuracy accuracy = run_buck(kKeepState | kFeedback, 20000);
  CHECK(accuracy.pass());
  CHECK_EQ(accuracy.rows_compared(), 2);
  CHECK(accuracy.row[0][1].worst < 1e-5);
  CHECK_EQ(accuracy.topology_mismatch[0], 0);
  CHECK_EQ(accuracy.solver_faults(), 0u);
}
