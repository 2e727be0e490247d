import glob
import json
import math
import os
import subprocess
import sys

import numpy as np
import pytest

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(REPOSITORY, "tools"))

import lunette_compile  # noqa: E402
from lunette import accuracy, binary32, bitexact, circuits, image, simulate  # noqa: E402
from lunette.expm import discretize, expm  # noqa: E402
from lunette.tile import COLUMN_LIMIT, LANES, ROWS, Group, LayoutError, Tile, Topology  # noqa: E402

CASES = os.path.join(REPOSITORY, "tests", "cases")
CIRCUITS = sorted(glob.glob(os.path.join(CASES, "circuits", "*.json")))
MODEL = os.path.join(REPOSITORY, "build", "model", "lunette_model")


def load_case(name):
    with open(os.path.join(CASES, f"{name}.json")) as handle:
        return json.load(handle)


def load_image(name):
    with open(os.path.join(CASES, f"{name}.img")) as handle:
        return handle.read()


def state_index(case, tile, name):
    return case["reference"][tile]["row_names"].index(name)


# discretization

def test_expm_matches_eigendecomposition():
    generator = np.random.default_rng(3)
    for scale in (1e-3, 1.0, 30.0):
        matrix = generator.normal(size=(6, 6)) * scale
        values, vectors = np.linalg.eig(matrix)
        expected = (vectors @ np.diag(np.exp(values)) @ np.linalg.inv(vectors)).real
        assert np.abs(expm(matrix) - expected).max() <= 1e-12 * np.abs(expected).max()


def test_discretize_keeps_small_decay_exactly():
    # a 1 mF link on 6.7 kohm: A - I = expm1(-h / RC) to full double precision
    tau = 6700.0 * 1e-3
    a_minus_i, b = discretize([[-1.0 / tau]], [[1.0 / tau]], 1e-6)
    assert a_minus_i[0, 0] == pytest.approx(math.expm1(-1e-6 / tau), rel=1e-14)
    assert b[0, 0] == pytest.approx(-math.expm1(-1e-6 / tau), rel=1e-14)


def test_discretize_lc_against_closed_form():
    inductance, capacitance, step = 1e-3, 1e-6, 1e-6
    omega = 1.0 / math.sqrt(inductance * capacitance)
    a_minus_i, _ = discretize([[0.0, -1.0 / inductance], [1.0 / capacitance, 0.0]],
                              [[0.0], [0.0]], step)
    assert a_minus_i[0, 0] == pytest.approx(math.cos(omega * step) - 1.0, rel=1e-12)
    assert a_minus_i[1, 0] == pytest.approx(
        math.sin(omega * step) / (omega * capacitance), rel=1e-12)


# generated files

@pytest.mark.parametrize("path", CIRCUITS, ids=os.path.basename)
def test_generated_cases_are_current(path):
    name, text, case_text, _ = lunette_compile.compile_text(path, CASES)
    with open(os.path.join(CASES, f"{name}.img")) as handle:
        assert handle.read() == text, f"{name}.img is stale, run tools/lunette_compile.py"
    with open(os.path.join(CASES, f"{name}.json")) as handle:
        assert handle.read() == case_text, f"{name}.json is stale, run tools/lunette_compile.py"


@pytest.mark.parametrize("path", CIRCUITS, ids=os.path.basename)
def test_image_layout(path):
    name = os.path.basename(path)[:-5]
    case = load_case(name)
    writes = bitexact.parse_image(load_image(name))
    assert load_image(name).startswith("# Generated from tests/cases/circuits/")
    registers = bitexact.Registers()
    for write in writes:
        if write is not None:
            registers.write(*write)

    # both tiles start with the commit, and nothing after
    assert writes[-3:-1] == [(0x100000, 1), (0x200000, 1)]
    assert writes[-1] is None

    for t, tile in enumerate(registers.tile):
        reference = case["reference"][t]
        columns = tile["columns"]
        assert 13 <= columns <= COLUMN_LIMIT
        sources = [tile["column"][c] for c in range(columns)]
        assert sources == reference["columns"]
        first_input = next(c for c, s in enumerate(sources) if s & 0x20)
        assert first_input >= 12, "an input column is read before input formation ends"
        width = len(reference["topologies"][0]["a_minus_i"][0])
        states = sources[:width]
        inputs = sources[first_input:]
        assert all(s & 0x20 for s in inputs)
        assert sources[width:first_input] == [0] * (first_input - width)
        assert states == sorted(states, key=lambda r: r >= LANES)
        assert all(c >= 2 for c, s in enumerate(sources) if LANES <= s < ROWS)
        assert all(c >= 12 + (s & 7) for c, s in enumerate(sources) if s & 0x20)
        for row in states:
            assert tile["row_mode"][row] & 1, f"state row {row} does not keep its state"

        for g in range(4):
            config = tile["group"][32 * g]
            if config & 3:
                for shift in (8, 16, 24):
                    assert (config >> shift) & 0x1F < LANES, "sense row outside slot 1"

        topologies = len(reference["topologies"])
        assert max(tile["map"][k] for k in range(256)) < topologies
        written = tile["coefficient"]
        for lane in range(LANES):
            for slot in range(2):
                assert lane * 2048 + (slot << 5) + 31 in written
                for topology in range(topologies):
                    for column in range(columns):
                        assert lane * 2048 + (topology << 6) + (slot << 5) + column in written


