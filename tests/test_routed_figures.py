"""Routed figures over two hand-written seed reports, and the inputs on which the tool must stop."""

import json
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TOOL = ROOT / "tools" / "routed_figures.py"
CASES = ROOT / "tests" / "cases" / "routed"
LIST = CASES / "crossings.toml"


def run(*arguments):
    result = subprocess.run([sys.executable, str(TOOL), "--crossings", str(LIST)] + [str(item) for item in arguments],
                            capture_output=True, text=True)
    return result.returncode, result.stdout, result.stderr


def row(output, name):
    return next(line.split() for line in output.splitlines() if line.startswith(name + "  "))


def seed_copy(tmp_path, edit):
    folder = tmp_path / "seed"
    folder.mkdir()
    text = (CASES / "seed1" / "timing.txt").read_text()
    (folder / "timing.txt").write_text(edit(text))
    return folder


def test_worst_of_each_entry():
    code, output, errors = run("--names", "r1,r2", CASES / "seed1", CASES / "seed2")
    assert code == 0, errors
    assert row(output, "clk_sys") == ["clk_sys", "131.20", "128.00"]
    assert row(output, "gate pins") == ["gate", "pins", "async", "clk_sys", "3.10", "3.60", "3.60", "r2", "8.00", "+4.40"]
    assert row(output, "MDIO input")[-4:] == ["1.50", "r2", "-", "-"]
    assert row(output, "code bank")[-5:] == ["2.50", "r1,", "r2", "20.00", "+17.50"]
    assert row(output, "PLL lock status")[-4:] == ["-", "-", "-", "-"]
    assert "r2: 1234 endpoints, 0 unmatched, timing_report PASS" in output


def test_pin_arrivals(tmp_path):
    folder = tmp_path / "seed"
    shutil.copytree(CASES / "seed1", folder)
    nets = [{"net": "gate_in[0]", "event": "<async>", "endpoints": [
                {"cell": "u_sampler.gate_pin_TRELLIS_FF_Q", "port": "M", "delay": [0.4, 0.9]},
                {"cell": "u_sampler.gate_pin_TRELLIS_FF_Q_1", "port": "M", "delay": [2.0, 3.1]}]},
            {"net": "writing", "event": "posedge clk_mem", "endpoints": [
                {"cell": "data_pad[0]$IOL", "port": "TSDATA0", "delay": [4.0, 5.5]}]}]
    (folder / "report.json").write_text(json.dumps({"detailed_net_timings": nets}))
    code, output, errors = run("--pins", folder)
    assert code == 0, errors
    assert row(output, "seed") == ["seed", "0.90", "to", "3.10", "2.20", "5.60"]

    (folder / "report.json").write_text(json.dumps({"detailed_net_timings": nets[1:]}))
    code, output, errors = run("--pins", folder)
    assert code == 1 and "no arrival at a gate pin flop" in errors


def test_cut_report():
    code, output, errors = run(CASES / "seed1", CASES / "cut")
    assert code == 1
    assert "cannot parse line 25: trip pin" in errors


def test_report_cut_between_rows(tmp_path):
    folder = seed_copy(tmp_path, lambda text: text.split("trip pin")[0])
    code, output, errors = run(folder)
    assert code == 1 and "ends without its endpoint count" in errors


def test_missing_inputs(tmp_path):
    code, output, errors = run(CASES / "seed1", tmp_path / "seed9")
    assert code == 1 and "no seed folder" in errors
    code, output, errors = run(tmp_path)
    assert code == 1 and "cannot read" in errors and "timing.txt" in errors
    code, output, errors = run("--names", "r1", CASES / "seed1", CASES / "seed2")
    assert code == 1 and "1 names for 2 seed folders" in errors


def test_missing_table(tmp_path):
    folder = seed_copy(tmp_path, lambda text: text.replace("Cross-domain paths, each", "Cross-domain paths, worst"))
    code, output, errors = run(folder)
    assert code == 1 and "no table 'Cross-domain paths, each against its own entry'" in errors


def test_unparsed_figure(tmp_path):
    folder = seed_copy(tmp_path, lambda text: text.replace("3.10      8.00", "3.1O      8.00"))
    code, output, errors = run(folder)
    assert code == 1 and "cannot parse '3.1O'" in errors


def test_entry_missing_from_report(tmp_path):
    folder = seed_copy(tmp_path, lambda text: text.replace("MDIO input", "MDIO inout"))
    code, output, errors = run(folder)
    assert code == 1 and "missing ['MDIO input'], not listed ['MDIO inout']" in errors


def test_crossing_over_its_bound(tmp_path):
    folder = seed_copy(tmp_path, lambda text: text.replace("1      1.40      7.00", "1      7.40      7.00"))
    code, output, errors = run(folder)
    assert code == 1
    assert "step marker into clk_sys takes 7.40 ns on seed, above its 7.00 ns" in errors
