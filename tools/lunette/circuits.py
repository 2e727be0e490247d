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
        # A JSON string such as "false" would pass bool() as true, so only true and false are taken.
        self.keep_sums = self.parameters.get("keep_row_sums", True)
        if not isinstance(self.keep_sums, bool):
            raise LayoutError(f"{description.get('name')}: keep_row_sums must be true or false, "
                              f"not {self.keep_sums!r}")
        for tile, count in zip(self.tiles, description.get("columns", [])):
            tile.column_count = count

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


# full-size tiles: battery and storage converters on a grid-tied link

def add_ladder(tile, prefix, count, initial, current_scale, voltage_scale):
    """Series L-R, shunt C sections, currents and node voltages in that order."""
    currents = [f"i_{prefix}{k}" for k in range(1, count + 1)]
    nodes = [f"v_{prefix}{k}" for k in range(1, count + 1)]
    for current, node in zip(currents, nodes):
        tile.add_state(current, 0.0, current_scale)
        tile.add_state(node, initial, voltage_scale)
    return currents, nodes


def ladder_derivative(derivative, start, currents, nodes, end, inductance, resistance,
                      capacitance, end_resistance):
    """Ladder from node start to the store end, its last node feeding end through end_resistance.

    Returns the current leaving start and the current into end. With no
    sections, start feeds end through end_resistance alone.
    """
    previous = start
    for current, node in zip(currents, nodes):
        derivative[current] = combine((1.0 / inductance, {previous: 1.0, node: -1.0}),
                                      (-resistance / inductance, current))
        previous = node
    into_end = combine((1.0 / end_resistance, {previous: 1.0, end: -1.0}))
    for k, node in enumerate(nodes):
        leaving = currents[k + 1] if k + 1 < len(currents) else into_end
        derivative[node] = combine((1.0 / capacitance, currents[k]), (-1.0 / capacitance, leaving))
    return currents[0] if currents else into_end, into_end