def test_blocked_inductor_row_holds_zero():
    case = load_case("buck")
    reference = case["reference"][0]
    blocked = reference["topologies"][reference["map"][0]]
    current = state_index(case, 0, "i_L")
    assert blocked["a_minus_i"][current] == [-1.0, 0.0]
    assert not any(blocked["b"][current])
    assert reference["row_mode"][current] == 1


def test_link_row_stores_a_minus_i_with_feedback():
    case = load_case("link_bled")
    reference = case["reference"][0]
    row = state_index(case, 0, "v_dc")
    column = reference["columns"].index(row)
    for topology in reference["topologies"]:
        assert topology["a_minus_i"][row][column] == pytest.approx(
            math.expm1(-1e-6 / 6.7), rel=1e-12)
    assert reference["row_mode"][row] == 3
    assert load_case("link_bled_no_feedback")["reference"][0]["row_mode"][row] == 1


def test_count_scale_is_folded_into_b():
    case = load_case("buck")
    reference = case["reference"][0]
    conducting = reference["topologies"][reference["map"][1]]
    current = state_index(case, 0, "i_L")
    switch_node = reference["input_names"].index("u_sw")
    # a full count of 125 at 24 V drives about 24 V h / L
    assert 125 * conducting["b"][current][switch_node] == pytest.approx(1e-6 / 470e-6, rel=1e-3)


def test_live_load_enters_through_an_input():
    case = load_case("buck_load_step")
    inputs = case["reference"][0]["input_names"]
    assert "u_load" in inputs
    assert case["events"] == [{"step": 50000, "writes": ["W 00100404 3e4ccccd", "C"]}]


def test_full_tile_uses_20_states_and_every_input():
    case = load_case("full_tile")
    a_kinds, b_kinds = set(), set()
    for reference in case["reference"]:
        assert len([n for n in reference["row_names"] if n]) == 24
        assert len(reference["columns"]) == 28
        assert len(reference["topologies"]) == 24
        assert [g["config"] & 3 for g in reference["groups"]].count(0) == 0
        names = reference["input_names"]
        assert len(names) == 8
        for word in reference["inputs"]:
            a_kinds.add(word & 3)
            b_kinds.add((word >> 8) & 7)
        sense_rows = {(g["config"] >> shift) & 0x1F
                      for g in reference["groups"] for shift in (8, 16, 24)}
        assert max(sense_rows) < LANES
    assert a_kinds == {0, 1, 2}
    assert b_kinds == {0, 1, 2, 3, 4}
    assert case["reference"][0]["row_names"][case["reference"][0]["export"]] == "i_link"
    assert case["reference"][1]["row_names"][case["reference"][1]["export"]] == "v_dc"


def test_full_tile_link_splits_the_link():
    case = load_case("full_tile_link")
    names = case["reference"][1]["row_names"]
    assert [n for n in names if n.startswith("v_dc")] == [f"v_dc{k}" for k in range(6)] + ["v_dc"]
    assert len([n for n in names if n]) == 24


# coefficient rounding

# the ladder moves state coefficients only, the buck moves input coefficients as well
ROUNDING_CASES = ["ladder", "buck"]


