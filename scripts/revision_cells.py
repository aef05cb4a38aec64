#!/usr/bin/env python3
"""Revision cells of a flat ccv netlist: the tie that drives each IDCODE version bit.

Each version bit i is captured into u_tap.dr_shift[28 + i] from the net of one of its two ties
(u_tap.g_version[i].u_revision.u_high or u_low). We trace the capture input back through the
combinational logic to find that tie, and the ties' nets forward to every register they reach.
Run alone, it prints the version or the IDCODE that the netlist captures, or writes a copy of
the netlist with some bits' wires moved to the other tie, as a metal change would move them.
"""

import argparse
import gzip
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import scan_shift  # noqa: E402

BITS = 4
FIRST_BIT = 28
CAPTURE = re.compile(r"u_tap\.dr_shift\[(\d+)\]")
TIE = re.compile(r"u_tap\.g_version\[(\d+)\]\.u_revision\.u_(high|low)$")
TIE_VALUES = {"TIEHI": 1, "TIELO": 0}
CONSTANT = re.compile(r"\d*'[bh][01]$")
LIBRARY_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
MACRO_MASTERS = ("fakeregfile_64x64", "fakeram_256x128")


class RevisionError(Exception):
    pass


# Library

class Library:
    """Pin directions of every master, and which masters hold state."""

    def __init__(self, platform, macros=MACRO_MASTERS):
        self.outputs = {}
        self.inputs = {}
        self.registers = set()
        folder = Path(platform) / "lib" / "NLDM"
        files = []
        for group in LIBRARY_GROUPS:
            found = sorted(folder.glob(f"asap7sc7p5t_{group}_RVT_SS_nldm_*.lib*"))
            if not found:
                raise RevisionError(f"no {group} library in {folder}")
            files.append(found[0])
        files += [folder / f"{macro}.lib" for macro in macros]
        for path in files:
            self.read(path)

    def read(self, path):
        if not path.is_file():
            raise RevisionError(f"no library {path}")
        opener = gzip.open if path.suffix == ".gz" else open
        cell = None
        stack = []
        with opener(path, "rt") as text:
            for line in text:
                group = re.match(r"\s*(cell|pin|bus)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", line)
                if group:
                    if group.group(1) == "cell":
                        cell = group.group(2)
                        self.outputs[cell] = set()
                        self.inputs[cell] = set()
                    stack.append((group.group(1), group.group(2)))
                elif "{" in line:
                    stack.append((None, None))
                    if re.match(r"\s*(ff|latch|memory|statetable)\s*\(", line):
                        self.registers.add(cell)
                direction = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if direction and cell:
                    pin = next((name for kind, name in reversed(stack) if kind in ("pin", "bus")), None)
                    if pin:
                        pin = re.sub(r"\[\d+\]$", "", pin)
                        target = self.outputs if direction.group(1) == "output" else self.inputs
                        target[cell].add(pin)
                if re.match(r"\s*clock_gating_integrated_cell\s*:", line) and cell:
                    self.registers.add(cell)
                for _ in range(line.count("}")):
                    if stack:
                        stack.pop()

    @staticmethod
    def base(master):
        # The kit's flavours share pins and function
        return re.sub(r"_ASAP7_75t_(L|SL|SRAM)$", "_ASAP7_75t_R", master)

    def known(self, master):
        return self.base(master) in self.outputs

    def is_register(self, master):
        return self.base(master) in self.registers

    def output_pins(self, master):
        return self.outputs[self.base(master)]

    def input_pins(self, master):
        return self.inputs[self.base(master)]


# Netlist

def split_nets(connection):
    connection = connection.strip()
    if connection.startswith("{") and connection.endswith("}"):
        return [net.strip() for net in connection[1:-1].split(",") if net.strip()]
    return [connection] if connection else []


def plain(name):
    return name.lstrip("\\").strip()


