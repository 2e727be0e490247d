#!/usr/bin/env python3
"""Check that every asynchronous set or reset input of a synthesized ECP5
netlist is driven by a flip-flop, a top-level input or a constant, or through
a combinational cone that an argued entry of the list allows."""

import argparse
import sys
import tomllib
from collections import defaultdict

from cdc_check import Failure, Netlist, glob_pattern


def param(cell, name, default):
    return str(cell["parameters"].get(name, default)).strip()


# Asynchronous set/reset pins of each cell type, decided from its parameters.
# The defaults are those of the yosys cell library. The generic DDR cells have
# no mode setting, and nextpnr leaves their I/O logic at SRMODE ASYNC, which is
# the Trellis default for the PIC tiles.
ASYNC_PINS = {
    "TRELLIS_FF": lambda cell: ["LSR"] if param(cell, "SRMODE", "LSR_OVER_CE") == "ASYNC" else [],
    "DP16KD": lambda cell: ["RSTA", "RSTB"] if param(cell, "RESETMODE", "SYNC") == "ASYNC" else [],
    "PDPW16KD": lambda cell: ["RST"] if param(cell, "RESETMODE", "SYNC") == "ASYNC" else [],
    "MULT18X18D": lambda cell: (["RST0", "RST1", "RST2", "RST3"]
                                if param(cell, "RESETMODE", "SYNC") == "ASYNC" else []),
    "IDDRX1F": lambda cell: ["RST"],
    "ODDRX1F": lambda cell: ["RST"],
    "EHXPLLL": lambda cell: ["RST"] if param(cell, "PLLRST_ENA", "DISABLED") == "ENABLED" else [],
}

# inputs through which a cone is followed
COMBINATIONAL = {
    "LUT4": ("A", "B", "C", "D"),
    "CCU2C": ("A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1", "CIN"),
    "PFUMX": ("ALUT", "BLUT", "C0"),
    "L6MUX21": ("D0", "D1", "SD"),
    "DCCA": ("CLKI", "CE"),
    "$_TBUF_": ("A", "E"),
}

# cells with no asynchronous set or reset
PLAIN = {"TRELLIS_DPR16X4", "TRELLIS_IO", "BB", "$scopeinfo"}

# register outputs, which pass as the driver of an asynchronous input
REGISTER_OUTPUTS = {"TRELLIS_FF": ("Q",), "IDDRX1F": ("Q0", "Q1")}


def lut_inputs(cell):
    """LUT4 inputs on which the truth table depends."""
    init = cell["parameters"].get("INIT", "")
    if not isinstance(init, str) or len(init) != 16 or set(init) - {"0", "1"}:
        return COMBINATIONAL["LUT4"]
    table = [int(bit) for bit in reversed(init)]
    used = []
    for index, pin in enumerate(COMBINATIONAL["LUT4"]):
        mask = 1 << index
        if any(table[row] != table[row | mask] for row in range(16) if not row & mask):
            used.append(pin)
    return used


# ---------------------------------------------------------------------------
# list of argued cones

class Entry:
    def __init__(self, table, index):
        def need(key):
            if key not in table or table[key] in ("", []):
                raise Failure("entry %d (%s) has no '%s'" % (index, table.get("name", "?"), key))
            return table[key]

        unknown = set(table) - {"name", "driven", "leaves", "argument"}
        if unknown:
            raise Failure("entry %d has unknown keys %s" % (index, ", ".join(sorted(unknown))))
        self.name = need("name")
        need("argument")
        driven = need("driven")
        leaves = need("leaves")
        self.driven_text = [driven] if isinstance(driven, str) else list(driven)
        self.leaf_text = [leaves] if isinstance(leaves, str) else list(leaves)
        self.driven = [glob_pattern(text) for text in self.driven_text]
        self.leaves = [glob_pattern(text) for text in self.leaf_text]
        self.used_driven = set()
        self.inputs = 0
        self.cones = set()

    def driven_matches(self, names):
        return [index for index, pattern in enumerate(self.driven)
                if any(pattern.match(name) for name in names)]

    def leaf_problems(self, leaves):
        """Leaves that the entry does not allow, and its patterns that no leaf matches."""
        extra = [leaf.label for leaf in leaves
                 if not any(pattern.match(name) for pattern in self.leaves for name in leaf.names)]
        missing = [text for text, pattern in zip(self.leaf_text, self.leaves)
                   if not any(pattern.match(name) for leaf in leaves for name in leaf.names)]
        return extra, missing


