#!/usr/bin/env python3
"""Planted faults: draw new rows into the fault table, or run every row and
require that its check fails on the faulty copy."""

import argparse
import json
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TABLE = ROOT / "tests" / "cases" / "mutants.json"


# operators, in a fixed order so that a seeded draw is repeatable
def op_invert_condition(line):
    m = re.search(r"\bif\s*\((.*)\)", line)
    if not m or "begin" in m.group(1):
        return None
    return line[: m.start(1)] + "!(" + m.group(1) + ")" + line[m.end(1):]


def op_plus_minus(line):
    if " + " not in line:
        return None
    return line.replace(" + ", " - ", 1)


def op_off_by_one(line):
    m = re.search(r"(?<![\w'.])(\d+)(?![\w.'])", line)
    if not m:
        return None
    return line[: m.start()] + str(int(m.group(1)) + 1) + line[m.end():]


def op_and_or(line):
    for a, b in (("&&", "||"), ("||", "&&"), (" & ", " | "), (" | ", " & ")):
        if a in line:
            return line.replace(a, b, 1)
    return None


def op_flip_compare(line):
    # skip the nonblocking assignment, which reads like a comparison
    start = 0
    assignment = re.match(r"\s*[\w\[\]\.:'{},\s]+?\s<=\s", line)
    if assignment:
        start = assignment.end()
    head, tail = line[:start], line[start:]
    for a, b in ((" <= ", " < "), (" >= ", " > "), (" < ", " <= "), (" > ", " >= "), (" == ", " != "), (" != ", " == ")):
        if a in tail:
            return head + tail.replace(a, b, 1)
    return None


def op_drop_line(line):
    return ""


def op_io_type(line):
    if "LVCMOS33" in line:
        return line.replace("LVCMOS33", "LVCMOS25", 1)
    if "LVCMOS25" in line:
        return line.replace("LVCMOS25", "LVCMOS33", 1)
    return None


def op_frequency(line):
    m = re.search(r"FREQUENCY\s+PORT\s+\"?\w+\"?\s+([\d.]+)", line)
    if not m:
        return None
    value = float(m.group(1)) / 2
    return line[: m.start(1)] + f"{value:g}" + line[m.end(1):]


RTL_OPERATORS = {
    "invert-condition": op_invert_condition,
    "plus-minus": op_plus_minus,
    "off-by-one": op_off_by_one,
    "and-or": op_and_or,
    "flip-compare": op_flip_compare,
}

CONSTRAINT_OPERATORS = {
    "drop-line": op_drop_line,
    "io-type": op_io_type,
    "frequency": op_frequency,
}

OPERATORS = {**RTL_OPERATORS, **CONSTRAINT_OPERATORS}


def load_table():
    if not TABLE.exists():
        return {"rows": []}
    return json.loads(TABLE.read_text())


def save_table(table):
    TABLE.write_text(json.dumps(table, indent=2) + "\n")


def candidate_lines(path, operators):
    lines = (ROOT / path).read_text().splitlines()
    seen = {}
    result = []
    for number, line in enumerate(lines, 1):
        text = line.strip()
        occurrence = seen.get(text, 0)
        seen[text] = occurrence + 1
        if not text or text.startswith(("//", "#", "`", "import", "module", "endmodule", "input", "output", "localparam", "parameter",
                                        "logic", "wire", "reg", "typedef", "genvar", "assert")):
            continue
        usable = [name for name, op in operators.items() if op(line) not in (None, line)]
        if usable:
            result.append((number, text, occurrence, usable))
    return result


def draw(args):
    table = load_table()
    rng = random.Random(args.seed)
    operators = CONSTRAINT_OPERATORS if args.kind == "constraint" else RTL_OPERATORS
    candidates = candidate_lines(args.file, operators)
    if not candidates:
        sys.exit(f"no line of {args.file} takes an operator")
    next_id = 1 + max((int(row["id"][1:]) for row in table["rows"]), default=0)
    for _ in range(args.count):
        number, text, occurrence, usable = rng.choice(candidates)
        operator = rng.choice(sorted(usable))
        row = {
            "id": f"M{next_id}",
            "file": args.file,
            "line": text,
            "occurrence": occurrence,
            "operator": operator,
            "check": args.check,
            "drawn": {"seed": args.seed, "line_number": number},
            "status": "active",
        }
        table["rows"].append(row)
        print(f"{row['id']} {args.file}:{number} {operator}: {text}")
        next_id += 1
    save_table(table)


def apply_row(row, tree):
    path = tree / row["file"]
    lines = path.read_text().splitlines(keepends=True)
    hits = [i for i, line in enumerate(lines) if line.strip() == row["line"]]
    if len(hits) <= row["occurrence"]:
        raise RuntimeError(f"{row['id']}: line not found in {row['file']}: {row['line']!r}")
    index = hits[row["occurrence"]]
    original = lines[index]
    mutated = OPERATORS[row["operator"]](original.rstrip("\n"))
    if mutated is None or mutated == original.rstrip("\n"):
        raise RuntimeError(f"{row['id']}: operator {row['operator']} no longer applies to {row['line']!r}")
    lines[index] = mutated + ("\n" if mutated else "")
    path.write_text("".join(lines))
    return original.strip(), mutated.strip()


def copy_tree(destination):
    files = subprocess.run(["git", "ls-files"], cwd=ROOT, check=True, capture_output=True, text=True).stdout.split("\n")
    for name in files:
        if not name:
            continue
        source = ROOT / name
        if source.is_symlink() or not source.is_file():
            continue
        target = destination / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(source, target)


def run(args):
    table = load_table()
    rows = [row for row in table["rows"] if row["status"] == "active"]
    if args.only:
        rows = [row for row in rows if row["id"] in args.only]
    if not rows:
        sys.exit("no active fault rows to run")
    work = Path(args.work).resolve()
    failures = 0
    killed = 0
    for row in rows:
        tree = work / row["id"]
        if tree.exists():
            shutil.rmtree(tree)
        tree.mkdir(parents=True)
        copy_tree(tree)
        try:
            before, after = apply_row(row, tree)
        except RuntimeError as error:
            print(f"{row['id']} ERROR {error}")
            failures += 1
            continue
        start = time.time()
        log = tree / "check.log"
        with open(log, "w") as handle:
            result = subprocess.run(row["check"], shell=True, cwd=tree, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
        seconds = time.time() - start
        if result.returncode != 0:
            killed += 1
            print(f"{row['id']} killed ({seconds:.0f} s) {row['file']} {row['operator']}: {before!r} -> {after!r}")
        else:
            failures += 1
            print(f"{row['id']} SURVIVED ({seconds:.0f} s) {row['file']} {row['operator']}: {before!r} -> {after!r}")
    print(f"planted faults: {killed} killed, {failures} not killed or not applied")
    sys.exit(1 if failures else 0)


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    d = sub.add_parser("draw")
    d.add_argument("--file", required=True)
    d.add_argument("--kind", choices=["rtl", "constraint"], default="rtl")
    d.add_argument("--count", type=int, default=1)
    d.add_argument("--seed", type=int, required=True)
    d.add_argument("--check", required=True)
    d.set_defaults(func=draw)
    r = sub.add_parser("run")
    r.add_argument("--work", default=str(ROOT / "build" / "mutants"))
    r.add_argument("--only", nargs="*")
    r.add_argument("--timeout", type=int, default=1200)
    r.set_defaults(func=run)
    args = parser.parse_args()
    args.func(args)


if __name__ == "__main__":
    main()
