"""The frozen-pinout check on the committed LPF, and on copies with one thing changed."""

import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TOOL = os.path.join(ROOT, "tools", "frozen_pins.py")
FROZEN = os.path.join(ROOT, "constraints", "release_1_0_pins.txt")
LPF = os.path.join(ROOT, "constraints", "lunette.lpf")


def run(*paths):
    result = subprocess.run([sys.executable, TOOL, "--frozen", FROZEN] + list(paths),
                            capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


def edited(tmp_path, old, new):
    text = open(LPF).read()
    assert old in text, "the edit no longer applies: %r" % old
    path = tmp_path / "edited.lpf"
    path.write_text(text.replace(old, new, 1))
    return str(path)


def test_committed_lpf_matches():
    code, output = run(LPF)
    assert code == 0, output
    assert "107 ports" in output


# Each edit, with the line the check must print for it
EDITS = [
    ('LOCATE COMP "rgmii_txc"    SITE "H6";', 'LOCATE COMP "rgmii_txc"    SITE "H5";', "rgmii_txc: SITE H6"),
    ('IOBUF PORT "rgmii_txc"    IO_TYPE=LVCMOS25', 'IOBUF PORT "rgmii_txc"    IO_TYPE=LVCMOS33', "IO_TYPE LVCMOS25"),
    ('SLEWRATE=FAST', 'SLEWRATE=SLOW', "SLEWRATE FAST"),
    ('FREQUENCY PORT "rgmii_rxc" 125 MHZ;', 'FREQUENCY PORT "rgmii_rxc" 100 MHZ;', "clock rgmii_rxc"),
    ('LOCATE COMP "clk_osc" SITE "W2";', 'LOCATE COMP "clk_osc" SITE "W2";\nLOCATE COMP "spare" SITE "A1";\n'
     'IOBUF PORT "spare" IO_TYPE=LVCMOS33;', "spare: new port"),
]


@pytest.mark.parametrize("old,new,expected", EDITS)
def test_changed_lpf_fails(tmp_path, old, new, expected):
    code, output = run(edited(tmp_path, old, new))
    assert code == 1, output
    assert expected in output


def test_missing_port_fails(tmp_path):
    path = tmp_path / "missing.lpf"
    path.write_text("".join(line for line in open(LPF) if '"phy_reset_n"' not in line))
    code, output = run(str(path))
    assert code == 1, output
    assert "phy_reset_n: in the frozen pinout, missing" in output


def test_port_without_site_fails(tmp_path):
    code, output = run(edited(tmp_path, 'LOCATE COMP "phy_reset_n"  SITE "J6";\n', ''))
    assert code == 2, output
    assert "no site" in output


def test_moved_pin_case():
    code, output = run(os.path.join(ROOT, "tests", "cases", "pins_bad", "moved_pin.lpf"))
    assert code == 1, output
    assert "SITE" in output


def test_unparsed_line_fails(tmp_path):
    code, output = run(edited(tmp_path, "# Clocks", "BLOCK RESETPATHS;"))
    assert code == 2, output
    assert "not understood" in output


def test_missing_file_fails(tmp_path):
    code, output = run(str(tmp_path / "none.lpf"))
    assert code == 2, output
