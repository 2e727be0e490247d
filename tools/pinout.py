#!/usr/bin/env python3
"""Pin and bank plan of lunette_top, written out as the LPF and doc/pinout.rst."""

import argparse
import json
import os
import re
import sys

DEVICE = "LFE5U-85F"
PACKAGE = "CABGA554"
DEFAULT_DATABASE = "/usr/local/share/trellis/database"

# Bonded pins per bank in this package, as the plan counts them
EXPECTED_BANKS = {0: ("top", 32), 1: ("top", 40), 2: ("right", 32), 3: ("right", 48),
                  4: ("bottom", 14), 6: ("left", 48), 7: ("left", 32), 8: ("bottom", 13)}
CONFIG_BANK = 8

# Ball rows P to W are the ones nearest the bottom edge on the left and right sides
LOWER_ROWS = ("P", "R", "T", "U", "V", "W")

# Dual-function pins kept free unless a port asks for the function
AVOIDED_FUNCTION = re.compile(r"VREF|GPLL")

VCCIO = {"LVCMOS33": "3.3", "LVTTL33": "3.3", "LVCMOS25": "2.5", "LVCMOS18": "1.8",
         "LVCMOS15": "1.5", "LVCMOS12": "1.2"}


# Port groups in the order they are placed: left, right, bottom.
# A region is (bank, ball rows or None, walk). A block never straddles two banks.
# Ports with a pin function are placed on that pin and need no region.
GROUPS = [
    {
        "name": "oscillator",
        "label": "oscillator",
        "title": "Oscillator",
        "io_type": "LVCMOS33",
        "ports": [("clk_osc", 1, "input")],
        "function": {"clk_osc": "LLC_GPLL0T_IN"},
        "clocks": {"clk_osc": 25},
        "regions": [],
        "blocks": [],
    },
    {
        "name": "rgmii",
        "label": "RGMII",
        "title": "RGMII and PHY management",
        "io_type": "LVCMOS25",
        "ports": [("rgmii_txc", 1, "output"), ("rgmii_tx_ctl", 1, "output"),
                  ("rgmii_txd", 4, "output"), ("rgmii_rxc", 1, "input"),
                  ("rgmii_rx_ctl", 1, "input"), ("rgmii_rxd", 4, "input"),
                  ("phy_mdc", 1, "output"), ("phy_mdio", 1, "inout"),
                  ("phy_reset_n", 1, "output")],
        "function": {"rgmii_rxc": "PCLKT7_0"},
        "clocks": {"rgmii_rxc": 125},
        "note": "DRIVE stays at its default because Trellis sets it only on 3.3 V pins.",
        # Walk up from the PCLK pins so the receive pins sit next to their clock
        "regions": [(7, None, "up")],
        "blocks": [["rgmii_rx_ctl", "rgmii_rxd"], ["phy_mdc", "phy_mdio", "phy_reset_n"],
                   ["rgmii_tx_ctl", "rgmii_txd", "rgmii_txc"]],
    },
    {
        "name": "sdram",
        "label": "SDRAM",
        "title": "SDRAM",
        "io_type": "LVCMOS33",
        "ports": [("sdram_clk", 1, "output"), ("sdram_cke", 1, "output"),
                  ("sdram_cs_n", 1, "output"), ("sdram_ras_n", 1, "output"),
                  ("sdram_cas_n", 1, "output"), ("sdram_we_n", 1, "output"),
                  ("sdram_ba", 2, "output"), ("sdram_a", 13, "output"),
                  ("sdram_dq", 16, "inout"), ("sdram_dqm", 2, "output")],
        "function": {},
        "clocks": {},
        "regions": [(2, None, "down"), (3, "upper", "down")],
        "blocks": [["sdram_dq[%d]" % (8 * lane + n) for n in range(8)] + ["sdram_dqm[%d]" % lane]
                   for lane in range(2)]
                  + [["sdram_clk", "sdram_cke", "sdram_cs_n", "sdram_ras_n", "sdram_cas_n",
                      "sdram_we_n"], ["sdram_ba", "sdram_a"]],
    },
    {
        "name": "gate",
        "label": "bottom group",
        "title": "Gate inputs",
        "io_type": "LVCMOS33",
        "ports": [("gate_in", 24, "input")],
        "function": {},
        "clocks": {},
        "note": "Pulled down so that an unplugged controller reads every switch off.",
        "regions": [(6, "lower", "up")],
        "blocks": [["gate_in"]],
    },
    {
        "name": "output",
        "label": "bottom group",
        "title": "DAC links, encoder and trip",
        "io_type": "LVCMOS33",
        "ports": [("dac_data", 16, "output"), ("dac_sclk", 4, "output"),
                  ("dac_sync_n", 4, "output"), ("enc_a", 1, "output"),
                  ("enc_b", 1, "output"), ("enc_z", 1, "output"),
                  ("trip_n", 1, "output")],
        "function": {},
        "clocks": {},
        # Along the bottom edge to the corner, then up the right side
        "regions": [(4, None, "along"), (3, "lower", "up")],
        "blocks": [["dac_sclk[%d]" % g, "dac_sync_n[%d]" % g]
                   + ["dac_data[%d]" % (4 * g + n) for n in range(4)] for g in range(4)]
                  + [["enc_a", "enc_b", "enc_z"], ["trip_n"]],
    },
]

