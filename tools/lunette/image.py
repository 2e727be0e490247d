"""Load image and case file of a compiled circuit."""

from . import binary32
from .circuits import phase_frequency
from .tile import GROUP_KINDS, GROUPS, INITIAL_COLUMN, INPUTS, LANES, LIVE_VALUES, LayoutError

OUTPUT_BASE = 0x300000
CHANNELS = 16
DAC_FULL_CODE = 32767.0


def tile_base(index):
    return 0x100000 * (index + 1)


def coefficient_address(tile, lane, topology, slot, column):
    word = (topology << 6) | (slot << 5) | column
    return tile_base(tile) + 0x80000 + 0x2000 * lane + 4 * word


def word_of(number):
    return 0 if number == 0.0 else binary32.bits(number)


class Image:
    def __init__(self, header):
        self.lines = [f"# {line}" for line in header]

    def comment(self, text):
        self.lines.append(f"# {text}")

    def write(self, address, data):
        self.lines.append(f"W {address:08x} {data & 0xFFFFFFFF:08x}")

    def commit(self):
        self.lines.append("C")

    def text(self):
        return "\n".join(self.lines) + "\n"


def write_tile(image, tile, topologies, table, keep_sums):
    base = tile_base(tile.index)
    image.comment(f"tile {tile.index} tables")
    image.write(base + 0x08, len(tile.column_sources))
    image.write(base + 0x0C, tile.row_of[tile.export] if tile.export else 0)
    for c, source in enumerate(tile.column_sources):
        image.write(base + 0x100 + 4 * c, source)
    for r, name in enumerate(tile.rows):
        image.write(base + 0x200 + 4 * r, tile.row_mode(name))
    words = input_words(tile)
    for i, fields in enumerate(words):
        image.write(base + 0x300 + 4 * i, input_word(fields))
    for g, fields in enumerate(group_fields(tile)):
        image.write(base + 0x500 + 32 * g, group_word(fields))
        image.write(base + 0x504 + 32 * g, word_of(fields["current_threshold"]))
        image.write(base + 0x508 + 32 * g, word_of(fields["voltage_threshold"]))
    for key, topology in enumerate(table):
        image.write(base + 0x800 + 4 * key, topology)

    columns = len(tile.column_sources)
    for index, topology in enumerate(topologies):
        keys = " ".join(f"{k:02x}" for k in topology["keys"][:12])
        more = " ..." if len(topology["keys"]) > 12 else ""
        image.comment(f"tile {tile.index} topology {index}, keys {keys}{more}")
        matrix = stored_matrix(topology, keep_sums, tile.padding)
        for lane in range(LANES):
            for slot in range(2):
                row = matrix[slot * LANES + lane]
                for column in range(columns):
                    image.write(coefficient_address(tile.index, lane, index, slot, column),
                                word_of(row[column]))

    image.comment(f"tile {tile.index} initial values")
    for r, number in enumerate(tile.initial_values()):
        lane, slot = r % LANES, r // LANES
        image.write(coefficient_address(tile.index, lane, 0, slot, INITIAL_COLUMN),
                    word_of(number))

    image.comment(f"tile {tile.index} live values")
    for v in range(LIVE_VALUES):
        image.write(base + 0x400 + 4 * v, word_of(live_values(tile)[v]))
    image.write(base + 0x440, tile.phase_step)


def stored_matrix(topology, keep_sums, padding=0):
    """Coefficients as stored, the state part of each row rounded to keep its sum or to nearest."""
    rows = []
    for a, b in zip(topology["a"], topology["b"]):
        a = binary32.round_keeping_sum(a) if keep_sums else list(a)
        rows.append(list(a) + [0.0] * padding + list(b))
    return rows


def input_words(tile):
    words = [tile.input_word(item) for item in tile.inputs]
    zero = {"a_kind": 3, "a_index": 0, "b_kind": 0, "b_index": 0, "b_second": 0}
    return words + [dict(zero) for _ in range(INPUTS - len(words))]


def group_fields(tile):
    # The tile refuses a group word whose sense row lies outside slot 1, so a
    # layout that got one there must stop here rather than leave a failed write.
    if len(tile.groups) > GROUPS:
        raise LayoutError(f"tile {tile.index}: {len(tile.groups)} switch groups, "
                          f"at most {GROUPS} (rule C1)")
    for group in tile.groups:
        for name in (group.current, group.low, group.high):
            if tile.row_of[name] >= LANES:
                raise LayoutError(f"tile {tile.index}: sense row {name} is row "
                                  f"{tile.row_of[name]}, not in slot 1 (rule R3)")
    fields = []
    for group in tile.groups:
        fields.append({
            "kind": GROUP_KINDS[group.kind], "leg": group.leg,
            "initial_state": group.initial_state,
            "current_row": tile.row_of[group.current], "low_row": tile.row_of[group.low],
            "high_row": tile.row_of[group.high],
            "current_threshold": binary32.rounded(group.current_threshold),
            "voltage_threshold": binary32.rounded(group.voltage_threshold),
        })
    unused = {"kind": 0, "leg": 0, "initial_state": 0, "current_row": 0, "low_row": 0,
              "high_row": 0, "current_threshold": 0.0, "voltage_threshold": 0.0}
    return fields + [dict(unused) for _ in range(GROUPS - len(fields))]


