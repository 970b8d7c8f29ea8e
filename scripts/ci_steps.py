#!/usr/bin/env python3
# CI steps

import subprocess
import sys
import time

THREADS = "8"

STEPS = [
    ("lock", ["signoff", "lock"]),
    ("model tests", ["python3", "-m", "unittest", "model.test_model"]),
    ("bank function", ["signoff", "run", "signoff/gs_bank.toml", "-j", THREADS,
                       "--only", "lock,design,bench", "--out", "build/signoff/ci_gs_bank"]),
    ("top function", ["signoff", "run", "signoff/gs_engine.toml", "-j", THREADS,
                      "--only", "lock,design,bench", "--out", "build/signoff/ci_gs_engine"]),
    ("bank flow to global placement", ["make", "flow-ci", f"THREADS={THREADS}"]),
    ("bank early", ["signoff", "run", "signoff/gs_bank.toml", "-j", THREADS,
                    "--early", "build/gs_bank/4_place.odb", "--out", "build/signoff/ci_gs_bank_early"]),
    ("top early", ["signoff", "run", "signoff/gs_engine.toml", "-j", THREADS,
                   "--early", "build/gs_engine/1_synth.v", "--out", "build/signoff/ci_gs_engine_early"]),
    ("floorplan and scan targets", ["make", "check-floorplan"]),
]


def main():
    only = sys.argv[1:]
    passed = 0
    failed = []
    for name, command in STEPS:
        if only and name not in only:
            continue
        print(f"=== {name}: {' '.join(command)}", flush=True)
        start = time.time()
        result = subprocess.run(command)
        seconds = time.time() - start
        if result.returncode == 0:
            passed += 1
            print(f"=== {name}: passed in {seconds:.0f} s", flush=True)
        else:
            failed.append(name)
            print(f"=== {name}: FAILED (exit {result.returncode}) in {seconds:.0f} s", flush=True)

    # closing line counted by the CI runner
    for name in failed:
        print(f"failed step: {name}")
    print(f"{passed} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