def build_full_tile(circuit):
    """Both tiles at 20 states, 8 inputs, 4 groups and 24 of the 26 rows.

    Tile 0 is a three-leg interleaved battery converter with a bypass diode
    and a cable ladder to the battery. Tile 1 holds the link, a single-phase
    grid bridge with an LCL filter, and a two-leg storage converter with a
    bypass and a clamp diode. The first leg of each converter tells its upper
    and lower device apart by on-resistance, which gives 3 x 2 x 2 x 2 = 24
    topologies per tile, and a second such leg would need 36. A blocked leg
    carries no current, so its terminal sits at its bus capacitor and the
    voltage senses are that capacitor and its difference to the link.
    """
    p = circuit.parameter
    battery, link = circuit.tiles
    thresholds = (p("current_threshold"), p("voltage_threshold"))
    current_scale = p("full_scale_current")
    voltage_scale = p("full_scale_voltage")

    # tile 0, battery side
    battery_legs = p("battery_legs")
    battery_voltage = p("battery_voltage")
    leg_currents = [f"i_b{k}" for k in range(len(battery_legs))]
    for name in leg_currents + ["i_bypass"]:
        battery.add_state(name, 0.0, current_scale)
    battery.add_state("v_bus", battery_voltage, voltage_scale)
    cable_currents, cable_nodes = add_ladder(battery, "c", p("cable_sections"), battery_voltage,
                                             current_scale, voltage_scale)
    battery.add_state("v_bat", battery_voltage, voltage_scale)
    battery.senses = ["v_bus_high"]
    battery.outputs = ["i_link", "i_battery", "i_legs"]
    battery.export = "i_link"
    battery.add_live("aux_conductance", 1.0 / p("aux_load_resistance"))
    for k, leg in enumerate(battery_legs):
        battery.add_input(f"u_b{k}", ("import",), ("count", leg), COUNT_SCALE)
    for k, leg in enumerate(battery_legs):
        battery.add_input(f"p_b{k}", ("row", leg_currents[k]), ("count", leg), COUNT_SCALE)
    battery.add_input("v_link", ("import",), ("one",))
    battery.add_input("i_aux", ("row", "v_bus"), ("live", "aux_conductance"))
    for k, leg in enumerate(battery_legs):
        battery.groups.append(Group("leg", leg, leg_currents[k], "v_bus", "v_bus_high",
                                    thresholds[0], thresholds[1], 0))
    battery.groups.append(Group("diode", 0, "i_bypass", "v_bus", "v_bus_high",
                                thresholds[0], thresholds[1], 0))

    leg_inductance = p("battery_leg_inductance")
    leg_resistance = p("battery_leg_resistance")
    device = (p("upper_device_resistance"), p("lower_device_resistance"))
    bus_capacitance = p("bus_capacitance")
    bypass_inductance = p("bypass_inductance")
    bypass_resistance = p("bypass_resistance")

    def battery_topology(states):
        derivative = {}
        zero = set()
        for k, current in enumerate(leg_currents):
            if states[k] == 0:
                zero.add(current)
                derivative[current] = {}
                continue
            resistance = leg_resistance + (device[states[k] - 1] if k == 0 else device[0])
            derivative[current] = combine((1.0 / leg_inductance, {f"u_b{k}": 1.0, "v_bus": -1.0}),
                                          (-resistance / leg_inductance, current))
        if states[3]:
            derivative["i_bypass"] = combine(
                (1.0 / bypass_inductance, {"v_bus": 1.0, "v_link": -1.0}),
                (-bypass_resistance / bypass_inductance, "i_bypass"))
        else:
            zero.add("i_bypass")
            derivative["i_bypass"] = {}
        cable_in, battery_in = ladder_derivative(
            derivative, "v_bus", cable_currents, cable_nodes, "v_bat", p("cable_inductance"),
            p("cable_resistance"), p("cable_capacitance"), p("battery_resistance"))
        derivative["v_bus"] = combine(
            *[(1.0 / bus_capacitance, c) for c in leg_currents],
            (-1.0 / bus_capacitance, "i_bypass"), (-1.0 / bus_capacitance, "i_aux"),
            (-1.0 / bus_capacitance, cable_in))
        derivative["v_bat"] = combine((1.0 / p("battery_capacitance"), battery_in))
        outputs = {
            "v_bus_high": {"v_bus": 1.0, "v_link": -1.0},
            "i_link": combine((1.0, "i_bypass"),
                              *[(-1.0, f"p_b{k}") for k in range(len(battery_legs))]),
            "i_battery": combine((-1.0, battery_in)),
            "i_legs": combine(*[(1.0, c) for c in leg_currents]),
        }
        return Topology(derivative, outputs, zero)

    battery.topology = battery_topology

    # tile 1, link, grid bridge and storage
    bridge_legs = p("bridge_legs")
    storage_legs = p("storage_legs")
    storage_voltage = p("storage_voltage")
    link_count = p("link_sections", 1)
    links = ["v_dc"] if link_count == 1 else [f"v_dc{k}" for k in range(link_count - 1)] + ["v_dc"]
    storage_currents = [f"i_s{k}" for k in range(len(storage_legs))]
    for name in storage_currents + ["i_bypass", "i_clamp"]:
        link.add_state(name, 0.0, current_scale)
    link.add_state("v_store", storage_voltage, voltage_scale)
    for name in links:
        link.add_state(name, p("initial_vdc"), voltage_scale)
    for name in ("i_grid", "v_filter", "i_line"):
        link.add_state(name, 0.0, voltage_scale if name == "v_filter" else current_scale)
    storage_currents_ladder, storage_nodes = add_ladder(
        link, "u", p("storage_sections"), storage_voltage, current_scale, voltage_scale)
    link.add_state("v_ucap", storage_voltage, voltage_scale)
    link.senses = ["v_store_high", "v_clamp"]
    link.outputs = ["v_bridge", "i_bridge"]
    link.export = "v_dc"
    link.add_live("grid_amplitude", p("grid_amplitude"))
    link.phase_step = phase_step(p("grid_frequency"))
    bridge = ("difference", bridge_legs[0], bridge_legs[1])
    link.add_input("u_bridge", ("row", links[0]), bridge, COUNT_SCALE)
    link.add_input("p_bridge", ("row", "i_grid"), bridge, COUNT_SCALE)
    link.add_input("e_grid", ("live", "grid_amplitude"), ("sine", SINE_OFFSET[0]))
    for k, leg in enumerate(storage_legs):
        link.add_input(f"u_s{k}", ("row", links[0]), ("count", leg), COUNT_SCALE)
    for k, leg in enumerate(storage_legs):
        link.add_input(f"p_s{k}", ("row", storage_currents[k]), ("count", leg), COUNT_SCALE)
    link.add_input("i_battery_side", ("import",), ("one",))
    for k, leg in enumerate(storage_legs):
        link.groups.append(Group("leg", leg, storage_currents[k], "v_store", "v_store_high",
                                 thresholds[0], thresholds[1], 0))
    link.groups.append(Group("diode", 0, "i_bypass", "v_store", "v_store_high",
                             thresholds[0], thresholds[1], 0))
    link.groups.append(Group("diode", 0, "i_clamp", "v_store", "v_clamp",
                             thresholds[0], thresholds[1], 0))

    storage_inductance = p("storage_leg_inductance")
    storage_resistance = p("storage_leg_resistance")
    segment_capacitance = p("link_capacitance") / link_count
    segment_resistance = p("link_segment_resistance", 1.0)
    grid_inductance = p("grid_inductance")
    line_inductance = p("line_inductance")
    damping = p("damping_resistance")
    store_capacitance = p("store_capacitance")

    def link_topology(states):
        derivative = {}
        zero = set()
        for k, current in enumerate(storage_currents):
            if states[k] == 0:
                zero.add(current)
                derivative[current] = {}
                continue
            resistance = storage_resistance + (device[states[k] - 1] if k == 0 else device[0])
            derivative[current] = combine(
                (1.0 / storage_inductance, {f"u_s{k}": 1.0, "v_store": -1.0}),
                (-resistance / storage_inductance, current))
        if states[2]:
            derivative["i_bypass"] = combine(
                (1.0 / bypass_inductance, {"v_store": 1.0, links[0]: -1.0}),
                (-bypass_resistance / bypass_inductance, "i_bypass"))
        else:
            zero.add("i_bypass")
            derivative["i_bypass"] = {}
        if states[3]:
            derivative["i_clamp"] = combine((-1.0 / bypass_inductance, "v_store"),
                                            (-bypass_resistance / bypass_inductance, "i_clamp"))
        else:
            zero.add("i_clamp")
            derivative["i_clamp"] = {}

        # grid bridge into an LCL filter with a damped capacitor
        filter_current = {"i_grid": 1.0, "i_line": -1.0}
        derivative["i_grid"] = combine(
            (1.0 / grid_inductance, {"u_bridge": 1.0, "v_filter": -1.0}),
            (-damping / grid_inductance, filter_current),
            (-p("grid_resistance") / grid_inductance, "i_grid"))
        derivative["v_filter"] = combine((1.0 / p("filter_capacitance"), filter_current))
        derivative["i_line"] = combine(
            (1.0 / line_inductance, {"v_filter": 1.0, "e_grid": -1.0}),
            (damping / line_inductance, filter_current),
            (-p("line_resistance") / line_inductance, "i_line"))

        # link segments, the bridge and storage at the first, the battery side at the last
        for j, name in enumerate(links):
            terms = []
            if j == 0:
                terms += [(-1.0, "p_bridge"), (1.0, "i_bypass")]
                terms += [(-1.0, f"p_s{k}") for k in range(len(storage_legs))]
            if j > 0:
                terms.append((1.0 / segment_resistance, {links[j - 1]: 1.0, name: -1.0}))
            if j + 1 < len(links):
                terms.append((1.0 / segment_resistance, {links[j + 1]: 1.0, name: -1.0}))
            if j == len(links) - 1:
                terms += [(1.0, "i_battery_side"), (-1.0 / p("bleeder_resistance"), name)]
            derivative[name] = combine(*[(f / segment_capacitance, e) for f, e in terms])

        store_in, ucap_in = ladder_derivative(
            derivative, "v_store", storage_currents_ladder, storage_nodes, "v_ucap",
            p("storage_section_inductance"), p("storage_section_resistance"),
            p("storage_section_capacitance"), p("ucap_resistance"))
        derivative["v_store"] = combine(
            *[(1.0 / store_capacitance, c) for c in storage_currents],
            (-1.0 / store_capacitance, "i_bypass"), (1.0 / store_capacitance, "i_clamp"),
            (-1.0 / store_capacitance, store_in))
        derivative["v_ucap"] = combine((1.0 / p("ucap_capacitance"), ucap_in))
        outputs = {
            "v_store_high": {"v_store": 1.0, links[0]: -1.0},
            "v_clamp": {"v_store": -1.0},
            "v_bridge": {"u_bridge": 1.0},
            "i_bridge": {"p_bridge": 1.0},
        }
        return Topology(derivative, outputs, zero)

    link.topology = link_topology
    circuit.dac += [(0, c, current_scale) for c in leg_currents]
    circuit.dac += [(0, "v_bus", voltage_scale), (0, "v_bat", voltage_scale),
                    (0, "i_battery", current_scale), (0, "i_link", current_scale)]
    circuit.dac += [(1, "v_dc", voltage_scale), (1, "i_grid", current_scale),
                    (1, "i_line", current_scale), (1, "v_filter", voltage_scale),
                    (1, "v_bridge", voltage_scale)]
    circuit.dac += [(1, c, current_scale) for c in storage_currents]
    circuit.dac += [(1, "v_store", voltage_scale), (1, "v_ucap", voltage_scale)]


