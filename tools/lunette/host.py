"""Host side of the board's UDP protocol: transports, session, commands and ring files."""

import collections
import json
import queue
import random
import socket
import struct
import subprocess
import threading
import time

MAGIC = 0x4C4E
VERSION = 1
HEADER = struct.Struct(">HBBIIHH")
HEADER_BYTES = HEADER.size

OPEN, READ, WRITE, BULK, COMMIT, READOUT = 1, 2, 3, 4, 5, 6
RESPONSE = 0x80
PACKET = 0x87
KIND_NAMES = {OPEN: "open", READ: "register read", WRITE: "register write",
              BULK: "bulk write", COMMIT: "commit", READOUT: "readout"}

DONE, STALE, WRONG_NUMBER, BUS_ERROR, MALFORMED = range(5)

DEFAULT_ADDRESS = "192.168.10.20"
DEFAULT_PORT = 19534

READ_LIMIT = 256
PAIR_LIMIT = 128
BULK_LIMIT = 256
READOUT_LIMIT = 256
NUMBER_LIMIT = 0xFFFFFFFF

RING_PACKETS = 31_250
PACKET_BYTES = 1024
RING_STEPS = 1_000_000
STEP_BYTES = 32
CHANNELS = 16
STEPS_PER_PACKET = PACKET_BYTES // STEP_BYTES

# System registers
ID = 0x000000
VERSION_REGISTER = 0x000004
STATUS = 0x000008
FAULT = 0x00000C
CONTROL = 0x000010
WATCHDOG = 0x000014
STEP = 0x000018
TX_PHASE = 0x00001C
NET_STATUS = 0x000020
IP_ADDRESS = 0x000024
EPOCH = 0x000054

CLEAR_TRIP = 1 << 0
RESET_SOLVER = 1 << 1
RESET_CAPTURE = 1 << 2
RESET_NETWORK = 1 << 3
COMMIT_LIVE = 1 << 4

SYSTEM_REGISTERS = [
    ("ID", 0x00), ("VERSION", 0x04), ("STATUS", 0x08), ("FAULT", 0x0C), ("CONTROL", 0x10),
    ("WATCHDOG", 0x14), ("STEP", 0x18), ("TX_PHASE", 0x1C), ("NET_STATUS", 0x20), ("IP_ADDRESS", 0x24),
    ("MAC_HIGH", 0x28), ("MAC_LOW", 0x2C), ("FRAMES_RECEIVED", 0x30), ("FRAMES_DROPPED", 0x34),
    ("FRAMES_BAD", 0x38), ("FRAMES_SENT", 0x3C), ("REQUESTS_EXECUTED", 0x40),
    ("REJECTED_STALE", 0x44), ("REJECTED_NUMBER", 0x48), ("REJECTED_MALFORMED", 0x4C),
    ("RESPONSES_CACHED", 0x50), ("EPOCH", 0x54),
]

# Capture registers, region 4
CAPTURE_BASE = 0x400000
CAPTURE_CONTROL = CAPTURE_BASE + 0x00
CAPTURE_STATUS = CAPTURE_BASE + 0x04
TRIGGER_MODE = CAPTURE_BASE + 0x08
TRIGGER_LEVEL = CAPTURE_BASE + 0x0C
POST_TRIGGER = CAPTURE_BASE + 0x10
CAPTURE_REGISTERS = [
    ("CAPTURE_CONTROL", 0x00), ("CAPTURE_STATUS", 0x04), ("TRIGGER_MODE", 0x08),
    ("TRIGGER_LEVEL", 0x0C), ("POST_TRIGGER", 0x10), ("WRITE_POSITION", 0x14),
    ("TRIGGER_POSITION", 0x18), ("STEPS_WRITTEN", 0x1C), ("SAMPLES_LOST", 0x20),
]

ARM, TRIGGER_NOW, STOP = 1 << 0, 1 << 1, 1 << 2
ARMED, TRIGGERED, FINISHED, WRAPPED, LOST, SDRAM_READY = (1 << bit for bit in range(6))

TILES = 2
TILE_REGISTERS = [("RUN", 0x000), ("TILE_STATUS", 0x004), ("COLUMNS", 0x008), ("EXPORT", 0x00C),
                  ("PHASE_STEP", 0x440)]
LIVE_VALUES = 16

