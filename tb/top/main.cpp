// Top-level testbench driver: runs scenarios, each in its own process
#include <map>
#include <set>
#include <fstream>
#include <poll.h>
#include <signal.h>
#include <sys/wait.h>
#include <unistd.h>

#include <chrono>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <string>
#include <vector>

#include "bench.hpp"
#include "checks.hpp"
#include "scenarios.hpp"

using namespace tb;

namespace {

int usage() {
  std::fprintf(stderr,
               "usage: tb_top [--scenario NAME]... [--cases DIR] [--scale N] [--jobs N]\n"
               "              [--timeout SECONDS] [--lag CYCLES] [--case NAME] [--verbose] [--list]\n");
  return 2;
}

// child side: one scenario, result lines on stdout
int run_one(const Scenario& scenario, const Options& options) {
  Checks checks;
  auto started = std::chrono::steady_clock::now();
  {
    Bench bench(options, checks, scenario.name);
    scenario.run(bench, options);
    bench.finish();
    double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - started).count();
    std::printf("# %s: %.3f ms simulated in %.1f s\n", scenario.name.c_str(), bench.now() / 1e9, seconds);
  }
  int failed = 0;
  for (const Check& check : checks.all()) {
    check.print(stdout);
    if (!check.ok()) failed++;
  }
  std::fflush(stdout);
  return failed ? 1 : 0;
}

struct Child {
  const Scenario* scenario = nullptr;
  pid_t pid = -1;
  int pipe = -1;
  std::string output;
  std::chrono::steady_clock::time_point started;
  int status = 0;
  bool done = false;
  bool timed_out = false;
};

}  // namespace

