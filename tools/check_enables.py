#!/usr/bin/env python3
"""Check that no wide enable of a unit is formed from its input ports.

Reads a netlist that yosys wrote after synth_ecp5 and finds every net that
drives the clock enable of at least --min-fanout flip-flops. The logic in
front of such a net is followed back to its flip-flops, block RAM outputs,
constants and input ports. An enable whose logic reaches an input port of
the unit is formed in the same cycle from a signal of another unit, such as
a stream's valid or ready, and fails the check: it must come from the
unit's own flip-flops. The report lists every wide enable, the logic levels
in front of it and what it starts from.
"""
import argparse
import collections
import json
import sys

FLIP_FLOPS = {"TRELLIS_FF"}
# cells whose outputs start a path, like a flip-flop
PATH_STARTS = {"DP16KD", "PDPW16KD", "MULT18X18D", "ALU54B", "TRELLIS_RAMW", "TRELLIS_DPR16X4"}
# combinational cells that the trace passes through
LOGIC = {"LUT4", "PFUMX", "L6MUX21", "CCU2C"}


def load(path, top):
    with open(path) as handle:
        design = json.load(handle)
    if top not in design.get("modules", {}):
        raise SystemExit("check_enables: module %s is not in %s" % (top, path))
    return design["modules"][top]


def net_names(module):
    names = {}
    for name, net in module["netnames"].items():
        hidden = net.get("hide_name", 0)
        for bit in net["bits"]:
            if isinstance(bit, int):
                best = names.get(bit)
                if best is None or (best[0], len(best[1])) > (hidden, len(name)):
                    names[bit] = (hidden, name)
    return {bit: name for bit, (_, name) in names.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--min-fanout", type=int, default=16,
                        help="flip-flops an enable must drive to count as wide")
    parser.add_argument("--clock", action="append", default=["clk"],
                        help="input port that is a clock, not traced (repeatable)")
    args = parser.parse_args()

    module = load(args.netlist, args.top)
    names = net_names(module)

    ports = {}
    for name, port in module["ports"].items():
        if port["direction"] == "input" and name not in args.clock:
            for index, bit in enumerate(port["bits"]):
                if isinstance(bit, int):
                    ports[bit] = "%s[%d]" % (name, index) if len(port["bits"]) > 1 else name

    driver = {}
    fanout = collections.Counter()
    flip_flops = 0
    unknown = set()
    for name, cell in module["cells"].items():
        kind = cell["type"]
        directions = cell.get("port_directions", {})
        for pin, bits in cell["connections"].items():
            if directions.get(pin) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        driver[bit] = (kind, name, cell)
        if kind in FLIP_FLOPS:
            flip_flops += 1
            for bit in cell["connections"].get("CE", []):
                if isinstance(bit, int):
                    fanout[bit] += 1
        elif kind not in LOGIC and kind not in PATH_STARTS:
            unknown.add(kind)

    if flip_flops == 0:
        print("FAIL %s has no TRELLIS_FF cells: not a netlist after synth_ecp5" % args.top)
        return 1
    if unknown:
        print("FAIL cell types this check does not know: %s" % ", ".join(sorted(unknown)))
        return 1

    def trace(bit):
        """Logic levels in front of a net and the start points of its cone."""
        starts, depth = set(), {}

        def visit(b):
            if b in depth:
                return depth[b]
            depth[b] = 0
            if not isinstance(b, int):
                return 0
            if b in ports:
                starts.add("port " + ports[b])
                return 0
            if b not in driver:
                starts.add("undriven " + names.get(b, str(b)))
                return 0
            kind, name, cell = driver[b]
            if kind in FLIP_FLOPS or kind in PATH_STARTS:
                starts.add(kind)
                return 0
            level = 0
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                if directions.get(pin) == "input":
                    for source in bits:
                        level = max(level, visit(source))
            depth[b] = level + (1 if kind in ("LUT4", "CCU2C") else 0)
            return depth[b]

        return visit(bit), starts

    failures = 0
    wide = sorted(((count, bit) for bit, count in fanout.items() if count >= args.min_fanout), reverse=True)
    print("%d enables drive %d or more flip-flops" % (len(wide), args.min_fanout))
    print("%-7s %-6s %-5s %s" % ("FFs", "levels", "result", "net, started from"))
    for count, bit in wide:
        levels, starts = trace(bit)
        from_ports = sorted(s for s in starts if s.startswith(("port ", "undriven ")))
        result = "FAIL" if from_ports else "ok"
        failures += bool(from_ports)
        kinds = collections.Counter(s.split(" ")[0] for s in starts)
        started = ", ".join(from_ports) if from_ports else ", ".join(
            "%s x%d" % (k, n) if n > 1 else k for k, n in sorted(kinds.items()))
        print("%-7d %-6d %-5s %s <- %s" % (count, levels, result, names.get(bit, str(bit)), started))

    if failures:
        print("FAIL %d wide enables are formed from input ports of %s" % (failures, args.top))
        return 1
    print("PASS no enable of %d or more flip-flops in %s is formed from an input port"
          % (args.min_fanout, args.top))
    return 0


if __name__ == "__main__":
    sys.exit(main())