# Output drive and slew. Trellis can set DRIVE only on 3.3 V pins, so the 2.5 V outputs
# keep their default drive. Gate inputs pull down so that an unplugged controller reads
# every switch off.
DRIVE = {
    "rgmii_txc": (8, "FAST"), "rgmii_tx_ctl": (8, "FAST"), "rgmii_txd": (8, "FAST"),
    "phy_mdc": (4, "SLOW"), "phy_mdio": (4, "SLOW"), "phy_reset_n": (4, "SLOW"),
    "sdram_*": (8, "FAST"),
    "dac_data": (8, "FAST"), "dac_sclk": (8, "FAST"), "dac_sync_n": (8, "FAST"),
    "enc_a": (8, "SLOW"), "enc_b": (8, "SLOW"), "enc_z": (8, "SLOW"), "trip_n": (8, "SLOW"),
}
PULLMODE = {"gate_in": "DOWN", "phy_mdio": "UP"}


def ball_row(ball):
    return re.match(r"[A-Z]+", ball).group(0)


def side_of(row, col, max_row, max_col):
    if row == 0:
        return "top"
    if row == max_row:
        return "bottom"
    if col == 0:
        return "left"
    if col == max_col:
        return "right"
    raise ValueError("PIO at row %d column %d is on no edge" % (row, col))


def load_package(database):
    path = os.path.join(database, "ECP5", DEVICE, "iodb.json")
    with open(path) as handle:
        iodb = json.load(handle)
    metadata = {(m["row"], m["col"], m["pio"]): m for m in iodb["pio_metadata"]}
    max_row = max(m["row"] for m in iodb["pio_metadata"])
    max_col = max(m["col"] for m in iodb["pio_metadata"])

    balls = {}
    for ball, site in sorted(iodb["packages"][PACKAGE].items()):
        key = (site["row"], site["col"], site["pio"])
        if key not in metadata:
            raise ValueError("ball %s has no PIO metadata" % ball)
        meta = metadata[key]
        balls[ball] = {
            "ball": ball,
            "row": site["row"],
            "col": site["col"],
            "pio": site["pio"],
            "bank": meta["bank"],
            "side": side_of(site["row"], site["col"], max_row, max_col),
            "function": meta.get("function", ""),
        }
    return balls