class Netlist:
    def __init__(self, path, library):
        self.path = Path(path)
        if not self.path.is_file():
            raise RevisionError(f"no netlist {path}")
        text = self.path.read_text()
        if not re.search(r"\bendmodule\s*$", text):
            raise RevisionError(f"{path} does not end with endmodule")
        self.library = library
        self.cells = {}
        for name, (master, pins) in scan_shift.read_netlist(path).items():
            self.cells[name] = (master, {pin: split_nets(net) for pin, net in pins.items()})
        self.inputs = set()
        self.outputs = set()
        for kind, declaration in re.findall(r"^\s*(input|output)\s+([^;]*);", text, re.M):
            target = self.inputs if kind == "input" else self.outputs
            declaration = re.sub(r"\[[^\]]*\]", "", declaration)
            target.update(name.strip() for name in declaration.split(",") if name.strip())
        if re.search(r"^\s*assign\b", text, re.M):
            raise RevisionError(f"{path} holds assign statements, which the tracer does not follow")

        unknown = sorted({master for master, _ in self.cells.values() if not library.known(master)})
        if unknown:
            raise RevisionError(f"no library cell for {', '.join(unknown[:5])}")
        self.drivers = {}
        self.readers = {}
        for name, (master, pins) in self.cells.items():
            outputs = library.output_pins(master)
            for pin, nets in pins.items():
                for net in nets:
                    if pin in outputs:
                        self.drivers[net] = (name, pin)
                    else:
                        self.readers.setdefault(net, []).append((name, pin))

    def port(self, net):
        return re.sub(r"\[\d+\]$", "", plain(net))

    def fanin(self, net):
        """Cells and constants that reach NET through combinational logic."""
        sources = set()
        pending = [net]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if CONSTANT.match(net):
                sources.add(("constant", net))
                continue
            driver = self.drivers.get(net)
            if driver is None:
                kind = "port" if self.port(net) in self.inputs else "undriven"
                sources.add((kind, plain(net)))
                continue
            cell = driver[0]
            master, pins = self.cells[cell]
            if self.library.is_register(master) or master.startswith(tuple(TIE_VALUES)):
                sources.add(("cell", cell))
                continue
            for pin in self.library.input_pins(master):
                pending.extend(pins.get(pin, []))
        return sources

    def fanout(self, net):
        """Register pins and output ports that NET reaches through combinational logic."""
        ends = set()
        pending = [net]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if self.port(net) in self.outputs:
                ends.add(("port", plain(net)))
            for cell, pin in self.readers.get(net, []):
                master, pins = self.cells[cell]
                if self.library.is_register(master):
                    ends.add(("pin", f"{cell}/{pin}"))
                    continue
                for output in self.library.output_pins(master):
                    pending.extend(pins.get(output, []))
        return ends

    def net_of(self, cell, pin):
        nets = self.cells[cell][1].get(pin, [])
        return nets[0] if len(nets) == 1 else None


# Version bits

def captures(netlist):
    found = {}
    for name, (master, _) in netlist.cells.items():
        match = CAPTURE.match(name)
        if match and netlist.library.is_register(master):
            found.setdefault(int(match.group(1)), []).append(name)
    return found


def ties(netlist):
    found = {}
    for name, (master, _) in netlist.cells.items():
        match = TIE.match(name)
        if match:
            found.setdefault(int(match.group(1)), {}).setdefault(match.group(2), []).append(name)
    return found


def tie_value(master):
    for prefix, value in TIE_VALUES.items():
        if master.startswith(prefix):
            return value
    return None


