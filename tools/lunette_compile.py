#!/usr/bin/env python3
"""Compile circuit descriptions into load images and case files."""

import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from lunette import circuits, image  # noqa: E402
from lunette.tile import LayoutError  # noqa: E402

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def dump(value, indent=0):
    """JSON with one line per list of scalars, so matrices stay readable."""
    pad = " " * indent
    inner = " " * (indent + 1)
    if isinstance(value, dict):
        if not value:
            return "{}"
        items = [f"{inner}{json.dumps(k)}: {dump(v, indent + 1)}" for k, v in value.items()]
        return "{\n" + ",\n".join(items) + "\n" + pad + "}"
    if isinstance(value, list):
        if all(not isinstance(v, (dict, list)) for v in value):
            return "[" + ", ".join(json.dumps(v) for v in value) + "]"
        items = [f"{inner}{dump(v, indent + 1)}" for v in value]
        return "[\n" + ",\n".join(items) + "\n" + pad + "]"
    return json.dumps(value)


def relative(path):
    absolute = os.path.abspath(path)
    if absolute.startswith(REPOSITORY + os.sep):
        return os.path.relpath(absolute, REPOSITORY)
    return path


def compile_text(path, output):
    """Image text and case file text of one circuit, as they are written into output."""
    with open(path) as handle:
        description = json.load(handle)
    circuit = circuits.build(description)
    command = f"tools/lunette_compile.py --output {relative(output)} {relative(path)}"
    text, case = image.compile_circuit(circuit, relative(path), command)
    return description["name"], text, dump(case) + "\n", case


def compile_file(path, output):
    name, text, case_text, case = compile_text(path, output)
    os.makedirs(output, exist_ok=True)
    with open(os.path.join(output, f"{name}.img"), "w") as handle:
        handle.write(text)
    with open(os.path.join(output, f"{name}.json"), "w") as handle:
        handle.write(case_text)
    return case


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("circuits", nargs="+", help="circuit description files (JSON)")
    parser.add_argument("--output", default=os.path.join(REPOSITORY, "tests", "cases"),
                        help="folder for the .img and .json files")
    args = parser.parse_args(argv)

    status = 0
    for path in args.circuits:
        try:
            case = compile_file(path, args.output)
        except (LayoutError, KeyError, ValueError, OSError) as error:
            print(f"{path}: {error}", file=sys.stderr)
            status = 1
            continue
        topologies = [len(t["topologies"]) for t in case["reference"]]
        print(f"{case['name']}: topologies {topologies[0]} and {topologies[1]}")
    return status


if __name__ == "__main__":
    sys.exit(main())
