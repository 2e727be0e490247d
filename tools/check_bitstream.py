#!/usr/bin/env python3
"""Pack a routed configuration into a bitstream and check it.

ecppack encodes the textual configuration that nextpnr writes, and it stops
on any setting that the Trellis database does not hold. This check then reads
the bitstream back with ecpunpack, packs that configuration again, and
requires the same bytes. It counts the sites of the image's PLLs, global
buffers, I/O logic cells (DDR and I/O registers) and block RAMs in the routed
configuration, requires each to keep its mode in the read-back, and holds the
PLL and DCCA counts against the netlist. Every PLL word with a bit set must
come back with the same bits.

The report names the ecppack exit status, the bitstream's size and its
SHA-256. Any step that fails, a missing tool or file included, fails the check.
"""
import argparse
import collections
import hashlib
import json
import os
import re
import subprocess
import sys

# sites counted in both configurations: a site is a tile and the setting's
# prefix, counted once however many modes the read-back gives it
COUNTED = {
    "PLL (EHXPLLL)": re.compile(r"^enum: ()MODE EHXPLLL$"),
    "DCCA": re.compile(r"^enum: (DCC_\w+)\.MODE DCCA$"),
    "I/O logic": re.compile(r"^enum: (IOLOGIC[A-D])\.MODE (?!NONE)\S+$"),
    "block RAM": re.compile(r"^enum: (EBR\d)\.MODE (DP16KD|PDPW16KD)$"),
}
# the counts that the netlist fixes: netlist cell type for each
NETLIST_CELLS = {"PLL (EHXPLLL)": "EHXPLLL", "DCCA": "DCCA"}


def parse_config(path):
    """Tile or tile group -> its setting lines, and the number of block RAM contents."""
    tiles = collections.defaultdict(list)
    contents = 0
    current = None
    device = False
    with open(path) as handle:
        for raw in handle:
            line = raw.rstrip("\n")
            if not line.strip():
                continue
            if line.startswith(".device "):
                device = True
            elif line.startswith(".tile ") or line.startswith(".tile_group "):
                current = tuple(line.split()[1:])
            elif line.startswith(".bram_init "):
                contents += 1
                current = None
            elif line.startswith("."):
                current = None
            elif current is not None:
                tiles[current].append(line)
    if not device:
        raise ValueError("%s: no .device line, not a textual configuration" % path)
    return tiles, contents


def sites(tiles):
    """(tile or tile group, prefix) of every site of each counted kind."""
    found = {name: set() for name in COUNTED}
    for key, settings in tiles.items():
        for line in settings:
            for name, pattern in COUNTED.items():
                match = pattern.match(line)
                if match:
                    found[name].add((key, match.group(1)))
    return found


def read_back(routed_sites, back_tiles):
    """How many routed sites the read-back gives a mode of the same kind, in
    one of the site's own tiles. The read-back gives a tile group's settings
    tile by tile, and tile groups of block RAMs overlap, so a tile can show
    a mode for a site of a neighbouring group; only loss is counted."""
    counts = {}
    for name, wanted in routed_sites.items():
        pattern = COUNTED[name]
        kept = 0
        for group, prefix in wanted:
            if any(pattern.match(line) and pattern.match(line).group(1) == prefix
                   for tile in group for line in back_tiles.get((tile,), []) + back_tiles.get(group, [])):
                kept += 1
        counts[name] = kept
    return counts


def pll_words(tiles, groups):
    """(PLL group, word name) -> bits. The routed configuration gives a PLL's
    words under a tile group; the read-back puts each word in one of its tiles."""
    words = {}
    for group in groups:
        for tile_key, settings in tiles.items():
            if not set(tile_key) <= set(group):
                continue
            for line in settings:
                if line.startswith("word: "):
                    _, name, bits = line.split()
                    words[(group, name)] = bits
    return words


