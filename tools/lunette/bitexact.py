"""Bit-exact run of a load image in Python, built on the lane reference."""

import os
import sys

import numpy as np

from . import binary32
from .simulate import SINE_OFFSETS, apply_writes, events_by_step, update_group, windows
from .tile import INITIAL_COLUMN, LANES, ROWS

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
import lane_ref  # noqa: E402

ONE = 0x3F800000


def parse_image(text):
    """Register writes of a load image as a list of (address, data), None for a commit."""
    writes = []
    for number, line in enumerate(text.splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        if fields == ["C"]:
            writes.append(None)
        elif fields[0] == "W" and len(fields) == 3:
            writes.append((int(fields[1], 16), int(fields[2], 16)))
        else:
            raise ValueError(f"image line {number}: cannot parse {line!r}")
    return writes


class Registers:
    def __init__(self):
        self.tile = [{"columns": 0, "export": 0, "column": {}, "row_mode": {}, "input": {},
                      "live": {}, "phase_step": 0, "group": {}, "map": {}, "coefficient": {},
                      "run": 0} for _ in range(2)]
        self.output = {}
        self.commits = 0

    def write(self, address, data):
        region = address >> 20
        offset = address & 0xFFFFF
        if region == 3:
            self.output[offset] = data
            return
        tile = self.tile[region - 1]
        if offset >= 0x80000:
            tile["coefficient"][(offset - 0x80000) >> 2] = data
        elif offset == 0x0:
            tile["run"] = data & 1
        elif offset == 0x8:
            tile["columns"] = data & 0x3F
        elif offset == 0xC:
            tile["export"] = data & 0x1F
        elif 0x100 <= offset < 0x180:
            tile["column"][(offset - 0x100) >> 2] = data
        elif 0x200 <= offset < 0x200 + 4 * ROWS:
            tile["row_mode"][(offset - 0x200) >> 2] = data
        elif 0x300 <= offset < 0x320:
            tile["input"][(offset - 0x300) >> 2] = data
        elif 0x400 <= offset < 0x440:
            tile["live"][(offset - 0x400) >> 2] = data
        elif offset == 0x440:
            tile["phase_step"] = data
        elif 0x500 <= offset < 0x580:
            tile["group"][offset - 0x500] = data
        elif 0x800 <= offset < 0xC00:
            tile["map"][(offset - 0x800) >> 2] = data
        else:
            raise ValueError(f"write to unmapped address {address:#x}")


class TileModel:
    def __init__(self, registers):
        self.registers = registers
        self.columns = registers["columns"]
        self.sources = [registers["column"][c] for c in range(self.columns)]
        self.modes = [registers["row_mode"].get(r, 0) for r in range(ROWS)]
        self.inputs = []
        for i in range(8):
            word = registers["input"].get(i, 3)
            self.inputs.append((word & 3, (word >> 2) & 0x3F, (word >> 8) & 7,
                                (word >> 12) & 0xF, (word >> 16) & 0xF))
        self.groups = []
        for g in range(4):
            config = registers["group"].get(32 * g, 0)
            self.groups.append({
                "kind": config & 3, "leg": (config >> 2) & 0xF, "initial_state": (config >> 6) & 3,
                "current_row": (config >> 8) & 0x1F, "low_row": (config >> 16) & 0x1F,
                "high_row": (config >> 24) & 0x1F,
                "current_threshold": binary32.value(registers["group"].get(32 * g + 4, 0)),
                "voltage_threshold": binary32.value(registers["group"].get(32 * g + 8, 0)),
            })
        self.map = [registers["map"].get(k, 0) & 0x1F for k in range(256)]
        self.rows_terms = {}
        self.fault = False

    def terms(self, topology):
        if topology not in self.rows_terms:
            table = []
            memory = self.registers["coefficient"]
            for r in range(ROWS):
                lane, slot = r % LANES, r // LANES
                base = lane * 2048 + (topology << 6) + (slot << 5)
                table.append([(c, memory.get(base + c, 0)) for c in range(self.columns)
                              if memory.get(base + c, 0) & 0x7FFFFFFF])
            self.rows_terms[topology] = table
        return self.rows_terms[topology]

    def start(self, live):
        memory = self.registers["coefficient"]
        self.rows = [0] * ROWS
        self.preload = [(0, 0)] * ROWS
        for r in range(ROWS):
            lane, slot = r % LANES, r // LANES
            word = memory.get(lane * 2048 + (slot << 5) + INITIAL_COLUMN, 0)
            self.finish_row(r, lane_ref.run_row([word], [ONE]))
        self.states = [g["initial_state"] for g in self.groups]
        self.phase = 0
        self.live = live

    def finish_row(self, r, row):
        self.rows[r] = row["result"]
        self.fault |= row["fault"]
        keep, feedback = self.modes[r] & 1, (self.modes[r] >> 1) & 1
        self.preload[r] = lane_ref.next_preload(row["window"], row["coarse"], row["residual"],
                                                row["overflow"], keep, feedback)

    def row(self, r):
        return self.rows[r] if r < ROWS else 0

    def value(self, r):
        return binary32.value(self.row(r))

    def corrected(self, counts, leg):
        for group in self.groups:
            if group["kind"] and group["leg"] == leg:
                if self.value(group["current_row"]) < 0.0:
                    return counts[leg]["up"] + counts[leg]["off"]
                break
        return counts[leg]["up"]

    def step(self, counts, imported, table, phase_step):
        for g, group in enumerate(self.groups):
            if group["kind"]:
                sense = (self.value(group["current_row"]), self.value(group["low_row"]),
                         self.value(group["high_row"]))
                self.states[g] = update_group(group, self.states[g], counts[group["leg"]], sense)
        topology = self.map[sum(s << (2 * g) for g, s in enumerate(self.states))]

        inputs = []
        for a_kind, a_index, b_kind, b_index, b_second in self.inputs:
            a = (self.live[a_index] if a_index < 16 else 0, imported, self.row(a_index), 0)[a_kind]
            if b_kind == 0:
                b = ONE
            elif b_kind == 1:
                b = binary32.bits(float(self.corrected(counts, b_index)))
            elif b_kind == 2:
                b = binary32.bits(float(self.corrected(counts, b_index)
                                        - self.corrected(counts, b_second)))
            elif b_kind == 3:
                b = table[((self.phase + SINE_OFFSETS[b_index & 3]) & 0xFFFFFFFF) >> 22]
            else:
                b = self.live[b_index]
            product, fault = lane_ref.fmul(a, b)
            self.fault |= fault
            inputs.append(product)

        vector = [inputs[s & 7] if s & 0x20 else self.row(s & 0x1F) for s in self.sources]
        previous = self.rows
        self.rows = list(previous)
        for r, terms in enumerate(self.terms(topology)):
            if not terms and self.preload[r] == (0, 0):
                self.rows[r] = 0
                continue
            row = lane_ref.run_row([w for _, w in terms], [vector[c] for c, _ in terms],
                                   self.preload[r])
            self.finish_row(r, row)
        self.phase = (self.phase + phase_step) & 0xFFFFFFFF
        return topology


def run(case, image_text, steps=None, chunk=5000):
    """Row bits of both tiles after every step, shape (steps, 2, ROWS). Step 0 is the initial step."""
    steps = case["steps"] if steps is None else steps
    registers = Registers()
    for write in parse_image(image_text):
        if write is None:
            registers.commits += 1
        else:
            registers.write(*write)
    tiles = [TileModel(registers.tile[t]) for t in range(2)]
    live = [[registers.tile[t]["live"].get(v, 0) for v in range(16)] for t in range(2)]
    phase_steps = [registers.tile[t]["phase_step"] for t in range(2)]
    for t, tile in enumerate(tiles):
        tile.start(live[t])

    table = [binary32.bits(v) for v in binary32.sine_table()]
    events = events_by_step(case)
    trace = np.zeros((steps, 2, ROWS), dtype=np.uint32)
    topologies = np.zeros((steps, 2), dtype=np.uint8)
    trace[0] = [tile.rows for tile in tiles]
    for step, counts in windows(case, steps, chunk):
        if step in events:
            apply_writes(live, phase_steps, events[step])
        if step == 0:
            continue
        exports = [tile.row(tile.registers["export"]) for tile in tiles]
        for t, tile in enumerate(tiles):
            topologies[step, t] = tile.step(counts, exports[1 - t], table, phase_steps[t])
            trace[step, t] = tile.rows
    return trace, topologies, tiles