def check_banks(balls):
    found = {}
    for info in balls.values():
        side, count = found.get(info["bank"], (info["side"], 0))
        if side != info["side"]:
            raise ValueError("bank %d spans the %s and %s sides" % (info["bank"], side, info["side"]))
        found[info["bank"]] = (side, count + 1)
    if found != EXPECTED_BANKS:
        raise ValueError("bank counts differ from the plan: %s" % sorted(found.items()))
    return found


def in_region(info, bank, rows):
    if info["bank"] != bank:
        return False
    if rows == "lower":
        return ball_row(info["ball"]) in LOWER_ROWS
    if rows == "upper":
        return ball_row(info["ball"]) not in LOWER_ROWS
    return True


def walk_key(walk):
    if walk == "down":
        return lambda info: (info["row"], info["pio"])
    if walk == "up":
        return lambda info: (-info["row"], info["pio"])
    if walk == "along":
        return lambda info: (info["col"], info["pio"])
    raise ValueError("unknown walk %s" % walk)


def port_bits(name, width):
    if width == 1:
        return [name]
    return ["%s[%d]" % (name, index) for index in range(width)]


def expand_block(block, group):
    widths = {name: width for name, width, _ in group["ports"]}
    bits = []
    for item in block:
        bits += port_bits(item, widths[item]) if item in widths else [item]
    return bits


def group_of_port(name):
    for group in GROUPS:
        if any(port[0] == name for port in group["ports"]):
            return group
    return None


def base_name(bit):
    return bit.split("[")[0]


def io_settings(bit, direction, io_type):
    settings = [("IO_TYPE", io_type)]
    name = base_name(bit)
    drive = DRIVE.get(name) or (DRIVE.get("sdram_*") if name.startswith("sdram_") else None)
    if direction != "input" and drive:
        if VCCIO[io_type] == "3.3":
            settings.append(("DRIVE", str(drive[0])))
        settings.append(("SLEWRATE", drive[1]))
    if name in PULLMODE:
        settings.append(("PULLMODE", PULLMODE[name]))
    return settings


def assign(balls):
    used = set()
    assignments = []

    for group in GROUPS:
        placed = {}

        for port, function in group["function"].items():
            matches = [info for info in balls.values() if info["function"] == function]
            if len(matches) != 1:
                raise ValueError("function %s matches %d balls" % (function, len(matches)))
            placed[port] = matches[0]
            used.add(matches[0]["ball"])

        candidates = []
        for bank, rows, walk in group["regions"]:
            region = [info for info in balls.values()
                      if in_region(info, bank, rows) and info["ball"] not in used
                      and not AVOIDED_FUNCTION.search(info["function"])]
            candidates.append(sorted(region, key=walk_key(walk)))

        region_index = 0
        for block in group["blocks"]:
            bits = expand_block(block, group)
            while region_index < len(candidates):
                free = [info for info in candidates[region_index] if info["ball"] not in used]
                if len(free) >= len(bits):
                    break
                region_index += 1
            else:
                raise ValueError("no room for block %s of group %s" % (block, group["name"]))
            for bit, info in zip(bits, free):
                placed[bit] = info
                used.add(info["ball"])

        for name, width, direction in group["ports"]:
            for bit in port_bits(name, width):
                if bit not in placed:
                    raise ValueError("port bit %s has no ball" % bit)
                info = placed[bit]
                assignments.append({
                    "port": bit, "name": name, "direction": direction, "group": group["name"],
                    "ball": info["ball"], "bank": info["bank"], "side": info["side"],
                    "function": info["function"], "io_type": group["io_type"],
                    "settings": io_settings(bit, direction, group["io_type"]),
                })
    return assignments