# Writes of these act once, so a request holding one is not repeated blindly
ACTION_REGISTERS = (CONTROL, CAPTURE_CONTROL)

STATUS_BITS = ["PLL0 locked", "PLL1 locked", "trip asserted", "timebase aligned",
               "solver domain in reset", "capture domain in reset", "network domain in reset"]
FAULT_BITS = ["tile 0 overrun", "tile 1 overrun", "tile 0 parity", "tile 1 parity",
              "tile 0 arithmetic", "tile 1 arithmetic", "PHY clock lost", "host silent",
              "solver domain reset", "output arithmetic"]
CAPTURE_BITS = ["armed", "triggered", "done", "wrapped", "samples lost", "SDRAM initialized"]
SPEEDS = ["10 Mb/s", "100 Mb/s", "1000 Mb/s", "no link"]


def tile_base(tile):
    return 0x100000 * (tile + 1)


def run_register(tile):
    return tile_base(tile)


def tile_status_register(tile):
    return tile_base(tile) + 0x004


def live_register(tile, index):
    return tile_base(tile) + 0x400 + 4 * index


def register_names():
    names = {name: offset for name, offset in SYSTEM_REGISTERS}
    names.update({name: CAPTURE_BASE + offset for name, offset in CAPTURE_REGISTERS})
    for tile in range(TILES):
        for name, offset in TILE_REGISTERS:
            names[f"TILE{tile}.{name}"] = tile_base(tile) + offset
        for index in range(LIVE_VALUES):
            names[f"TILE{tile}.LIVE{index}"] = live_register(tile, index)
    return names


def parse_address(text):
    names = register_names()
    if text.upper() in names:
        return names[text.upper()]
    try:
        return int(text, 16) if text.lower().startswith("0x") else int(text, 0)
    except ValueError:
        raise HostError(f"unknown register or address {text!r}") from None


def bit_names(value, names):
    return [name for bit, name in enumerate(names) if value >> bit & 1]


def float_word(number):
    return struct.unpack(">I", struct.pack(">f", number))[0]


def word_float(word):
    return struct.unpack(">f", struct.pack(">I", word & 0xFFFFFFFF))[0]


class HostError(Exception):
    pass


class NoResponse(HostError):
    pass


class ProtocolError(HostError):
    pass


class Malformed(HostError):
    pass


class OutcomeUnknown(HostError):
    pass


class BusError(HostError):
    def __init__(self, message, index):
        super().__init__(message)
        self.index = index


class ReadoutError(HostError):
    def __init__(self, message, missing, packets):
        super().__init__(message)
        self.missing = missing
        self.packets = packets


Packet = collections.namedtuple("Packet", "kind epoch number status count payload")


def pack(kind, epoch, number, count, payload=b"", status=0):
    return HEADER.pack(MAGIC, VERSION, kind, epoch, number, status, count) + bytes(payload)


def unpack(data):
    if len(data) < HEADER_BYTES:
        return None
    magic, version, kind, epoch, number, status, count = HEADER.unpack_from(data)
    if magic != MAGIC or version != VERSION:
        return None
    return Packet(kind, epoch, number, status, count, bytes(data[HEADER_BYTES:]))


# Transports

class UdpTransport:
    def __init__(self, address=DEFAULT_ADDRESS, port=DEFAULT_PORT, local_port=0):
        self.peer = (socket.gethostbyname(address), port)
        self.socket = socket.socket(socket.AF_INET, socket.SOCK_DGRAM)

        # A whole readout stream of 256 packets must fit while we are busy elsewhere
        try:
            self.socket.setsockopt(socket.SOL_SOCKET, socket.SO_RCVBUF, 4 << 20)
        except OSError:
            pass
        self.socket.bind(("", local_port))

    def send(self, data):
        self.socket.sendto(data, self.peer)

    def receive(self, timeout):
        deadline = time.monotonic() + timeout
        while True:
            remaining = deadline - time.monotonic()
            if remaining <= 0:
                return None
            self.socket.settimeout(remaining)
            try:
                data, source = self.socket.recvfrom(2048)
            except socket.timeout:
                return None
            if source == self.peer:
                return data

    def close(self):
        self.socket.close()
        return 0


