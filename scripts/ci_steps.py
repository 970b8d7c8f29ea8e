#!/usr/bin/env python3
# CI steps

import subprocess
import sys
import threading
import time

# Each lane runs its steps in order; the lanes run side by side. Coverage
# joined the function checks at RTL freeze. The flow takes
# 8 threads and each sign-off lane 3, within the machine's 15 cores.
LANES = {
    "flow": [
        ("partition flow to placement and floorplan check", ["make", "flow-ci", "THREADS=8"]),
        ("partition early", ["signoff", "run", "signoff/gs_bank.toml", "-j", "3",
                             "--early", "build/gs_bank/4_place.odb", "--out", "build/signoff/ci_gs_bank_early"]),
        ("top synthesis", ["make", "top-synth", "THREADS=8"]),
        ("top early", ["signoff", "run", "signoff/gs_engine.toml", "-j", "3",
                       "--early", "build/gs_engine/1_synth.v", "--out", "build/signoff/ci_gs_engine_early"]),
    ],
    "partition": [
        ("lock", ["signoff", "lock"]),
        ("model tests", ["python3", "-m", "unittest", "model.test_model"]),
        ("partition function and mutants", ["signoff", "run", "signoff/gs_bank.toml", "-j", "3",
                                            "--only", "lock,design,bench,coverage,mutants", "--out", "build/signoff/ci_gs_bank"]),
    ],
    "top": [
        ("reset skew run", ["tb/skew/run_skew.sh"]),
        ("top function and mutants", ["signoff", "run", "signoff/gs_engine.toml", "-j", "3",
                                      "--only", "lock,design,bench,coverage,mutants", "--out", "build/signoff/ci_gs_engine"]),
    ],
}

results = []
lock = threading.Lock()


def run_lane(lane, steps):
    for name, command in steps:
        with lock:
            print(f"=== [{lane}] {name}: {' '.join(command)}", flush=True)
        start = time.time()
        with open(f"build/ci_{lane}.log", "a") as log:
            log.write(f"=== {name}: {' '.join(command)}\n")
            log.flush()
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
        seconds = time.time() - start
        passed = result.returncode == 0
        with lock:
            results.append((name, passed))
            verdict = "passed" if passed else f"FAILED (exit {result.returncode})"
            print(f"=== [{lane}] {name}: {verdict} in {seconds:.0f} s", flush=True)
        if not passed:
            with lock:
                print(f"--- tail of build/ci_{lane}.log", flush=True)
                subprocess.run(["tail", "-n", "40", f"build/ci_{lane}.log"])
            return


def main():
    subprocess.run(["mkdir", "-p", "build"])
    for lane in LANES:
        open(f"build/ci_{lane}.log", "w").close()
    threads = [threading.Thread(target=run_lane, args=(lane, steps)) for lane, steps in LANES.items()]
    for thread in threads:
        thread.start()
    for thread in threads:
        thread.join()

    # a step after a failed one in its lane did not run, and counts as failed
    expected = sum(len(steps) for steps in LANES.values())
    failed = [name for name, passed in results if not passed]
    not_run = expected - len(results)
    for name in failed:
        print(f"failed step: {name}")
    if not_run:
        print(f"{not_run} steps did not run after a failure")
    passed = sum(1 for _, ok in results if ok)
    print(f"{passed} passed, {len(failed) + not_run} failed")
    return 1 if failed or not_run else 0


if __name__ == "__main__":
    sys.exit(main())
