#!/usr/bin/env python3
"""Control the board over the UDP host protocol."""

import argparse
import csv
import os
import shlex
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from lunette import host  # noqa: E402


def show_bits(name, value, names):
    bits = ", ".join(host.bit_names(value, names)) or "none"
    print(f"{name:<19} 0x{value:08x}  {bits}")


def command_open(board, arguments):
    print(f"epoch {board.epoch}")


def command_status(board, arguments):
    words = board.read(host.ID, 7)
    values = dict(zip(["ID", "VERSION", "STATUS", "FAULT", "CONTROL", "WATCHDOG", "STEP"], words))
    print(f"{'ID':<19} 0x{values['ID']:08x}")
    print(f"{'VERSION':<19} 0x{values['VERSION']:08x}")
    show_bits("STATUS", values["STATUS"], host.STATUS_BITS)
    show_bits("FAULT", values["FAULT"], host.FAULT_BITS)
    print(f"{'WATCHDOG':<19} {'enabled' if values['WATCHDOG'] & 1 else 'disabled'}")
    print(f"{'STEP':<19} {values['STEP']}")

    try:
        network = board.read(host.NET_STATUS, 14)
    except host.BusError:
        print(f"{'NET_STATUS':<19} not mapped (bus error)")
    else:
        status = network[0]
        link = "link up" if status & 1 else "link down"
        extra = [name for bit, name in ((3, "PHY status valid"), (4, "PHY reset released"))
                 if status >> bit & 1]
        print(f"{'NET_STATUS':<19} 0x{status:08x}  "
              + ", ".join([link, host.SPEEDS[status >> 1 & 3]] + extra))
        address = network[1]
        print(f"{'IP_ADDRESS':<19} {address >> 24}.{address >> 16 & 255}."
              f"{address >> 8 & 255}.{address & 255}")
        mac = (network[2] & 0xFFFF) << 32 | network[3]
        print(f"{'MAC':<19} " + ":".join(f"{mac >> s & 255:02X}" for s in range(40, -8, -8)))
        for (name, _), value in zip(host.SYSTEM_REGISTERS[12:], network[4:]):
            print(f"{name:<19} {value}")

    for tile in range(host.TILES):
        run, status = board.read(host.run_register(tile), 2)
        states = ", ".join(str(status >> (16 + 2 * g) & 3) for g in range(4))
        flags = [name for bit, name in ((0, "running"), (1, "overrun"), (2, "parity"),
                                        (3, "arithmetic")) if status >> bit & 1]
        print(f"{f'TILE{tile}':<19} 0x{status:08x}  {', '.join(flags) or 'halted'}, RUN shadow "
              f"{run & 1}, topology {status >> 8 & 31}, group states {states}")

    try:
        capture = board.capture_state()
    except host.BusError:
        print(f"{'CAPTURE':<19} not mapped (bus error)")
    else:
        show_capture(capture)


def show_capture(capture):
    show_bits("CAPTURE_STATUS", capture["CAPTURE_STATUS"], host.CAPTURE_BITS)
    for name, _ in host.CAPTURE_REGISTERS[2:]:
        print(f"{name:<19} {capture[name]}")


def command_read(board, arguments):
    address = host.parse_address(arguments.address)
    for index, word in enumerate(board.read(address, arguments.count)):
        text = f"  {host.word_float(word):.9g}" if arguments.float else ""
        print(f"0x{address + 4 * index:06x}  0x{word:08x}{text}")


def command_write(board, arguments):
    if len(arguments.pairs) % 2:
        raise host.HostError("write takes address and data pairs")
    pairs = []
    for address, data in zip(arguments.pairs[::2], arguments.pairs[1::2]):
        value = host.float_word(float(data[:-1])) if data.endswith("f") and not \
            data.lower().startswith("0x") else int(data, 0)
        pairs.append((host.parse_address(address), value))
    board.write(pairs)
    print(f"{len(pairs)} written")


def command_load(board, arguments):
    def progress(done, total):
        if arguments.verbose and (done == total or done % 50 == 0):
            print(f"  {done} of {total}", file=sys.stderr)

    operations = board.load(arguments.image, start=not arguments.no_start, progress=progress)
    started = "halted" if arguments.no_start else "started"
    print(f"{arguments.image}: {operations} bulk writes and commits, tiles {started}")


def command_live(board, arguments):
    values = {}
    for item in arguments.values:
        index, _, number = item.partition("=")
        if not number:
            raise host.HostError(f"live value {item!r} is not INDEX=VALUE")
        values[int(index)] = float(number)
    board.set_live(arguments.tile, values, commit=not arguments.no_commit)
    print(f"tile {arguments.tile}: {len(values)} live values written"
          + ("" if arguments.no_commit else " and committed"))