class PipeTransport:
    def __init__(self, command, stderr=None):
        self.command = command
        self.process = subprocess.Popen(command, stdin=subprocess.PIPE, stdout=subprocess.PIPE,
                                        stderr=stderr)
        self.messages = queue.Queue()
        self.ended = False
        self.reader = threading.Thread(target=self._read, daemon=True)
        self.reader.start()

    def _read(self):
        stream = self.process.stdout
        while True:
            length = stream.read(4)
            if len(length) < 4:
                break
            size = struct.unpack(">I", length)[0]
            body = stream.read(size)
            if len(body) < size:
                break
            self.messages.put(body)
        self.messages.put(None)

    def _ended(self):
        self.ended = True
        code = self.process.poll()
        state = "is still running" if code is None else f"exited with status {code}"
        return HostError(f"the host pipe closed its output ({self.command[0]} {state})")

    def send(self, data):
        if self.ended:
            raise self._ended()
        try:
            self.process.stdin.write(struct.pack(">I", len(data)) + bytes(data))
            self.process.stdin.flush()
        except (BrokenPipeError, ValueError):
            raise self._ended() from None

    def receive(self, timeout):
        if self.ended:
            raise self._ended()
        try:
            item = self.messages.get(timeout=timeout)
        except queue.Empty:
            return None
        if item is None:
            raise self._ended()
        return item

    def close(self, timeout=600):
        """Close the request side and wait for the far end, returning its exit status."""
        try:
            self.process.stdin.close()
        except BrokenPipeError:
            pass
        try:
            code = self.process.wait(timeout)
        except subprocess.TimeoutExpired:
            self.process.kill()
            self.process.wait()
            raise HostError(f"{self.command[0]} did not end within {timeout} s of the end "
                            f"of its input") from None
        self.reader.join(5)
        return code


class FaultyLink:
    """Wraps a transport and loses, duplicates and delays datagrams in both directions."""

    def __init__(self, transport, loss=0.0, duplicate=0.0, reorder=0.0, seed=1):
        self.transport = transport
        self.loss = loss
        self.duplicate = duplicate
        self.reorder = reorder
        self.random = random.Random(seed)
        self.held_out = []
        self.held_in = collections.deque()
        self.ready = collections.deque()
        self.counts = collections.Counter()

    def _fate(self, direction):
        if self.random.random() < self.loss:
            self.counts[direction + " lost"] += 1
            return 0, False
        copies = 1
        if self.random.random() < self.duplicate:
            self.counts[direction + " duplicated"] += 1
            copies = 2
        late = self.random.random() < self.reorder
        if late:
            self.counts[direction + " reordered"] += 1
        return copies, late

    def send(self, data):
        copies, late = self._fate("sent")
        if late:
            self.held_out.extend([data] * copies)
            return
        for _ in range(copies):
            self.transport.send(data)

        # Datagrams held back go out behind this one
        held, self.held_out = self.held_out, []
        for item in held:
            self.transport.send(item)

    def receive(self, timeout):
        deadline = time.monotonic() + timeout
        while True:
            if self.ready:
                return self.ready.popleft()
            data = self.transport.receive(max(0.0, deadline - time.monotonic()))
            if data is None:
                return self.held_in.popleft() if self.held_in else None
            copies, late = self._fate("received")
            if late:
                self.held_in.extend([data] * copies)
                continue
            self.ready.extend([data] * copies)
            self.ready.extend(self.held_in)
            self.held_in.clear()

    def close(self, *args):
        return self.transport.close(*args)


# Session

