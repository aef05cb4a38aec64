#!/usr/bin/env python3
"""Holds the revision cells of a final ccv layout to the RTL's IDCODE version.

Usage: check_revision.py --netlist V --def DEF --platform DIR [--rtl DIR]
"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import revision_cells  # noqa: E402

# Farthest the unused tie may sit from the used one, Manhattan between cell origins
PARTNER_REACH_UM = 5.0


def placements(path):
    """Revision ties of the DEF: name -> (master, status, x, y) in um."""
    found = {}
    units = None
    statement = ""
    inside = False
    with open(path) as text:
        for line in text:
            if units is None:
                match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
                if match:
                    units = int(match.group(1))
            if not inside:
                inside = re.match(r"\s*COMPONENTS\s+\d+", line) is not None
                continue
            if re.match(r"\s*END\s+COMPONENTS", line):
                break
            statement += line
            if ";" not in line:
                continue
            if "u_revision" in statement:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
                name = match.group(1).replace("\\", "")
                place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(3))
                if place:
                    found[name] = (match.group(2), place.group(1), int(place.group(2)), int(place.group(3)))
                else:
                    found[name] = (match.group(2), "UNPLACED", None, None)
            statement = ""
    if units is None or not inside:
        raise revision_cells.RevisionError(f"{path} has no units or no COMPONENTS section")
    return {name: (master, status, x / units if x is not None else None, y / units if y is not None else None)
            for name, (master, status, x, y) in found.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--rtl", default="rtl")
    options = parser.parse_args()

    try:
        idcode, expected = revision_cells.rtl_idcode(options.rtl)
        netlist = revision_cells.Netlist(options.netlist, revision_cells.Library(options.platform))
        records = revision_cells.read_bits(netlist)
        placed = placements(options.def_file)
    except (revision_cells.RevisionError, OSError, ValueError) as error:
        print(f"check_revision: FAIL, the inputs could not be read: {error}")
        return 1

    failures = 0
    for record in records:
        bit = record["bit"]
        problems = list(record["problems"])
        wanted = (expected >> bit) & 1
        if record["value"] is not None and record["value"] != wanted:
            problems.append(f"the capture reads {record['tie']} ({record['value']}), the RTL sets {wanted}")

        # Both ties placed as the netlist has them, the unused one beside the used one
        names = [name for name in (record["tie"], record["partner"]) if name]
        for name in names:
            master = netlist.cells[name][0]
            if name not in placed:
                problems.append(f"{name} is not in the DEF")
            elif placed[name][0] != master:
                problems.append(f"{name} is a {placed[name][0]} in the DEF, a {master} in the netlist")
            elif placed[name][1] not in ("PLACED", "FIXED"):
                problems.append(f"{name} is {placed[name][1]} in the DEF")
        distance = None
        if len(names) == 2 and all(name in placed and placed[name][2] is not None for name in names):
            (_, _, x1, y1), (_, _, x2, y2) = placed[names[0]], placed[names[1]]
            distance = abs(x1 - x2) + abs(y1 - y2)
            if distance > PARTNER_REACH_UM:
                problems.append(f"{names[1]} is {distance:.2f} um from {names[0]}, over {PARTNER_REACH_UM:g} um")

        if problems:
            failures += 1
            print(f"version bit {bit}: FAIL")
            for problem in problems:
                print(f"  {problem}")
        else:
            print(f"version bit {bit}: pass  {record['capture']}/D from {record['tie']} ({record['value']}), "
                  f"{record['partner']} unloaded at {distance:.2f} um")

    stray = sorted(name for name in placed if revision_cells.TIE.match(name) and name not in netlist.cells)
    if stray:
        failures += 1
        print(f"revision cells in the DEF only: {', '.join(stray)}")
    found = revision_cells.version(records)
    shown = f"version 4'h{found:X}" if found is not None else "no version"
    print(f"check_revision: {'pass' if not failures else 'FAIL'}, {shown} from the ties, "
          f"4'h{expected:X} in the RTL (IDCODE 32'h{idcode >> 16:04X}_{idcode & 0xFFFF:04X})")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
