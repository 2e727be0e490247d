import os
import socket
import struct
import subprocess
import sys
import threading

import pytest

TESTS = os.path.dirname(os.path.abspath(__file__))
REPOSITORY = os.path.dirname(TESTS)
sys.path.insert(0, os.path.join(REPOSITORY, "tools"))
sys.path.insert(0, TESTS)

import host_fake  # noqa: E402
from lunette import host  # noqa: E402

CASES = os.path.join(TESTS, "cases")
BUCK = os.path.join(CASES, "buck.img")
LOSSY = {"loss": 0.1, "duplicate": 0.1, "reorder": 0.1}


def connect(fake=None, seed=1, retries=12, transport=None, **faults):
    fake = fake or host_fake.FakeBoard()
    transport = transport or host_fake.FakeTransport(fake)
    link = host.FaultyLink(transport, seed=seed, **faults)
    return fake, host.Board(link, timeout=0.0, retries=retries), link


class ResetOnce(host_fake.FakeTransport):
    """Executes the first request of a kind, then loses its answers and resets the bridge."""

    def __init__(self, board, kind):
        super().__init__(board)
        self.kind = kind
        self.done = False

    def send(self, data):
        answers = self.board.handle(bytes(data))
        if not self.done and data[3] == self.kind:
            self.done = True
            self.board.reset_bridge()
            return
        self.waiting.extend(answers)


# Sessions

def test_open_and_reopen_after_bridge_reset():
    fake, board, _ = connect(**LOSSY)
    first = board.open()
    assert board.read_one(host.ID) == 0x4C4E5431
    fake.reset_bridge()
    assert board.read_one(host.VERSION_REGISTER) == 0x00020001
    assert board.epoch > first
    assert board.counts["stale"] == 1
    assert board.read_one(host.EPOCH) == board.epoch


def test_every_open_has_a_new_nonce():
    fake, board, _ = connect()
    board.open()
    nonce = board.nonce
    board.open()
    assert board.nonce != nonce
    assert fake.epoch == 2


def test_idempotent_write_repeated_after_reset():
    fake = host_fake.FakeBoard()
    _, board, _ = connect(fake, transport=ResetOnce(fake, host.WRITE))
    board.write([(host.live_register(0, 3), 0x3F800000)])
    assert fake.registers[host.live_register(0, 3)] == 0x3F800000
    assert board.counts["stale"] == 1
    assert sum(1 for address, _ in fake.bus_writes if address == host.live_register(0, 3)) == 2


def test_commit_not_repeated_blindly_after_reset():
    fake = host_fake.FakeBoard()
    _, board, _ = connect(fake, transport=ResetOnce(fake, host.COMMIT))
    with pytest.raises(host.OutcomeUnknown, match="not known"):
        board.commit()
    assert fake.commits == 1


def test_start_reads_back_after_reset():
    fake = host_fake.FakeBoard()
    _, board, _ = connect(fake, transport=ResetOnce(fake, host.COMMIT))
    board.set_run([0, 1], True)
    assert fake.running == [True, True]
    assert fake.commits == 1


def test_clear_reads_back_after_reset():
    fake = host_fake.FakeBoard()
    _, board, _ = connect(fake, transport=ResetOnce(fake, host.WRITE))
    fault, status = board.clear_faults()
    assert fault == 0 and not status & 4
    assert sum(1 for address, _ in fake.bus_writes if address == host.CONTROL) == 1


def test_no_response_is_an_error():
    fake, board, _ = connect(retries=3)
    fake.silent = True
    with pytest.raises(host.NoResponse, match="4 tries"):
        board.open()


def test_answer_to_a_number_never_sent_is_an_error():
    class Ahead(host_fake.FakeTransport):
        def send(self, data):
            for answer in self.board.handle(bytes(data)):
                if answer[3] == host.READ | host.RESPONSE:
                    answer = answer[:8] + struct.pack(">I", 9) + answer[12:]
                self.waiting.append(answer)

    fake = host_fake.FakeBoard()
    _, board, _ = connect(fake, transport=Ahead(fake))
    with pytest.raises(host.ProtocolError, match="never sent"):
        board.read_one(host.ID)