class Board:
    def __init__(self, transport, timeout=0.25, retries=8, readout_timeout=None, log=None):
        self.transport = transport
        self.timeout = timeout
        self.retries = retries
        self.readout_timeout = readout_timeout or timeout
        self.log = log
        self.epoch = None
        self.nonce = None
        self.number = 0
        self.highest = 0
        self.outstanding_kind = None
        self.readout_number = None
        self.readout_range = None
        self.readout_packets = None
        self.random = random.SystemRandom()
        self.counts = collections.Counter()

    def _note(self, text):
        if self.log:
            self.log(text)

    def open(self):
        self.nonce = self.random.getrandbits(64)
        nonce = self.nonce.to_bytes(8, "big")
        request = pack(OPEN, 0, 0, 0, nonce)
        self.epoch = None
        self.readout_number = None
        for attempt in range(self.retries + 1):
            if attempt:
                self.counts["retransmitted"] += 1
            self.transport.send(request)
            deadline = time.monotonic() + self.timeout
            while True:
                data = self.transport.receive(max(0.0, deadline - time.monotonic()))
                if data is None:
                    break
                packet = unpack(data)
                if (packet and packet.kind == OPEN | RESPONSE and packet.status == DONE
                        and packet.payload[:8] == nonce):
                    self.epoch = packet.epoch
                    self.number = 0
                    self.highest = 0
                    self.counts["opened"] += 1
                    self._note(f"session open, epoch {self.epoch}")
                    return self.epoch
                self.counts["dropped"] += 1
        raise NoResponse(f"no answer to open after {self.retries + 1} tries of {self.timeout} s")

    def close(self):
        return self.transport.close()

    def _classify(self, data):
        packet = unpack(data)
        if packet is None or packet.kind == OPEN | RESPONSE or packet.epoch != self.epoch:
            self.counts["dropped"] += 1
            return None
        if packet.number > self.highest:
            raise ProtocolError(f"kind 0x{packet.kind:02x} for number {packet.number}, "
                                f"which was never sent in epoch {self.epoch}")
        if packet.kind == PACKET:
            if packet.number == self.readout_number:
                self._keep(packet)
            else:
                self.counts["dropped"] += 1
            return None
        if packet.number != self.number:
            self.counts["dropped"] += 1
            return None
        if packet.kind != self.outstanding_kind | RESPONSE:
            raise ProtocolError(f"kind 0x{packet.kind:02x} answers request {packet.number}, "
                                f"which was a {KIND_NAMES[self.outstanding_kind]}")
        return packet

    def _keep(self, packet):
        if packet.count != 0 or len(packet.payload) != 4 + PACKET_BYTES:
            raise ProtocolError(f"readout packet of {len(packet.payload)} payload bytes")
        index = struct.unpack_from(">I", packet.payload)[0]
        first, last = self.readout_range
        if not first <= index <= last:
            raise ProtocolError(f"readout packet {index} outside the range {first} to {last}")
        if index in self.readout_packets:
            self.counts["packets repeated"] += 1
        else:
            self.readout_packets[index] = packet.payload[4:]

    def _exchange(self, request, number, description):
        for attempt in range(self.retries + 1):
            if attempt:
                self.counts["retransmitted"] += 1
            self.transport.send(request)
            deadline = time.monotonic() + self.timeout
            while True:
                data = self.transport.receive(max(0.0, deadline - time.monotonic()))
                if data is None:
                    break
                packet = self._classify(data)
                if packet is not None and packet.number == number:
                    return packet
        raise NoResponse(f"{description}: no response after {self.retries + 1} tries of "
                         f"{self.timeout} s (epoch {self.epoch}, number {number})")

    def request(self, kind, count, payload=b"", idempotent=True, description=None,
                readout=None):
        """Send one request and return its response, which has status 0."""
        description = description or KIND_NAMES[kind]
        if self.epoch is None:
            self.open()
        for _ in range(self.retries + 1):
            if self.number >= NUMBER_LIMIT:
                self.open()
            self.number += 1
            self.highest = max(self.highest, self.number)
            self.outstanding_kind = kind
            if readout is not None:
                self.readout_number = self.number
                self.readout_range, self.readout_packets = readout
            request = pack(kind, self.epoch, self.number, count, payload)
            packet = self._exchange(request, self.number, description)

            if packet.status == STALE:
                self.counts["stale"] += 1
                old = self.epoch
                self.open()
                if not idempotent:
                    raise OutcomeUnknown(
                        f"{description}: the bridge was reset (epoch {old} became "
                        f"{self.epoch}) before it answered, so whether the request executed "
                        f"is not known. Read back the state it changes before repeating it")
                continue
            if packet.status == WRONG_NUMBER:
                raise ProtocolError(f"{description}: number {self.number} rejected as wrong "
                                    f"in epoch {self.epoch}")
            if packet.status == MALFORMED:
                # The bridge keeps its expected number after a malformed request
                self.number -= 1
                raise Malformed(f"{description}: rejected as malformed")
            if packet.status == BUS_ERROR:
                raise BusError(f"{description}: bus error at word {packet.count}", packet.count)
            if packet.status != DONE:
                raise ProtocolError(f"{description}: unknown status {packet.status}")
            return packet
        raise HostError(f"{description}: stale epoch after {self.retries + 1} sessions")

    # Register access

    def read(self, address, count=1):
        words = []
        while count > 0:
            chunk = min(count, READ_LIMIT)
            try:
                packet = self.request(READ, chunk, struct.pack(">I", address),
                                      description=f"read of 0x{address:06x}")
            except BusError as error:
                raise BusError(f"read of 0x{address + 4 * error.index:06x}: bus error",
                               len(words) + error.index) from None
            if packet.count != chunk or len(packet.payload) != 4 * chunk:
                raise ProtocolError(f"read of 0x{address:06x}: {packet.count} words answered "
                                    f"for {chunk}")
            words.extend(struct.unpack(f">{chunk}I", packet.payload))
            address += 4 * chunk
            count -= chunk
        return words

    def read_one(self, address):
        return self.read(address)[0]

    def write(self, pairs, idempotent=None):
        pairs = list(pairs)
        for start in range(0, len(pairs), PAIR_LIMIT):
            chunk = pairs[start:start + PAIR_LIMIT]
            repeatable = idempotent
            if repeatable is None:
                repeatable = not any(address in ACTION_REGISTERS for address, _ in chunk)
            payload = b"".join(struct.pack(">II", address, data & 0xFFFFFFFF)
                               for address, data in chunk)
            try:
                self.request(WRITE, len(chunk), payload, idempotent=repeatable,
                             description=f"write of 0x{chunk[0][0]:06x}")
            except BusError as error:
                address = chunk[error.index][0]
                raise BusError(f"write of 0x{address:06x}: bus error",
                               start + error.index) from None

    def bulk(self, address, words):
        words = list(words)
        for start in range(0, len(words), BULK_LIMIT):
            chunk = words[start:start + BULK_LIMIT]
            base = address + 4 * start
            payload = struct.pack(">I", base) + struct.pack(f">{len(chunk)}I",
                                                            *(w & 0xFFFFFFFF for w in chunk))
            try:
                self.request(BULK, len(chunk), payload,
                             description=f"bulk write of {len(chunk)} words at 0x{base:06x}")
            except BusError as error:
                raise BusError(f"bulk write: bus error at 0x{base + 4 * error.index:06x}",
                               start + error.index) from None

    def commit(self, check=None):
        """Commit live values. After a bridge reset, check() tells whether it already took."""
        try:
            self.request(COMMIT, 0, idempotent=False)
        except OutcomeUnknown:
            if check is None:
                raise
            if check():
                return
            self.request(COMMIT, 0, idempotent=False)

    # Tiles

    def running(self, tile):
        return bool(self.read_one(tile_status_register(tile)) & 1)

    def set_run(self, tiles, run):
        tiles = list(tiles)
        self.write([(run_register(tile), int(run)) for tile in tiles])
        self.commit(check=lambda: all(self.running(tile) == run for tile in tiles))
        states = [self.running(tile) for tile in tiles]
        if any(state != run for state in states):
            wrong = [tile for tile, state in zip(tiles, states) if state != run]
            raise HostError(f"tiles {wrong} did not {'start' if run else 'halt'}")

    def set_live(self, tile, values, commit=True):
        self.write([(live_register(tile, index), float_word(number))
                    for index, number in sorted(values.items())])
        if commit:
            self.commit()

    def load(self, path, start=True, progress=None):
        records = read_image(path)
        body, start_writes = split_start(records)
        self.set_run(range(TILES), False)
        operations = group_writes(body)
        for done, operation in enumerate(operations):
            if operation[0] == "C":
                self.commit()
            else:
                self.bulk(operation[1], operation[2])
            if progress:
                progress(done + 1, len(operations))
        if start and start_writes:
            self.write(start_writes)
            expected = {address: data & 1 for address, data in start_writes}
            tiles = [tile for tile in range(TILES) if run_register(tile) in expected]
            self.commit(check=lambda: all(self.running(tile) == bool(expected[run_register(tile)])
                                          for tile in tiles))
        return len(operations)

    # Faults

    def clear_faults(self):
        try:
            self.write([(CONTROL, CLEAR_TRIP)])
        except OutcomeUnknown:
            if self.read_one(FAULT):
                self.write([(CONTROL, CLEAR_TRIP)])
        return self.read_one(FAULT), self.read_one(STATUS)

    # Capture

    def capture_state(self):
        words = self.read(CAPTURE_BASE, len(CAPTURE_REGISTERS))
        return {name: word for (name, _), word in zip(CAPTURE_REGISTERS, words)}

    def _capture_action(self, bits, done):
        try:
            self.write([(CAPTURE_CONTROL, bits)])
        except OutcomeUnknown:
            if not done(self.read_one(CAPTURE_STATUS)):
                self.write([(CAPTURE_CONTROL, bits)])

    def arm(self):
        self._capture_action(ARM, lambda status: status & ARMED and not status & TRIGGERED)

    def trigger(self):
        self._capture_action(TRIGGER_NOW, lambda status: status & (TRIGGERED | FINISHED))

    def stop(self):
        self._capture_action(STOP, lambda status: not status & ARMED)

    def set_trigger(self, trip=None, level=None, channel=0, falling=False, post=None):
        mode = (1 if trip else 0) | (2 if level is not None else 0) | (channel & 15) << 4
        mode |= 0x100 if falling else 0
        pairs = [(TRIGGER_MODE, mode)]
        if level is not None:
            pairs.append((TRIGGER_LEVEL, level & 0xFFFF))
        if post is not None:
            if not 0 <= post < RING_STEPS:
                raise HostError(f"post-trigger count {post} outside 0 to {RING_STEPS - 1}")
            pairs.append((POST_TRIGGER, post))
        self.write(pairs)

    # Readout

    def _stream(self, first, last, packets):
        received = {}
        packet = self.request(READOUT, 0, struct.pack(">II", first, last),
                              description=f"readout of packets {first} to {last}",
                              readout=((first, last), received))
        if packet.count != last - first + 1:
            raise ProtocolError(f"readout of {first} to {last} announced {packet.count} packets")
        wanted = last - first + 1
        deadline = time.monotonic() + self.readout_timeout
        while len(received) < wanted:
            data = self.transport.receive(max(0.0, deadline - time.monotonic()))
            if data is None:
                break
            before = len(received)
            self._classify(data)
            if len(received) > before:
                deadline = time.monotonic() + self.readout_timeout
        self.counts["packets lost"] += wanted - len(received)
        packets.update(received)

    def readout(self, first=0, last=RING_PACKETS - 1, progress=None):
        """Ring bytes of packets first to last by index, asking again for lost ranges."""
        if not 0 <= first <= last < RING_PACKETS:
            raise HostError(f"packet range {first} to {last} outside 0 to {RING_PACKETS - 1}")
        packets = {}
        for start in range(first, last + 1, READOUT_LIMIT):
            end = min(start + READOUT_LIMIT - 1, last)
            for attempt in range(self.retries + 1):
                missing = missing_ranges(packets, start, end)
                if not missing:
                    break
                if attempt:
                    self.counts["readout repeats"] += len(missing)
                for low, high in missing:
                    try:
                        self._stream(low, high, packets)
                    except BusError:
                        raise HostError("capture readout not available (capture domain in "
                                        "reset or not built)") from None
            if progress:
                progress(end - first + 1, last - first + 1)
        missing = missing_ranges(packets, first, last, gap=0)
        if missing:
            raise ReadoutError(f"packets still missing after {self.retries + 1} tries: "
                               f"{format_ranges(missing)}", missing, packets)
        return packets


