#!/usr/bin/env python3
"""Flow stage runner that decides by content, not by dates."""

import argparse
import glob
import hashlib
import json
import os
import subprocess
import sys
import time

SIMULATION_ONLY = ("rtl/macros/", "tb/")
SUMMARY = ("FLOW ", "SYNTH ")
ERRORS = ("FLOW-", "[ERROR", "Error", "ERROR")


def design_files(design_json):
    """The top, its synthesizable files, include folders and defines."""
    with open(design_json) as handle:
        design = json.load(handle)
    files = []
    for pattern in design["files"]:
        matches = sorted(glob.glob(pattern)) if glob.has_magic(pattern) else [pattern]
        files.extend(name for name in matches if not name.startswith(SIMULATION_ONLY))
    return {
        "top": design["top"],
        "files": files,
        "inc": design.get("inc") or [],
        "defines": design.get("defines") or [],
    }


def tcl_dict(design):
    words = []
    for key, value in design.items():
        words.append(key)
        words.append("{" + " ".join(value) + "}" if isinstance(value, list) else value)
    return " ".join(words)


def digest(paths, params):
    """Hash of every input's path and content, and of the parameters."""
    total = hashlib.sha256()
    for path in paths:
        total.update(path.encode() + b"\0")
        if not os.path.exists(path):
            raise FileNotFoundError(f"stage input {path} is missing")
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                total.update(block)
    for param in sorted(params):
        total.update(param.encode() + b"\0")
    return total.hexdigest()


def run(args):
    inputs = list(args.input)
    for design_json in args.design:
        inputs.append(design_json)
        inputs.extend(design_files(design_json)["files"])
    key = digest(inputs, args.param)
    stamp = args.stamp
    outputs_exist = all(os.path.exists(path) for path in args.output)
    if outputs_exist and os.path.exists(stamp) and open(stamp).read().strip() == key:
        print(f"{args.name}: up to date ({key[:12]})")
        if os.path.exists(args.log):
            with open(args.log) as log:
                sys.stdout.writelines(line for line in log if line.startswith(SUMMARY))
        return 0

    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    if os.path.exists(stamp):
        os.remove(stamp)
    os.makedirs(os.path.dirname(args.log) or ".", exist_ok=True)
    print(f"{args.name}: running, log in {args.log}")
    start = time.time()
    with open(args.log, "w", buffering=1) as log:
        process = subprocess.Popen(args.command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            if args.verbose or line.startswith(SUMMARY + ERRORS):
                sys.stdout.write(line)
        status = process.wait()
    minutes = (time.time() - start) / 60
    missing = [path for path in args.output if not os.path.exists(path)]
    if status != 0 or missing:
        print(f"{args.name}: FAILED after {minutes:.1f} min (exit {status}{', missing ' + ' '.join(missing) if missing else ''}), see {args.log}")
        return status or 1
    with open(stamp, "w") as handle:
        handle.write(key + "\n")
    print(f"{args.name}: done in {minutes:.1f} min")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command_name", required=True)

    files = commands.add_parser("files", help="print a design's synthesis inputs as a Tcl dict")
    files.add_argument("design")

    stage = commands.add_parser("run", help="run a stage when its inputs changed")
    stage.add_argument("--name", required=True)
    stage.add_argument("--stamp", required=True)
    stage.add_argument("--log", required=True)
    stage.add_argument("--input", action="append", default=[])
    stage.add_argument("--design", action="append", default=[])
    stage.add_argument("--param", action="append", default=[])
    stage.add_argument("--output", action="append", default=[])
    stage.add_argument("--verbose", action="store_true")
    stage.add_argument("command", nargs=argparse.REMAINDER)

    args = parser.parse_args()
    if args.command_name == "files":
        print(tcl_dict(design_files(args.design)))
        return 0
    if args.command and args.command[0] == "--":
        args.command = args.command[1:]
    return run(args)


if __name__ == "__main__":
    sys.exit(main())