def test_malformed_request_keeps_the_number():
    fake, board, _ = connect()
    board.open()
    with pytest.raises(host.Malformed):
        board.request(host.READOUT, 0, struct.pack(">II", 0, 300))
    assert board.read_one(host.ID) == 0x4C4E5431
    assert fake.expected == 2


# Registers

def test_read_and_write_split_into_requests():
    fake, board, _ = connect(**LOSSY)
    base = host.tile_base(1) + 0x800
    board.write([(base + 4 * k, k % 32) for k in range(200)])
    assert board.read(base, 200) == [k % 32 for k in range(200)]
    coefficients = host.tile_base(0) + 0x80000
    board.bulk(coefficients, list(range(1000, 1300)))
    assert board.read(coefficients, 300) == list(range(1000, 1300))
    assert len(fake.executed) == 2 + 1 + 2 + 2


def test_bus_error_names_the_word():
    _, board, _ = connect()
    with pytest.raises(host.BusError) as error:
        board.write([(host.live_register(0, 0), 1), (host.tile_status_register(0), 1)])
    assert error.value.index == 1
    with pytest.raises(host.BusError, match="0x00001c") as error:
        board.read(host.STEP, 3)
    assert error.value.index == 1


def test_status_registers():
    fake, board, _ = connect()
    words = board.read(host.ID, 7)
    assert words[0] == 0x4C4E5431 and words[3] == 1 << 8 and words[2] & 4
    assert board.read(host.NET_STATUS, 14)[:2] == [0b11101, 0xC0A80A14]
    assert board.read(host.EPOCH, 1) == [fake.epoch]


def test_live_values_and_commit():
    fake, board, _ = connect(**LOSSY)
    board.set_live(0, {0: 1.0, 1: 2.0, 5: -0.5})
    assert fake.live[0][:2] == [0x3F800000, 0x40000000]
    assert fake.live[0][5] == host.float_word(-0.5)
    board.set_live(1, {2: 3.0}, commit=False)
    assert fake.live[1][2] == 0
    board.commit()
    assert fake.live[1][2] == host.float_word(3.0)


def test_run_and_halt():
    fake, board, _ = connect(**LOSSY)
    board.set_run([1], True)
    assert fake.running == [False, True]
    board.set_run([0, 1], False)
    assert fake.running == [False, False]


def test_clear_faults():
    fake, board, _ = connect(**LOSSY)
    assert board.read_one(host.FAULT) == 1 << 8
    fault, status = board.clear_faults()
    assert fault == 0 and status & 4 == 0


# Load images

def test_image_reader_refuses_a_bad_line():
    with pytest.raises(host.HostError, match="host_bad_image.img:3"):
        host.read_image(os.path.join(CASES, "host_bad_image.img"))


def test_image_grouping():
    records = host.read_image(BUCK)
    body, start = host.split_start(records)
    assert start == [(host.run_register(0), 1), (host.run_register(1), 1)]
    operations = host.group_writes(body)
    words = [record for record in body if record[0] == "W"]
    assert sum(len(op[2]) for op in operations if op[0] == "W") == len(words)
    flat = [(op[1] + 4 * k, word) for op in operations if op[0] == "W"
            for k, word in enumerate(op[2])]
    assert flat == [(record[1], record[2]) for record in words]
    assert all(len(op[2]) <= host.BULK_LIMIT for op in operations if op[0] == "W")
    assert len(operations) < len(words) // 4


@pytest.mark.parametrize("seed", [1, 2])
def test_load_real_image_over_a_lossy_link(seed):
    fake, board, link = connect(seed=seed, **LOSSY)
    fake.run_shadow = [1, 1]
    fake.running = [True, True]
    board.load(BUCK)

    expected = {}
    for record in host.read_image(BUCK):
        if record[0] == "W":
            expected[record[1]] = record[2]
    runs = {host.run_register(tile): tile for tile in range(host.TILES)}
    for address, data in expected.items():
        if address in runs:
            assert fake.run_shadow[runs[address]] == data
        else:
            assert fake.registers[address] == data, hex(address)
    assert fake.running == [True, True]
    assert link.counts["sent lost"] and link.counts["received duplicated"]
    assert board.counts["retransmitted"] > 0

    with pytest.raises(host.BusError):
        board.bulk(host.tile_base(0) + 0x80000, [0])


# Capture and readout