def live_values(tile):
    values = [0.0] * LIVE_VALUES
    for index, number in tile.live.values():
        values[index] = binary32.rounded(number)
    return values


def live_names(tile):
    names = [""] * LIVE_VALUES
    for name, (index, _) in tile.live.items():
        names[index] = name
    return names


def write_outputs(image, circuit):
    image.comment("output channels")
    channels = circuit.dac[:CHANNELS]
    for n in range(CHANNELS):
        base = OUTPUT_BASE + 16 * n
        if n < len(channels):
            tile_index, name, full_scale = channels[n]
            row = circuit.tiles[tile_index].row_of[name]
            image.write(base, tile_index | row << 1)
            image.write(base + 4, word_of(DAC_FULL_CODE / full_scale))
        else:
            image.write(base, 0)
            image.write(base + 4, 0)
        image.write(base + 8, 0x8000)
        image.write(base + 12, 0x8000)


def input_word(fields):
    return (fields["a_kind"] | fields["a_index"] << 2 | fields["b_kind"] << 8
            | fields["b_index"] << 12 | fields["b_second"] << 16)


def group_word(fields):
    return (fields["kind"] | fields["leg"] << 2 | fields["initial_state"] << 6
            | fields["current_row"] << 8 | fields["low_row"] << 16 | fields["high_row"] << 24)


def reference(tile, topologies, table, rounded, keep_sums):
    def numbers(matrix):
        if rounded:
            return [[binary32.rounded(x) for x in row] for row in matrix]
        return [[float(x) for x in row] for row in matrix]

    # a rounded reference takes the state coefficients exactly as stored
    def state_part(topology):
        if rounded and keep_sums:
            return [binary32.round_keeping_sum(row) for row in topology["a"]]
        return numbers(topology["a"])

    return {
        "row_names": tile.rows,
        "input_names": [item.name for item in tile.inputs],
        "live_names": live_names(tile),
        "columns": tile.column_sources,
        "row_mode": [tile.row_mode(name) for name in tile.rows],
        "inputs": [input_word(fields) for fields in input_words(tile)],
        "groups": [{"config": group_word(fields),
                    "current_threshold": fields["current_threshold"],
                    "voltage_threshold": fields["voltage_threshold"]}
                   for fields in group_fields(tile)],
        "map": table,
        "export": tile.row_of[tile.export] if tile.export else 0,
        "initial": tile.initial_values(),
        "live": live_values(tile),
        "phase_step": tile.phase_step,
        "coefficients_rounded": rounded,
        "topologies": [{"index": k, "keys": t["keys"], "a_minus_i": state_part(t),
                        "b": numbers(t["b"])} for k, t in enumerate(topologies)],
    }


def normalize_pwm(circuit):
    """Controller settings per leg: times in ns, duty = offset + amplitude sin(...)."""
    legs = []
    for entry in circuit.description.get("pwm", []):
        leg = {"leg": entry["leg"], "period": entry["period"],
               "phase": entry.get("phase", 0), "dead_time": entry.get("dead_time", 0)}
        if "sine" in entry:
            sine = dict(entry["sine"])
            if "phase_step_of_tile" in sine:
                tile = circuit.tiles[sine.pop("phase_step_of_tile")]
                sine["frequency"] = phase_frequency(tile.phase_step)
            sine.setdefault("offset", 0.5)
            leg["sine"] = sine
        else:
            leg["duty"] = entry["duty"]
        if entry.get("lower_gate", True) is False:
            leg["lower_gate"] = False
        legs.append(leg)
    return legs


def event_writes(circuit):
    events = []
    for event in circuit.description.get("events", []):
        writes = []
        for name, number in event.get("live", {}).items():
            owners = [t for t in circuit.tiles if name in t.live]
            if not owners:
                raise LayoutError(f"event at step {event['step']}: no live value {name}")
            tile = owners[0]
            address = tile_base(tile.index) + 0x400 + 4 * tile.live[name][0]
            writes.append(f"W {address:08x} {word_of(number):08x}")
        writes.append("C")
        events.append({"step": event["step"], "writes": writes})
    return events


def compile_circuit(circuit, source_name, command):
    for tile in circuit.tiles:
        tile.layout()
    compiled = [tile.topologies() for tile in circuit.tiles]

    name = circuit.description["name"]
    image = Image([f"Generated from {source_name} by {command}, do not edit.",
                   f"Case {name}: {circuit.description.get('title', circuit.description['kind'])}"])
    for tile, (topologies, table) in zip(circuit.tiles, compiled):
        write_tile(image, tile, topologies, table, circuit.keep_sums)
    write_outputs(image, circuit)
    image.comment("start both tiles and take the live values in the same step")
    for tile in circuit.tiles:
        image.write(tile_base(tile.index), 1)
    image.commit()

    full_scale = []
    for tile in circuit.tiles:
        full_scale.append([tile.full_scale.get(name) if name in tile.states else None
                           for name in tile.rows])
    case = {
        "comment": f"Generated from {source_name} by {command}, do not edit.",
        "name": name,
        "image": f"{name}.img",
        "steps": circuit.description.get("steps", 100000),
        "pwm": normalize_pwm(circuit),
        "events": event_writes(circuit),
        "full_scale": full_scale,
        "reference": [reference(tile, topologies, table, circuit.reference_rounded, circuit.keep_sums)
                      for tile, (topologies, table) in zip(circuit.tiles, compiled)],
    }
    return image.text(), case
