#!/usr/bin/env python3
"""Holds the views of a hand-off manifest to a reference manifest: the same views, each with the
same sha256 and size. The run, commit and tree lines may differ.

Usage: manifest_same.py REFERENCE MANIFEST
"""

import re
import sys

VIEW = re.compile(r"^([0-9a-f]{64})\s+(\d+)\s+(\S+)$")


def views(path):
    found = {}
    table = False
    for line in open(path):
        line = line.strip()
        if line.startswith("sha256") and line.endswith("view"):
            table = True
            continue
        if not table or not line:
            continue
        match = VIEW.match(line)
        if not match:
            raise ValueError(f"{path}: unread line in the view table: {line}")
        found[match[3]] = (match[1], int(match[2]))
    if not found:
        raise ValueError(f"{path}: no views")
    return found


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 2
    try:
        reference, manifest = views(sys.argv[1]), views(sys.argv[2])
    except (OSError, ValueError) as error:
        print(f"FAIL manifest_same: {error}")
        return 1
    problems = []
    for name in sorted(set(reference) | set(manifest)):
        if name not in manifest:
            problems.append(f"{name} is missing")
        elif name not in reference:
            problems.append(f"{name} is not in the reference")
        elif manifest[name] != reference[name]:
            problems.append(f"{name} differs: {manifest[name][0][:12]} {manifest[name][1]} bytes, "
                            f"reference {reference[name][0][:12]} {reference[name][1]} bytes")
    for problem in problems:
        print(f"FAIL manifest_same: {problem}")
    if problems:
        return 1
    print(f"manifest_same: pass, {len(reference)} views equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