def test_capture_commands():
    fake, board, _ = connect(**LOSSY)
    board.set_trigger(trip=True, level=0x9000, channel=3, falling=True, post=1000)
    state = board.capture_state()
    assert state["TRIGGER_MODE"] == 0x133
    assert state["TRIGGER_LEVEL"] == 0x9000 and state["POST_TRIGGER"] == 1000
    board.arm()
    fake.capture.advance(5000)
    assert board.capture_state()["CAPTURE_STATUS"] & host.ARMED
    board.trigger()
    trigger_time = fake.capture.trigger_time
    fake.capture.advance(2000)
    state = board.capture_state()
    assert state["CAPTURE_STATUS"] & (host.TRIGGERED | host.FINISHED) == \
        host.TRIGGERED | host.FINISHED
    assert state["TRIGGER_POSITION"] == trigger_time
    assert state["WRITE_POSITION"] == trigger_time + 1001
    board.arm()
    board.stop()
    assert not board.capture_state()["CAPTURE_STATUS"] & host.ARMED


def wrapped_capture(fake, written, post):
    fake.capture.post_trigger = post
    fake.capture.arm()
    fake.capture.advance(written)
    fake.capture.trigger()
    fake.capture.advance(post + 1)


def test_whole_ring_readout_with_losses(tmp_path):
    fake, board, link = connect(loss=0.05, duplicate=0.05, reorder=0.05, seed=3)
    wrapped_capture(fake, 1_500_017, 400_000)
    assert fake.capture.finished
    before = board.capture_state()
    packets = board.readout()
    assert len(packets) == host.RING_PACKETS
    assert link.counts["received lost"] > 1000 and board.counts["readout repeats"] > 0
    for index in range(host.RING_PACKETS):
        assert packets[index] == fake.capture.packet(index), index

    path = str(tmp_path / "ring")
    missing = host.write_ring(path, packets, 0, host.RING_PACKETS - 1, before,
                              board.capture_state(), board.epoch)
    assert missing == []
    ring = host.Ring.load(path)
    assert not ring.changed
    oldest = fake.capture.written - host.RING_STEPS
    assert ring.ordered_bytes() == host_fake.expected_record(oldest, host.RING_STEPS)
    assert ring.trigger_index() == fake.capture.trigger_time - oldest


def test_time_order_of_a_partial_ring(tmp_path):
    fake, board, _ = connect()
    wrapped_capture(fake, 1_000_100, 20)
    packets = board.readout(31_247, 31_249)
    path = str(tmp_path / "tail")
    host.write_ring(path, packets, 31_247, 31_249, board.capture_state(),
                    board.capture_state(), board.epoch)
    steps = list(host.Ring.load(path).steps())
    assert len(steps) == 96
    times = [time for time, _, _ in steps]
    assert times == sorted(times)

    # Ring steps 999,904 on were written in the first lap, before the trigger
    trigger_time = fake.capture.trigger_time
    for time, ring_step, codes in steps:
        absolute = trigger_time + time
        assert absolute % host.RING_STEPS == ring_step
        assert struct.pack(">16H", *codes) == host_fake.step_bytes(absolute)


def test_time_order_before_the_ring_wraps(tmp_path):
    fake, board, _ = connect(**LOSSY)
    wrapped_capture(fake, 5000, 100)
    state = board.capture_state()
    assert state["STEPS_WRITTEN"] == 5101 and not state["CAPTURE_STATUS"] & host.WRAPPED
    packets = board.readout(0, 200)
    path = str(tmp_path / "early")
    host.write_ring(path, packets, 0, 200, state, board.capture_state(), board.epoch)
    ring = host.Ring.load(path)
    steps = list(ring.steps())
    assert len(steps) == 5101
    assert [time for time, _, _ in steps] == list(range(-5000, 101))
    for time, ring_step, codes in steps:
        assert ring_step == 5000 + time
        assert struct.pack(">16H", *codes) == host_fake.step_bytes(ring_step)


def test_readout_gives_up_on_a_lost_packet():
    fake, board, _ = connect(retries=4)
    fake.lost_packets = {5, 6, 300}
    with pytest.raises(host.ReadoutError, match="5 to 6, 300") as error:
        board.readout(0, 400)
    assert error.value.missing == [(5, 6), (300, 300)]
    assert len(error.value.packets) == 398


