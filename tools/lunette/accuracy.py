"""Accuracy runs of the C++ model against its double reference, with the Python pair as a check."""

import argparse
import json
import os
import re
import subprocess
import sys
import time

import numpy as np

from . import bitexact, simulate

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
MODEL = os.path.join(REPOSITORY, "build", "model", "lunette_model")
ROW_LINE = re.compile(r"^\s*(\d+)\s+(\d+)\s+(\S+)\s+(\S+)\s+(\d+)")


def needs_counts(case):
    return any(entry.get("lower_gate", True) is False for entry in case["pwm"])


def write_counts(case, path, steps):
    """Counts file for the runner, one line per step with 12 legs of five fields."""
    with open(path, "w") as handle:
        handle.write(f"# counts of {case['name']}, step 0 is the initial step\n")
        for _, counts in simulate.windows(case, steps, 5000):
            fields = []
            for leg in counts[:12]:
                fields += [int(leg["up"]), int(leg["lo"]), int(leg["off"]),
                           int(bool(leg["up_end"])), int(bool(leg["lo_end"]))]
            handle.write(" ".join(map(str, fields)) + "\n")


def run_model(case_path, steps, work, case, trace=False):
    command = [MODEL, "run", case_path, "--steps", str(steps)]
    if needs_counts(case):
        counts = os.path.join(work, f"{case['name']}.counts")
        write_counts(case, counts, steps)
        command += ["--counts", counts]
    trace_path = os.path.join(work, f"{case['name']}.csv")
    if trace:
        command += ["--out", trace_path]
    start = time.time()
    result = subprocess.run(command, capture_output=True, text=True)
    elapsed = time.time() - start
    if result.returncode not in (0, 1) or not result.stdout.strip():
        raise RuntimeError(f"{' '.join(command)} failed: {result.stderr.strip()}")
    rows = []
    for line in result.stdout.splitlines():
        match = ROW_LINE.match(line)
        if match:
            rows.append((int(match[1]), int(match[2]), float(match[3]), float(match[4]),
                         int(match[5])))
    verdict = "PASS" if "PASS" in result.stdout else "FAIL"
    return {"command": command, "seconds": elapsed, "rows": rows, "verdict": verdict,
            "stdout": result.stdout, "trace": trace_path if trace else None}


def python_pair(case, image_text, steps):
    """Python bit-exact model against the Python double run."""
    start = time.time()
    bits, topologies, tiles = bitexact.run(case, image_text, steps)
    reference, runs = simulate.run(case, steps)
    elapsed = time.time() - start
    values = bits.view(np.float32).astype(float)
    worst = {}
    for t in range(2):
        for r, scale in enumerate(case["full_scale"][t]):
            if scale:
                error = np.abs(values[:, t, r] - reference[:, t, r]) / scale
                worst[(t, r)] = (float(error.max()), int(error.argmax()))
    mismatch = [int(np.sum(np.array(runs[t].topology_trace[1:]) != topologies[1:, t]))
                for t in range(2)]
    return {"seconds": elapsed, "worst": worst, "bits": bits, "reference": reference,
            "topology_mismatch": mismatch, "fault": [tile.fault for tile in tiles]}


def compare_trace(trace_path, bits):
    """Count rows where the C++ model and the Python model differ in any bit."""
    data = np.loadtxt(trace_path, delimiter=",", skiprows=1)
    step, tile, row = (data[:, k].astype(int) for k in range(3))
    model = data[:, 3].astype(np.float32).view(np.uint32)
    python = bits[step, tile, row]
    return int(np.sum(model != python)), len(data)


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="+")
    parser.add_argument("--steps", type=int)
    parser.add_argument("--work", default=os.path.join(REPOSITORY, "build", "compiler", "accuracy"))
    parser.add_argument("--python", action="store_true",
                        help="also run the Python pair and compare the model bits")
    parser.add_argument("--json", help="write the figures to this file")
    parser.add_argument("--listed", help="file of cases expected to miss the bar, one name and reason a line")
    args = parser.parse_args(argv)

    listed = {}
    if args.listed:
        with open(args.listed) as handle:
            for line in handle:
                if line.strip() and not line.startswith("#"):
                    name, _, reason = line.strip().partition(" ")
                    listed[name] = reason

    os.makedirs(args.work, exist_ok=True)
    results = {}
    for path in args.cases:
        with open(path) as handle:
            case = json.load(handle)
        steps = args.steps or case["steps"]
        names = [t["row_names"] for t in case["reference"]]
        outcome = run_model(path, steps, args.work, case, trace=args.python)
        entry = {"steps": steps, "verdict": outcome["verdict"],
                 "seconds": round(outcome["seconds"], 1),
                 "command": " ".join(os.path.relpath(c, REPOSITORY) if c.startswith("/") else c
                                     for c in outcome["command"]),
                 "rows": [{"tile": t, "row": r, "name": names[t][r], "full_scale": scale,
                           "worst": worst, "step": at}
                          for t, r, scale, worst, at in outcome["rows"]],
                 "model_output": outcome["stdout"].strip().splitlines()[-3:]}
        print(f"{case['name']}: {outcome['verdict']} in {outcome['seconds']:.1f} s", flush=True)
        for item in entry["rows"]:
            print(f"  {item['tile']} {item['name']:8s} {item['worst']:.3e} at {item['step']}")

        if args.python:
            with open(os.path.join(os.path.dirname(path), case["image"])) as handle:
                pair = python_pair(case, handle.read(), steps)
            differ, total = compare_trace(outcome["trace"], pair["bits"])
            entry["python"] = {"seconds": round(pair["seconds"], 1),
                               "worst": {f"{t}:{names[t][r]}": w[0]
                                         for (t, r), w in pair["worst"].items()},
                               "topology_mismatch": pair["topology_mismatch"],
                               "model_bits_differ": differ, "model_rows_compared": total}
            print(f"  python pair {pair['seconds']:.1f} s, bits differ in {differ} of {total} rows,"
                  f" topology mismatch {pair['topology_mismatch']}", flush=True)
            os.remove(outcome["trace"])
        results[case["name"]] = entry
        if args.json:
            with open(args.json, "w") as handle:
                json.dump(results, handle, indent=1)

    # a listed miss must still miss, and nothing else may
    status = 0
    for name, entry in results.items():
        if entry["verdict"] == "PASS" and name in listed:
            print(f"{name}: listed as a miss but passed, update the list")
            status = 1
        elif entry["verdict"] != "PASS" and name not in listed:
            print(f"{name}: missed the bar and is not listed")
            status = 1
        elif entry["verdict"] != "PASS":
            print(f"{name}: listed miss ({listed[name]})")
    return status


if __name__ == "__main__":
    sys.exit(main())
