"""Accuracy of every circuit with the coefficients rounded one by one and with their row sums kept."""

import argparse
import json
import os
import subprocess
import sys

from . import accuracy


def compile_variant(circuits, folder, keep_sums):
    os.makedirs(os.path.join(folder, "circuits"), exist_ok=True)
    paths = []
    for path in circuits:
        with open(path) as handle:
            description = json.load(handle)
        description.setdefault("parameters", {})["keep_row_sums"] = keep_sums
        target = os.path.join(folder, "circuits", os.path.basename(path))
        with open(target, "w") as handle:
            json.dump(description, handle, indent=1)
        paths.append(target)
    compiler = os.path.join(accuracy.REPOSITORY, "tools", "lunette_compile.py")
    subprocess.run([sys.executable, compiler, "--output", folder] + paths, check=True,
                   stdout=subprocess.DEVNULL)
    return [os.path.join(folder, os.path.basename(path)) for path in paths]


def worst_of(figures):
    row = max(figures["rows"], key=lambda item: item["worst"])
    return row["worst"], row["name"]


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("circuits", nargs="+")
    parser.add_argument("--steps", type=int, default=100000)
    parser.add_argument("--work", required=True)
    args = parser.parse_args(argv)

    figures = {}
    for variant, keep_sums in (("nearest", False), ("row_sums", True)):
        folder = os.path.join(args.work, variant)
        cases = compile_variant(args.circuits, folder, keep_sums)
        output = os.path.join(folder, "figures.json")
        # misses are expected in both variants, so the verdict comes from the table below
        subprocess.run([sys.executable, "-m", "lunette.accuracy", "--steps", str(args.steps),
                        "--work", os.path.join(folder, "work"), "--json", output] + cases,
                       stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL,
                       env=dict(os.environ, PYTHONPATH=os.path.dirname(os.path.dirname(__file__))))
        with open(output) as handle:
            figures[variant] = json.load(handle)

    names = sorted(os.path.splitext(os.path.basename(path))[0] for path in args.circuits)
    worse = []
    print(f"{'case':28s} {'nearest':>10s} {'row sums':>10s} {'ratio':>7s}")
    for name in names:
        if name not in figures["nearest"] or name not in figures["row_sums"]:
            print(f"{name}: no figures", file=sys.stderr)
            return 2
        nearest, _ = worst_of(figures["nearest"][name])
        sums, _ = worst_of(figures["row_sums"][name])
        print(f"{name:28s} {nearest:10.3e} {sums:10.3e} {sums / nearest:7.3f}")
        if sums > nearest:
            worse.append(name)
    print("row sums worse on: " + (", ".join(worse) if worse else "none"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