int main(int argc, char** argv) {
  Options options;
  std::vector<std::string> names;
  int jobs = 1;
  int timeout = 1200;
  for (int i = 1; i < argc; i++) {
    std::string option = argv[i];
    auto value = [&]() -> std::string { return i + 1 < argc ? argv[++i] : ""; };
    if (option == "--scenario")
      names.push_back(value());
    else if (option == "--cases")
      options.cases = value();
    else if (option == "--scale")
      options.scale = std::atoi(value().c_str());
    else if (option == "--jobs")
      jobs = std::atoi(value().c_str());
    else if (option == "--timeout")
      timeout = std::atoi(value().c_str());
    else if (option == "--lag")
      options.lag = std::atoi(value().c_str());
    else if (option == "--case")
      options.pipe_case = value();
    else if (option == "--verbose")
      options.verbose = true;
    else if (option == "--list") {
      for (const Scenario& scenario : scenarios()) std::printf("%s\n", scenario.name.c_str());
      return 0;
    } else if (option.rfind("+verilator", 0) == 0)
      continue;
    else
      return usage();
  }
  if (options.scale < 1 || jobs < 1 || timeout < 1) return usage();

  std::vector<const Scenario*> selected;
  std::vector<std::string> unknown;
  if (names.empty())
    for (const Scenario& scenario : scenarios())
      if ((!scenario.long_only || options.scale > 1) && !scenario.named_only) selected.push_back(&scenario);
  for (const std::string& name : names) {
    const Scenario* found = nullptr;
    for (const Scenario& scenario : scenarios())
      if (scenario.name == name) found = &scenario;
    if (found)
      selected.push_back(found);
    else
      unknown.push_back(name);
  }

  // A scenario that talks over standard input and output runs alone in this
  // process, with every print moved to standard error.
  if (selected.size() == 1 && selected[0]->pipe && unknown.empty()) {
    std::fflush(stdout);
    options.pipe_output = ::dup(1);
    ::dup2(2, 1);
    return run_one(*selected[0], options);
  }

  // fork one child per scenario, at most jobs at a time
  std::vector<Child> children(selected.size());
  size_t next = 0, running = 0, finished = 0;
  while (finished < children.size()) {
    while (running < size_t(jobs) && next < children.size()) {
      Child& child = children[next];
      child.scenario = selected[next];
      int fds[2];
      if (::pipe(fds) != 0) {
        std::perror("pipe");
        return 1;
      }
      std::fflush(stdout);
      pid_t pid = fork();
      if (pid == 0) {
        ::close(fds[0]);
        ::dup2(fds[1], 1);
        ::dup2(fds[1], 2);
        ::close(fds[1]);
        std::_Exit(run_one(*child.scenario, options));
      }
      ::close(fds[1]);
      child.pid = pid;
      child.pipe = fds[0];
      child.started = std::chrono::steady_clock::now();
      next++;
      running++;
    }

    std::vector<pollfd> polls;
    std::vector<Child*> owners;
    for (Child& child : children)
      if (child.pipe >= 0) {
        polls.push_back({child.pipe, POLLIN, 0});
        owners.push_back(&child);
      }
    ::poll(polls.data(), polls.size(), 1000);
    for (size_t i = 0; i < polls.size(); i++) {
      Child& child = *owners[i];
      if (polls[i].revents & (POLLIN | POLLHUP)) {
        char buffer[4096];
        ssize_t size = ::read(child.pipe, buffer, sizeof buffer);
        if (size > 0) {
          child.output.append(buffer, size_t(size));
          continue;
        }
        ::close(child.pipe);
        child.pipe = -1;
        ::waitpid(child.pid, &child.status, 0);
        child.done = true;
        running--;
        finished++;
      } else if (std::chrono::steady_clock::now() - child.started > std::chrono::seconds(timeout) &&
                 !child.timed_out) {
        child.timed_out = true;
        ::kill(child.pid, SIGKILL);
      }
    }
  }

  // Checks that cannot pass yet are listed with their reason. A listed check
  // that fails is reported as a miss; one that passes must leave the list.
  std::map<std::string, std::string> listed;
  {
    std::ifstream list(options.cases + "/tb_listed_misses.txt");
    if (!list) {
      std::printf("FAIL listed_misses: cannot read %s/tb_listed_misses.txt\n", options.cases.c_str());
      return 1;
    }
    std::string text;
    while (std::getline(list, text)) {
      if (text.empty() || text[0] == '#') continue;
      size_t space = text.find(' ');
      listed[text.substr(0, space)] = space == std::string::npos ? "" : text.substr(space + 1);
    }
  }
  std::set<std::string> missed;

  // results in scenario order
  int passed = 0, failed = 0;
  for (const Child& child : children) {
    size_t position = 0;
    while (position < child.output.size()) {
      size_t end = child.output.find('\n', position);
      if (end == std::string::npos) end = child.output.size();
      std::string line = child.output.substr(position, end - position);
      position = end + 1;
      if (line.rfind("FAIL ", 0) == 0) {
        std::string name = line.substr(5, line.find(':') - 5);
        if (listed.count(name)) {
          missed.insert(name);
          std::printf("MISS %s (listed: %s)\n", line.substr(5).c_str(), listed[name].c_str());
          continue;
        }
        failed++;
      }
      if (line.rfind("PASS ", 0) == 0) passed++;
      std::printf("%s\n", line.c_str());
    }
    bool clean_exit = WIFEXITED(child.status) && WEXITSTATUS(child.status) <= 1;
    if (child.timed_out || !clean_exit) {
      std::printf("FAIL %s: %s\n", child.scenario->name.c_str(),
                  child.timed_out ? "timed out" : "crashed before reporting");
      failed++;
    }
  }
  for (const std::string& name : unknown) {
    std::printf("FAIL %s: no such scenario\n", name.c_str());
    failed++;
  }
  std::set<std::string> ran;
  for (const Child& child : children) ran.insert(child.scenario->name);
  for (const auto& [name, reason] : listed) {
    if (missed.count(name) || !ran.count(name.substr(0, name.find('.')))) continue;
    std::printf("FAIL %s: listed as a miss (%s) but did not fail\n", name.c_str(), reason.c_str());
    failed++;
  }
  std::printf("%zu listed misses\n", missed.size());
  std::printf("%d passed, %d failed\n", passed, failed);
  return failed ? 1 : 0;
}
