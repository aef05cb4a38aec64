#!/usr/bin/env python3
"""Judges the spare check, the spare map and the spareless netlist copy on their bad inputs
(make check-spares-faults).

Usage: judge.py FOLDER

FOLDER/NAME.status holds the exit status of a run on its bad input and FOLDER/NAME.txt its output;
base.txt is the check on the unaltered database. A row passes only if the status is non-zero,
every item that the fault plants says FAIL with a line of its own that differs from the base's,
and every item that it leaves alone gives the base's verdict, so that each copy fails for its own
reason even where the unaltered layout misses an item.
"""

import fnmatch
import re
import sys
from pathlib import Path

ITEMS = ["clusters", "tied-inputs", "open-outputs", "spare-flops", "reach-*"]

# name: items that must fail, and items not judged. Removing a cluster also leaves a hole.
FAULTS = {
    "cluster": (["clusters"], ["reach-*"]),
    "untied": (["tied-inputs"], []),
    "output": (["open-outputs"], []),
    "clock": (["spare-flops"], []),
    "chain": (["spare-flops"], []),
    "far": (["reach-*"], []),
}
# name: a line that the run must print
LINES = {
    "clock": "1 on a clock net",
    "chain": "2 scan pins in a chain",
    "map_empty": "spare_map: no spare cells",
    "strip_output": "spare nets reach other cells or ports",
}


def verdicts(output):
    found = {}
    for line in output.splitlines():
        match = re.match(r"^(\S+)\s+(pass|FAIL)\s", line)
        if match:
            found[match.group(1)] = (match.group(2), line)
    return found


def worse(line, base_line):
    # A reach line must count more points beyond the limit; any other line must change
    counts = [re.search(r"(\d+) of \d+ points beyond", text) for text in (line, base_line)]
    if all(counts):
        return int(counts[0].group(1)) > int(counts[1].group(1))
    return line != base_line


def judge(folder, name, base):
    status_file = folder / f"{name}.status"
    output_file = folder / f"{name}.txt"
    if not status_file.exists() or not output_file.exists():
        return f"no {status_file.name} or {output_file.name}"
    status = status_file.read_text().strip()
    if not status.isdigit():
        return f"unreadable status '{status}'"
    if int(status) == 0:
        return "the run passed on its bad input"
    output = output_file.read_text()
    if name in LINES and LINES[name] not in output:
        return f"exit {status}, but no line with '{LINES[name]}'"
    if name not in FAULTS:
        return None
    failing, unjudged = FAULTS[name]
    found = verdicts(output)
    for pattern in ITEMS:
        names = fnmatch.filter(found, pattern)
        if not names or any(item not in base for item in names):
            return f"exit {status}, but no {pattern} line, or none in the base run"
        if pattern in unjudged:
            continue
        if pattern in failing:
            planted = [item for item in names if found[item][0] == "FAIL" and worse(found[item][1], base[item][1])]
            if not planted:
                return f"exit {status}, but no {pattern} item failed anew"
        else:
            changed = [item for item in names if found[item][0] != base[item][0]]
            if changed:
                return f"exit {status}, but {changed[0]} says {found[changed[0]][0]}, and {base[changed[0]][0]} without the fault"
    return None


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    folder = Path(sys.argv[1])
    base_file = folder / "base.txt"
    base = verdicts(base_file.read_text()) if base_file.exists() else {}
    if not base:
        print(f"FAIL base: no verdicts in {base_file}")
    failed = 0 if base else 1
    for name in list(FAULTS) + ["map_empty", "strip_output"]:
        problem = judge(folder, name, base)
        if problem:
            failed += 1
            print(f"FAIL {name}: {problem}")
        else:
            print(f"pass {name}: fails on its bad input as planted")
    print("check-spares-faults: " + ("FAIL" if failed else "PASS"))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
