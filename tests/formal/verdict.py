#!/usr/bin/env python3
"""One verdict line for each task of a proof; exit 1 unless every task passed."""

import re
import sys
from pathlib import Path


def last_match(pattern, text):
    found = re.findall(pattern, text)
    return found[-1] if found else None


def verdict(workdir, label):
    status_file = workdir / "status"
    log_file = workdir / "logfile.txt"
    if not status_file.exists() or not log_file.exists():
        return False, f"FORMAL OPEN {label}: no result in {workdir}"

    status = status_file.read_text().split()[0]
    log = log_file.read_text()
    seconds = last_match(r"Elapsed clock time \[H:MM:SS \(secs\)\]: \S+ \((\d+)\)", log) or "?"
    engine = last_match(r"engine_0 \(([^)]*)\) returned", log) or "engine"

    if status == "PASS":
        return True, f"FORMAL PASS {label} ({engine}, {seconds} s)"

    if status == "FAIL":
        failed = last_match(r"failed assertion (.*)", log) or "an assertion"
        return False, f"FORMAL FAIL {label}: {failed.strip()} ({seconds} s)"

    # Undecided: the depth that the engine reached is the figure to keep.
    step = last_match(r"(?:Checking assertions in|Trying induction in) step (\d+)", log)
    frame = last_match(r"engine_0: (\d+) : ", log)
    if step:
        depth = f"step {step}"
    elif frame:
        depth = f"frame {frame}"
    else:
        depth = "no depth reported"
    return False, f"FORMAL OPEN {label}: {status} after {seconds} s, {depth}"


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: verdict.py BUILD_DIR PROOF [TASK ...]")
    base = Path(sys.argv[1])
    proof = sys.argv[2]
    tasks = sys.argv[3:]

    if tasks:
        runs = [(base / f"{proof}_{task}", f"{proof} {task}") for task in tasks]
    else:
        runs = [(base / proof, proof)]

    passed = True
    for workdir, label in runs:
        ok, line = verdict(workdir, label)
        print(line)
        passed = passed and ok
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
