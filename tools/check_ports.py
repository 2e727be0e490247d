#!/usr/bin/env python3
"""Check the LPF against the ports of the top module and the pin and bank plan."""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pinout  # noqa: E402

LOCATE = re.compile(r'^LOCATE\s+COMP\s+"?([^"\s]+)"?\s+SITE\s+"?([A-Z]+[0-9]+)"?\s*;$')
IOBUF = re.compile(r'^IOBUF\s+PORT\s+"?([^"\s]+)"?((?:\s+[A-Z_0-9]+=[A-Za-z0-9_.]+)+)\s*;$')
FREQUENCY = re.compile(r'^FREQUENCY\s+PORT\s+"?([^"\s]+)"?\s+([0-9]+(?:\.[0-9]+)?)\s+MHZ\s*;$',
                       re.IGNORECASE)
SYSCONFIG = re.compile(r'^SYSCONFIG((?:\s+[A-Z_]+=[A-Za-z0-9_.]+)+)\s*;$')
BLOCK = re.compile(r'^BLOCK\s+(ASYNCPATHS|RESETPATHS)\s*;$')

SETTING_VALUES = {
    "DRIVE": ("4", "8", "12", "16"),
    "SLEWRATE": ("FAST", "SLOW"),
    "PULLMODE": ("UP", "DOWN", "NONE"),
    "HYSTERESIS": ("ON", "OFF"),
    "OPENDRAIN": ("ON", "OFF"),
}


class Failure(Exception):
    pass


def read_ports(path, top):
    with open(path) as handle:
        netlist = json.load(handle)
    modules = netlist.get("modules", {})
    if top not in modules:
        raise Failure("%s: no module %s" % (path, top))
    ports = {}
    for name, port in modules[top].get("ports", {}).items():
        width = len(port["bits"])
        offset = port.get("offset", 0)
        if width == 1:
            bits = [name]
        elif port.get("upto", 0):
            bits = ["%s[%d]" % (name, offset + width - 1 - index) for index in range(width)]
        else:
            bits = ["%s[%d]" % (name, offset + index) for index in range(width)]
        ports[name] = (port["direction"], bits)
    if not ports:
        raise Failure("%s: module %s has no ports" % (path, top))
    return ports


def read_lpf(path):
    statements = []
    errors = []
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.split("#", 1)[0].split("//", 1)[0].strip()
            if not line:
                continue
            where = "%s:%d" % (path, number)
            match = LOCATE.match(line)
            if match:
                statements.append(("locate", where, match.group(1), match.group(2)))
                continue
            match = IOBUF.match(line)
            if match:
                settings = [pair.split("=", 1) for pair in match.group(2).split()]
                statements.append(("iobuf", where, match.group(1), settings))
                continue
            match = FREQUENCY.match(line)
            if match:
                statements.append(("frequency", where, match.group(1), float(match.group(2))))
                continue
            if SYSCONFIG.match(line) or BLOCK.match(line):
                continue
            errors.append("%s: cannot parse '%s'" % (where, line))
    return statements, errors


