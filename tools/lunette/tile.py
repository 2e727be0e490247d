"""Tile description, row and column layout, and discretized topologies."""

from dataclasses import dataclass, field
import itertools

import numpy as np

from . import binary32
from .expm import discretize

LANES = 13
ROWS = 2 * LANES
INPUTS = 8
GROUPS = 4
LIVE_VALUES = 16
COLUMN_LIMIT = 30
INPUT_FIRST_COLUMN = 12
# the first column that may read a slot-2 row, n1 >= 2
SLOT_TWO_FIRST_COLUMN = 2
INITIAL_COLUMN = 31
STEP = 1e-6
COUNT_SCALE = 1.0 / 125.0

A_KINDS = {"live": 0, "import": 1, "row": 2, "zero": 3}
B_KINDS = {"one": 0, "count": 1, "difference": 2, "sine": 3, "live": 4}
GROUP_KINDS = {"unused": 0, "leg": 1, "diode": 2}
GROUP_STATES = {"leg": (0, 1, 2), "diode": (0, 1), "unused": (0,)}


class LayoutError(ValueError):
    pass


@dataclass
class Input:
    name: str
    a: tuple
    b: tuple
    scale: float = 1.0


@dataclass
class Group:
    kind: str
    leg: int
    current: str
    low: str
    high: str
    current_threshold: float
    voltage_threshold: float
    initial_state: int = 0


@dataclass
class Topology:
    """Continuous model of one set of group states.

    derivative maps a state to {symbol: coefficient} with symbols being state
    names or input names (physical value, before the input scale). outputs
    maps a sense or output row to the same kind of expression, evaluated on
    the previous rows and this step's inputs. zero lists states held at zero.
    """
    derivative: dict
    outputs: dict
    zero: set = field(default_factory=set)


