import json
import os
import re
import subprocess
import sys

import numpy as np
import pytest

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
COMPILER = os.path.join(REPOSITORY, "tools", "lunette_compile.py")
CASES = os.path.join(REPOSITORY, "tests", "cases")
BAD = os.path.join(CASES, "bad")

ROWS = 26
COLUMNS = 30
STATES = 22
GROWN_CASES = ["lcl_drive", "grown_tile_link", "grown_tile_link_sums"]


def compile_description(path, output):
    return subprocess.run([sys.executable, COMPILER, "--output", str(output), str(path)],
                           capture_output=True, text=True)


def load(path):
    with open(path) as handle:
        return json.load(handle)


def tile_zero(description):
    return description["tiles"][0]


# repairs that undo exactly the broken rule

def drop_output(name):
    def repair(description):
        tile = tile_zero(description)
        tile["outputs"].remove(name)
        del tile["rows"][name]
    return repair


def drop_sense(name):
    def repair(description):
        tile_zero(description)["senses"].remove(name)
    return repair


def drop_last(key):
    def repair(description):
        tile_zero(description)[key].pop()
    return repair


def drop_live(name):
    def repair(description):
        del tile_zero(description)["live"][name]
    return repair


def output_to_sense(name):
    def repair(description):
        tile = tile_zero(description)
        tile["outputs"].remove(name)
        tile["senses"].append(name)
    return repair


def ask_columns(count):
    def repair(description):
        description["columns"][0] = count
    return repair


def export(name):
    def repair(description):
        tile_zero(description)["export"] = name
    return repair


RULES = {
    "rows_over_26": ("R1", "27 rows, at most 26", drop_output("y2")),
    "slot_one_over_13": ("R2", "14 rows must be in slot 1", drop_sense("extra_1")),
    "group_reads_slot_two": ("R3", "sense row v_sw_high is row 13, not in slot 1",
                             output_to_sense("v_sw_high")),
    "inputs_over_8": ("C1", "more than 8 inputs", drop_last("inputs")),
    "live_values_over_16": ("C1", "more than 16 live values", drop_live("spare_15")),
    "groups_over_4": ("C1", "5 switch groups, at most 4", drop_last("groups")),
    "topologies_over_32": ("C1", "81 topologies, at most 32", drop_last("groups")),
    "columns_over_30": ("C2", "31 columns, at most 30", drop_last("inputs")),
    "columns_asked_over_30": ("C2", "31 columns, at most 30", ask_columns(30)),
    "slot_two_read_in_column_1": ("C3", "column 1 reads slot-2 row 13 before it is written",
                                  drop_sense("spare_9")),
    "export_not_a_row": ("C5", "export v_link is not a row", export("v_C")),
}


def test_every_bad_description_has_a_rule():
    names = {name[:-5] for name in os.listdir(BAD)
             if name.endswith(".json") and load(os.path.join(BAD, name)).get("kind")}
    assert names == set(RULES)


@pytest.mark.parametrize("name", sorted(RULES))
def test_bad_description_is_refused(name, tmp_path):
    rule, text, _ = RULES[name]
    output = tmp_path / "out"
    result = compile_description(os.path.join(BAD, f"{name}.json"), output)

    assert "Traceback" not in result.stderr, f"{rule}: the compiler crashed\n{result.stderr}"
    assert result.returncode == 1, f"{rule}: exit {result.returncode}\n{result.stdout}"
    pattern = r"tile 0: (.* )?" + re.escape(f"{text} (rule {rule})") + "$"
    assert re.search(pattern, result.stderr, re.MULTILINE), \
        f"{rule}: expected '{text} (rule {rule})', got:\n{result.stderr}"
    written = sorted(os.listdir(output)) if output.exists() else []
    assert written == [], f"{rule}: files written {written}"


