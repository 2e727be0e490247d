"""Fake board for the host tool tests: the bridge rules, the register map and a capture ring."""

import collections
import os
import struct
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))),
                                "tools"))

from lunette import host  # noqa: E402

RING_STEPS = host.RING_STEPS
STEPS_PER_PACKET = host.STEPS_PER_PACKET
SPREAD = 7919

# Big-endian 16-bit counter, twice over, so any 512-code run is one slice
COUNTER = b"".join(struct.pack(">H", value) for value in range(65536)) * 2


def block(time):
    """Ring bytes of the 32 steps from absolute step time (a multiple of 32)."""
    start = (16 * time + SPREAD * (time >> 12)) & 0xFFFF
    return COUNTER[2 * start:2 * start + host.PACKET_BYTES]


def step_bytes(time):
    base = time - time % STEPS_PER_PACKET
    offset = (time - base) * host.STEP_BYTES
    return block(base)[offset:offset + host.STEP_BYTES]


def expected_record(first_time, steps):
    """Bytes that a capture of steps first_time onwards holds, in time order."""
    parts = []
    time = first_time
    end = first_time + steps
    while time < end:
        if time % STEPS_PER_PACKET == 0 and end - time >= STEPS_PER_PACKET:
            parts.append(block(time))
            time += STEPS_PER_PACKET
        else:
            parts.append(step_bytes(time))
            time += 1
    return b"".join(parts)


class Capture:
    def __init__(self):
        self.available = True
        self.trigger_mode = 0
        self.trigger_level = 0
        self.post_trigger = 500_000
        self.armed = False
        self.triggered = False
        self.finished = False
        self.written = 0
        self.trigger_time = 0

    def arm(self):
        self.armed, self.triggered, self.finished = True, False, False
        self.written = 0
        self.trigger_time = 0

    def trigger(self):
        if self.armed and not self.triggered:
            self.triggered = True
            self.trigger_time = self.written
            self.advance(0)

    def advance(self, steps):
        if not self.armed:
            return
        if self.triggered:
            steps = min(steps, self.trigger_time + 1 + self.post_trigger - self.written)
        self.written += steps
        if self.triggered and self.written >= self.trigger_time + 1 + self.post_trigger:
            self.armed, self.finished = False, True

    def status(self):
        return (self.armed | self.triggered << 1 | self.finished << 2
                | (self.written >= RING_STEPS) << 3 | 1 << 5)

    def packet(self, index):
        """Ring bytes of a packet: each step holds the codes of its last write."""
        lap = self.written - self.written % RING_STEPS

        def latest(step):
            time = lap + step
            return time if time < self.written else time - RING_STEPS

        first = index * STEPS_PER_PACKET
        times = [latest(step) for step in range(first, first + STEPS_PER_PACKET)]
        if times[0] >= 0 and times[-1] - times[0] == STEPS_PER_PACKET - 1:
            return block(times[0])
        return b"".join(step_bytes(time) if time >= 0 else bytes(host.STEP_BYTES)
                        for time in times)

    def read(self, offset):
        values = {0x00: 0, 0x04: self.status(), 0x08: self.trigger_mode,
                  0x0C: self.trigger_level, 0x10: self.post_trigger,
                  0x14: self.written % RING_STEPS, 0x18: self.trigger_time % RING_STEPS,
                  0x1C: min(self.written, 0xFFFFFFFF), 0x20: 0}
        return values.get(offset)

    def write(self, offset, data):
        if offset == 0x00:
            if data & host.ARM:
                self.arm()
            if data & host.TRIGGER_NOW:
                self.trigger()
            if data & host.STOP:
                self.armed = False
        elif offset == 0x08:
            self.trigger_mode = data & 0x1F3
        elif offset == 0x0C:
            self.trigger_level = data & 0xFFFF
        elif offset == 0x10:
            self.post_trigger = data & 0xFFFFF
        else:
            return False
        return True


