#!/usr/bin/env python3
"""Holds the last layout stage's figures to zero misses, unless signoff/pending lists them.

Usage: flow_gate.py PENDING STAGE_REPORT [DRC_REPORT]
       flow_gate.py PENDING --check KEY COMMAND...

STAGE_REPORT is a stage's timing summary (report_timing_summary in flow/lib.tcl). DRC_REPORT,
after detailed routing, is the router's marker report (empty when clean). A miss passes only under its own
pending row, and a row under which nothing misses fails, so that the list stays true. With
--check, COMMAND is one of the project's own checks, and its exit status is the miss.
"""

import re
import subprocess
import sys
from pathlib import Path

ROWS = {
    "flow_setup_slack": "negative setup slack at the last stage",
    "flow_hold_slack": "negative hold slack at the last stage",
    "flow_router_drc": "router DRC violations",
}


def pending_rows(path):
    rows = {}
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            key, _, reason = line.partition(" ")
            rows[key] = reason.strip()
    return rows


def figure(text, pattern, what):
    match = re.search(pattern, text, re.M)
    if not match:
        sys.exit(f"flow_gate: no {what} in the report")
    return float(match[1])


def gate_command(rows, key, command):
    done = subprocess.run(command)
    missed = done.returncode != 0
    if missed and key not in rows:
        print(f"FAIL {key}: {' '.join(command)} failed, not in the pending list")
        return 1
    if key in rows and not missed:
        print(f"FAIL {key}: listed as pending, but {' '.join(command)} passes")
        return 1
    print(f"{'pending' if missed else 'pass'} {key}")
    return 0


def main():
    if len(sys.argv) > 4 and sys.argv[2] == "--check":
        sys.exit(gate_command(pending_rows(sys.argv[1]), sys.argv[3], sys.argv[4:]))
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    rows = pending_rows(sys.argv[1])
    report = Path(sys.argv[2]).read_text()
    misses = {
        "flow_setup_slack": figure(report, r"^worst slack max (\S+)", "setup slack") < 0,
        "flow_hold_slack": figure(report, r"^worst slack min (\S+)", "hold slack") < 0,
    }
    if len(sys.argv) == 4:
        # The router writes one block per marker, each opening with its violation type.
        drc = Path(sys.argv[3]).read_text()
        misses["flow_router_drc"] = len(re.findall(r"violation type", drc, re.I)) > 0

    failed = 0
    for key, missed in misses.items():
        listed = key in rows
        if missed and not listed:
            print(f"FAIL {key}: {ROWS[key]}, not in the pending list")
            failed += 1
        elif listed and not missed:
            print(f"FAIL {key}: listed as pending, but nothing misses")
            failed += 1
        else:
            print(f"{'pending' if missed else 'pass'} {key}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