def test_readout_not_available():
    fake, board, _ = connect()
    fake.capture.available = False
    with pytest.raises(host.HostError, match="not available"):
        board.readout(0, 3)


def test_readout_range_checked():
    _, board, _ = connect()
    with pytest.raises(host.HostError, match="outside"):
        board.readout(10, host.RING_PACKETS)


def test_ring_file_with_a_wrong_length(tmp_path):
    path = str(tmp_path / "short")
    host.write_ring(path, {0: bytes(1024)}, 0, 1, {"CAPTURE_STATUS": 0, "WRITE_POSITION": 0,
                                                   "TRIGGER_POSITION": 0, "STEPS_WRITTEN": 0},
                    None, 1)
    with open(path, "ab") as handle:
        handle.write(b"\0")
    with pytest.raises(host.HostError, match="2049 bytes"):
        host.Ring.load(path)


# Transports

def test_pipe_transport():
    transport = host.PipeTransport([sys.executable, os.path.join(TESTS, "host_fake.py")])
    board = host.Board(host.FaultyLink(transport, loss=0.2, duplicate=0.2, seed=5),
                       timeout=0.1, retries=12)
    board.open()
    board.write([(host.live_register(1, 0), 0x12345678)])
    assert board.read_one(host.live_register(1, 0)) == 0x12345678
    assert len(board.readout(10, 40)) == 31
    assert board.close() == 0


def test_udp_transport():
    fake = host_fake.FakeBoard()
    server = socket.socket(socket.AF_INET, socket.SOCK_DGRAM)
    server.bind(("127.0.0.1", 0))
    server.settimeout(5)

    def serve():
        while True:
            try:
                data, source = server.recvfrom(2048)
            except OSError:
                return
            if data == b"stop":
                return
            for answer in fake.handle(data):
                server.sendto(answer, source)

    thread = threading.Thread(target=serve, daemon=True)
    thread.start()
    transport = host.UdpTransport("127.0.0.1", server.getsockname()[1])
    board = host.Board(transport, timeout=0.5, retries=4)
    assert board.read_one(host.ID) == 0x4C4E5431
    assert len(board.readout(0, 255)) == 256
    transport.send(b"stop")
    thread.join(5)
    board.close()
    server.close()


# Command line

def run_tool(*arguments, tmp_path=None):
    command = [sys.executable, os.path.join(REPOSITORY, "tools", "lunette_host.py"),
               "--pipe", f"{sys.executable} {os.path.join(TESTS, 'host_fake.py')}",
               "--timeout", "0.1", "--retries", "12", "--loss", "0.1", "--duplicate", "0.1", *arguments]
    return subprocess.run(command, capture_output=True, text=True, timeout=120)


def test_command_line_batch(tmp_path):
    ring = tmp_path / "ring"
    script = tmp_path / "commands"
    script.write_text(f"load {BUCK}\nclear\nrun\nstatus\nlive 0 0=12.5 1=0.25\n"
                      f"write TILE1.LIVE3 1.5f\nread TILE1.LIVE3 --float\n"
                      f"trigger --level 0x9000 --channel 2 --post 100\ncapture arm\n"
                      f"capture trigger\nreadout {ring} --first 0 --last 3\nhold 0.05\n")
    result = run_tool("batch", str(script))
    assert result.returncode == 0, result.stderr
    assert "FAULT               0x00000000  none" in result.stdout
    assert "running, RUN shadow 1" in result.stdout
    assert "0x3fc00000  1.5" in result.stdout
    assert os.path.getsize(ring) == 4 * 1024
    assert ": clear, FAULT 0x00000000  none" in result.stdout

    csv_path = tmp_path / "ring.csv"
    result = subprocess.run([sys.executable, os.path.join(REPOSITORY, "tools", "lunette_host.py"),
                             "timeline", str(ring), "--output", str(csv_path)],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    lines = csv_path.read_text().splitlines()
    assert lines[0].startswith("time,ring_step,channel0")
    assert len(lines) > 1


def test_command_line_reports_a_bus_error():
    result = run_tool("write", "STATUS", "1")
    assert result.returncode == 1
    assert "error: write of 0x000008: bus error" in result.stderr