class Tile:
    def __init__(self, index):
        self.index = index
        self.states = []
        self.senses = []
        self.outputs = []
        self.inputs = []
        self.groups = []
        self.live = {}
        self.phase_step = 0
        self.export = None
        self.initial = {}
        self.feedback = {}
        self.full_scale = {}
        self.column_count = None
        self.topology = lambda states: Topology({}, {})

    # description

    def add_live(self, name, number):
        if name not in self.live:
            if len(self.live) >= LIVE_VALUES:
                raise LayoutError(f"tile {self.index}: more than {LIVE_VALUES} live values "
                                  f"(rule C1)")
            self.live[name] = (len(self.live), number)
        return name

    def add_state(self, name, initial=0.0, full_scale=None, feedback=True):
        self.states.append(name)
        self.initial[name] = initial
        self.feedback[name] = feedback
        if full_scale is not None:
            self.full_scale[name] = full_scale

    def add_input(self, name, a, b, scale=1.0):
        if len(self.inputs) >= INPUTS:
            raise LayoutError(f"tile {self.index}: more than {INPUTS} inputs (rule C1)")
        self.inputs.append(Input(name, a, b, scale))

    # layout

    def layout(self):
        """Assign rows and columns. Returns (row names, column sources)."""
        current_rows = [g.current for g in self.groups]
        sense_rows = [name for g in self.groups for name in (g.low, g.high)]
        for name in current_rows + sense_rows:
            if name not in self.states and name not in self.senses:
                raise LayoutError(f"tile {self.index}: sense row {name} is not defined")

        total = len(self.states) + len(self.senses) + len(self.outputs)
        if total > ROWS:
            raise LayoutError(f"tile {self.index}: {total} rows, at most {ROWS} (rule R1)")

        # States read by the switch groups (currents, and capacitor voltages
        # used as a blocked leg's terminal) must sit in slot 1.
        group_rows = set(current_rows + sense_rows)
        first = [s for s in self.states if s in group_rows]
        rest = [s for s in self.states if s not in group_rows]
        slot_one = first + list(self.senses)
        if len(slot_one) > LANES:
            raise LayoutError(f"tile {self.index}: {len(slot_one)} rows must be in slot 1 "
                              f"(rule R2)")
        room = LANES - len(slot_one)
        slot_one = first + rest[:room] + list(self.senses)
        slot_two = rest[room:]
        for name in self.outputs:
            (slot_two if len(slot_two) < LANES else slot_one).append(name)

        rows = slot_one + [""] * (LANES - len(slot_one)) + slot_two
        rows += [""] * (ROWS - len(rows))
        self.rows = rows
        self.row_of = {name: r for r, name in enumerate(rows) if name}

        state_columns = [rows[r] for r in range(ROWS) if rows[r] in self.states]
        used_inputs = list(range(len(self.inputs))) or [0]
        self.state_columns = state_columns
        self.input_columns = used_inputs
        # Input formation finishes at solve cycle 12, so inputs are never read
        # in an earlier column. Padding columns read row 0 with zero coefficients.
        self.padding = max(0, INPUT_FIRST_COLUMN - len(state_columns))
        laid_out = len(state_columns) + self.padding + len(used_inputs)
        if self.column_count is not None:
            if self.column_count < laid_out:
                raise LayoutError(f"tile {self.index}: {self.column_count} columns asked, "
                                  f"the layout needs {laid_out}")
            self.padding += self.column_count - laid_out
        self.column_sources = ([self.row_of[s] for s in state_columns]
                               + [0] * self.padding
                               + [0x20 | i for i in used_inputs])
        self.check_schedule()
        return rows, self.column_sources

    def check_schedule(self):
        """Rules of the grown schedule on the rows and the column table."""
        for group in self.groups:
            for name in (group.current, group.low, group.high):
                if self.row_of[name] >= LANES:
                    raise LayoutError(f"tile {self.index}: sense row {name} is row "
                                      f"{self.row_of[name]}, not in slot 1 (rule R3)")

        columns = len(self.column_sources)
        if columns > COLUMN_LIMIT:
            raise LayoutError(f"tile {self.index}: {columns} columns, at most {COLUMN_LIMIT} "
                              f"(rule C2)")

        # The last slot-2 result of a 30-column solve is written one edge
        # before column 1 of the next solve samples its row.
        for column, source in enumerate(self.column_sources):
            reads_slot_two = not source & 0x20 and LANES <= source < ROWS
            if reads_slot_two and column < SLOT_TWO_FIRST_COLUMN:
                raise LayoutError(f"tile {self.index}: column {column} reads slot-2 row "
                                  f"{source} before it is written (rule C3)")

        for column, source in enumerate(self.column_sources):
            if source & 0x20:
                earliest = INPUT_FIRST_COLUMN + (source & 7)
                if column < earliest:
                    raise LayoutError(f"tile {self.index}: input {source & 7} in column "
                                      f"{column}, below column {earliest} (rule C4)")

        if self.export and self.export not in self.row_of:
            raise LayoutError(f"tile {self.index}: export {self.export} is not a row (rule C5)")

    def row_mode(self, name):
        if name in self.states:
            return 1 | (2 if self.feedback[name] else 0)
        return 0

    def input_word(self, item):
        a_kind = A_KINDS[item.a[0]]
        a_index = 0
        if item.a[0] == "live":
            a_index = self.live[item.a[1]][0]
        elif item.a[0] == "row":
            a_index = self.row_of[item.a[1]]

        b_kind = B_KINDS[item.b[0]]
        b_index = b_second = 0
        if item.b[0] in ("count", "sine"):
            b_index = item.b[1]
        elif item.b[0] == "difference":
            b_index, b_second = item.b[1], item.b[2]
        elif item.b[0] == "live":
            b_index = self.live[item.b[1]][0]
        return {"a_kind": a_kind, "a_index": a_index, "b_kind": b_kind,
                "b_index": b_index, "b_second": b_second}

    def group_states(self):
        groups = self.groups + [None] * (GROUPS - len(self.groups))
        choices = [GROUP_STATES[g.kind] if g else (0,) for g in groups]
        return list(itertools.product(*choices))

    # discretization

    def matrices(self, states):
        """Coefficients of every row for one set of group states, in double.

        Keep-state rows hold A - I. Columns follow the column table.
        """
        topology = self.topology(states)
        names = self.states
        count = len(names)
        position = {name: k for k, name in enumerate(names)}
        input_position = {item.name: k for k, item in enumerate(self.inputs)}
        scales = [item.scale for item in self.inputs]

        a_continuous = np.zeros((count, count))
        b_continuous = np.zeros((count, max(1, len(self.inputs))))
        for state, expression in topology.derivative.items():
            for symbol, coefficient in expression.items():
                if symbol in position:
                    a_continuous[position[state], position[symbol]] += coefficient
                else:
                    k = input_position[symbol]
                    b_continuous[position[state], k] += coefficient * scales[k]
        held = [position[s] for s in topology.zero]
        for k in held:
            a_continuous[k, :] = 0.0
            a_continuous[:, k] = 0.0
            b_continuous[k, :] = 0.0

        if count:
            a_minus_i, b_discrete = discretize(a_continuous, b_continuous, STEP)
        else:
            a_minus_i, b_discrete = np.zeros((0, 0)), np.zeros((0, b_continuous.shape[1]))
        for k in held:
            a_minus_i[k, :] = 0.0
            a_minus_i[:, k] = 0.0
            a_minus_i[k, k] = -1.0
            b_discrete[k, :] = 0.0

        state_part = np.zeros((ROWS, len(self.state_columns)))
        input_part = np.zeros((ROWS, len(self.input_columns)))
        column_of = {name: c for c, name in enumerate(self.state_columns)}
        for r, name in enumerate(self.rows):
            if name in position:
                k = position[name]
                for other, j in position.items():
                    state_part[r, column_of[other]] = a_minus_i[k, j]
                if self.inputs:
                    input_part[r, :] = b_discrete[k, :]
            elif name:
                expression = topology.outputs.get(name, {})
                for symbol, coefficient in expression.items():
                    if symbol in position:
                        state_part[r, column_of[symbol]] += coefficient
                    else:
                        k = input_position[symbol]
                        input_part[r, k] += coefficient * scales[k]
        return state_part, input_part

    def topologies(self):
        """Distinct topologies and the map from group keys to them."""
        found = []
        index_of = {}
        key_topology = {}
        for states in self.group_states():
            state_part, input_part = self.matrices(states)
            signature = state_part.tobytes() + input_part.tobytes()
            if signature not in index_of:
                index_of[signature] = len(found)
                found.append({"a": state_part, "b": input_part, "keys": []})
            key = sum(s << (2 * g) for g, s in enumerate(states))
            key_topology[key] = index_of[signature]
            found[index_of[signature]]["keys"].append(key)
        if len(found) > 32:
            raise LayoutError(f"tile {self.index}: {len(found)} topologies, at most 32 "
                              f"(rule C1)")

        groups = self.groups + [None] * (GROUPS - len(self.groups))
        table = []
        for key in range(256):
            states = [(key >> (2 * g)) & 3 for g in range(GROUPS)]
            for g, group in enumerate(groups):
                allowed = GROUP_STATES[group.kind] if group else (0,)
                if states[g] not in allowed:
                    states[g] = 0
            table.append(key_topology[sum(s << (2 * g) for g, s in enumerate(states))])
        return found, table

    def initial_values(self):
        values = [0.0] * ROWS
        for name, number in self.initial.items():
            if name in self.row_of:
                values[self.row_of[name]] = binary32.rounded(number)
        return values