def compiled(name, **parameters):
    """Image text, then the exact and the stored rows of both tiles, one (state, input) pair a row."""
    with open(os.path.join(CASES, "circuits", f"{name}.json")) as handle:
        description = json.load(handle)
    description["parameters"].update(parameters)
    circuit = circuits.build(description)
    text, _ = image.compile_circuit(circuit, f"{name}.json", "test")

    registers = bitexact.Registers()
    for write in bitexact.parse_image(text):
        if write is not None:
            registers.write(*write)

    exact, stored = [], []
    for tile in circuit.tiles:
        words = registers.tile[tile.index]["coefficient"]
        topologies, _ = tile.topologies()
        for k, topology in enumerate(topologies):
            for r, (a, b) in enumerate(zip(topology["a"], topology["b"])):
                base = (r % LANES) * 2048 + (k << 6) + ((r // LANES) << 5)
                inputs = len(a) + tile.padding
                exact.append(([float(x) for x in a], [float(x) for x in b]))
                stored.append(([binary32.value(words[base + c]) for c in range(len(a))],
                               [binary32.value(words[base + inputs + c]) for c in range(len(b))]))
    return text, exact, stored


def binary32_steps(first, second):
    return abs(binary32.bits(first) - binary32.bits(second))


@pytest.mark.parametrize("name", ROUNDING_CASES)
def test_row_sums_are_kept_by_default(name):
    default, _, _ = compiled(name)
    kept, _, _ = compiled(name, keep_row_sums=True)
    nearest, _, _ = compiled(name, keep_row_sums=False)
    assert default == kept
    assert default != nearest


@pytest.mark.parametrize("name", ROUNDING_CASES)
def test_nearest_rounding_stores_each_coefficient_rounded(name):
    _, exact, stored = compiled(name, keep_row_sums=False)
    for (a, b), (stored_a, stored_b) in zip(exact, stored):
        assert stored_a == [binary32.rounded(x) for x in a]
        assert stored_b == [binary32.rounded(x) for x in b]


@pytest.mark.parametrize("name", ROUNDING_CASES)
def test_kept_row_sums_move_only_state_coefficients(name):
    _, exact, stored = compiled(name)
    _, _, nearest = compiled(name, keep_row_sums=False)
    moved_rows = 0
    for (a, b), (kept_a, kept_b), (nearest_a, nearest_b) in zip(exact, stored, nearest):
        assert kept_b == nearest_b
        for x, kept, rounded in zip(a, kept_a, nearest_a):
            if x == 0.0:
                assert kept == 0.0
            else:
                assert (kept > 0) == (x > 0)
                assert binary32_steps(kept, rounded) <= 2
        target = sum(a)
        assert abs(sum(kept_a) - target) <= abs(sum(nearest_a) - target)
        if kept_a != nearest_a:
            moved_rows += 1
            assert abs(sum(kept_a) - target) < abs(sum(nearest_a) - target)
    assert moved_rows > 0


def test_rounding_option_takes_only_true_or_false():
    with pytest.raises(LayoutError, match="keep_row_sums must be true or false, not 'false'"):
        compiled("ladder", keep_row_sums="false")


# bad descriptions

def test_too_many_sense_rows_are_refused():
    # four groups with a current and two senses each, and two more senses: 14 slot-1 rows
    tile = Tile(0)
    for k in range(4):
        tile.add_state(f"i_{k}")
        tile.senses += [f"low_{k}", f"high_{k}"]
        tile.groups.append(Group("leg", k, f"i_{k}", f"low_{k}", f"high_{k}", 0.1, 1.0))
    tile.senses += ["extra_0", "extra_1"]
    with pytest.raises(LayoutError, match="must be in slot 1"):
        tile.layout()


def test_more_than_32_topologies_are_refused():
    # two legs whose upper and lower states differ give 3 x 3 x 2 x 2 = 36
    tile = Tile(0)
    for k in range(4):
        tile.add_state(f"i_{k}")
    tile.senses = ["v"]
    for k in range(4):
        kind = "leg" if k < 2 else "diode"
        tile.groups.append(Group(kind, k, f"i_{k}", "v", "v", 0.1, 1.0))
    tile.topology = lambda states: Topology(
        {f"i_{k}": {f"i_{k}": -float(1 + state)} for k, state in enumerate(states)}, {"v": {}})
    tile.layout()
    with pytest.raises(LayoutError, match="36 topologies"):
        tile.topologies()


def tile_of(states, senses=(), inputs=0, groups=()):
    tile = Tile(0)
    for name in states:
        tile.add_state(name)
    tile.senses = list(senses)
    for k in range(inputs):
        tile.add_input(f"u_{k}", ("live", tile.add_live("one", 1.0)), ("one",))
    tile.groups = list(groups)
    return tile


def test_22_states_and_8_inputs_fill_30_columns():
    tile = tile_of([f"x_{k}" for k in range(22)], inputs=8)
    rows, sources = tile.layout()
    assert len(sources) == COLUMN_LIMIT == 30
    assert sources[:22] == list(range(22))
    assert sources[22:] == [0x20 | i for i in range(8)]
    assert rows[12] == "x_12" and rows[13] == "x_13" and rows[25] == ""


def test_more_than_26_rows_are_refused():
    tile = tile_of([f"x_{k}" for k in range(20)], senses=["a", "b", "c", "d", "e", "f", "g"])
    with pytest.raises(LayoutError, match=r"^tile 0: 27 rows, at most 26 \(rule R1\)$"):
        tile.layout()


def test_more_than_30_columns_are_refused():
    tile = tile_of([f"x_{k}" for k in range(23)], inputs=8)
    with pytest.raises(LayoutError, match=r"^tile 0: 31 columns, at most 30 \(rule C2\)$"):
        tile.layout()


def test_slot_two_row_in_column_1_is_refused():
    # a group current and 12 sense rows fill slot 1, so state column 1 reads row 13
    senses = [f"s_{k}" for k in range(12)]
    group = Group("leg", 0, "i_0", "s_0", "s_1", 0.1, 1.0)
    tile = tile_of(["i_0", "x_1", "x_2"], senses=senses, inputs=1, groups=[group])
    with pytest.raises(LayoutError, match=r"^tile 0: column 1 reads slot-2 row 13 before it "
                                          r"is written \(rule C3\)$"):
        tile.layout()

    # with two slot-1 states first, the same rows pass
    tile = tile_of(["i_0", "x_1", "x_2"], senses=senses[:11], inputs=1, groups=[group])
    rows, sources = tile.layout()
    assert sources[:3] == [0, 1, 13]


def test_input_below_its_earliest_column_is_refused():
    tile = tile_of(["x_0"], inputs=4)
    tile.layout()
    tile.column_sources = [0] * 10 + [0x20, 0x21, 0x22, 0x23]
    with pytest.raises(LayoutError, match=r"^tile 0: input 0 in column 10, below column 12 "
                                          r"\(rule C4\)$"):
        tile.check_schedule()
    tile.column_sources = [0] * 12 + [0x20, 0x21, 0x23, 0x22]
    with pytest.raises(LayoutError, match=r"input 3 in column 14, below column 15"):
        tile.check_schedule()
    tile.column_sources = [0] * 12 + [0x20, 0x21, 0x22, 0x23]
    tile.check_schedule()


def test_export_of_a_missing_row_is_refused():
    tile = tile_of(["x_0"], inputs=1)
    tile.export = "v_dc"
    with pytest.raises(LayoutError, match=r"^tile 0: export v_dc is not a row \(rule C5\)$"):
        tile.layout()


def test_padding_asked_by_the_description():
    tile = tile_of(["x_0", "x_1"], inputs=2)
    tile.column_count = 30
    rows, sources = tile.layout()
    assert sources == [0, 1] + [0] * 26 + [0x20, 0x21]
    tile.column_count = 13
    with pytest.raises(LayoutError, match="13 columns asked, the layout needs 14"):
        tile.layout()


def test_compiler_writes_nothing_on_a_broken_rule(tmp_path):
    description = json.load(open(os.path.join(CASES, "circuits", "all_topologies.json")))
    description["columns"] = [31, None]
    path = tmp_path / "wide.json"
    path.write_text(json.dumps(description))
    compiler = os.path.join(REPOSITORY, "tools", "lunette_compile.py")
    result = subprocess.run([sys.executable, compiler, str(path), "--output", str(tmp_path)],
                            capture_output=True, text=True)
    assert result.returncode == 1
    assert "tile 0: 31 columns, at most 30 (rule C2)" in result.stderr
    assert sorted(os.listdir(tmp_path)) == ["wide.json"]


def test_missing_parameter_is_refused(tmp_path):
    description = json.load(open(os.path.join(CASES, "circuits", "buck.json")))
    del description["parameters"]["inductance"]
    with pytest.raises(LayoutError, match="inductance"):
        circuits.build(description)

    path = tmp_path / "broken.json"
    path.write_text(json.dumps(description))
    compiler = os.path.join(REPOSITORY, "tools", "lunette_compile.py")
    result = subprocess.run([sys.executable, compiler, str(path), "--output", str(tmp_path)],
                            capture_output=True, text=True)
    assert result.returncode == 1
    assert "inductance" in result.stderr
    assert not (tmp_path / "buck.img").exists()


def test_unreadable_image_line_is_refused():
    with pytest.raises(ValueError, match="line 2"):
        bitexact.parse_image("W 00100000 1\nX 1 2\n")


# behaviour of the compiled circuits in double precision

def test_buck_settles_at_duty_times_input():
    case = load_case("buck")
    trace, _ = simulate.run(case, 30000)
    voltage = trace[20000:, 0, state_index(case, 0, "v_C")].mean()
    assert voltage == pytest.approx(0.25 * 24.0 * 10.0 / 10.05, rel=0.02)


def test_buck_light_load_runs_discontinuous():
    case = load_case("buck_dcm")
    trace, runs = simulate.run(case, 30000)
    blocked = np.mean(np.array(runs[0].topology_trace[10000:]) == case["reference"][0]["map"][0])
    assert blocked > 0.3
    current = trace[10000:, 0, state_index(case, 0, "i_L")]
    assert current.min() > -0.05
    assert trace[20000:, 0, state_index(case, 0, "v_C")].mean() > 0.25 * 24.0 * 1.3


def test_inverter_current_matches_phasor():
    case = load_case("inverter_rl")
    trace, _ = simulate.run(case, 40000)
    omega = 2.0 * math.pi * 50.0
    expected = 0.8 * 300.0 / abs(complex(10.0, omega * 10e-3))
    peak = np.abs(trace[20000:, 0, state_index(case, 0, "i_a")]).max()
    assert peak == pytest.approx(expected, rel=0.03)


def test_precharge_charges_the_link_through_the_diodes():
    case = load_case("precharge")
    trace, runs = simulate.run(case, 25000)
    link = trace[:, 0, state_index(case, 0, "v_dc")]
    assert link[0] == 0.0 and link[-1] > 350.0
    assert max(runs[0].topology_trace) > 1


def test_full_tile_charges_both_stores_from_the_grid():
    case = load_case("full_tile")
    trace, runs = simulate.run(case, 30000)
    link = trace[10000:, 1, state_index(case, 1, "v_dc")]
    assert link.mean() == pytest.approx(700.0, rel=0.03)
    # the last 20 ms are one grid period, so the means are the DC parts
    battery = trace[10000:, 0, state_index(case, 0, "i_battery")]
    grid = trace[10000:, 1, state_index(case, 1, "i_line")]
    assert battery.mean() < -5.0
    assert np.abs(grid).max() == pytest.approx(47.0, rel=0.1)
    assert len(set(runs[0].topology_trace[1:])) >= 2
    assert len(set(runs[1].topology_trace[1:])) >= 2


def test_all_topologies_are_selected_whatever_the_start():
    # The testbench starts the tile wherever the load ends in the gate
    # pattern, so every start must reach all 32 within its run.
    case = load_case("all_topologies")
    assert len(case["reference"][0]["topologies"]) == 32
    for shift in (0, 700, 1100):
        shifted = json.loads(json.dumps(case))
        for leg in shifted["pwm"]:
            leg["phase"] = (leg["phase"] + 1000 * shift) % leg["period"]
        _, runs = simulate.run(shifted, 1600)
        assert set(runs[0].topology_trace[1:]) == set(range(32)), f"start {shift}"


def test_python_model_tracks_the_double_run():
    case = load_case("buck_dcm")
    bits, _, tiles = bitexact.run(case, load_image("buck_dcm"), 4000)
    reference, _ = simulate.run(case, 4000)
    values = bits.view(np.float32).astype(float)
    for name, scale in (("i_L", 5.0), ("v_C", 30.0)):
        row = state_index(case, 0, name)
        assert np.abs(values[:, 0, row] - reference[:, 0, row]).max() < 1e-6 * scale
    assert not tiles[0].fault


# the C++ model against the Python model, bit for bit

@pytest.mark.crosscheck
@pytest.mark.parametrize("name, steps", [("buck_dcm", 6000), ("back_to_back", 2000),
                                         ("inverter_load_step", 1500)])
def test_model_rows_match_python_model(name, steps, tmp_path):
    assert os.path.exists(MODEL), f"{MODEL} is missing, run make -C model first"
    case = load_case(name)
    if name == "inverter_load_step":
        for event in case["events"]:
            event["step"] = 1000
        path = tmp_path / f"{name}.json"
        case["image"] = os.path.join(CASES, case["image"])
        path.write_text(json.dumps(case))
    else:
        path = os.path.join(CASES, f"{name}.json")
    outcome = accuracy.run_model(str(path), steps, str(tmp_path), case, trace=True)
    bits, _, _ = bitexact.run(case, load_image(name), steps)
    differ, total = accuracy.compare_trace(outcome["trace"], bits)
    assert total > 0
    assert differ == 0, f"{differ} of {total} rows differ"