def missing_ranges(packets, first, last, gap=8):
    """Ranges of absent indices, with nearby ranges merged to save round trips."""
    ranges = []
    for index in range(first, last + 1):
        if index in packets:
            continue
        if ranges and index - ranges[-1][1] - 1 <= gap:
            ranges[-1][1] = index
        else:
            ranges.append([index, index])
    return [tuple(item) for item in ranges]


def format_ranges(ranges):
    return ", ".join(str(a) if a == b else f"{a} to {b}" for a, b in ranges)


# Load images

def read_image(path):
    records = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split("#", 1)[0].split()
            if not fields:
                continue
            try:
                if fields == ["C"]:
                    records.append(("C",))
                    continue
                if fields[0] != "W" or len(fields) != 3 or max(map(len, fields[1:])) > 8:
                    raise ValueError
                records.append(("W", int(fields[1], 16), int(fields[2], 16)))
            except ValueError:
                raise HostError(f"{path}:{number}: not a load image line: {line.strip()!r}") \
                    from None
    return records


def split_start(records):
    """The image's closing RUN writes and commit, apart from the rest."""
    runs = {run_register(tile) for tile in range(TILES)}
    end = len(records)
    if end and records[-1] == ("C",):
        start = end - 1
        while start > 0 and records[start - 1][0] == "W" and records[start - 1][1] in runs:
            start -= 1
        if start < end - 1:
            return records[:start], [(r[1], r[2]) for r in records[start:end - 1]]
    return records, []


