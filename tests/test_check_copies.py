"""The lane control copy check on small made-up netlists."""
import json
import subprocess
import sys

TOOL = "tools/check_copies.py"
LANE_REGISTERS = ("valid", "first", "last", "slot", "init")
COLUMN_REGISTERS = ("col_valid", "col_first", "col_last", "col_slot", "col_init")


def netlist(tmp_path, merged=False, lanes=12):
    cells = {}
    for tile in (0, 1):
        for lane in range(lanes):
            if lanes % 2 and lane == lanes - 1:
                prefix = "u_tile%d.single.lane_unit" % tile
            else:
                prefix = "u_tile%d.pairs[%d].pair_unit.g_lane[%d].lane_unit" % (tile, lane // 2, lane % 2)
            for register in LANE_REGISTERS:
                if merged and lane % 3:
                    continue
                cells["%s.%s_TRELLIS_FF_Q" % (prefix, register)] = {"type": "TRELLIS_FF"}
            for register in COLUMN_REGISTERS:
                cells["u_tile%d.sequencer.%s_TRELLIS_FF_Q_%d" % (tile, register, lane)] = {"type": "TRELLIS_FF"}
    path = tmp_path / "netlist.json"
    path.write_text(json.dumps({"modules": {"lunette_top": {"cells": cells}}}))
    return str(path)


def run(path, *options):
    return subprocess.run([sys.executable, TOOL, *options, path], capture_output=True, text=True)


def test_every_lane_with_its_own_copy_passes(tmp_path):
    result = run(netlist(tmp_path))
    assert result.returncode == 0, result.stdout


def test_merged_lanes_fail(tmp_path):
    result = run(netlist(tmp_path, merged=True))
    assert result.returncode == 1
    assert "u_tile0 lane 1 has no flip-flop of its own" in result.stdout


def test_empty_netlist_fails(tmp_path):
    path = tmp_path / "empty.json"
    path.write_text(json.dumps({"modules": {"lunette_top": {"cells": {}}}}))
    assert run(str(path)).returncode == 1


def test_grown_tile_with_its_lone_lane_passes(tmp_path):
    result = run(netlist(tmp_path, lanes=13), "--lanes", "13")
    assert result.returncode == 0, result.stdout
    assert "26 lanes checked" in result.stdout


def test_grown_tile_checked_as_twelve_lanes_fails(tmp_path):
    result = run(netlist(tmp_path, lanes=13))
    assert result.returncode == 1
