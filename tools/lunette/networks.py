"""Circuit kinds of the grown tile: the LCL back-to-back drive and a plain state-space tile."""

import math

from .circuits import PHASES, SINE_OFFSET, bridge, combine, phase_step
from .tile import COUNT_SCALE, Group, LayoutError, Topology

ROOT3 = math.sqrt(3.0)


def three(prefix):
    return [f"{prefix}{p}" for p in PHASES]


def add_states(tile, names, initial, full_scale, feedback=True):
    for name in names:
        tile.add_state(name, initial, full_scale, feedback=feedback)
    return names


def add_legs(tile, legs, currents, low, high, thresholds):
    for leg, current in zip(legs, currents):
        tile.groups.append(Group("leg", leg, current, low, high, thresholds[0], thresholds[1], 0))


# back-to-back drive, LCL filter on the grid, filtered cable and induction machine

def build_lcl_drive(circuit):
    """Both tiles at 22 states, coupled through the link as in back_to_back.

    Tile 0 is the grid bridge with an LCL filter whose capacitors carry an RC
    damping branch, a cable capacitor at the point of common coupling and the
    line inductance, and a link of two banks joined by a DC choke, the first
    bank with an RC snubber. Tile 1 is the machine bridge with a sine filter,
    two pi sections of motor cable and an induction machine in the stationary
    frame (stator current and rotor flux). The rotor speed is a live value, so
    the speed voltage terms are inputs that enter one step late.

    Every star on the machine side floats, so the zero-sequence parts of its
    capacitor voltages and cable currents are zero. Their equations pull
    those parts back to zero with their own time constant, which leaves the
    exact solution alone. Without it the common-mode voltage has an
    eigenvalue of exactly 1 and gathers the coefficient rounding, 0.2 V in
    100,000 steps.

    Six sense rows of three legs do not fit beside 22 states in 26 rows. The
    legs of a bridge therefore share one pair of voltage senses, the link
    midpoint and its difference to the upper rail, as the all-blocked bridge
    takes its star point. A blocked leg then never turns on by voltage while
    the link is positive, only by its gates and counts.
    """
    p = circuit.parameter
    grid, machine = circuit.tiles
    thresholds = (p("current_threshold"), p("voltage_threshold"))
    current_scale = p("full_scale_current")
    voltage_scale = p("full_scale_voltage")
    flux_scale = p("full_scale_flux")
    machine_scale = p("full_scale_machine_current", current_scale)
    initial_vdc = p("initial_vdc")

    # grid side
    grid_legs = p("grid_legs", [0, 1, 2])
    grid.add_live("grid_amplitude", p("grid_amplitude"))
    grid.phase_step = phase_step(p("grid_frequency"))
    converter = add_states(grid, three("i_g"), 0.0, current_scale, feedback=False)
    filters = add_states(grid, three("v_f"), 0.0, voltage_scale)
    damping = add_states(grid, three("v_r"), 0.0, voltage_scale)
    lines = add_states(grid, three("i_l"), 0.0, current_scale)
    couplings = add_states(grid, three("v_p"), 0.0, voltage_scale)
    sources = add_states(grid, three("i_t"), 0.0, current_scale)
    add_states(grid, ["v_dcg", "v_snub"], initial_vdc, voltage_scale)
    add_states(grid, ["i_choke"], 0.0, current_scale)
    add_states(grid, ["v_dc"], initial_vdc, voltage_scale)
    grid.senses = ["v_mid_g", "v_mid_g_high"]
    grid.export = "v_dc"
    add_legs(grid, grid_legs, converter, "v_mid_g", "v_mid_g_high", thresholds)

    grid_voltages = []
    for k, phase in enumerate(PHASES):
        grid.add_input(f"vg_{phase}", ("row", "v_dcg"), ("count", grid_legs[k]), COUNT_SCALE)
        grid_voltages.append(f"vg_{phase}")
    grid.add_input("e_a", ("live", "grid_amplitude"), ("sine", SINE_OFFSET[0]))
    grid.add_input("e_b", ("live", "grid_amplitude"), ("sine", SINE_OFFSET[240]))
    grid.add_input("i_machine", ("import",), ("one",))
    grid.add_input("p_a", ("row", converter[0]), ("difference", grid_legs[0], grid_legs[2]),
                   COUNT_SCALE)
    grid.add_input("p_b", ("row", converter[1]), ("difference", grid_legs[1], grid_legs[2]),
                   COUNT_SCALE)
    grid_emf = [{"e_a": 1.0}, {"e_b": 1.0}, {"e_a": -1.0, "e_b": -1.0}]

    converter_l = p("converter_inductance")
    converter_r = p("converter_resistance")
    filter_c = p("filter_capacitance")
    damping_r = p("damping_resistance")
    damping_c = p("damping_capacitance")
    line_l = p("grid_inductance")
    line_r = p("grid_resistance")
    coupling_c = p("coupling_capacitance")
    source_l = p("line_inductance")
    source_r = p("line_resistance")
    bank_c = p("grid_bank_capacitance")
    snubber_r = p("snubber_resistance")
    snubber_c = p("snubber_capacitance")
    choke_l = p("choke_inductance")
    choke_r = p("choke_resistance")
    link_c = p("capacitance")
    bleeder = p("bleeder_resistance")

    def grid_topology(states):
        filter_emf = [{name: 1.0} for name in filters]
        derivative, _, zero = bridge(states, converter, grid_voltages, filter_emf,
                                     {"v_dcg": 1.0}, converter_r, converter_l)
        for k in range(3):
            branch = combine((1.0 / damping_r, filters[k]), (-1.0 / damping_r, damping[k]))
            derivative[filters[k]] = combine((1.0 / filter_c, converter[k]),
                                             (-1.0 / filter_c, lines[k]),
                                             (-1.0 / filter_c, branch))
            derivative[damping[k]] = combine((1.0 / damping_c, branch))
            derivative[lines[k]] = combine((1.0 / line_l, filters[k]), (-1.0 / line_l, couplings[k]),
                                           (-line_r / line_l, lines[k]))
            derivative[couplings[k]] = combine((1.0 / coupling_c, lines[k]),
                                               (-1.0 / coupling_c, sources[k]))
            derivative[sources[k]] = combine((1.0 / source_l, couplings[k]),
                                             (-1.0 / source_l, grid_emf[k]),
                                             (-source_r / source_l, sources[k]))

        snubber = combine((1.0 / snubber_r, "v_dcg"), (-1.0 / snubber_r, "v_snub"))
        derivative["v_dcg"] = combine((-1.0 / bank_c, {"p_a": 1.0, "p_b": 1.0}),
                                      (-1.0 / bank_c, "i_choke"), (-1.0 / bank_c, snubber))
        derivative["v_snub"] = combine((1.0 / snubber_c, snubber))
        derivative["i_choke"] = combine((1.0 / choke_l, {"v_dcg": 1.0, "v_dc": -1.0}),
                                        (-choke_r / choke_l, "i_choke"))
        derivative["v_dc"] = combine((1.0 / link_c, "i_choke"), (-1.0 / link_c, "i_machine"),
                                     (-1.0 / (link_c * bleeder), "v_dc"))
        outputs = {"v_mid_g": {"v_dcg": 0.5}, "v_mid_g_high": {"v_dcg": -0.5}}
        return Topology(derivative, outputs, zero)

    grid.topology = grid_topology

    # machine side
    machine_legs = p("machine_legs", [3, 4, 5])
    pole_pairs = p("pole_pairs")
    machine.add_live("rotor_speed", pole_pairs * p("speed"))
    machine.phase_step = phase_step(p("stator_frequency"))
    legs = add_states(machine, three("i_m"), 0.0, machine_scale, feedback=False)
    outputs_c = add_states(machine, three("v_o"), 0.0, voltage_scale)
    first = add_states(machine, three("i_1"), 0.0, machine_scale)
    first_node = add_states(machine, three("v_1"), 0.0, voltage_scale)
    second = add_states(machine, three("i_2"), 0.0, machine_scale)
    terminals = add_states(machine, three("v_2"), 0.0, voltage_scale)
    add_states(machine, ["i_s_alpha", "i_s_beta"], 0.0, machine_scale)
    add_states(machine, ["psi_alpha", "psi_beta"], 0.0, flux_scale)
    machine.senses = ["v_mid_m", "v_mid_m_high"]
    machine.outputs = ["i_dc"]
    machine.export = "i_dc"
    add_legs(machine, machine_legs, legs, "v_mid_m", "v_mid_m_high", thresholds)

    machine_voltages = []
    for k, phase in enumerate(PHASES):
        machine.add_input(f"vm_{phase}", ("import",), ("count", machine_legs[k]), COUNT_SCALE)
        machine_voltages.append(f"vm_{phase}")
    machine.add_input("u_vdc", ("import",), ("one",))
    machine.add_input("p_a", ("row", legs[0]), ("difference", machine_legs[0], machine_legs[2]),
                      COUNT_SCALE)
    machine.add_input("p_b", ("row", legs[1]), ("difference", machine_legs[1], machine_legs[2]),
                      COUNT_SCALE)
    machine.add_input("w_alpha", ("row", "psi_alpha"), ("live", "rotor_speed"))
    machine.add_input("w_beta", ("row", "psi_beta"), ("live", "rotor_speed"))

    filter_l = p("sine_filter_inductance")
    filter_r = p("sine_filter_resistance")
    sine_c = p("sine_filter_capacitance")
    cable_l = p("cable_inductance")
    cable_r = p("cable_resistance")
    cable_c = p("cable_capacitance")
    stator_r = p("stator_resistance")
    rotor_r = p("rotor_resistance")
    magnetizing = p("magnetizing_inductance")
    stator_l = magnetizing + p("stator_leakage_inductance")
    rotor_l = magnetizing + p("rotor_leakage_inductance")
    coupling = magnetizing / rotor_l
    transient_l = stator_l - magnetizing * coupling
    rotor_tau = rotor_l / rotor_r

    zero_tau = p("zero_sequence_time_constant")

    def differential(near, far, k):
        """Voltage across a cable inductor between two floating stars."""
        return combine((1.0, near[k]), (-1.0, far[k]),
                       *[(-1.0 / 3.0, {a: 1.0, b: -1.0}) for a, b in zip(near, far)])

    # machine phase currents from the stationary-frame stator current
    phase_current = [{"i_s_alpha": 1.0},
                     {"i_s_alpha": -0.5, "i_s_beta": 0.5 * ROOT3},
                     {"i_s_alpha": -0.5, "i_s_beta": -0.5 * ROOT3}]
    stator_alpha = combine((2.0 / 3.0, terminals[0]), (-1.0 / 3.0, terminals[1]),
                           (-1.0 / 3.0, terminals[2]))
    stator_beta = combine((1.0 / ROOT3, terminals[1]), (-1.0 / ROOT3, terminals[2]))

    def machine_topology(states):
        filter_emf = [{name: 1.0} for name in outputs_c]
        derivative, _, zero = bridge(states, legs, machine_voltages, filter_emf,
                                     {"u_vdc": 1.0}, filter_r, filter_l)
        for k in range(3):
            derivative[outputs_c[k]] = combine((1.0 / sine_c, legs[k]), (-1.0 / sine_c, first[k]))
            derivative[first[k]] = combine(
                (1.0 / cable_l, differential(outputs_c, first_node, k)),
                (-cable_r / cable_l, first[k]))
            derivative[first_node[k]] = combine((1.0 / cable_c, first[k]),
                                                (-1.0 / cable_c, second[k]))
            derivative[second[k]] = combine(
                (1.0 / cable_l, differential(first_node, terminals, k)),
                (-cable_r / cable_l, second[k]))
            derivative[terminals[k]] = combine((1.0 / cable_c, second[k]),
                                               (-1.0 / cable_c, phase_current[k]))
        for names in (outputs_c, first, first_node, second, terminals):
            for name in names:
                derivative[name] = combine((1.0, derivative[name]),
                                           *[(-1.0 / (3.0 * zero_tau), other) for other in names])

        # stator current and rotor flux, J psi = (-psi_beta, psi_alpha)
        loss = stator_r + coupling * coupling * rotor_r
        derivative["i_s_alpha"] = combine(
            (1.0 / transient_l, stator_alpha), (-loss / transient_l, "i_s_alpha"),
            (coupling / (rotor_tau * transient_l), "psi_alpha"),
            (coupling / transient_l, "w_beta"))
        derivative["i_s_beta"] = combine(
            (1.0 / transient_l, stator_beta), (-loss / transient_l, "i_s_beta"),
            (coupling / (rotor_tau * transient_l), "psi_beta"),
            (-coupling / transient_l, "w_alpha"))
        derivative["psi_alpha"] = combine((magnetizing / rotor_tau, "i_s_alpha"),
                                          (-1.0 / rotor_tau, "psi_alpha"), (-1.0, "w_beta"))
        derivative["psi_beta"] = combine((magnetizing / rotor_tau, "i_s_beta"),
                                         (-1.0 / rotor_tau, "psi_beta"), (1.0, "w_alpha"))
        outputs = {"i_dc": {"p_a": 1.0, "p_b": 1.0},
                   "v_mid_m": {"u_vdc": 0.5}, "v_mid_m_high": {"u_vdc": -0.5}}
        return Topology(derivative, outputs, zero)

    machine.topology = machine_topology
    circuit.dac += [(0, name, current_scale) for name in (converter[0], converter[1], lines[0])]
    circuit.dac += [(0, name, voltage_scale) for name in (filters[0], couplings[0], "v_dcg", "v_dc")]
    circuit.dac += [(0, sources[0], current_scale)]
    circuit.dac += [(1, name, machine_scale) for name in (legs[0], legs[1], second[0])]
    circuit.dac += [(1, terminals[0], voltage_scale)]
    circuit.dac += [(1, "i_s_alpha", machine_scale), (1, "i_s_beta", machine_scale)]
    circuit.dac += [(1, "psi_alpha", flux_scale), (1, "i_dc", current_scale)]


