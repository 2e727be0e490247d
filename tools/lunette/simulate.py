"""Double-precision run of a case file: PWM counts, switch groups, input formation, rows."""

import math

import numpy as np

from . import binary32
from .tile import ROWS

SAMPLES = 125
SAMPLE_NS = 8
STEP_NS = 1000
SINE_OFFSETS = (0, 0x55555555, 0xAAAAAAAB, 0x40000000)


def leg_counts(entry, first, steps):
    """On-time counts of one leg for windows first .. first + steps - 1."""
    times = (np.arange(first, first + steps)[:, None] * STEP_NS
             + np.arange(SAMPLES)[None, :] * SAMPLE_NS).astype(float)
    dead = float(entry.get("dead_time", 0))
    command = command_at(entry, times)
    delayed = command_at(entry, times - dead) if dead else command
    upper = command & delayed
    lower = ~command & ~delayed
    if entry.get("lower_gate", True) is False:
        lower = np.zeros_like(lower)
    return {
        "up": (upper & ~lower).sum(axis=1),
        "lo": (lower & ~upper).sum(axis=1),
        "off": (~upper & ~lower).sum(axis=1),
        "up_end": upper[:, -1],
        "lo_end": lower[:, -1],
    }


def command_at(entry, times):
    if "sine" in entry:
        sine = entry["sine"]
        angle = math.radians(sine.get("angle", 0.0))
        duty = sine.get("offset", 0.5) + sine["amplitude"] * np.sin(
            2.0 * math.pi * sine["frequency"] * times * 1e-9 + angle)
    else:
        duty = np.full_like(times, entry["duty"])
    period = float(entry["period"])
    position = np.mod(times + float(entry.get("phase", 0)), period) / period
    carrier = np.where(position < 0.5, 2.0 * position, 2.0 - 2.0 * position)
    return np.where(duty >= 1.0, True, np.where(duty <= 0.0, False, duty > carrier))


def decode_group(group):
    config = group["config"]
    return {
        "kind": config & 3, "leg": (config >> 2) & 0xF, "initial_state": (config >> 6) & 3,
        "current_row": (config >> 8) & 0x1F, "low_row": (config >> 16) & 0x1F,
        "high_row": (config >> 24) & 0x1F,
        "current_threshold": group["current_threshold"],
        "voltage_threshold": group["voltage_threshold"],
    }


def decode_input(word):
    return (word & 3, (word >> 2) & 0x3F, (word >> 8) & 7, (word >> 12) & 0xF, (word >> 16) & 0xF)


def update_group(group, state, counts, sense):
    current, low, high = sense
    current_threshold = group["current_threshold"]
    voltage_threshold = group["voltage_threshold"]
    if group["kind"] == 1:
        if counts["up_end"]:
            return 1
        if counts["lo_end"]:
            return 2
        if state != 0:
            if current > current_threshold:
                return 2
            if current < -current_threshold:
                return 1
            return 0
        if low < -voltage_threshold:
            return 2
        if high > voltage_threshold:
            return 1
        if counts["up"] > 0:
            return 2
        if counts["lo"] > 0:
            return 1
        return 0
    if group["kind"] == 2:
        if state == 1 and current > current_threshold:
            return 1
        if state == 0 and high > voltage_threshold:
            return 1
        return 0
    return 0