def command_commit(board, arguments):
    board.commit()
    print("committed")


def command_run(board, arguments):
    tiles = arguments.tiles or list(range(host.TILES))
    if any(tile not in range(host.TILES) for tile in tiles):
        raise host.HostError(f"tiles are 0 to {host.TILES - 1}")
    board.set_run(tiles, arguments.command == "run")
    print(f"tiles {tiles} {'running' if arguments.command == 'run' else 'halted'}")


def command_clear(board, arguments):
    fault, status = board.clear_faults()
    show_bits("FAULT", fault, host.FAULT_BITS)
    show_bits("STATUS", status, host.STATUS_BITS)
    if status & 4:
        raise host.HostError("the trip is still asserted, a fault cause is present")


def command_capture(board, arguments):
    if arguments.action == "arm":
        board.arm()
    elif arguments.action == "trigger":
        board.trigger()
    elif arguments.action == "stop":
        board.stop()
    show_capture(board.capture_state())


def command_trigger(board, arguments):
    if arguments.level is None and arguments.channel is not None:
        raise host.HostError("a level channel needs --level")
    board.set_trigger(trip=arguments.trip, level=arguments.level,
                      channel=arguments.channel or 0, falling=arguments.falling,
                      post=arguments.post)
    show_capture(board.capture_state())


def command_hold(board, arguments):
    end = time.monotonic() + arguments.seconds
    tripped = None
    while time.monotonic() < end:
        status = board.read_one(host.STATUS)
        if bool(status & 4) != tripped:
            tripped = bool(status & 4)
            fault = board.read_one(host.FAULT)
            state = "tripped" if tripped else "clear"
            print(f"STEP {board.read_one(host.STEP)}: {state}, FAULT 0x{fault:08x}  "
                  + (", ".join(host.bit_names(fault, host.FAULT_BITS)) or "none"))
        time.sleep(arguments.period / 1000)


def command_readout(board, arguments):
    last = host.RING_PACKETS - 1 if arguments.last is None else arguments.last

    def progress(done, total):
        if arguments.verbose:
            print(f"  {done} of {total} packets", file=sys.stderr)

    before = board.capture_state()
    if before["CAPTURE_STATUS"] & host.ARMED:
        print("warning: capture is still writing, so steps can change during the readout",
              file=sys.stderr)
    error = None
    try:
        packets = board.readout(arguments.first, last, progress=progress)
    except host.ReadoutError as failure:
        error = failure
        packets = failure.packets
    after = board.capture_state()
    missing = host.write_ring(arguments.output, packets, arguments.first, last, before, after,
                              board.epoch)
    print(f"{arguments.output}: packets {arguments.first} to {last}, "
          f"{len(packets)} read, {board.counts['readout repeats']} ranges asked again")
    if error or missing:
        raise host.HostError(f"missing packets {host.format_ranges(missing)}")


def command_timeline(arguments):
    ring = host.Ring.load(arguments.ring)
    if ring.changed:
        print("warning: capture positions changed during the readout", file=sys.stderr)
    output = open(arguments.output, "w", newline="") if arguments.output else sys.stdout
    writer = csv.writer(output)
    writer.writerow(["time", "ring_step"] + [f"channel{n}" for n in range(host.CHANNELS)])
    for offset, ring_step, codes in ring.steps():
        if arguments.start is not None and offset < arguments.start:
            continue
        if arguments.end is not None and offset > arguments.end:
            break
        writer.writerow([offset, ring_step, *codes])
    if arguments.output:
        output.close()


COMMANDS = {
    "open": command_open, "status": command_status, "read": command_read,
    "write": command_write, "load": command_load, "live": command_live,
    "commit": command_commit, "run": command_run, "halt": command_run,
    "clear": command_clear, "capture": command_capture, "trigger": command_trigger,
    "readout": command_readout, "hold": command_hold,
}