class FakeBoard:
    def __init__(self):
        self.epoch = 0
        self.session = False
        self.nonce = None
        self.expected = 1
        self.cached = None
        self.cached_number = None
        self.step = 0
        self.fault = 1 << 8
        self.watchdog = 1
        self.ip_address = 0xC0A80A14
        self.registers = {}
        self.run_shadow = [0, 0]
        self.running = [False, False]
        self.live = [[0] * host.LIVE_VALUES for _ in range(host.TILES)]
        self.commits = 0
        self.capture = Capture()
        self.executed = collections.Counter()
        self.bus_writes = []
        self.on_request = None
        self.lost_packets = set()
        self.silent = False

    # Bridge

    def reset_bridge(self):
        self.epoch += 1
        self.session = False
        self.cached = None
        self.cached_number = None

    def handle(self, data):
        self.step += 3
        self.capture.advance(3)
        if self.silent or len(data) < host.HEADER_BYTES:
            return []
        magic, version, kind, epoch, number, _, count = host.HEADER.unpack_from(data)
        if magic != host.MAGIC or version != host.VERSION:
            return []
        payload = data[host.HEADER_BYTES:]
        if self.on_request:
            self.on_request(self, kind, number)

        if kind == host.OPEN:
            if count != 0 or len(payload) != 8:
                return [host.pack(kind | host.RESPONSE, epoch, number, 0, status=host.MALFORMED)]
            if not (self.session and payload == self.nonce):
                self.epoch += 1
                self.session = True
                self.nonce = payload
                self.expected = 1
                self.cached = None
                self.cached_number = None
            return [host.pack(host.OPEN | host.RESPONSE, self.epoch, 0, 0, payload)]

        if not self.well_formed(kind, count, payload):
            return [host.pack(kind | host.RESPONSE, epoch, number, 0, status=host.MALFORMED)]
        if not self.session or epoch != self.epoch:
            return [host.pack(kind | host.RESPONSE, epoch, number, 0, status=host.STALE)]
        if self.cached is not None and number == self.cached_number:
            return [self.cached]
        if number != self.expected:
            return [host.pack(kind | host.RESPONSE, epoch, number, 0, status=host.WRONG_NUMBER)]

        self.executed[(self.epoch, number)] += 1
        assert self.executed[(self.epoch, number)] == 1, "request executed twice"
        status, count, body, stream = self.execute(kind, count, payload)
        response = host.pack(kind | host.RESPONSE, self.epoch, number, count, body, status)
        self.cached = response
        self.cached_number = number
        self.expected += 1
        out = [response]
        for index in stream:
            if index not in self.lost_packets:
                out.append(host.pack(host.PACKET, self.epoch, number, 0,
                                     struct.pack(">I", index) + self.capture.packet(index)))
        return out

    def well_formed(self, kind, count, payload):
        if kind == host.READ:
            return 1 <= count <= 256 and len(payload) == 4 and payload[3] & 3 == 0
        if kind == host.WRITE:
            return 1 <= count <= 128 and len(payload) == 8 * count and all(
                payload[8 * i + 3] & 3 == 0 for i in range(count))
        if kind == host.BULK:
            return 1 <= count <= 256 and len(payload) == 4 + 4 * count and payload[3] & 3 == 0
        if kind == host.COMMIT:
            return count == 0 and not payload
        if kind == host.READOUT:
            if count != 0 or len(payload) != 8:
                return False
            first, last = struct.unpack(">II", payload)
            return first <= last < host.RING_PACKETS and last - first < 256
        return False

    def execute(self, kind, count, payload):
        if kind == host.READ:
            address = struct.unpack_from(">I", payload)[0]
            words = []
            for i in range(count):
                value = self.read(address + 4 * i)
                if value is None:
                    return host.BUS_ERROR, i, struct.pack(f">{i}I", *words), []
                words.append(value)
            return host.DONE, count, struct.pack(f">{count}I", *words), []
        if kind == host.WRITE:
            for i in range(count):
                address, data = struct.unpack_from(">II", payload, 8 * i)
                if not self.write(address, data):
                    return host.BUS_ERROR, i, b"", []
            return host.DONE, count, b"", []
        if kind == host.BULK:
            address = struct.unpack_from(">I", payload)[0]
            for i in range(count):
                if not self.write(address + 4 * i, struct.unpack_from(">I", payload, 4 + 4 * i)[0]):
                    return host.BUS_ERROR, i, b"", []
            return host.DONE, count, b"", []
        if kind == host.COMMIT:
            self.commit()
            return host.DONE, 0, b"", []
        first, last = struct.unpack(">II", payload)
        if not self.capture.available:
            return host.BUS_ERROR, 0, b"", []
        return host.DONE, last - first + 1, b"", range(first, last + 1)

    # Registers

    def commit(self):
        self.commits += 1
        for tile in range(host.TILES):
            if self.run_shadow[tile] and not self.running[tile]:
                self.running[tile] = True
            elif not self.run_shadow[tile]:
                self.running[tile] = False
            for index in range(host.LIVE_VALUES):
                self.live[tile][index] = self.registers.get(host.live_register(tile, index), 0)
        self.step += 2

    def read(self, address):
        region, offset = address >> 20, address & 0xFFFFF
        if region == 0:
            values = {0x00: 0x4C4E5431, 0x04: 0x00020001, 0x08: 0b1011 | bool(self.fault) << 2,
                      0x0C: self.fault, 0x10: 0, 0x14: self.watchdog, 0x18: self.step & 0xFFFFFFFF,
                      0x20: 0b11101, 0x24: self.ip_address, 0x28: 0x024C, 0x2C: 0x4E540001,
                      0x54: self.epoch}
            if offset in values:
                return values[offset]
            return 0 if 0x30 <= offset <= 0x50 else None
        if region in (1, 2):
            tile = region - 1
            if offset == 0x000:
                return self.run_shadow[tile]
            if offset == 0x004:
                return int(self.running[tile])
            if self.tile_mapped(offset) and not (self.coefficient(offset)
                                                 and self.coefficient_locked(tile)):
                return self.registers.get(address, 0)
            return None
        if region == 3:
            return self.registers.get(address, 0) if offset <= 0x104 else None
        if region == 4:
            return self.capture.read(offset)
        return None

    def write(self, address, data):
        region, offset = address >> 20, address & 0xFFFFF
        self.bus_writes.append((address, data))
        if region == 0:
            if offset == 0x10:
                if data & host.CLEAR_TRIP:
                    self.fault = 0
                if data & host.COMMIT_LIVE:
                    self.commit()
                return True
            if offset == 0x14:
                self.watchdog = data & 1
                return True
            if offset == 0x24:
                self.ip_address = data
                return True
            return False
        if region in (1, 2):
            tile = region - 1
            if offset == 0x000:
                self.run_shadow[tile] = data & 1
                return True
            if offset == 0x004 or not self.tile_mapped(offset):
                return False
            if offset == 0x008 and not 13 <= (data & 0x3F) <= 31:
                return False
            if self.coefficient(offset) and self.coefficient_locked(tile):
                return False
            self.registers[address] = data
            return True
        if region == 3:
            if offset > 0x104:
                return False
            self.registers[address] = data
            return True
        if region == 4:
            return self.capture.write(offset, data)
        return False

    @staticmethod
    def coefficient(offset):
        return 0x80000 <= offset < 0x80000 + 0x2000 * 13

    def coefficient_locked(self, tile):
        return bool(self.run_shadow[tile] or self.running[tile])

    def tile_mapped(self, offset):
        if offset in (0x000, 0x004, 0x008, 0x00C, 0x440) or self.coefficient(offset):
            return True
        spans = [(0x100, 32), (0x200, 26), (0x300, 8), (0x400, 16), (0x800, 256)]
        if any(base <= offset < base + 4 * size for base, size in spans):
            return True
        return 0x500 <= offset < 0x580 and offset % 32 in (0, 4, 8)


class FakeTransport:
    """Hands datagrams to a fake board at once, so a wait for a lost answer costs nothing."""

    def __init__(self, board):
        self.board = board
        self.waiting = collections.deque()

    def send(self, data):
        self.waiting.extend(self.board.handle(bytes(data)))

    def receive(self, timeout):
        return self.waiting.popleft() if self.waiting else None

    def close(self):
        return 0


def serve_pipe(board, source, sink):
    """Answer length-prefixed requests the way the testbench's host pipe does."""
    while True:
        length = source.read(4)
        if len(length) < 4:
            return
        data = source.read(struct.unpack(">I", length)[0])
        for answer in board.handle(data):
            sink.write(struct.pack(">I", len(answer)) + answer)
        sink.flush()


if __name__ == "__main__":
    serve_pipe(FakeBoard(), sys.stdin.buffer, sys.stdout.buffer)