def load_list(path):
    try:
        with open(path, "rb") as handle:
            table = tomllib.load(handle)
    except OSError as error:
        raise Failure("cannot read list %s: %s" % (path, error))
    except tomllib.TOMLDecodeError as error:
        raise Failure("list %s does not parse: %s" % (path, error))
    unknown = set(table) - {"cone"}
    if unknown:
        raise Failure("list %s has unknown tables %s" % (path, ", ".join(sorted(unknown))))
    entries = [Entry(item, index) for index, item in enumerate(table.get("cone", []))]
    names = [entry.name for entry in entries]
    repeated = sorted({name for name in names if names.count(name) > 1})
    if repeated:
        raise Failure("entry names used twice: %s" % ", ".join(repeated))
    return entries


# ---------------------------------------------------------------------------
# netlist

class Leaf:
    def __init__(self, kind, label, names):
        self.kind = kind
        self.label = label
        self.names = names


class Resets:
    def __init__(self, netlist):
        self.netlist = netlist
        self.cells = netlist.cells
        for cell_name, cell in self.cells.items():
            kind = cell["type"]
            if kind not in ASYNC_PINS and kind not in COMBINATIONAL and kind not in PLAIN:
                raise Failure("cell %s has type %s, which this check does not know" % (cell_name, kind))
        self.leaf_cache = {}
        self.cone_cache = {}

    def net_names(self, bit):
        names = self.netlist.bit_names.get(bit, [])
        # a vector's own name stands for all of its bits
        return [name for name in names if not any(other.startswith(name + "[") for other in names)]

    def readable(self, bit, fallback=None):
        names = self.net_names(bit)
        if names:
            return min(names, key=lambda name: (name.count("."), len(name), name))
        if fallback:
            return fallback
        driver = self.netlist.driver.get(bit)
        return "%s.%s" % driver if driver else "net %d" % bit

    def inputs(self):
        """Every asynchronous set/reset input: (cell name, pin, bit)."""
        for cell_name, cell in self.cells.items():
            rule = ASYNC_PINS.get(cell["type"])
            if rule is None:
                continue
            for pin in rule(cell):
                for bit in cell["connections"].get(pin, []):
                    yield cell_name, pin, bit

    def driven_names(self, cell_name):
        cell = self.cells[cell_name]
        names = [cell_name]
        for pin in REGISTER_OUTPUTS.get(cell["type"], ()):
            for bit in cell["connections"].get(pin, []):
                names.extend(self.net_names(bit))
        return names

    def through_buffer(self, bit):
        """Follow global buffers whose enable is tied high, which pass their
        input unchanged."""
        seen = set()
        while isinstance(bit, int) and bit not in seen:
            seen.add(bit)
            driver = self.netlist.driver.get(bit)
            if driver is None or driver[0] == "port":
                break
            cell = self.cells[driver[0]]
            if cell["type"] != "DCCA" or cell["connections"].get("CE") != ["1"]:
                break
            bit = cell["connections"]["CLKI"][0]
        return bit

    def leaf(self, bit):
        """The leaf that drives a bit, or None when its driver is combinational."""
        if bit in self.leaf_cache:
            return self.leaf_cache[bit]
        driver = self.netlist.driver.get(bit)
        if driver is None:
            raise Failure("net %s has no driver" % self.readable(bit))
        cell_name, pin = driver
        if cell_name == "port":
            base = pin.split("[")[0]
            result = Leaf("input port", pin, [pin, base] if base != pin else [pin])
        else:
            cell = self.cells[cell_name]
            kind = cell["type"]
            if kind in ("TRELLIS_IO", "BB") and pin == "O":
                label = self.netlist.port_bit[cell["connections"]["B"][0]][1]
                result = Leaf("input port", label, [label, label.split("[")[0], cell_name])
            elif kind in COMBINATIONAL:
                result = None
            elif pin in REGISTER_OUTPUTS.get(kind, ()):
                # synthesis renames some registers, whose RTL line is then the best name
                lines = self.netlist.source_lines(cell)
                fallback = "%s (%s)" % (cell_name, ", ".join(lines)) if lines else cell_name
                result = Leaf("flip-flop", self.readable(bit, fallback),
                              self.net_names(bit) + lines + [cell_name])
            else:
                label = "%s.%s" % (cell_name, pin)
                result = Leaf("primitive", label, [label] + self.net_names(bit))
        self.leaf_cache[bit] = result
        return result

    def cone(self, bit):
        """Leaves of the combinational cone in front of a bit, by label."""
        if bit in self.cone_cache:
            return self.cone_cache[bit]
        leaves = {}
        seen = set()
        stack = [bit]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            found = self.leaf(current)
            if found is not None:
                leaves[found.label] = found
                continue
            cell = self.cells[self.netlist.driver[current][0]]
            pins = lut_inputs(cell) if cell["type"] == "LUT4" else COMBINATIONAL[cell["type"]]
            for pin in pins:
                stack.extend(source for source in cell["connections"].get(pin, []) if isinstance(source, int))
        result = [leaves[label] for label in sorted(leaves)]
        self.cone_cache[bit] = result
        return result


