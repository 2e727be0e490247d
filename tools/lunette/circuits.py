"""Circuit kinds: averaged switch models written as continuous state equations."""

import math

from .tile import COUNT_SCALE, Group, LayoutError, Tile, Topology

PHASES = ("a", "b", "c")
SINE_OFFSET = {0: 0, 120: 1, 240: 2, 90: 3}


def combine(*terms):
    """Sum of (factor, expression) pairs, an expression being {symbol: coefficient}."""
    total = {}
    for factor, expression in terms:
        if isinstance(expression, str):
            expression = {expression: 1.0}
        for symbol, coefficient in expression.items():
            total[symbol] = total.get(symbol, 0.0) + factor * coefficient
    return {symbol: c for symbol, c in total.items() if c != 0.0}


def phase_step(frequency):
    return int(round(frequency * 1e-6 * 2 ** 32)) & 0xFFFFFFFF


def phase_frequency(step):
    return step / 2 ** 32 / 1e-6


class Circuit:
    def __init__(self, description):
        self.description = description
        self.parameters = dict(description.get("parameters", {}))
        self.tiles = [Tile(0), Tile(1)]
        self.dac = []
        self.reference_rounded = False
        self.keep_sums = bool(self.parameters.get("keep_row_sums", False))

    def parameter(self, name, default=None):
        if name in self.parameters:
            return self.parameters[name]
        if default is None:
            raise LayoutError(f"{self.description['name']}: parameter {name} is missing")
        return default


def bridge(states, currents, voltages, emf, vdc, resistance, inductance, drops=None):
    """Three legs feeding a floating star of R, L and a source per phase.

    A leg that is blocked carries no current. Two or more conducting legs set
    the star point to the mean of their terminal voltage minus source, and a
    blocked leg then sees that point plus its own source. A lone conducting leg
    carries no current either, and its senses read zero so that no leg turns
    on from that step; the all-blocked step that follows decides instead. With
    every leg blocked the star point is taken at half the DC link.
    """
    conducting = [k for k in range(3) if states[k] != 0]
    derivative = {}
    outputs = {}
    zero = set()

    if len(conducting) >= 2:
        mean = combine(*[(1.0 / len(conducting), combine((1.0, voltages[k]), (-1.0, emf[k])))
                         for k in conducting])
        neutral = mean
        for k in range(3):
            if k in conducting:
                terms = [(1.0, voltages[k]), (-1.0, emf[k]), (-1.0, mean)]
                if drops:
                    terms.append((-1.0, drops[k]))
                else:
                    terms.append((-resistance, currents[k]))
                derivative[currents[k]] = combine(*[(f / inductance, e) for f, e in terms])
            else:
                zero.add(currents[k])
    else:
        zero.update(currents)
        neutral = combine((0.5, vdc), *[(-1.0 / 3.0, e) for e in emf])
        for k in range(3):
            derivative[currents[k]] = {}

    for k in range(3):
        low = f"{currents[k]}_low"
        high = f"{currents[k]}_high"
        if len(conducting) == 1:
            outputs[low] = {}
            outputs[high] = {}
        elif k in conducting:
            outputs[low] = combine((1.0, voltages[k]))
            outputs[high] = combine((1.0, voltages[k]), (-1.0, vdc))
        else:
            outputs[low] = combine((1.0, neutral), (1.0, emf[k]))
            outputs[high] = combine((1.0, outputs[low]), (-1.0, vdc))
    return derivative, outputs, zero


def add_bridge_rows(tile, prefix, legs, initial_state, thresholds, full_scale):
    currents = [f"{prefix}{p}" for p in PHASES]
    for name in currents:
        tile.add_state(name, 0.0, full_scale, feedback=False)
    for name in currents:
        tile.senses += [f"{name}_low", f"{name}_high"]
    for k, name in enumerate(currents):
        tile.groups.append(Group("leg", legs[k], name, f"{name}_low", f"{name}_high",
                                 thresholds[0], thresholds[1], initial_state))
    return currents


# buck converter

