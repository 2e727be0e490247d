"""The interface check on the committed document and RTL, and on bad copies of either."""

import os
import shutil
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TOOL = os.path.join(ROOT, "tools", "check_interface.py")
DOC = os.path.join(ROOT, "doc", "interface.rst")
RTL = os.path.join(ROOT, "rtl")

def run(*args, env=None):
    result = subprocess.run([sys.executable, TOOL] + list(args), capture_output=True, text=True, cwd=ROOT, env=env)
    return result.returncode, result.stdout + result.stderr


@pytest.fixture(scope="module")
def sweep(tmp_path_factory):
    if shutil.which("iverilog") is None:
        pytest.fail("iverilog is not installed, so the interface check cannot run")
    path = str(tmp_path_factory.mktemp("sweep") / "sweep.json")
    code, output = run("--save-sweep", path)
    assert code == 0, output
    assert "match the RTL" in output
    return path


def edited_doc(tmp_path, old, new):
    with open(DOC) as handle:
        text = handle.read()
    assert old in text, "the edit no longer applies: %r" % old
    path = tmp_path / "interface.rst"
    path.write_text(text.replace(old, new, 1))
    return str(path)


# Each edit of the document, with a line the check must print for it.
DOC_EDITS = {
    "row_missing": ("""   * - 0x0054
     - ``EPOCH``
     - R
     - 1
     - the bridge's epoch. It advances by one when a network reset ends and with every open that starts a session. It has no reset: configuration clears it, and a PLL0 lock loss keeps it
""", "", "offset 0x00054 answers (read) but the document has no register there"),
    "offset_moved": ("""   * - 0x000C
     - ``TRIGGER_LEVEL``""", """   * - 0x0024
     - ``TRIGGER_LEVEL``""", "TRIGGER_LEVEL at 0x00024: the RTL refuses every access there"),
    "access_wrong": ("""     - ``DAC[n].OFFSET``
     - RW""", """     - ``DAC[n].OFFSET``
     - R""", "DAC[0].OFFSET at 0x00008 is R in the document, the RTL reads and writes"),
    "reset_wrong": ("""     - ``POST_TRIGGER``
     - RW
     - 500,000""", """     - ``POST_TRIGGER``
     - RW
     - 50,000""", "POST_TRIGGER at 0x00010 resets to 0xC350 in the document, 0x7A120 in the RTL"),
    "range_too_long": ("``0x0200 + 4r`` (r = 0 to 25)", "``0x0200 + 4r`` (r = 0 to 31)",
                       "ROW_MODE[26] at 0x00268: the RTL refuses every access there"),
    "name_wrong": ("""     - ``STEP``
     - R""", """     - ``STEPS``
     - R""", "offset 0x00018 is STEPS in the document, STEP in the RTL"),
    "port_width": ("""   * - ``gate_in``
     - 24""", """   * - ``gate_in``
     - 23""", "port gate_in is in 23 in the document, in 24 in lunette_top"),
    "port_missing": ("``enc_a``, ``enc_b``, ``enc_z``", "``enc_a``, ``enc_b``",
                     "port enc_z is in lunette_top but not in the document"),
    "section_missing": ("Capture registers\n~~~~~~~~~~~~~~~~~", "Capture unit\n~~~~~~~~~~~~",
                        "no list-table under the heading 'Capture registers'"),
    "offset_unparsed": ("``0x0100 + 4c`` (c = 0 to 31)", "``0x0100 + 4c`` (c from 0 to 31)",
                        "is not in the form c = 0 to 31"),
}


@pytest.mark.parametrize("name", sorted(DOC_EDITS))
def test_bad_document(tmp_path, sweep, name):
    old, new, expected = DOC_EDITS[name]
    code, output = run("--doc", edited_doc(tmp_path, old, new), "--sweep", sweep)
    assert code != 0, output
    assert expected in output, output


def test_bad_rtl(tmp_path):
    # PHASE_STEP decoded one word higher than the document places it
    rtl = tmp_path / "rtl"
    shutil.copytree(RTL, str(rtl))
    source = rtl / "tile_regs.sv"
    text = source.read_text()
    old = "next_offset[11:2] == 10'h110"
    assert old in text
    source.write_text(text.replace(old, "next_offset[11:2] == 10'h111"))
    code, output = run("--rtl", str(rtl))
    assert code != 0, output
    assert "tile offset 0x00444 answers (read and write) but the document has no register there" in output, output
    assert "tile PHASE_STEP at 0x00440: the RTL refuses every access there" in output, output


def test_unknown_read_data(tmp_path):
    # ROW_MODE decoded for two rows that its array does not have, which read as X
    rtl = tmp_path / "rtl"
    shutil.copytree(RTL, str(rtl))
    source = rtl / "tile_regs.sv"
    text = source.read_text()
    old = "next_offset[7:2] < 6'(ROWS)"
    assert old in text
    source.write_text(text.replace(old, "next_offset[7:2] < 6'(ROWS + 2)"))
    code, output = run("--rtl", str(rtl))
    assert code != 0, output
    assert "tile offset 0x00268: the read was answered with unknown bits" in output, output


def test_missing_simulator(tmp_path):
    env = dict(os.environ, PATH=str(tmp_path))
    code, output = run(env=env)
    assert code != 0, output
    assert "iverilog is not installed" in output, output


def test_missing_sweep_file(tmp_path):
    code, output = run("--sweep", str(tmp_path / "absent.json"))
    assert code != 0, output
    assert "No such file" in output, output