# ---------------------------------------------------------------------------

def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="yosys JSON netlist after synth_ecp5")
    parser.add_argument("--list", required=True, help="argued cones (TOML)")
    parser.add_argument("--top", default="lunette_top")
    args = parser.parse_args()

    entries = load_list(args.list)
    netlist = Netlist(args.netlist, args.top, [])
    resets = Resets(netlist)

    counts = defaultdict(int)
    uncovered = defaultdict(list)
    failures = []
    for cell_name, pin, bit in resets.inputs():
        counts["inputs"] += 1
        source = resets.through_buffer(bit)
        buffered = " through a global buffer" if source != bit else ""
        if source in ("0", "1"):
            counts["constant" + buffered] += 1
            continue
        if not isinstance(source, int):
            failures.append("%s.%s is left undefined ('%s')" % (cell_name, pin, source))
            continue
        direct = resets.leaf(source)
        if direct is not None and direct.kind in ("flip-flop", "input port"):
            counts[direct.kind + buffered] += 1
            continue

        leaves = resets.cone(source)
        if not leaves:
            counts["constant" + buffered] += 1
            continue

        counts["through logic"] += 1
        names = resets.driven_names(cell_name)
        closest = None
        for entry in entries:
            matched = entry.driven_matches(names)
            if not matched:
                continue
            extra, missing = entry.leaf_problems(leaves)
            if extra or missing:
                if closest is None or len(extra) + len(missing) < closest[0]:
                    closest = (len(extra) + len(missing), entry.name, extra, missing)
                continue
            entry.used_driven.update(matched)
            entry.inputs += 1
            entry.cones.add(source)
            break
        else:
            uncovered[source].append((cell_name, pin, leaves, closest))

    # summary
    print("Asynchronous set/reset inputs\n")
    kinds = sorted(kind for kind in counts if kind not in ("inputs", "through logic"))
    rows = [[kind, counts[kind]] for kind in kinds + ["through logic"]]
    print(table(["Driver", "Inputs"], rows + [["all", counts["inputs"]]]))
    print("\nArgued cones\n")
    print(table(["Entry", "Cones", "Inputs"], [[entry.name, len(entry.cones), entry.inputs] for entry in entries]))

    # failures
    for source, found in sorted(uncovered.items(), key=lambda item: resets.readable(item[0])):
        cell_name, pin, leaves, closest = found[0]
        more = " and %d more" % (len(found) - 1) if len(found) > 1 else ""
        failures.append("%s.%s%s: %s is driven through logic from %s" % (
            cell_name, pin, more, resets.readable(source), ", ".join(leaf.label for leaf in leaves)))
        if closest is None:
            failures.append("  no entry names these registers")
            continue
        _, name, extra, missing = closest
        if extra:
            failures.append("  entry '%s' does not allow %s" % (name, ", ".join(extra)))
        if missing:
            failures.append("  entry '%s' expects a leaf %s" % (name, ", ".join(missing)))
    for entry in entries:
        if not entry.inputs:
            failures.append("entry '%s' covers nothing in the netlist" % entry.name)
            continue
        for index, text in enumerate(entry.driven_text):
            if index not in entry.used_driven:
                failures.append("entry '%s': driven pattern '%s' covers nothing" % (entry.name, text))

    print()
    print("check_async_resets: %d asynchronous inputs, %d through logic, %d uncovered"
          % (counts["inputs"], counts["through logic"], sum(len(found) for found in uncovered.values())))
    for failure in failures:
        print("check_async_resets: %s" % failure, file=sys.stderr)
    if failures:
        print("check_async_resets: FAIL, %d problems" % sum(not line.startswith(" ") for line in failures))
        return 1
    print("check_async_resets: PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as error:
        print("check_async_resets: FAIL, %s" % error, file=sys.stderr)
        sys.exit(1)
