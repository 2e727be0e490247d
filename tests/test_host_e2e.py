import os
import sys
import time


TESTS = os.path.dirname(os.path.abspath(__file__))
REPOSITORY = os.path.dirname(TESTS)
sys.path.insert(0, os.path.join(REPOSITORY, "tools"))

from lunette import host  # noqa: E402

TESTBENCH = os.environ.get("LUNETTE_TB",
                           os.path.join(REPOSITORY, "build", "tb_top", "obj", "Vtb_top"))
BUCK = os.path.join(TESTS, "cases", "buck.img")
TIMEOUT = float(os.environ.get("LUNETTE_TB_TIMEOUT", "5"))


def wait_for(condition, what, tries=50):
    for _ in range(tries):
        if condition():
            return
        time.sleep(0.05)
    raise AssertionError(f"{what} did not happen")


def test_board_through_the_host_pipe(tmp_path):
    errors = open(tmp_path / "testbench.log", "w")
    transport = host.PipeTransport([TESTBENCH, "--scenario", "host_pipe", "--cases",
                                    os.path.join(TESTS, "cases")], stderr=errors)
    link = host.FaultyLink(transport, loss=0.05, duplicate=0.1, seed=11)
    board = host.Board(link, timeout=TIMEOUT, retries=8, readout_timeout=4 * TIMEOUT)
    try:
        board.open()
        assert board.read_one(host.ID) == 0x4C4E5431

        # Load and start
        board.load(BUCK)
        fault, status = board.clear_faults()
        assert fault == 0 and not status & 4
        board.set_run([0, 1], True)
        assert board.running(0)

        # Status and a live change
        first_step = board.read_one(host.STEP)
        words = board.read(host.ID, 7)
        assert words[3] == 0 and not words[2] & 4
        assert words[6] != first_step
        live = board.read_one(host.live_register(0, 0))
        board.set_live(0, {0: host.word_float(live) * 1.05})
        assert board.read_one(host.live_register(0, 0)) == host.float_word(
            host.word_float(live) * 1.05)

        # Short capture around a host trigger
        board.set_trigger(post=96)
        board.arm()
        wait_for(lambda: board.capture_state()["STEPS_WRITTEN"] >= 64, "capture of 64 steps")
        board.trigger()
        wait_for(lambda: board.capture_state()["CAPTURE_STATUS"] & host.FINISHED,
                 "end of the capture")
        state = board.capture_state()
        assert state["WRITE_POSITION"] == state["TRIGGER_POSITION"] + 97
        first = state["TRIGGER_POSITION"] // host.STEPS_PER_PACKET
        last = min(first + 2, host.RING_PACKETS - 1)
        packets = board.readout(first, last)
        path = str(tmp_path / "ring")
        host.write_ring(path, packets, first, last, state, board.capture_state(), board.epoch)
        steps = list(host.Ring.load(path).steps())
        assert steps and 0 in [time for time, _, _ in steps]
        assert all(any(codes) for _, _, codes in steps)
        assert board.read_one(host.FAULT) == 0
    finally:
        code = board.close()
        errors.close()
    log = (tmp_path / "testbench.log").read_text()
    assert code == 0, log[-4000:]