def run(command, failures, what):
    try:
        result = subprocess.run(command, capture_output=True, text=True)
    except FileNotFoundError as error:
        failures.append("%s: %s" % (what, error))
        return None
    if result.returncode != 0:
        tail = (result.stderr or result.stdout).strip().splitlines()[-3:]
        failures.append("%s exited with %d: %s" % (what, result.returncode, " | ".join(tail)))
    return result.returncode


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--config", required=True, help="routed textual configuration (nextpnr --textcfg)")
    parser.add_argument("--netlist", required=True, help="synthesized netlist (yosys JSON)")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True, help="folder for the bitstream and the read-back files")
    parser.add_argument("--ecppack", default="ecppack")
    parser.add_argument("--ecpunpack", default="ecpunpack")
    args = parser.parse_args()

    failures = []
    report = []
    os.makedirs(args.out, exist_ok=True)
    bitstream = os.path.join(args.out, "%s.bit" % args.top)
    unpacked = os.path.join(args.out, "readback.config")
    repacked = os.path.join(args.out, "readback.bit")
    for path in (bitstream, unpacked, repacked):
        if os.path.exists(path):
            os.remove(path)

    try:
        tiles, contents = parse_config(args.config)
        with open(args.netlist) as handle:
            cells = json.load(handle)["modules"][args.top]["cells"]
    except (OSError, ValueError, KeyError) as error:
        print("FAIL bitstream: %s" % error)
        return 1

    status = run([args.ecppack, "--compress", args.config, bitstream], failures, "ecppack")
    report.append("ecppack exit status: %s" % ("not run" if status is None else status))
    if status == 0 and not (os.path.exists(bitstream) and os.path.getsize(bitstream) > 0):
        failures.append("ecppack exited with 0 but wrote no bitstream")
    elif status == 0:
        data = open(bitstream, "rb").read()
        report.append("bitstream: %d bytes, sha256 %s" % (len(data), hashlib.sha256(data).hexdigest()))
        if run([args.ecpunpack, bitstream, unpacked], failures, "ecpunpack") == 0 and \
           run([args.ecppack, "--compress", unpacked, repacked], failures, "ecppack of the read-back") == 0:
            same = open(repacked, "rb").read() == data
            report.append("read back and packed again: %s" % ("the same bytes" if same else "different bytes"))
            if not same:
                failures.append("the read-back configuration packs to other bytes")
            try:
                back_tiles, back_contents = parse_config(unpacked)
            except (OSError, ValueError) as error:
                failures.append("read-back: %s" % error)
                back_tiles, back_contents = {}, 0
            routed_sites = sites(tiles)
            routed = {name: len(found) for name, found in routed_sites.items()}
            back = read_back(routed_sites, back_tiles)
            routed["block RAM contents"], back["block RAM contents"] = contents, back_contents
            netlist = collections.Counter(cell["type"] for cell in cells.values())
            report.append("%-20s %8s %9s %8s" % ("setting", "routed", "read back", "netlist"))
            for name in routed:
                expected = netlist[NETLIST_CELLS[name]] if name in NETLIST_CELLS else None
                report.append("%-20s %8d %9d %8s" % (name, routed[name], back[name],
                                                    "-" if expected is None else expected))
                if routed[name] != back[name]:
                    failures.append("%s: %d in the routed configuration, %d of them read back"
                                    % (name, routed[name], back[name]))
                if name == "PLL (EHXPLLL)" and routed[name] != expected:
                    failures.append("%s: %d in the routed configuration, %d in the netlist"
                                    % (name, routed[name], expected))
                if name == "DCCA" and routed[name] < expected:
                    failures.append("%s: %d in the routed configuration, %d in the netlist"
                                    % (name, routed[name], expected))
            groups = [group for group in tiles if any(":PLL" in tile for tile in group) and len(group) > 1]
            words, back_words = pll_words(tiles, groups), pll_words(back_tiles, groups)
            set_words = {key: bits for key, bits in words.items() if "1" in bits}
            wrong = sorted("%s %s" % key for key, bits in set_words.items() if back_words.get(key) != bits)
            wrong += sorted("%s %s" % key for key, bits in back_words.items()
                            if key in words and words[key] != bits)
            report.append("PLL words with a bit set: %d in %d PLLs, %d not read back with the same bits"
                          % (len(set_words), len(groups), len(wrong)))
            if not set_words and routed["PLL (EHXPLLL)"]:
                failures.append("no PLL word with a bit set in the routed configuration")
            for item in wrong[:10]:
                failures.append("PLL word %s not read back with the same bits" % item)

    for line in report:
        print(line)
    for line in failures:
        print("FAIL", line)
    print("%s bitstream %s" % ("FAIL" if failures else "PASS", bitstream))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
