"""Asynchronous reset check on small hand-written netlists."""

import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TOOL = ROOT / "tools" / "check_async_resets.py"
CASES = ROOT / "tests" / "cases" / "async_resets"
NO_CONES = CASES / "none.toml"
CONES = CASES / "two_domains.toml"


def run(netlist, listing):
    return subprocess.run([sys.executable, str(TOOL), "--netlist", str(netlist), "--list", str(listing),
                           "--top", "top"], capture_output=True, text=True)


def test_flop_port_and_constant_drivers_pass():
    result = run(CASES / "flop_driven.json", NO_CONES)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "3 asynchronous inputs, 0 through logic" in result.stdout
    assert "check_async_resets: PASS" in result.stdout


def test_lut_driven_reset_fails():
    result = run(CASES / "two_domains.json", NO_CONES)
    assert result.returncode == 1
    assert "u_link.rst_async is driven through logic from u_rst_a.rst, u_rst_b.rst" in result.stderr
    assert "no entry names these registers" in result.stderr


def test_covered_cones_pass():
    result = run(CASES / "two_domains.json", CONES)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "4 through logic, 0 uncovered" in result.stdout
    assert "flip-flop through a global buffer  1" in result.stdout


def test_cone_with_extra_leaf_fails():
    result = run(CASES / "extra_leaf.json", CONES)
    assert result.returncode == 1
    assert "entry 'link' does not allow u_count.value" in result.stderr


def test_cone_with_missing_leaf_fails(tmp_path):
    listing = tmp_path / "three.toml"
    listing.write_text(CONES.read_text().replace('"u_rst_b.rst"]', '"u_rst_b.rst", "u_rst_c.rst"]'))
    result = run(CASES / "two_domains.json", listing)
    assert result.returncode == 1
    assert "entry 'link' expects a leaf u_rst_c.rst" in result.stderr


def test_input_outside_the_lut_table_is_no_leaf(tmp_path):
    design = json.loads((CASES / "extra_leaf.json").read_text())
    design["modules"]["top"]["cells"]["u_link.rst_async_LUT4_Z"]["parameters"]["INIT"] = "1110111011101110"
    netlist = tmp_path / "ignored_input.json"
    netlist.write_text(json.dumps(design))
    result = run(netlist, CONES)
    assert result.returncode == 0, result.stdout + result.stderr


def test_stale_entry_fails(tmp_path):
    listing = tmp_path / "stale.toml"
    listing.write_text(CONES.read_text() + """
[[cone]]
name = "old request"
driven = ["u_gone.*"]
leaves = ["u_pll.LOCK"]
argument = "No longer in the design."
""")
    result = run(CASES / "two_domains.json", listing)
    assert result.returncode == 1
    assert "entry 'old request' covers nothing in the netlist" in result.stderr

    listing.write_text(CONES.read_text().replace('["u_link.*"]', '["u_link.*", "u_gone.*"]'))
    result = run(CASES / "two_domains.json", listing)
    assert result.returncode == 1
    assert "entry 'link': driven pattern 'u_gone.*' covers nothing" in result.stderr


def test_entry_without_argument_fails(tmp_path):
    listing = tmp_path / "bare.toml"
    listing.write_text('[[cone]]\nname = "link"\ndriven = ["u_link.*"]\nleaves = ["u_rst_a.rst"]\n')
    result = run(CASES / "two_domains.json", listing)
    assert result.returncode == 1
    assert "has no 'argument'" in result.stderr


def test_missing_netlist_fails(tmp_path):
    result = run(tmp_path / "absent.json", CONES)
    assert result.returncode == 1
    assert "cannot read netlist" in result.stderr


def test_unparsed_netlist_fails(tmp_path):
    netlist = tmp_path / "cut.json"
    netlist.write_text((CASES / "two_domains.json").read_text()[:500])
    result = run(netlist, CONES)
    assert result.returncode == 1
    assert "is not JSON" in result.stderr


def test_unknown_cell_type_fails():
    result = run(CASES / "unknown_cell.json", NO_CONES)
    assert result.returncode == 1
    assert "cell u_delay has type DELAYF, which this check does not know" in result.stderr


def test_undefined_reset_fails(tmp_path):
    design = json.loads((CASES / "flop_driven.json").read_text())
    design["modules"]["top"]["cells"]["core.flag_TRELLIS_FF_Q"]["connections"]["LSR"] = ["x"]
    netlist = tmp_path / "undefined.json"
    netlist.write_text(json.dumps(design))
    result = run(netlist, NO_CONES)
    assert result.returncode == 1
    assert "core.flag_TRELLIS_FF_Q.LSR is left undefined" in result.stderr