def read_bits(netlist):
    """For each version bit: its capture, the driving tie and its partner, with any problems."""
    registers = captures(netlist)
    revision = ties(netlist)
    bits = []
    for bit in range(BITS):
        record = {"bit": bit, "problems": [], "value": None, "tie": None, "partner": None}
        bits.append(record)
        problems = record["problems"]
        named = registers.get(FIRST_BIT + bit, [])
        if len(named) != 1:
            problems.append(f"{len(named)} registers named u_tap.dr_shift[{FIRST_BIT + bit}]")
            continue
        capture = named[0]
        record["capture"] = capture
        capture_net = netlist.net_of(capture, "D")
        if capture_net is None:
            problems.append(f"{capture} has no capture input D")
            continue

        # Ties of this bit, each of its own kind and with a net of its own
        own = revision.get(bit, {})
        cells = {}
        for kind, master_prefix in (("high", "TIEHI"), ("low", "TIELO")):
            names = own.get(kind, [])
            if len(names) != 1:
                problems.append(f"{len(names)} cells named u_tap.g_version[{bit}].u_revision.u_{kind}")
                continue
            master, pins = netlist.cells[names[0]]
            if not master.startswith(master_prefix):
                problems.append(f"{names[0]} is a {master}, not a {master_prefix} cell")
                continue
            output = "H" if master_prefix == "TIEHI" else "L"
            net = netlist.net_of(names[0], output)
            if net is None:
                problems.append(f"{names[0]} drives no net")
                continue
            cells[names[0]] = (tie_value(master), net)
        nets = [net for _, net in cells.values()]
        if len(set(nets)) != len(nets):
            problems.append(f"both ties of bit {bit} drive one net")
            continue

        # The capture's cone reaches exactly one of them, and no tie of another bit
        sources = netlist.fanin(capture_net)
        reached = [name for kind, name in sources if kind == "cell" and name in cells]
        foreign = sorted(name for kind, name in sources if kind == "cell" and TIE.match(name) and name not in cells)
        constants = sorted(name for kind, name in sources
                           if kind == "constant" or (kind == "cell" and tie_value(netlist.cells[name][0]) is not None
                                                      and not TIE.match(name)))
        record["constants"] = constants
        if foreign:
            problems.append(f"the capture of bit {bit} reaches ties of other bits: {', '.join(foreign)}")
        if len(reached) != 1:
            what = "neither tie" if not reached else "both ties"
            extra = f" (its cone holds the constants {', '.join(constants)})" if constants else ""
            problems.append(f"{capture}/D reaches {what} of bit {bit}{extra}")
            for name, (_, net) in cells.items():
                if not netlist.readers.get(net):
                    problems.append(f"{name} drives nothing")
            continue
        tie = reached[0]
        partner = next((name for name in cells if name != tie), None)
        record["tie"] = tie
        record["partner"] = partner
        record["value"] = cells[tie][0]

        # No tie net reaches any register but the capture, or any port
        for name, (_, net) in cells.items():
            ends = netlist.fanout(net)
            allowed = {("pin", f"{capture}/D")} if name == tie else set()
            stray = sorted(f"{kind} {end}" for kind, end in ends - allowed)
            if stray:
                problems.append(f"{name} also reaches {', '.join(stray[:4])}"
                                f"{f' and {len(stray) - 4} more' if len(stray) > 4 else ''}")
        if partner is None:
            problems.append(f"bit {bit} has no partner tie beside {tie}")
        elif netlist.readers.get(cells[partner][1]):
            loads = [f"{cell}/{pin}" for cell, pin in netlist.readers[cells[partner][1]]]
            problems.append(f"{partner} is not the unused tie: it drives {', '.join(loads[:4])}")
    return bits


def version(bits):
    if any(record["value"] is None for record in bits):
        return None
    return sum(record["value"] << record["bit"] for record in bits)


# RTL

def rtl_idcode(rtl):
    """The TAP's IDCODE localparam and the version that its revision bits' VALUE parameters give."""
    text = re.sub(r"//[^\n]*", "", (Path(rtl) / "ccv_tap.sv").read_text())
    match = re.search(r"localparam\s+logic\s*\[31:0\]\s*IDCODE\s*=\s*32'h([0-9A-Fa-f_]+)\s*;", text)
    if not match:
        raise RevisionError("no 32-bit IDCODE localparam in ccv_tap.sv")
    idcode = int(match.group(1).replace("_", ""), 16)
    loop = re.search(r"for\s*\(\s*genvar\s+(\w+)\s*=\s*0\s*;\s*\w+\s*<\s*(\d+)\s*;[^)]*\)\s*begin\s*:\s*g_version"
                     r"(.*?)\bend\b", text, re.S)
    if not loop:
        raise RevisionError("no g_version loop in ccv_tap.sv")
    variable, count, body = loop.group(1), int(loop.group(2)), loop.group(3)
    if count != BITS:
        raise RevisionError(f"g_version has {count} bits, not {BITS}")
    value = re.search(r"ccv_revision_bit\s*#\s*\(\s*\.VALUE\s*\((.*?)\)\s*\)\s*u_revision\s*\(\s*\.value\s*\(\s*"
                      r"version\s*\[\s*" + variable + r"\s*\]\s*\)", body, re.S)
    if not value:
        raise RevisionError("no revision cell with a VALUE parameter in g_version")
    expression = value.group(1).strip()
    bits = re.fullmatch(r"IDCODE\s*\[\s*(\d+)\s*\+\s*" + variable + r"\s*\]", expression)
    constant = re.fullmatch(r"(?:1'b)?([01])", expression)
    if bits:
        field = sum(((idcode >> (int(bits.group(1)) + bit)) & 1) << bit for bit in range(BITS))
    elif constant:
        field = int(constant.group(1)) * ((1 << BITS) - 1)
    else:
        raise RevisionError(f"unknown VALUE expression {expression}")
    if not re.search(r"IR_IDCODE:\s*dr_shift\s*<=\s*\{\s*version\s*,\s*IDCODE\s*\[\s*27\s*:\s*0\s*\]\s*\}", text):
        raise RevisionError("Capture-DR does not load {version, IDCODE[27:0]}")
    return idcode, field


