#!/usr/bin/env python3
"""Worst routed figure of every crossing entry over the seeds of one run, from their timing reports."""

import argparse
import json
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from timing_report import table  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

CLOCK_COLUMNS = ["Clock", "Target MHz", "Constraint MHz", "Achieved MHz", "Margin", "Result"]
CROSSING_TITLE = "Cross-domain paths, each against its own entry"
CROSSING_COLUMNS = ["Crossing", "From", "To", "Paths", "Worst ns", "Bound ns", "Margin ns", "Result"]
ENDPOINTS = re.compile(r"^  (\d+) endpoints, \d+ with more than one launch clock, (\d+) unmatched$")
VERDICT = re.compile(r"^timing_report: (PASS|FAIL, \d+ problems)$")

# Slice flops have no setup at DI or M in the speed 7 data, and nextpnr gives
# every I/O register 0.1 ns, so only the enable arrivals get a setup added.
IO_SETUP = 0.1


class Failure(Exception):
    pass


def number(text, where):
    if text == "-":
        return None
    try:
        return float(text)
    except ValueError:
        raise Failure("%s: cannot parse '%s' as a figure" % (where, text))


def read_table(lines, start, columns, where):
    """Rows of the fixed-width table whose header is lines[start], cut at the gaps of its rule line."""
    rule = lines[start + 1] if start + 1 < len(lines) else ""
    if not re.fullmatch(r"-+(  -+)*", rule):
        raise Failure("%s: no rule line under the header at line %d" % (where, start + 1))
    starts = [match.start() for match in re.finditer(r"-+", rule)]
    header = [lines[start][left:right].strip() for left, right in zip(starts, starts[1:] + [None])]
    if header != columns:
        raise Failure("%s: unexpected columns %s at line %d" % (where, header, start + 1))

    rows = []
    for index in range(start + 2, len(lines)):
        line = lines[index]
        if not line or line.startswith("  "):
            return rows, index
        if any(line[left - 2:left] != "  " for left in starts[1:] if left < len(line)) or len(line) <= starts[-1]:
            raise Failure("%s: cannot parse line %d: %s" % (where, index + 1, line))
        rows.append([line[left:right].strip() for left, right in zip(starts, starts[1:] + [None])])
    return rows, len(lines)


def read_seed(folder):
    """Achieved MHz of each clock, the crossing rows, the endpoint counts and the verdict of one seed."""
    path = os.path.join(folder, "timing.txt")
    if not os.path.isdir(folder):
        raise Failure("no seed folder %s" % folder)
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Failure("cannot read %s: %s" % (path, error))

    if not lines or lines[0] != "Clocks":
        raise Failure("%s: no clock table at its first line" % path)
    rows, _ = read_table(lines, 2, CLOCK_COLUMNS, path)
    clocks = {}
    for row in rows:
        clocks[row[0]] = row[3] if row[3] == "no paths" else "%.2f" % number(row[3], path)

    title = next((index for index, line in enumerate(lines) if line.startswith(CROSSING_TITLE)), None)
    if title is None:
        raise Failure("%s: no table '%s'" % (path, CROSSING_TITLE))
    rows, end = read_table(lines, title + 2, CROSSING_COLUMNS, path)
    crossings = {}
    for row in rows:
        name, source, sink, paths, worst, bound = row[:6]
        if not paths.isdigit():
            raise Failure("%s: cannot parse the path count of '%s': %s" % (path, name, paths))
        crossings[name] = (source, sink, number(worst, path), number(bound, path))

    counted = ENDPOINTS.match(lines[end]) if end < len(lines) else None
    if counted is None:
        raise Failure("%s: the crossing table ends without its endpoint count at line %d, "
                      "so the report is cut short" % (path, end + 1))
    verdict = next((VERDICT.match(line).group(1) for line in reversed(lines) if VERDICT.match(line)), None)
    if verdict is None:
        raise Failure("%s: no timing_report verdict" % path)
    return clocks, crossings, (int(counted.group(1)), int(counted.group(2))), verdict


def figure_text(figure):
    return "-" if figure is None else "%.2f" % figure


def listed_names(path):
    try:
        with open(path, "rb") as handle:
            listing = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Failure("cannot read crossing list %s: %s" % (path, error))
    return [entry["name"] for entry in listing.get("crossing", []) + listing.get("pad", [])]


