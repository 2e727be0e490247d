"""The bitstream check on a small routed design, and on bad copies of its configuration."""

import os
import shutil
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TOOL = os.path.join(ROOT, "tools", "check_bitstream.py")
CASE = os.path.join(ROOT, "tests", "cases", "bitstream")
TOP = "bitstream_case"


def run(config, netlist, out, *extra):
    result = subprocess.run([sys.executable, TOOL, "--config", str(config), "--netlist", str(netlist),
                             "--top", TOP, "--out", str(out)] + list(extra),
                            capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


@pytest.fixture(scope="module")
def routed(tmp_path_factory):
    for tool in ("yosys", "yosys-config", "nextpnr-ecp5", "ecppack", "ecpunpack"):
        if shutil.which(tool) is None:
            pytest.fail("%s is not installed, so the bitstream check cannot be tested" % tool)
    work = tmp_path_factory.mktemp("bitstream")
    cells = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True, check=True).stdout.strip()
    netlist = work / "case.json"
    config = work / "case.config"
    subprocess.run(["yosys", "-q", "-p",
                    "read_slang -v %s/lattice/cells_bb_ecp5.v %s/%s.sv --top %s; synth_ecp5 -top %s -json %s"
                    % (cells, CASE, TOP, TOP, TOP, netlist)], check=True)
    subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "7", "--lpf",
                    os.path.join(CASE, TOP + ".lpf"), "--json", str(netlist), "--textcfg", str(config),
                    "--seed", "1", "-q"], check=True)
    return work, config, netlist


def edited(work, config, name, edit):
    lines = config.read_text().splitlines(keepends=True)
    path = work / name
    path.write_text("".join(edit(lines)))
    return path


def test_good(routed):
    work, config, netlist = routed
    code, output = run(config, netlist, work / "good")
    assert code == 0, output
    assert "ecppack exit status: 0" in output
    assert "read back and packed again: the same bytes" in output
    assert "PASS bitstream" in output
    assert os.path.getsize(work / "good" / (TOP + ".bit")) > 100000


def test_unknown_setting(routed):
    work, config, netlist = routed

    def bogus(lines):
        at = next(i for i, line in enumerate(lines) if line.startswith(".tile_group") and ":PLL" in line)
        return lines[:at + 1] + ["enum: BOGUS.MODE XYZ\n"] + lines[at + 1:]

    code, output = run(edited(work, config, "bogus.config", bogus), netlist, work / "bogus")
    assert code == 1, output
    assert "FAIL ecppack exited" in output
    assert "bitstream:" not in output


def test_pll_mode_lost(routed):
    work, config, netlist = routed
    path = edited(work, config, "no_pll.config",
                  lambda lines: [line for line in lines if line.strip() != "enum: MODE EHXPLLL"])
    code, output = run(path, netlist, work / "no_pll")
    assert code == 1, output
    assert "FAIL PLL (EHXPLLL): 0 in the routed configuration, 1 in the netlist" in output


def test_read_back_differs(routed, tmp_path):
    # an ecpunpack that changes a PLL divider on its way back
    work, config, netlist = routed
    wrapper = tmp_path / "ecpunpack_changed"
    wrapper.write_text("#!/bin/sh\necpunpack \"$1\" \"$2\" || exit $?\n"
                       "sed -i 's/^word: CLKFB_DIV \\([01]*\\)0$/word: CLKFB_DIV \\11/' \"$2\"\n")
    wrapper.chmod(0o755)
    code, output = run(config, netlist, work / "changed", "--ecpunpack", str(wrapper))
    assert code == 1, output
    assert "FAIL the read-back configuration packs to other bytes" in output
    assert "CLKFB_DIV not read back with the same bits" in output


def test_block_ram_mode_lost(routed, tmp_path):
    # an ecpunpack that drops the block RAM's mode on its way back
    work, config, netlist = routed
    wrapper = tmp_path / "ecpunpack_no_ebr"
    wrapper.write_text("#!/bin/sh\necpunpack \"$1\" \"$2\" || exit $?\n"
                       "sed -i '/^enum: EBR[0-9]\\.MODE /d' \"$2\"\n")
    wrapper.chmod(0o755)
    code, output = run(config, netlist, work / "no_ebr", "--ecpunpack", str(wrapper))
    assert code == 1, output
    assert "FAIL block RAM: 1 in the routed configuration, 0 of them read back" in output


def test_no_bitstream_written(routed, tmp_path):
    # an ecppack that exits 0 and writes nothing
    work, config, netlist = routed
    silent = tmp_path / "ecppack_silent"
    silent.write_text("#!/bin/sh\nexit 0\n")
    silent.chmod(0o755)
    code, output = run(config, netlist, work / "silent", "--ecppack", str(silent))
    assert code == 1, output
    assert "FAIL ecppack exited with 0 but wrote no bitstream" in output


def test_missing_tool(routed):
    work, config, netlist = routed
    code, output = run(config, netlist, work / "missing", "--ecppack", "/nonexistent/ecppack")
    assert code == 1, output
    assert "FAIL ecppack" in output


def test_not_a_configuration(routed, tmp_path):
    work, _, netlist = routed
    path = tmp_path / "empty.config"
    path.write_text("")
    code, output = run(path, netlist, work / "empty")
    assert code == 1, output
    assert "no .device line" in output