def group_writes(records):
    """Bulk writes of consecutive addresses, at most 256 words each, and commits, in order."""
    operations = []
    for record in records:
        if record[0] == "C":
            operations.append(("C",))
            continue
        _, address, data = record
        last = operations[-1] if operations else None
        if (last and last[0] == "W" and last[1] + 4 * len(last[2]) == address
                and len(last[2]) < BULK_LIMIT):
            last[2].append(data)
        else:
            operations.append(("W", address, [data]))
    return operations


# Ring files

def write_ring(path, packets, first, last, capture_before, capture_after, epoch):
    """Raw ring bytes of packets first to last, with a JSON side file of positions."""
    missing = missing_ranges(packets, first, last, gap=0)
    with open(path, "wb") as handle:
        blank = bytes(PACKET_BYTES)
        for index in range(first, last + 1):
            handle.write(packets.get(index, blank))
    side = {
        "format": "lunette ring 1",
        "first_packet": first,
        "last_packet": last,
        "missing_packets": [list(item) for item in missing],
        "epoch": epoch,
        "capture": capture_before,
        "capture_after": capture_after,
    }
    with open(path + ".json", "w") as handle:
        json.dump(side, handle, indent=1)
        handle.write("\n")
    return missing


class Ring:
    """A ring file with its positions, giving the captured steps in time order."""

    def __init__(self, data, side):
        if side.get("format") != "lunette ring 1":
            raise HostError("not a ring side file (format field)")
        self.first = side["first_packet"]
        self.last = side["last_packet"]
        self.missing = [tuple(item) for item in side.get("missing_packets", [])]
        capture = side["capture"]
        expected = (self.last - self.first + 1) * PACKET_BYTES
        if len(data) != expected:
            raise HostError(f"ring file holds {len(data)} bytes, the side file says {expected}")
        self.data = data
        self.write_position = capture["WRITE_POSITION"]
        self.trigger_position = capture["TRIGGER_POSITION"]
        self.steps_written = capture["STEPS_WRITTEN"]
        self.triggered = bool(capture["CAPTURE_STATUS"] & TRIGGERED)
        self.valid = min(self.steps_written, RING_STEPS)
        if self.steps_written < RING_STEPS and self.write_position != self.steps_written:
            raise HostError(f"write position {self.write_position} does not match "
                            f"{self.steps_written} steps written")
        self.changed = capture != side.get("capture_after", capture)
        self.oldest = (self.write_position - self.valid) % RING_STEPS

    @classmethod
    def load(cls, path):
        with open(path + ".json") as handle:
            side = json.load(handle)
        with open(path, "rb") as handle:
            return cls(handle.read(), side)

    def present(self, ring_step):
        packet = ring_step // STEPS_PER_PACKET
        if not self.first <= packet <= self.last:
            return False
        return not any(low <= packet <= high for low, high in self.missing)

    def trigger_index(self):
        if not self.triggered:
            return None
        return (self.trigger_position - self.oldest) % RING_STEPS

    def codes(self, ring_step):
        offset = (ring_step - self.first * STEPS_PER_PACKET) * STEP_BYTES
        return struct.unpack_from(f">{CHANNELS}H", self.data, offset)

    def steps(self):
        """Yield (time in steps from the trigger or the oldest step, ring step, codes)."""
        origin = self.trigger_index() or 0
        for index in range(self.valid):
            ring_step = (self.oldest + index) % RING_STEPS
            if self.present(ring_step):
                yield index - origin, ring_step, self.codes(ring_step)

    def ordered_bytes(self):
        """The whole valid record in time order, for a file that holds the whole ring."""
        if self.first != 0 or self.last != RING_PACKETS - 1 or self.missing:
            raise HostError("ordered bytes need the whole ring without missing packets")
        start = self.oldest * STEP_BYTES
        end = start + self.valid * STEP_BYTES
        if end <= len(self.data):
            return self.data[start:end]
        return self.data[start:] + self.data[:end - len(self.data)]