def pin_arrivals(folder):
    """Pad-to-flop range of the gate pins and worst arrival plus setup at the SDRAM data enables."""
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as handle:
            nets = json.load(handle)["detailed_net_timings"]
        gate = [sink["delay"][1] for net in nets if net["event"] == "<async>" for sink in net["endpoints"]
                if sink["cell"].startswith("u_sampler.gate_pin")]
        enable = [sink["delay"][1] + IO_SETUP for net in nets for sink in net["endpoints"]
                  if sink["port"] == "TSDATA0"]
    except (OSError, ValueError, KeyError, TypeError, IndexError) as error:
        raise Failure("cannot read the detailed timing of %s: %s %s" % (path, type(error).__name__, error))
    if not gate or not enable:
        raise Failure("%s has no arrival at a gate pin flop or at a data enable register" % path)
    return min(gate), max(gate), max(enable)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("seeds", nargs="+", help="seed folders, each with the timing.txt of tools/timing_report.py")
    parser.add_argument("--names", help="run names of the seeds, comma-separated (default: folder names)")
    parser.add_argument("--crossings", default=os.path.join(ROOT, "flow", "crossings.toml"),
                        help="crossing list whose every entry must be in every report")
    parser.add_argument("--pins", action="store_true",
                        help="also the gate pin and SDRAM data enable arrivals, from each report.json")
    args = parser.parse_args()

    names = args.names.split(",") if args.names else [os.path.basename(os.path.normpath(seed)) for seed in args.seeds]
    if len(names) != len(args.seeds):
        raise Failure("%d names for %d seed folders" % (len(names), len(args.seeds)))
    seeds = [read_seed(folder) for folder in args.seeds]
    listed = listed_names(args.crossings)
    for name, (_, crossings, _, _) in zip(names, seeds):
        missing = [entry for entry in listed if entry not in crossings]
        extra = [entry for entry in crossings if entry not in listed]
        if missing or extra:
            raise Failure("%s does not match the crossing list: missing %s, not listed %s" % (name, missing, extra))

    # Clocks
    rows = [[clock] + [seed[0].get(clock, "-") for seed in seeds] for clock in seeds[0][0]]
    print("Clocks, achieved MHz\n")
    print(table(["Clock"] + names, rows))

    # Crossings
    over = []
    rows = []
    for entry in listed:
        source, sink, _, bound = seeds[0][1][entry]
        figures = [seed[1][entry][2] for seed in seeds]
        worst = max((figure for figure in figures if figure is not None), default=None)
        runs = ", ".join(name for name, figure in zip(names, figures) if worst is not None and figure == worst)
        margin = "-"
        if bound is not None and worst is not None:
            margin = "%+.2f" % (bound - worst)
            if worst > bound:
                over.append("%s takes %.2f ns on %s, above its %.2f ns" % (entry, worst, runs, bound))
        rows.append([entry, source, sink] + [figure_text(figure) for figure in figures + [worst]]
                    + [runs or "-", figure_text(bound), margin])
    print("\nCrossings, arrival plus setup (ns), worst over the seeds\n")
    print(table(["Crossing", "From", "To"] + names + ["Worst", "Run", "Bound", "Margin"], rows))
    print()
    for name, (_, _, counts, verdict) in zip(names, seeds):
        print("%s: %d endpoints, %d unmatched, timing_report %s" % (name, counts[0], counts[1], verdict))

    # Pin registers
    if args.pins:
        rows = []
        for name, folder in zip(names, args.seeds):
            low, high, enable = pin_arrivals(folder)
            rows.append([name, "%.2f to %.2f" % (low, high), "%.2f" % (high - low), "%.2f" % enable])
        print("\nPin registers, routed ns\n")
        print(table(["Run", "Gate pad to gate_pin", "Spread", "Worst clk_mem to TSDATA0 with setup"], rows))

    if over:
        for line in over:
            print("routed_figures: %s" % line, file=sys.stderr)
        print("routed_figures: FAIL, %d crossings above their bound" % len(over))
        return 1
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as error:
        print("routed_figures: FAIL, %s" % error, file=sys.stderr)
        sys.exit(1)