# a tile written out as states, rows and continuous equations

def symbol_tuple(value):
    return tuple(value) if isinstance(value, list) else (value,)


def build_state_space(circuit):
    """Tiles given row by row in the description, one topology for every group state.

    Each tile entry lists its states (name, initial, full scale, feedback),
    senses, outputs, export, live values, inputs, groups, the derivative of
    every state and the expression of every other row. A group may add terms
    to the derivatives for each of its states, and a group's current is held
    at zero while the group is blocked when the tile asks for it.
    """
    tiles = circuit.description.get("tiles")
    if not isinstance(tiles, list) or len(tiles) != 2:
        raise LayoutError(f"{circuit.description['name']}: a state_space circuit lists two tiles")
    for tile, entry in zip(circuit.tiles, tiles):
        for state in entry.get("states", []):
            if isinstance(state, str):
                state = {"name": state}
            tile.add_state(state["name"], state.get("initial", 0.0), state.get("full_scale", 1.0),
                           feedback=state.get("feedback", True))
        tile.senses = list(entry.get("senses", []))
        tile.outputs = list(entry.get("outputs", []))
        tile.export = entry.get("export")
        for name, number in entry.get("live", {}).items():
            tile.add_live(name, number)
        if "phase_frequency" in entry:
            tile.phase_step = phase_step(entry["phase_frequency"])
        for item in entry.get("inputs", []):
            scale = COUNT_SCALE if item.get("scale") == "count" else item.get("scale", 1.0)
            tile.add_input(item["name"], symbol_tuple(item["a"]), symbol_tuple(item["b"]), scale)
        for group in entry.get("groups", []):
            tile.groups.append(Group(group["kind"], group.get("leg", 0), group["current"],
                                     group["low"], group["high"],
                                     group.get("current_threshold", 0.01),
                                     group.get("voltage_threshold", 1.0),
                                     group.get("initial_state", 0)))

        derivative = {name: dict(entry.get("derivative", {}).get(name, {}))
                      for name in tile.states}
        rows = {name: dict(expression) for name, expression in entry.get("rows", {}).items()}
        hold = bool(entry.get("hold_blocked_currents", False))
        groups = list(tile.groups)
        extra = [group.get("terms", {}) for group in entry.get("groups", [])]

        def topology(states, derivative=derivative, rows=rows, hold=hold, groups=groups,
                     extra=extra):
            equations = {name: dict(expression) for name, expression in derivative.items()}
            for terms, state in zip(extra, states):
                for name, expression in terms.get(str(state), {}).items():
                    equations[name] = combine((1.0, equations.get(name, {})), (1.0, expression))
            zero = set()
            if hold:
                zero = {g.current for g, s in zip(groups, states) if s == 0}
            return Topology(equations, dict(rows), zero)

        tile.topology = topology
        for channel in entry.get("dac", []):
            circuit.dac.append((tile.index, channel, tile.full_scale.get(channel, 1.0)))