@pytest.mark.parametrize("name", sorted(RULES))
def test_repaired_description_compiles(name, tmp_path):
    rule, _, repair = RULES[name]
    description = load(os.path.join(BAD, f"{name}.json"))
    repair(description)
    path = tmp_path / f"{name}.json"
    path.write_text(json.dumps(description))
    output = tmp_path / "out"
    result = compile_description(path, output)

    assert result.returncode == 0, f"{rule} repaired: {result.stderr}"
    assert sorted(os.listdir(output)) == [f"{name}.img", f"{name}.json"]


# a 23-state tile holds its 8 inputs in 31 columns

def test_tile_of_23_states_is_refused(tmp_path):
    path = os.path.join(BAD, "columns_over_30.json")
    tile = tile_zero(load(path))
    assert len(tile["states"]) == STATES + 1 and len(tile["inputs"]) == 8

    result = compile_description(path, tmp_path / "out")
    assert result.returncode == 1
    assert re.search(r"tile 0: 31 columns, at most 30 \(rule C2\)$", result.stderr, re.MULTILINE), \
        result.stderr
    assert not (tmp_path / "out").exists()


# rule C4 cannot be broken from a description, so every compiled case is checked instead

def inputs_below_earliest_column(columns):
    return [(c, source & 7) for c, source in enumerate(columns)
            if source & 0x20 and c < 12 + (source & 7)]


def compiled_cases():
    names = []
    for name in sorted(os.listdir(CASES)):
        if name.endswith(".json"):
            case = load(os.path.join(CASES, name))
            if all(isinstance(reference, dict) for reference in case.get("reference") or [None]):
                names.append(name)
    return names


@pytest.mark.parametrize("name", compiled_cases())
def test_inputs_sit_at_or_above_their_earliest_column(name):
    case = load(os.path.join(CASES, name))
    for reference in case["reference"]:
        assert inputs_below_earliest_column(reference["columns"]) == []


def test_input_check_flags_a_moved_input():
    columns = load(os.path.join(CASES, "buck.json"))["reference"][0]["columns"]
    moved = list(columns)
    first = next(c for c, source in enumerate(moved) if source & 0x20)
    moved[first - 1], moved[first] = moved[first], moved[first - 1]
    assert inputs_below_earliest_column(moved) == [(first - 1, 0)]


# the 22-state cases

def state_matrices(reference):
    keep = [r for r, mode in enumerate(reference["row_mode"]) if mode & 1]
    for topology in reference["topologies"]:
        a = np.array(topology["a_minus_i"]).reshape(ROWS, -1)
        yield np.eye(len(keep)) + a[np.ix_(keep, range(len(keep)))]


def unstable_topologies(reference):
    return [k for k, matrix in enumerate(state_matrices(reference))
            if max(abs(np.linalg.eigvals(matrix))) >= 1.0 + 1e-9]


def test_stability_check_flags_a_growing_state(tmp_path):
    description = load(os.path.join(BAD, "export_not_a_row.json"))
    export("v_C")(description)
    tile_zero(description)["derivative"]["v_C"]["v_C"] = 1000.0
    path = tmp_path / "growing.json"
    path.write_text(json.dumps(description))
    assert compile_description(path, tmp_path).returncode == 0

    reference = load(tmp_path / "export_not_a_row.json")["reference"][0]
    assert unstable_topologies(reference) == [0]


@pytest.mark.parametrize("name", GROWN_CASES)
def test_grown_case_compiles_at_22_states(name, tmp_path):
    result = compile_description(os.path.join(CASES, "circuits", f"{name}.json"), tmp_path)
    assert result.returncode == 0, result.stderr

    case = load(tmp_path / f"{name}.json")
    for reference in case["reference"]:
        rows = [row for row in reference["row_names"] if row]
        states = [r for r, mode in enumerate(reference["row_mode"]) if mode & 1]
        assert len(reference["row_names"]) == ROWS
        assert len(states) == STATES and len(rows) <= ROWS
        assert len(reference["columns"]) == COLUMNS

        # state columns come in row order, so the state part is square
        assert unstable_topologies(reference) == []
