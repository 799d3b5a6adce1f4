#!/usr/bin/env python3
# ============================================================================
# run_checks.py  run named make checks side by side and tally them
# ============================================================================
# A check named "a+b+c" is a chain: its parts run in that order in one
# worker, because each needs the results of the one before.

import argparse
import os
import subprocess
import sys
import threading
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def run_check(check, log_dir):
    log_path = os.path.join(log_dir, check + ".log")
    start = time.time()
    with open(log_path, "w") as log:
        result = subprocess.run(["make", "--no-print-directory", check], cwd=ROOT,
                                stdout=log, stderr=subprocess.STDOUT)
    return result.returncode, time.time() - start, log_path


def main():
    parser = argparse.ArgumentParser(description="run make checks and tally them")
    parser.add_argument("--jobs", type=int, default=1, help="chains run at once")
    parser.add_argument("checks", nargs="+", help="make targets, or chains a+b")
    args = parser.parse_args()
    if args.jobs < 1:
        sys.exit("run_checks: --jobs must be at least 1")

    log_dir = os.path.join(ROOT, "build", "ci")
    os.makedirs(log_dir, exist_ok=True)

    chains = [chain.split("+") for chain in args.checks]
    if any(not check for chain in chains for check in chain):
        sys.exit("run_checks: empty check name")
    expected = [check for chain in chains for check in chain]

    results = {}
    lock = threading.Lock()
    pending = list(chains)

    # Workers
    def worker():
        while True:
            with lock:
                if not pending:
                    return
                chain = pending.pop(0)
            for check in chain:
                code, elapsed, log_path = run_check(check, log_dir)
                with lock:
                    results[check] = code
                    verdict = "PASS" if code == 0 else "FAIL"
                    print("%-4s  %-20s %6.0f s" % (verdict, check, elapsed), flush=True)
                    if code != 0:
                        with open(log_path, errors="replace") as log:
                            for line in log.read().splitlines()[-40:]:
                                print("      | " + line)
                        sys.stdout.flush()

    threads = [threading.Thread(target=worker) for _ in range(min(args.jobs, len(chains)))]
    start = time.time()
    for thread in threads:
        thread.start()
    for thread in threads:
        thread.join()

    # A check that left no verdict counts as failed
    passed = [check for check in expected if results.get(check) == 0]
    failed = [check for check in expected if results.get(check) != 0]
    print("checks: %d passed, %d failed (%.0f s)" % (len(passed), len(failed), time.time() - start))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