# three-phase inverter whose star point a lone leg pins, and a diode charger

def pinned_bridge(states, currents, voltages, vdc, resistances, inductance):
    """Three legs feeding a floating star of R and L per phase, no source.

    The star point is the mean of the conducting terminals less their drops,
    so the phase currents keep a zero sum with unequal resistances. A lone
    conducting leg carries no current but pins the star point to its
    terminal, which the blocked legs then read. With every leg blocked the
    star point is taken at half the DC link.
    """
    conducting = [k for k in range(3) if states[k] != 0]
    derivative = {}
    outputs = {}
    zero = set()

    if len(conducting) >= 2:
        drops = {k: combine((1.0, voltages[k]), (-resistances[k](states[k]), currents[k]))
                 for k in conducting}
        neutral = combine(*[(1.0 / len(conducting), drops[k]) for k in conducting])
        for k in range(3):
            if k in conducting:
                derivative[currents[k]] = combine((1.0 / inductance, drops[k]),
                                                  (-1.0 / inductance, neutral))
            else:
                zero.add(currents[k])
                derivative[currents[k]] = {}
    else:
        neutral = combine((1.0, voltages[conducting[0]])) if conducting else combine((0.5, vdc))
        zero.update(currents)
        for name in currents:
            derivative[name] = {}

    for k in range(3):
        low = combine((1.0, voltages[k])) if k in conducting else neutral
        outputs[f"{currents[k]}_low"] = low
        outputs[f"{currents[k]}_high"] = combine((1.0, low), (-1.0, vdc))
    return derivative, outputs, zero