# Edits of a netlist copy

class NetlistText:
    """The netlist's statements, for edits by instance and pin."""

    def __init__(self, path):
        self.path = Path(path)
        self.statements = self.path.read_text().split(";")
        self.index = {}
        for number, statement in enumerate(self.statements):
            match = scan_shift.INSTANCE.match(statement.strip())
            if match:
                self.index[plain(match.group(2))] = number
        self.wires = []
        self.cells = []

    def reconnect(self, cell, pin, old, new):
        number = self.index[cell]
        replacement = new + " " if new.startswith("\\") else new
        pattern = rf"\.{pin}\s*\(\s*{re.escape(old)}(\s+|(?=\)))\)"
        self.statements[number], count = re.subn(pattern, lambda _: f".{pin}({replacement})",
                                                  self.statements[number], count=1)
        if count != 1:
            raise RevisionError(f"{cell}/{pin} is not connected to {old} in the text")

    def remove(self, cell):
        self.statements[self.index.pop(cell)] = ""

    def write(self, path, title):
        statements = [statement for statement in self.statements]
        first_wire = next(number for number, statement in enumerate(statements)
                          if statement.strip().startswith("wire"))
        statements[first_wire] = "".join(f"\n  wire {wire};" for wire in self.wires) + statements[first_wire]
        end = max(number for number, statement in enumerate(statements) if "endmodule" in statement)
        statements[end] = "".join(f"\n  {cell};" for cell in self.cells) + statements[end]
        text = ";".join(statement for statement in statements if statement != "")
        with open(path, "w") as file:
            file.write(f"// generated by {title}\n")
            file.write(text)


def tie_net(netlist, name):
    return netlist.net_of(name, "H" if netlist.cells[name][0].startswith("TIEHI") else "L")


def move_wires(netlist, bits, output):
    """Moves the loads of each named bit's tie to the other tie, as a metal change would; returns the new bit values."""
    records = read_bits(netlist)
    text = NetlistText(netlist.path)
    moved = {}
    for bit in bits:
        record = records[bit]
        if record["problems"] or record["partner"] is None:
            raise RevisionError(f"bit {bit} cannot be moved: {'; '.join(record['problems']) or 'no partner'}")
        old = tie_net(netlist, record["tie"])
        new = tie_net(netlist, record["partner"])
        for cell, pin in netlist.readers.get(old, []):
            text.reconnect(cell, pin, old, new)
        moved[bit] = 1 - record["value"]
    names = ", ".join(str(bit) for bit in bits)
    text.write(output, f"scripts/revision_cells.py from {netlist.path}: the wires of version bits {names} "
                       f"moved to the other tie")
    return moved


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--rtl", default="rtl")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--version", action="store_true", help="print the captured version field")
    action.add_argument("--idcode", action="store_true", help="print the IDCODE that the TAP will shift out")
    action.add_argument("--move", help="version bits whose wires move, such as 0,1,2")
    parser.add_argument("-o", dest="output", help="netlist copy that --move writes")
    options = parser.parse_args()

    try:
        netlist = Netlist(options.netlist, Library(options.platform))
        if options.move is not None:
            if not options.output:
                raise RevisionError("--move needs -o")
            bits = sorted({int(bit) for bit in options.move.split(",")})
            if not set(bits) <= set(range(BITS)):
                raise RevisionError(f"version bits are 0 to {BITS - 1}")
            moved = move_wires(netlist, bits, options.output)
            print(f"revision_cells: wrote {options.output}, " +
                  ", ".join(f"bit {bit} now {value}" for bit, value in moved.items()))
            return 0
        records = read_bits(netlist)
        field = version(records)
        problems = [problem for record in records for problem in record["problems"]]
        if field is None or problems:
            raise RevisionError("; ".join(problems) or "no version")
        if options.version:
            print(f"{field:X}")
        else:
            idcode, _ = rtl_idcode(options.rtl)
            print(f"{(field << FIRST_BIT) | (idcode & ((1 << FIRST_BIT) - 1)):08X}")
    except (RevisionError, OSError, ValueError) as error:
        print(f"revision_cells: FAIL, {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