def build_buck(circuit):
    p = circuit.parameter
    tile = circuit.tiles[0]
    leg = p("leg", 0)
    inductance = p("inductance")
    capacitance = p("capacitance")
    resistance = p("inductor_resistance", 0.0) or 0.0
    live_load = p("live_load", True)

    tile.add_live("vin", p("vin"))
    tile.add_state("i_L", p("initial_current", 0.0) or 0.0, p("full_scale_current"), feedback=False)
    tile.add_state("v_C", p("initial_voltage", 0.0) or 0.0, p("full_scale_voltage"),
                   feedback=p("feedback", True))
    tile.senses = ["v_sw", "v_sw_high"]
    tile.add_input("u_sw", ("live", "vin"), ("count", leg), COUNT_SCALE)
    tile.add_input("u_vin", ("live", "vin"), ("one",))
    if live_load:
        tile.add_live("load_conductance", 1.0 / p("load_resistance"))
        tile.add_input("u_load", ("row", "v_C"), ("live", "load_conductance"))
        load = {"u_load": 1.0}
    else:
        load = {"v_C": 1.0 / p("load_resistance")}
    tile.groups.append(Group("leg", leg, "i_L", "v_sw", "v_sw_high",
                             p("current_threshold"), p("voltage_threshold"), 0))

    def topology(states):
        capacitor = combine((1.0 / capacitance, "i_L"), (-1.0 / capacitance, load))
        if states[0]:
            inductor = combine((1.0 / inductance, "u_sw"), (-1.0 / inductance, "v_C"),
                               (-resistance / inductance, "i_L"))
            return Topology({"i_L": inductor, "v_C": capacitor},
                            {"v_sw": {"u_sw": 1.0}, "v_sw_high": {"u_sw": 1.0, "u_vin": -1.0}})
        return Topology({"i_L": {}, "v_C": capacitor},
                        {"v_sw": {"v_C": 1.0}, "v_sw_high": {"v_C": 1.0, "u_vin": -1.0}},
                        {"i_L"})

    tile.topology = topology
    circuit.dac += [(0, "i_L", p("full_scale_current")), (0, "v_C", p("full_scale_voltage")),
                    (0, "v_sw", p("full_scale_voltage"))]


# three-phase inverter with RL load

def build_inverter(circuit):
    p = circuit.parameter
    tile = circuit.tiles[0]
    legs = p("legs", [0, 1, 2])
    inductance = p("inductance")
    resistance = p("resistance")
    live_resistance = p("live_resistance", False)
    full_scale = p("full_scale_current")

    tile.add_live("vdc", p("vdc"))
    currents = add_bridge_rows(tile, "i_", legs, 0,
                               (p("current_threshold"), p("voltage_threshold")), full_scale)
    voltages = []
    for k, phase in enumerate(PHASES):
        tile.add_input(f"v_{phase}", ("live", "vdc"), ("count", legs[k]), COUNT_SCALE)
        voltages.append(f"v_{phase}")
    tile.add_input("u_vdc", ("live", "vdc"), ("one",))
    drops = None
    if live_resistance:
        tile.add_live("resistance", resistance)
        drops = []
        for phase, current in zip(PHASES, currents):
            tile.add_input(f"drop_{phase}", ("row", current), ("live", "resistance"))
            drops.append(f"drop_{phase}")

    def topology(states):
        derivative, outputs, zero = bridge(states, currents, voltages, [{}, {}, {}],
                                           {"u_vdc": 1.0}, resistance, inductance, drops)
        return Topology(derivative, outputs, zero)

    tile.topology = topology
    circuit.dac += [(0, c, full_scale) for c in currents]
    circuit.dac += [(0, f"{c}_low", p("vdc")) for c in currents]


# back-to-back drive

