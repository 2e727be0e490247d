#!/usr/bin/env python3
"""Rerun a flow stage only when the content of its inputs or its command changes."""

import argparse
import hashlib
import json
import os
import subprocess
import sys


def list_entries(path):
    """Source paths of a file list, skipping comments and tool options."""
    entries = []
    with open(path) as handle:
        for raw in handle:
            line = raw.split("//", 1)[0].split("#", 1)[0].strip()
            if not line or line.startswith(("-", "+")):
                continue
            entries.append(line)
    return entries


def file_digest(path, digest=None):
    digest = digest or hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest


def stage_digest(command, inputs):
    digest = hashlib.sha256()
    digest.update(b"command\0" + command.encode() + b"\0")
    for path in inputs:
        digest.update(b"input\0" + path.encode() + b"\0")
        file_digest(path, digest)
        digest.update(b"\0")
    return digest.hexdigest()


def output_digests(outputs):
    return {path: file_digest(path).hexdigest() if os.path.isfile(path) else None
            for path in outputs}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True)
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--list", nargs="*", default=[],
                        help="file lists whose entries are inputs too")
    parser.add_argument("--cmd", required=True)
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("--stamps", default="build/stamps")
    parser.add_argument("--force", action="store_true")
    args = parser.parse_args()

    if not args.outputs:
        print("stage %s: no outputs given" % args.name, file=sys.stderr)
        return 2

    inputs = list(args.inputs)
    for file_list in args.list:
        inputs.append(file_list)
        inputs += list_entries(file_list)
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        print("stage %s: missing inputs: %s" % (args.name, " ".join(missing)), file=sys.stderr)
        return 2

    digest = stage_digest(args.cmd, inputs)
    stamp = os.path.join(args.stamps, args.name + ".sha256")
    try:
        with open(stamp) as handle:
            previous = json.load(handle)
    except (FileNotFoundError, ValueError):
        previous = None

    # Outputs are hashed too, so that one overwritten by another run is rebuilt
    if (not args.force and previous is not None and previous.get("inputs") == digest
            and previous.get("outputs") == output_digests(args.outputs)
            and all(os.path.exists(path) for path in args.outputs)):
        print("stage %s: up to date" % args.name)
        return 0

    # Drop the stamp first so that an interrupted run is never taken as current
    if os.path.exists(stamp):
        os.remove(stamp)
    print("stage %s: running" % args.name, flush=True)
    result = subprocess.run(args.cmd, shell=True, executable="/bin/bash")
    if result.returncode != 0:
        print("stage %s: command failed with status %d" % (args.name, result.returncode),
              file=sys.stderr)
        return result.returncode

    absent = [path for path in args.outputs if not os.path.exists(path)]
    if absent:
        print("stage %s: command did not write %s" % (args.name, " ".join(absent)),
              file=sys.stderr)
        return 1

    os.makedirs(args.stamps, exist_ok=True)
    with open(stamp + ".tmp", "w") as handle:
        json.dump({"inputs": digest, "outputs": output_digests(args.outputs)}, handle,
                  indent=1, sort_keys=True)
        handle.write("\n")
    os.replace(stamp + ".tmp", stamp)
    return 0


if __name__ == "__main__":
    sys.exit(main())
