#!/usr/bin/env python3
"""Holds one LEF abstract's macro size and pins to another's: every pin with its direction, use,
layers and rectangles, in the same places.

Usage: lef_pins_same.py REFERENCE LEF
Prints 'lef_pins_same: pass' and exits 0 when they agree; prints each difference with FAIL and
exits 1 otherwise.
"""

import re
import sys


def read_abstract(path):
    text = open(path).read()
    macros = re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M)
    if len(macros) != 1:
        raise ValueError(f"{path}: {len(macros)} macros, one expected")
    name, body = macros[0]
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)", body, re.M)
    if not size:
        raise ValueError(f"{path}: no SIZE")
    pins = {}
    for pin, pin_body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1\s*$", body, re.S | re.M):
        direction = re.search(r"DIRECTION\s+(\S+)", pin_body)
        use = re.search(r"USE\s+(\S+)", pin_body)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(round(float(value), 4) for value in words[1:5])))
        pins[pin] = (direction[1] if direction else None, use[1] if use else None, sorted(shapes))
    if not pins:
        raise ValueError(f"{path}: no pins")
    return name, (size[1], size[2]), pins


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    try:
        reference = read_abstract(sys.argv[1])
        abstract = read_abstract(sys.argv[2])
    except (OSError, ValueError) as error:
        print(f"lef_pins_same: FAIL {error}")
        return 1
    problems = []
    if reference[0] != abstract[0]:
        problems.append(f"macro {abstract[0]} against {reference[0]}")
    if reference[1] != abstract[1]:
        problems.append(f"size {' x '.join(abstract[1])} against {' x '.join(reference[1])}")
    for pin in sorted(set(reference[2]) | set(abstract[2])):
        if pin not in abstract[2]:
            problems.append(f"pin {pin} missing")
        elif pin not in reference[2]:
            problems.append(f"pin {pin} added")
        elif reference[2][pin] != abstract[2][pin]:
            problems.append(f"pin {pin} differs")
    for problem in problems[:20]:
        print(f"lef_pins_same: FAIL {problem}")
    if problems:
        print(f"lef_pins_same: FAIL {len(problems)} differences")
        return 1
    print(f"lef_pins_same: pass, macro {abstract[0]}, size {' x '.join(abstract[1])}, "
          f"{len(abstract[2])} pins equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
