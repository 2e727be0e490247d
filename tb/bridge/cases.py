#!/usr/bin/env python3
"""Turns the protocol counterexamples into the line script that the bridge bench replays."""
import json
import sys


def frame_words(frame, fields):
    words = [frame["kind"]]
    for field in fields[frame["kind"]]:
        # a readout reply carries no data
        if field not in frame and not (field == "data" and frame.get("op") == "readout"):
            raise SystemExit(f"frame {frame} lacks field {field}")
        words.append(str(frame.get(field, "-")))
    extra = set(frame) - set(fields[frame["kind"]]) - {"kind"}
    if extra:
        raise SystemExit(f"frame {frame} has unknown fields {sorted(extra)}")
    return " ".join(words)


def main():
    source, target = sys.argv[1], sys.argv[2]
    with open(source) as handle:
        table = json.load(handle)
    fields = table["frames"]
    lines = []
    for case in table["cases"]:
        lines.append(f"case {case['name']}")
        # A step with a timing note goes out before the previous step has
        # settled, so such steps form one chain that settles at its end.
        chains = []
        for step in case["steps"]:
            known = {"send", "event", "expect", "bus_writes", "timing", "internal", "after"}
            unknown = set(step) - known
            if unknown:
                raise SystemExit(f"{case['name']}: unknown step keys {sorted(unknown)}")
            if "timing" in step and chains:
                chains[-1].append(step)
            else:
                chains.append([step])
        for chain in chains:
            # The transmitter is held from the start of the chain, or once a
            # packet is on the wire when the chain waits for one.
            packet = any("packet is being transmitted" in step.get("timing", "") for step in chain)
            if not packet and any("waits for the transmitter" in step.get("timing", "")
                                  for step in chain):
                lines.append("hold")
            for step in chain:
                timing = step.get("timing", "")
                if packet and "waits for the transmitter" in timing:
                    lines.append("hold")
                if "event" in step:
                    event = step["event"]
                    if event == "hold the register bus acknowledge":
                        lines.append("event hold")
                    elif event == "release the register bus acknowledge":
                        lines.append("event release")
                    elif event == "reset the network domain":
                        lines.append("event reset")
                    else:
                        raise SystemExit(f"{case['name']}: event not understood: {event}")
                if "readout packet is being transmitted" in timing:
                    lines.append("wait packet")
                elif timing and not any(text in timing for text in (
                        "back to back", "before the readout", "waits for its acknowledge",
                        "waits for the transmitter")):
                    raise SystemExit(f"{case['name']}: timing not understood: {timing}")
                if "send" in step:
                    lines.append("send " + frame_words(step["send"], fields))
                for frame in step.get("expect", []):
                    lines.append("expect " + frame_words(frame, fields))
                if "bus_writes" in step:
                    lines.append("writes " + " ".join(step["bus_writes"]))
            lines.append("settle")
            for step in chain:
                if "after" in step:
                    if step["after"] != "no further packet carries E1":
                        raise SystemExit(f"{case['name']}: after not understood")
                    lines.append("quiet")
        lines.append("end")
    with open(target, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
