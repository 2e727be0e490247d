// Named checks with pass and fail counts and a result line each
#pragma once

#include <cstdio>
#include <deque>
#include <string>
#include <vector>

namespace tb {

class Check {
 public:
  explicit Check(std::string name) : name_(std::move(name)) {}

  void expect(bool ok, const std::string& message) {
    if (ok) {
      passed_++;
    } else {
      failed_++;
      if (messages_.size() < 8) messages_.push_back(message);
    }
  }
  void fail(const std::string& message) { expect(false, message); }
  void summary(const std::string& text) { summary_ = text; }

  const std::string& name() const { return name_; }
  long passed() const { return passed_; }
  long failed() const { return failed_; }
  // A check that never evaluated anything could not run, so it fails.
  bool ok() const { return failed_ == 0 && passed_ > 0; }

  void print(FILE* out) const {
    std::fprintf(out, "%s %s: ", ok() ? "PASS" : "FAIL", name_.c_str());
    if (passed_ + failed_ == 0)
      std::fprintf(out, "did not run");
    else
      std::fprintf(out, "%ld of %ld held", passed_, passed_ + failed_);
    if (!summary_.empty()) std::fprintf(out, ", %s", summary_.c_str());
    std::fprintf(out, "\n");
    for (const std::string& message : messages_) std::fprintf(out, "    %s\n", message.c_str());
    if (failed_ > long(messages_.size()))
      std::fprintf(out, "    ... %ld more\n", failed_ - long(messages_.size()));
  }

 private:
  std::string name_;
  long passed_ = 0;
  long failed_ = 0;
  std::string summary_;
  std::vector<std::string> messages_;
};

class Checks {
 public:
  Check& get(const std::string& name) {
    for (Check& check : checks_)
      if (check.name() == name) return check;
    checks_.emplace_back(name);
    return checks_.back();
  }
  const std::deque<Check>& all() const { return checks_; }

 private:
  std::deque<Check> checks_;
};

}  // namespace tb
