#!/usr/bin/env python3
"""Judges the own layout checks on their bad inputs (make check-faults).

Usage: judge.py FOLDER

For each row below, FOLDER/NAME.status holds the exit status of the check on its bad input and
FOLDER/NAME.txt its output. A row passes only if the status is non-zero and every expected line
is in the output; a missing file fails the row. Prints one line a row and exits 1 if any fails.
"""

import sys
from pathlib import Path

# name: lines that the check must print on its bad input
EXPECT = {
    "floorplan": [
        "utilization    FAIL",
        "orientation    FAIL",
        "pin-file       FAIL",
        "m7-blockage    FAIL",
        "on-track       FAIL",
    ],
    "routed": ["layers         FAIL"],
    "cell_mix": ["slvt_share         FAIL", "hold_buffer_share  FAIL", "(2 spares in use)"],
    "clock": ["clk-ports    FAIL"],
    "chains": ["check_chains: FAIL stitch of"],
    "spare_chain": ["check_chains: FAIL spare flop"],
    "gate_setup": ["FAIL flow_setup_slack"],
    "gate_hold": ["FAIL flow_hold_slack"],
    "gate_drc": ["FAIL flow_router_drc"],
    "gate_check": ["FAIL scan_chains"],
}


def judge(folder, name, lines):
    status_file = folder / f"{name}.status"
    output_file = folder / f"{name}.txt"
    if not status_file.exists() or not output_file.exists():
        return f"no {status_file.name} or {output_file.name}"
    status = status_file.read_text().strip()
    if not status.isdigit():
        return f"unreadable status '{status}'"
    if int(status) == 0:
        return "the check passed on its bad input"
    output = output_file.read_text()
    missing = [line for line in lines if line not in output]
    if missing:
        return f"exit {status}, but no line with {missing}"
    return None


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    folder = Path(sys.argv[1])
    failed = 0
    for name, lines in EXPECT.items():
        problem = judge(folder, name, lines)
        if problem:
            failed += 1
            print(f"FAIL {name}: {problem}")
        else:
            print(f"pass {name}: fails on its bad input as planted")
    print("check-faults: " + ("FAIL" if failed else "PASS"))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