def write_lpf(assignments, path):
    lines = ["# Generated by tools/pinout.py from the Trellis I/O database, do not edit.", ""]

    lines.append("# Clocks")
    for group in GROUPS:
        for port, mhz in group["clocks"].items():
            lines.append('FREQUENCY PORT "%s" %d MHZ;' % (port, mhz))

    for group in GROUPS:
        rows = [entry for entry in assignments if entry["group"] == group["name"]]
        banks = sorted({entry["bank"] for entry in rows})
        lines += ["", "# %s, bank%s %s, %s V" % (
            group["title"], "s" if len(banks) > 1 else "",
            " and ".join(str(bank) for bank in banks), VCCIO[group["io_type"]])]
        if group.get("note"):
            lines.append("# " + group["note"])
        width = max(len(entry["port"]) for entry in rows) + 2
        for entry in rows:
            lines.append('LOCATE COMP %-*s SITE "%s";' % (width, '"%s"' % entry["port"], entry["ball"]))
        for entry in rows:
            settings = " ".join("%s=%s" % pair for pair in entry["settings"])
            lines.append('IOBUF PORT %-*s %s;' % (width, '"%s"' % entry["port"], settings))

    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    def line(cells):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def write_rst(assignments, banks, path):
    used = {}
    for entry in assignments:
        used.setdefault(entry["bank"], []).append(entry)

    lines = [
        ".. Generated by tools/pinout.py from the Trellis I/O database, do not edit.",
        "",
        "Pinout",
        "======",
        "",
        "The ports of ``lunette_top`` are placed on the %s in the %s package. Each group"
        % (DEVICE, PACKAGE),
        "keeps to its own side and banks, and every bank carries one VCCIO. Within a group the",
        "pins are taken in order along the edge, and a set of related signals (an SDRAM byte",
        "lane, or one DAC clock with its frame sync and four data lines) stays inside one bank.",
        "Dual-function pins (PLL inputs and VREF) are left free unless a port needs that",
        "function. Bank 8 serves the configuration flash and is never used.",
        "",
        "The oscillator is on the PLL0 input of bank 6 (%s) and the RGMII receive clock on a"
        % GROUPS[0]["function"]["clk_osc"],
        "primary clock pin of bank 7 (%s)." % GROUPS[1]["function"]["rgmii_rxc"],
        "",
        "Banks",
        "-----",
        "",
        "The side of a bank is taken from the position of its PIOs on the die. The bottom",
        "group takes bank 4 and ball rows P to W of banks 6 and 3, because the bottom edge",
        "has only %d general-purpose pins for its %d signals." % (
            banks[4][1], sum(1 for entry in assignments if entry["group"] in ("gate", "output"))),
        "",
    ]
    bank_rows = []
    for bank in sorted(banks):
        entries = used.get(bank, [])
        voltages = sorted({VCCIO[entry["io_type"]] for entry in entries})
        labels = {group["name"]: group["label"] for group in GROUPS}
        groups = []
        for entry in entries:
            if labels[entry["group"]] not in groups:
                groups.append(labels[entry["group"]])
        bank_rows.append([bank, banks[bank][0], banks[bank][1], len(entries),
                          " ".join(voltages) if voltages else "free",
                          " and ".join(groups) if groups else
                          ("configuration" if bank == CONFIG_BANK else "none")])
    lines += rst_table(["Bank", "Side", "Balls", "Used", "VCCIO", "Groups"], bank_rows)

    lines += ["", "Ports", "-----", ""]
    port_rows = [[entry["port"], entry["ball"], entry["bank"], entry["side"], entry["io_type"],
                  entry["function"] or ""] for entry in assignments]
    lines += rst_table(["Port", "Ball", "Bank", "Side", "I/O standard", "Pin function"], port_rows)

    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--database", default=os.environ.get("TRELLIS_DB", DEFAULT_DATABASE))
    parser.add_argument("--lpf", required=True)
    parser.add_argument("--rst", required=True)
    args = parser.parse_args()

    balls = load_package(args.database)
    banks = check_banks(balls)
    assignments = assign(balls)
    write_lpf(assignments, args.lpf)
    write_rst(assignments, banks, args.rst)
    print("pinout: %d port bits placed" % len(assignments))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print("pinout: error: %s" % error, file=sys.stderr)
        sys.exit(1)