def check(ports, statements, balls):
    errors = []
    bit_direction = {}
    for name, (direction, bits) in ports.items():
        for bit in bits:
            bit_direction[bit] = direction

    # Ports against the plan
    planned = {}
    for group in pinout.GROUPS:
        for name, width, direction in group["ports"]:
            planned[name] = (group, width, direction)
    for name, (direction, bits) in sorted(ports.items()):
        if name not in planned:
            errors.append("port %s is not in the pin plan" % name)
            continue
        group, width, planned_direction = planned[name]
        if planned_direction == "inout" and direction == "input" and len(bits) == width:
            print("check_ports: note, inout %s has no driver and is an input here" % name)
            continue
        if planned_direction == "inout" and direction == "output":
            # Yosys demotes an inout that is only assigned 'z to an output, and the pin
            # is then driven, so this is an error rather than a note.
            errors.append("inout %s is an output in the netlist, so its pin is driven" % name)
            continue
        if len(bits) != width or direction != planned_direction:
            errors.append("port %s is %s [%d], the plan has %s [%d]"
                          % (name, direction, len(bits), planned_direction, width))
    for name in sorted(set(planned) - set(ports)):
        errors.append("planned port %s is missing from the top module" % name)

    # Locations
    located = {}
    ball_owner = {}
    for kind, where, name, value in statements:
        if kind != "locate":
            continue
        if name not in bit_direction:
            errors.append("%s: LOCATE names %s, which is not a port" % (where, name))
            continue
        if value not in balls:
            errors.append("%s: %s is placed on %s, but the package has no I/O ball %s"
                          % (where, name, value, value))
            continue
        if name in located:
            errors.append("%s: %s has more than one LOCATE" % (where, name))
            continue
        if value in ball_owner:
            errors.append("%s: ball %s is used by %s and %s" % (where, value, ball_owner[value], name))
            continue
        located[name] = value
        ball_owner[value] = name

    # I/O buffers
    io_types = {}
    unknown_types = set()
    iobufs = {}
    for kind, where, name, settings in statements:
        if kind != "iobuf":
            continue
        if name not in bit_direction:
            errors.append("%s: IOBUF names %s, which is not a port" % (where, name))
            continue
        if name in iobufs:
            errors.append("%s: %s has more than one IOBUF" % (where, name))
            continue
        iobufs[name] = settings
        values = dict(settings)
        if len(values) != len(settings):
            errors.append("%s: %s repeats a setting" % (where, name))
        io_type = values.get("IO_TYPE")
        if io_type is None:
            continue
        if io_type not in pinout.VCCIO:
            unknown_types.add(name)
            errors.append("%s: %s has IO_TYPE %s, which this check does not know"
                          % (where, name, io_type))
            continue
        io_types[name] = io_type
        for key, value in settings:
            if key == "IO_TYPE":
                continue
            if key not in SETTING_VALUES:
                errors.append("%s: %s has unknown setting %s" % (where, name, key))
            elif value not in SETTING_VALUES[key]:
                errors.append("%s: %s has %s=%s" % (where, name, key, value))
            elif key in ("DRIVE", "SLEWRATE") and bit_direction[name] == "input":
                errors.append("%s: input %s has %s" % (where, name, key))
            elif key == "DRIVE" and pinout.VCCIO[io_type] != "3.3":
                errors.append("%s: %s sets DRIVE on a %s V pin, which Trellis ignores"
                              % (where, name, pinout.VCCIO[io_type]))

    for bit in sorted(bit_direction):
        if bit not in located:
            errors.append("%s has no LOCATE" % bit)
        if bit not in io_types and bit not in unknown_types:
            errors.append("%s has no IO_TYPE" % bit)

    # One VCCIO per bank
    bank_voltages = {}
    for bit, ball in located.items():
        if bit in io_types:
            voltage = pinout.VCCIO[io_types[bit]]
            bank_voltages.setdefault(balls[ball]["bank"], {}).setdefault(voltage, []).append(bit)
    for bank, voltages in sorted(bank_voltages.items()):
        if len(voltages) > 1:
            detail = ", ".join("%s V (%s)" % (voltage, sorted(bits)[0])
                               for voltage, bits in sorted(voltages.items()))
            errors.append("bank %d mixes VCCIO: %s" % (bank, detail))

    # Groups, sides and pin functions
    for bit, ball in sorted(located.items()):
        name = pinout.base_name(bit)
        if name not in planned:
            continue
        group = planned[name][0]
        info = balls[ball]
        if info["bank"] == pinout.CONFIG_BANK:
            errors.append("%s is on configuration ball %s" % (bit, ball))
        function = group["function"].get(name)
        if function:
            if info["function"] != function:
                errors.append("%s is on %s, the plan needs the %s pin"
                              % (bit, ball, function))
        elif not any(pinout.in_region(info, bank, rows) for bank, rows, _ in group["regions"]):
            errors.append("%s is on %s (bank %d, %s), outside the %s group"
                          % (bit, ball, info["bank"], info["side"], group["name"]))
        if bit in io_types and io_types[bit] != group["io_type"]:
            errors.append("%s is %s, the plan has %s" % (bit, io_types[bit], group["io_type"]))

    # Clock constraints
    frequencies = {}
    for kind, where, name, mhz in statements:
        if kind != "frequency":
            continue
        if name not in bit_direction:
            errors.append("%s: FREQUENCY names %s, which is not a port" % (where, name))
        elif name in frequencies:
            errors.append("%s: %s has more than one FREQUENCY" % (where, name))
        else:
            frequencies[name] = mhz
    for group in pinout.GROUPS:
        for name, mhz in group["clocks"].items():
            if name not in frequencies:
                errors.append("clock port %s has no FREQUENCY" % name)
            elif abs(frequencies[name] - mhz) > 1e-6:
                errors.append("clock port %s is constrained to %g MHz, the plan has %g MHz"
                              % (name, frequencies[name], mhz))
    return errors, len(located)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="yosys JSON netlist")
    parser.add_argument("--lpf", required=True)
    parser.add_argument("--top", default="lunette_top")
    parser.add_argument("--database", default=os.environ.get("TRELLIS_DB", pinout.DEFAULT_DATABASE))
    args = parser.parse_args()

    balls = pinout.load_package(args.database)
    ports = read_ports(args.netlist, args.top)
    statements, errors = read_lpf(args.lpf)
    check_errors, count = check(ports, statements, balls)
    errors += check_errors

    for error in errors:
        print("check_ports: %s" % error, file=sys.stderr)
    if errors:
        print("check_ports: FAIL, %d errors" % len(errors), file=sys.stderr)
        return 1
    print("check_ports: PASS, %d ports, %d port bits placed" % (len(ports), count))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failure, OSError, ValueError, KeyError) as error:
        print("check_ports: FAIL, %s" % error, file=sys.stderr)
        sys.exit(1)