def board_commands(subparsers):
    subparsers.add_parser("open", help="open a session and print its epoch")
    subparsers.add_parser("status", help="system, network, tile and capture status")

    read = subparsers.add_parser("read", help="read registers")
    read.add_argument("address", help="address or register name (STEP, TILE0.RUN, ...)")
    read.add_argument("count", nargs="?", type=int, default=1)
    read.add_argument("--float", action="store_true", help="also show words as binary32")

    write = subparsers.add_parser("write", help="write registers")
    write.add_argument("pairs", nargs="+", metavar="ADDRESS DATA",
                       help="data as an integer, or a binary32 value with a trailing f")

    load = subparsers.add_parser("load", help="halt the tiles, load an image and start it")
    load.add_argument("image")
    load.add_argument("--no-start", action="store_true", help="leave the tiles halted")

    live = subparsers.add_parser("live", help="write live values and commit them")
    live.add_argument("tile", type=int, choices=range(host.TILES))
    live.add_argument("values", nargs="+", metavar="INDEX=VALUE")
    live.add_argument("--no-commit", action="store_true")

    subparsers.add_parser("commit", help="commit the live values written so far")
    for name in ("run", "halt"):
        action = subparsers.add_parser(name, help=f"{name} tiles (both if none given)")
        action.add_argument("tiles", nargs="*", type=int, help="0 or 1")
    subparsers.add_parser("clear", help="clear the trip and print what is left")

    hold = subparsers.add_parser("hold", help="keep the session alive and report trips")
    hold.add_argument("seconds", type=float)
    hold.add_argument("--period", type=float, default=2.0, help="milliseconds between reads")

    capture = subparsers.add_parser("capture", help="arm, trigger or stop the capture")
    capture.add_argument("action", choices=["arm", "trigger", "stop", "status"])

    trigger = subparsers.add_parser("trigger", help="set the trigger mode")
    trigger.add_argument("--trip", action="store_true", help="trigger on a trip")
    trigger.add_argument("--level", type=lambda text: int(text, 0), help="level code")
    trigger.add_argument("--channel", type=int, choices=range(host.CHANNELS))
    trigger.add_argument("--falling", action="store_true")
    trigger.add_argument("--post", type=int, help="steps written after the trigger")

    readout = subparsers.add_parser("readout", help="read the capture ring into a file")
    readout.add_argument("output", help="ring file, with OUTPUT.json beside it")
    readout.add_argument("--first", type=int, default=0)
    readout.add_argument("--last", type=int)


def parser():
    top = argparse.ArgumentParser(description=__doc__)
    top.add_argument("--board", default=f"{host.DEFAULT_ADDRESS}:{host.DEFAULT_PORT}",
                     help="board address and port")
    top.add_argument("--pipe", help="command of a testbench that speaks the host pipe")
    top.add_argument("--timeout", type=float, help="seconds before a retransmission")
    top.add_argument("--retries", type=int, default=8)
    top.add_argument("--readout-timeout", type=float,
                     help="seconds without a packet that end a readout stream")
    top.add_argument("--loss", type=float, default=0.0, help="injected loss, 0 to 1")
    top.add_argument("--duplicate", type=float, default=0.0)
    top.add_argument("--reorder", type=float, default=0.0)
    top.add_argument("--seed", type=int, default=1)
    top.add_argument("--verbose", action="store_true")
    subparsers = top.add_subparsers(dest="command", required=True)
    board_commands(subparsers)

    batch = subparsers.add_parser("batch", help="run commands from a file in one session")
    batch.add_argument("file", help="one command a line, # starts a comment")

    timeline = subparsers.add_parser("timeline", help="ring file to CSV in time order")
    timeline.add_argument("ring")
    timeline.add_argument("--output", help="CSV file (standard output if absent)")
    timeline.add_argument("--start", type=int, help="first time, in steps from the trigger")
    timeline.add_argument("--end", type=int, help="last time")
    return top


def connect(arguments):
    if arguments.pipe:
        transport = host.PipeTransport(shlex.split(arguments.pipe))
        timeout = arguments.timeout or 10.0
    else:
        address, _, port = arguments.board.partition(":")
        transport = host.UdpTransport(address, int(port or host.DEFAULT_PORT))
        timeout = arguments.timeout or 0.2
    if arguments.loss or arguments.duplicate or arguments.reorder:
        transport = host.FaultyLink(transport, arguments.loss, arguments.duplicate,
                                    arguments.reorder, arguments.seed)
    log = (lambda text: print(text, file=sys.stderr)) if arguments.verbose else None
    return host.Board(transport, timeout=timeout, retries=arguments.retries,
                      readout_timeout=arguments.readout_timeout or timeout, log=log)


def main(argv=None):
    top = parser()
    arguments = top.parse_args(argv)
    try:
        if arguments.command == "timeline":
            command_timeline(arguments)
            return 0

        board = connect(arguments)
        failed = False
        try:
            board.open()
            if arguments.command == "batch":
                with open(arguments.file) as handle:
                    for line in handle:
                        fields = shlex.split(line, comments=True)
                        if not fields:
                            continue
                        step = top.parse_args(fields)
                        if step.command in ("batch", "timeline"):
                            raise host.HostError(f"{step.command} cannot run inside a batch")
                        step.verbose = arguments.verbose
                        print(f"> {line.strip()}")
                        COMMANDS[step.command](board, step)
            else:
                COMMANDS[arguments.command](board, arguments)
        except host.HostError:
            failed = True
            raise
        finally:
            code = board.close()
            if code and not failed:
                raise host.HostError(f"the host pipe exited with status {code}")
    except (host.HostError, OSError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