def build_inverter_charger(circuit):
    """Every one of the 32 topologies of a tile.

    The inverter gives 16: all blocked, each leg alone, and the conducting
    pairs and the triple with the upper and lower devices of the second and
    third legs told apart (2 + 2 + 4 + 4). The first leg has matched
    devices, because telling them apart as well would give 24 x 2 = 48. The
    diode of the charger doubles the 16.
    """
    p = circuit.parameter
    tile = circuit.tiles[0]
    legs = p("legs", [0, 1, 2])
    charger_leg = p("charger_leg", 3)
    thresholds = (p("current_threshold"), p("voltage_threshold"))
    full_scale = p("full_scale_current")

    # inverter
    tile.add_live("vdc", p("vdc"))
    currents = add_bridge_rows(tile, "i_", legs, 0, thresholds, full_scale)
    voltages = []
    for k, phase in enumerate(PHASES):
        tile.add_input(f"v_{phase}", ("live", "vdc"), ("count", legs[k]), COUNT_SCALE)
        voltages.append(f"v_{phase}")
    tile.add_input("u_vdc", ("live", "vdc"), ("one",))

    load = p("resistance")
    matched = p("matched_device_resistance")
    upper = p("upper_device_resistance")
    lower = p("lower_device_resistance")
    resistances = [lambda state: load + matched]
    resistances += [lambda state: load + (upper if state == 1 else lower)] * 2
    inductance = p("inductance")

    # charger: a leg without a switch group, an inductor and a diode into a loaded capacitor
    tile.add_live("charger_voltage", p("charger_voltage"))
    tile.add_state("i_charger", 0.0, full_scale, feedback=False)
    tile.add_state("v_store", p("initial_store_voltage"), p("full_scale_voltage"))
    tile.senses.append("v_charger_high")
    tile.add_input("u_charger", ("live", "charger_voltage"), ("count", charger_leg), COUNT_SCALE)
    tile.groups.append(Group("diode", 0, "i_charger", "v_store", "v_charger_high",
                             thresholds[0], thresholds[1], 0))
    charger_inductance = p("charger_inductance")
    charger_resistance = p("charger_resistance")
    store_capacitance = p("store_capacitance")
    store_load = p("store_load_resistance")

    def topology(states):
        derivative, outputs, zero = pinned_bridge(states, currents, voltages, {"u_vdc": 1.0},
                                                  resistances, inductance)
        if states[3]:
            derivative["i_charger"] = combine(
                (1.0 / charger_inductance, {"u_charger": 1.0, "v_store": -1.0}),
                (-charger_resistance / charger_inductance, "i_charger"))
        else:
            zero.add("i_charger")
            derivative["i_charger"] = {}
        derivative["v_store"] = combine((1.0 / store_capacitance, "i_charger"),
                                        (-1.0 / (store_capacitance * store_load), "v_store"))
        outputs["v_charger_high"] = {"u_charger": 1.0, "v_store": -1.0}
        return Topology(derivative, outputs, zero)

    tile.topology = topology
    circuit.dac += [(0, c, full_scale) for c in currents]
    circuit.dac += [(0, f"{c}_low", p("vdc")) for c in currents]
    circuit.dac += [(0, "i_charger", full_scale), (0, "v_store", p("full_scale_voltage")),
                    (0, "v_charger_high", p("full_scale_voltage"))]


BUILDERS = {
    "buck": build_buck,
    "inverter_rl": build_inverter,
    "back_to_back": build_back_to_back,
    "ladder": build_ladder,
    "full_tile": build_full_tile,
    "inverter_charger": build_inverter_charger,
}


def build(description):
    circuit = Circuit(description)
    kind = description["kind"]
    if kind not in BUILDERS:
        raise LayoutError(f"{description.get('name')}: unknown circuit kind {kind}")
    BUILDERS[kind](circuit)
    return circuit


# kinds of the grown tile, registered last because they build on the helpers above
from .networks import build_lcl_drive, build_state_space  # noqa: E402

BUILDERS["lcl_drive"] = build_lcl_drive
BUILDERS["state_space"] = build_state_space