class TileRun:
    def __init__(self, reference):
        self.reference = reference
        self.groups = [decode_group(g) for g in reference["groups"]]
        self.inputs = [decode_input(w) for w in reference["inputs"]]
        self.rows = np.array(reference["initial"], dtype=float)
        self.states = [g["initial_state"] for g in self.groups]
        self.live = list(reference["live"])
        self.phase_step = reference["phase_step"]
        self.phase = 0
        self.keep = np.array([m & 1 for m in reference["row_mode"]], dtype=float)
        self.matrices = [None] * 32
        for topology in reference["topologies"]:
            self.matrices[topology["index"]] = np.hstack(
                [np.array(topology["a_minus_i"]).reshape(ROWS, -1),
                 np.array(topology["b"]).reshape(ROWS, -1)])
        # padding columns (zero coefficients, ahead of the inputs) are left out
        widths = [len(np.array(t["a_minus_i"]).reshape(ROWS, -1)[0]) for t in reference["topologies"]]
        states = widths[0] if widths else 0
        columns = reference["columns"]
        first_input = next((c for c, s in enumerate(columns) if s & 0x20), len(columns))
        self.sources = columns[:states] + columns[first_input:]
        self.export = reference["export"]
        self.topology_trace = [0]

    def corrected(self, counts, leg):
        for group in self.groups:
            if group["kind"] == 1 and group["leg"] == leg:
                if self.rows[group["current_row"]] < 0.0:
                    return counts[leg]["up"] + counts[leg]["off"]
                break
        return counts[leg]["up"]

    def step(self, counts, imported, table):
        for g, group in enumerate(self.groups):
            if group["kind"] == 0:
                continue
            sense = (self.rows[group["current_row"]], self.rows[group["low_row"]],
                     self.rows[group["high_row"]])
            self.states[g] = update_group(group, self.states[g], counts[group["leg"]], sense)
        key = sum(s << (2 * g) for g, s in enumerate(self.states))
        topology = self.reference["map"][key]
        self.topology_trace.append(topology)

        inputs = []
        for a_kind, a_index, b_kind, b_index, b_second in self.inputs:
            if a_kind == 0:
                a = self.live[a_index]
            elif a_kind == 1:
                a = imported
            elif a_kind == 2:
                a = self.rows[a_index & 0x1F]
            else:
                a = 0.0
            if b_kind == 0:
                b = 1.0
            elif b_kind == 1:
                b = self.corrected(counts, b_index)
            elif b_kind == 2:
                b = self.corrected(counts, b_index) - self.corrected(counts, b_second)
            elif b_kind == 3:
                b = table[((self.phase + SINE_OFFSETS[b_index & 3]) & 0xFFFFFFFF) >> 22]
            else:
                b = self.live[b_index]
            inputs.append(float(a) * float(b))

        vector = np.array([inputs[s & 7] if s & 0x20 else self.rows[s & 0x1F]
                           for s in self.sources])
        self.rows = self.keep * self.rows + self.matrices[topology] @ vector
        self.phase = (self.phase + self.phase_step) & 0xFFFFFFFF


def events_by_step(case):
    events = {}
    for event in case["events"]:
        events.setdefault(event["step"], []).extend(event["writes"])
    return events


def apply_writes(lives, phase_steps, writes):
    """Live values and phase steps of a commit, as (tile, offset) register writes."""
    for line in writes:
        fields = line.split()
        if fields[0] != "W":
            continue
        address, data = int(fields[1], 16), int(fields[2], 16)
        tile, offset = (address >> 20) - 1, address & 0xFFFFF
        if tile not in (0, 1):
            continue
        if 0x400 <= offset < 0x440:
            lives[tile][(offset - 0x400) // 4] = data
        elif offset == 0x440:
            phase_steps[tile] = data


def windows(case, steps, chunk):
    """Per step, the counts of all 16 legs. Step 0 is the initial step."""
    pwm = {entry["leg"]: entry for entry in case["pwm"]}
    idle = {"up": 0, "lo": 0, "off": SAMPLES, "up_end": False, "lo_end": False}
    for first in range(0, steps, chunk):
        size = min(chunk, steps - first)
        legs = {leg: leg_counts(entry, first, size) for leg, entry in pwm.items()}
        for k in range(size):
            yield first + k, [
                {name: values[k] for name, values in legs[leg].items()} if leg in legs else idle
                for leg in range(16)
            ]


def run(case, steps=None, chunk=5000):
    """Rows of both tiles after every step, shape (steps, 2, ROWS). Row 0 holds the initial values."""
    steps = case["steps"] if steps is None else steps
    runs = [TileRun(reference) for reference in case["reference"]]
    table = binary32.sine_table()
    events = events_by_step(case)

    trace = np.zeros((steps, len(runs), ROWS))
    trace[0] = [r.rows for r in runs]
    for step, counts in windows(case, steps, chunk):
        if step in events:
            lives = [[binary32.bits(v) for v in r.live] for r in runs]
            phase_steps = [r.phase_step for r in runs]
            apply_writes(lives, phase_steps, events[step])
            for r, live, phase_step in zip(runs, lives, phase_steps):
                r.live = [binary32.value(v) for v in live]
                r.phase_step = phase_step
        if step == 0:
            continue
        exports = [r.rows[r.export] for r in runs]
        for index, tile in enumerate(runs):
            tile.step(counts, exports[1 - index], table)
            trace[step, index] = tile.rows
    return trace, runs
