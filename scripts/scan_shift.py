#!/usr/bin/env python3
"""Scan chains of a flat netlist, traced from its own connectivity and checked against the chain order view."""

import argparse
import pathlib
import re
import sys

CHAINS = 16
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s|[^()])*?)\s*\)")


def read_netlist(path):
    """Single-bit instances: name -> (master, {pin: net})."""
    cells = {}
    text = pathlib.Path(path).read_text()
    body = text[text.index(";") + 1:]
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.split(None, 1)[0] in ("input", "output", "wire", "inout", "endmodule", "assign"):
            continue
        match = INSTANCE.match(statement)
        if not match:
            continue
        master, name, pins = match.groups()
        cells[name.lstrip("\\").strip()] = (master, {pin: net.strip() for pin, net in PIN.findall(pins)})
    return cells


def kind(master):
    if master.startswith("SDF"):
        return "flop"
    if master.startswith(("BUF", "HB")):
        return "buffer"
    if master.startswith("INV"):
        return "inverter"
    return None


def trace(cells):
    # Readers of every net through the pins that can carry a scan bit
    readers = {}
    for name, (master, pins) in cells.items():
        role = kind(master)
        pin = {"flop": "SI", "buffer": "A", "inverter": "A"}.get(role)
        if pin and pin in pins:
            readers.setdefault(pins[pin], []).append(name)
    port_of = {}
    for name, (master, pins) in cells.items():
        output = pins.get("Y", "")
        if kind(master) in ("buffer", "inverter") and output.startswith("scan_out["):
            port_of[name] = int(output[9:-1])

    def next_stops(net):
        # Scan inputs and scan_out ports reached through buffers and inverters
        stops = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inversions = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for name in readers.get(net, []):
                master, pins = cells[name]
                role = kind(master)
                if role == "flop":
                    stops.append((name, inversions))
                    continue
                step = inversions + (role == "inverter")
                if name in port_of:
                    stops.append((f"scan_out[{port_of[name]}]", step))
                pending.append((pins.get("Y", ""), step))
        return stops

    chains = []
    problems = []
    for chain in range(CHAINS):
        elements = []
        visited = set()
        net = f"scan_in[{chain}]"
        while True:
            stops = next_stops(net)
            flops = [stop for stop in stops if not stop[0].startswith("scan_out")]
            ports = [stop for stop in stops if stop[0].startswith("scan_out")]
            if len(flops) > 1 or (flops and ports):
                problems.append(f"chain {chain}: {net} fans out to {len(stops)} scan inputs or ports")
                break
            if ports:
                name, inversions = ports[0]
                if name != f"scan_out[{chain}]":
                    problems.append(f"chain {chain}: ends at {name}")
                elements.append((name, "port", inversions % 2))
                break
            if not flops:
                last = elements[-1][0] if elements else f"scan_in[{chain}]"
                problems.append(f"chain {chain}: {last}, flip-flop {len(elements)}, reaches no scan input or port")
                break
            name, inversions = flops[0]
            if name in visited:
                problems.append(f"chain {chain}: loops back to {name}")
                break
            visited.add(name)
            master, pins = cells[name]
            elements.append((name, master, inversions % 2))
            net = pins.get("QN", pins.get("Q", ""))
        chains.append(elements)
    return chains, problems


def read_view(folder, chain):
    path = pathlib.Path(folder) / f"chain_{chain:02d}.txt"
    if not path.is_file():
        return None
    names = []
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and not line.startswith("#") and words[1].startswith("SDF"):
            names.append(words[0])
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--view", default="", help="chain order folder from placement, empty for none")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if not pathlib.Path(args.netlist).is_file():
        sys.exit(f"scan_shift: FAIL, no netlist at {args.netlist}")
    out = pathlib.Path(args.out)
    (out / "chains").mkdir(parents=True, exist_ok=True)

    cells = read_netlist(args.netlist)
    spares = {name for name, (master, _) in cells.items() if kind(master) == "flop" and name.startswith("spare_")}
    scan_flops = sum(kind(master) == "flop" for master, _ in cells.values()) - len(spares)
    chains, problems = trace(cells)

    # Spare flops of the layout join no chain
    stitched_spares = 0
    for chain, elements in enumerate(chains):
        for name, _, _ in elements:
            if name in spares:
                stitched_spares += 1
                problems.append(f"chain {chain}: holds spare flip-flop {name}")

    # Chain order view of the netlist, with the polarity of each stitch
    for chain, elements in enumerate(chains):
        with (out / "chains" / f"chain_{chain:02d}.txt").open("w") as file:
            file.write(f"# generated by scripts/scan_shift.py from {args.netlist}: chain {chain}, "
                       f"scan_in first, 1 where the stitch into the cell inverts\n")
            for name, master, inverted in elements:
                file.write(f"{name} {master} {inverted}\n")

    stitched = sum(len(elements) - 1 for elements in chains) - stitched_spares
    if stitched != scan_flops:
        problems.append(f"{scan_flops - stitched} of {scan_flops} scan flip-flops are in no chain")

    # Placement's view against the netlist
    differences = 0
    if args.view:
        for chain, elements in enumerate(chains):
            listed = read_view(args.view, chain)
            traced = [name for name, master, _ in elements if master != "port"]
            if listed is None:
                problems.append(f"chain {chain}: no chain_{chain:02d}.txt in {args.view}")
                continue
            if listed != traced:
                differences += 1
                position = next((i for i, pair in enumerate(zip(listed, traced)) if pair[0] != pair[1]),
                                min(len(listed), len(traced)))
                first = listed[position] if position < len(listed) else "the end"
                problems.append(f"chain {chain}: view lists {len(listed)} flip-flops, netlist stitches "
                                f"{len(traced)}, first difference at position {position} ({first})")

    # Expected length and polarity for the testbench
    with (out / "chains.txt").open("w") as file:
        file.write("# generated by scripts/scan_shift.py: chain, flip-flops, inverting\n")
        for chain, elements in enumerate(chains):
            flops = len(elements) - 1 if elements and elements[-1][1] == "port" else len(elements)
            inverting = (flops + sum(inverted for _, _, inverted in elements)) % 2
            if args.view and (listed := read_view(args.view, chain)) is not None:
                flops = len(listed)
            file.write(f"{chain} {flops} {inverting}\n")

    lengths = [len(elements) - 1 for elements in chains]
    source = f"the view in {args.view}" if args.view else "the netlist's own connectivity"
    print(f"scan_shift: {len(chains)} chains traced in the netlist, {min(lengths)} to {max(lengths)} "
          f"flip-flops, {stitched} of {scan_flops} scan flip-flops stitched, {len(spares)} spare flip-flops "
          f"apart; lengths from {source}")
    if args.view:
        print(f"scan_shift: view and netlist {'agree' if differences == 0 else f'differ in {differences} chains'}")
    for problem in problems[:40]:
        print(f"scan_shift: {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