def build_back_to_back(circuit):
    p = circuit.parameter
    grid, machine = circuit.tiles
    grid_legs = p("grid_legs", [0, 1, 2])
    machine_legs = p("machine_legs", [3, 4, 5])
    thresholds = (p("current_threshold"), p("voltage_threshold"))
    capacitance = p("capacitance")
    bleeder = p("bleeder_resistance")
    current_scale = p("full_scale_current")
    voltage_scale = p("full_scale_voltage")
    charging = p("charging_current", 0.0)
    emf_inputs = "charging_current" not in circuit.parameters

    # grid side
    grid.add_live("grid_amplitude", p("grid_amplitude"))
    grid.phase_step = phase_step(p("grid_frequency"))
    grid_currents = add_bridge_rows(grid, "i_g", grid_legs, 0, thresholds, current_scale)
    grid.add_state("v_dc", p("initial_vdc"), voltage_scale, feedback=p("feedback", True))
    grid.export = "v_dc"
    grid_voltages = []
    for k, phase in enumerate(PHASES):
        grid.add_input(f"vg_{phase}", ("row", "v_dc"), ("count", grid_legs[k]), COUNT_SCALE)
        grid_voltages.append(f"vg_{phase}")
    grid.add_input("e_a", ("live", "grid_amplitude"), ("sine", SINE_OFFSET[0]))
    grid.add_input("e_b", ("live", "grid_amplitude"), ("sine", SINE_OFFSET[240]))
    grid.add_input("i_machine", ("import",), ("one",))
    # The DC-side current of the three legs is the sum of count times phase
    # current. Because the phase currents sum to zero it equals
    # (n_a - n_c) i_a + (n_b - n_c) i_b, which costs two inputs instead of three.
    grid.add_input("p_a", ("row", grid_currents[0]), ("difference", grid_legs[0], grid_legs[2]),
                   COUNT_SCALE)
    grid.add_input("p_b", ("row", grid_currents[1]), ("difference", grid_legs[1], grid_legs[2]),
                   COUNT_SCALE)
    grid_emf = [{"e_a": 1.0}, {"e_b": 1.0}, {"e_a": -1.0, "e_b": -1.0}]
    grid_r = p("grid_resistance")
    grid_l = p("grid_inductance")

    def grid_topology(states):
        derivative, outputs, zero = bridge(states, grid_currents, grid_voltages, grid_emf,
                                           {"v_dc": 1.0}, grid_r, grid_l)
        derivative["v_dc"] = combine((-1.0 / capacitance, {"p_a": 1.0, "p_b": 1.0}),
                                     (-1.0 / capacitance, "i_machine"),
                                     (-1.0 / (capacitance * bleeder), "v_dc"))
        return Topology(derivative, outputs, zero)

    grid.topology = grid_topology

    # machine side
    speed = p("speed")
    pole_pairs = p("pole_pairs")
    machine.phase_step = phase_step(pole_pairs * speed / (2.0 * math.pi))
    machine_currents = add_bridge_rows(machine, "i_m", machine_legs, 0, thresholds,
                                       current_scale)
    machine.outputs = ["i_dc"]
    machine.export = "i_dc"
    machine_voltages = []
    for k, phase in enumerate(PHASES):
        machine.add_input(f"vm_{phase}", ("import",), ("count", machine_legs[k]), COUNT_SCALE)
        machine_voltages.append(f"vm_{phase}")
    machine.add_input("u_vdc", ("import",), ("one",))
    if emf_inputs:
        machine.add_live("speed", speed)
        constant = p("emf_constant")
        machine.add_input("e_a", ("live", "speed"), ("sine", SINE_OFFSET[0]), constant)
        machine.add_input("e_b", ("live", "speed"), ("sine", SINE_OFFSET[240]), constant)
        machine_emf = [{"e_a": 1.0}, {"e_b": 1.0}, {"e_a": -1.0, "e_b": -1.0}]
        charge = {}
    else:
        machine.add_live("charging_current", charging)
        machine.add_input("i_charge", ("live", "charging_current"), ("one",))
        machine_emf = [{}, {}, {}]
        charge = {"i_charge": -1.0}
    machine.add_input("p_a", ("row", machine_currents[0]),
                      ("difference", machine_legs[0], machine_legs[2]), COUNT_SCALE)
    machine.add_input("p_b", ("row", machine_currents[1]),
                      ("difference", machine_legs[1], machine_legs[2]), COUNT_SCALE)
    machine_r = p("machine_resistance")
    machine_l = p("machine_inductance")

    def machine_topology(states):
        derivative, outputs, zero = bridge(states, machine_currents, machine_voltages,
                                           machine_emf, {"u_vdc": 1.0}, machine_r, machine_l)
        outputs["i_dc"] = combine((1.0, {"p_a": 1.0, "p_b": 1.0}), (1.0, charge))
        return Topology(derivative, outputs, zero)

    machine.topology = machine_topology
    circuit.dac += [(0, c, current_scale) for c in grid_currents]
    circuit.dac += [(0, "v_dc", voltage_scale)]
    circuit.dac += [(1, c, current_scale) for c in machine_currents]
    circuit.dac += [(1, "i_dc", current_scale)]
    circuit.dac += [(0, f"{c}_high", voltage_scale) for c in grid_currents]


# RC ladder: tightly coupled capacitors whose rows cancel

def build_ladder(circuit):
    p = circuit.parameter
    tile = circuit.tiles[0]
    count = p("sections")
    capacitance = p("capacitance")
    link = p("link_resistance")
    bleeder = p("bleeder_resistance")
    source_resistance = p("source_resistance")
    full_scale = p("full_scale_voltage")
    circuit.reference_rounded = p("reference_rounded", False)

    tile.add_live("source", p("source_voltage"))
    tile.add_input("u_source", ("live", "source"), ("one",))
    nodes = [f"v_{k}" for k in range(count)]
    for name in nodes:
        tile.add_state(name, p("initial_voltage"), full_scale, feedback=p("feedback", True))

    def topology(states):
        derivative = {}
        for k, name in enumerate(nodes):
            terms = []
            if k > 0:
                terms += [(1.0 / link, nodes[k - 1]), (-1.0 / link, name)]
            if k < count - 1:
                terms += [(1.0 / link, nodes[k + 1]), (-1.0 / link, name)]
            if k == 0:
                terms += [(1.0 / source_resistance, "u_source"),
                          (-1.0 / source_resistance, name)]
            if k == count - 1:
                terms += [(-1.0 / bleeder, name)]
            derivative[name] = combine(*[(f / capacitance, e) for f, e in terms])
        return Topology(derivative, {})

    tile.topology = topology
    circuit.dac += [(0, name, full_scale) for name in nodes]


BUILDERS = {
    "buck": build_buck,
    "inverter_rl": build_inverter,
    "back_to_back": build_back_to_back,
    "ladder": build_ladder,
}


def build(description):
    circuit = Circuit(description)
    kind = description["kind"]
    if kind not in BUILDERS:
        raise LayoutError(f"{description.get('name')}: unknown circuit kind {kind}")
    BUILDERS[kind](circuit)
    return circuit
