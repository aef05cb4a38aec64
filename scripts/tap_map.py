#!/usr/bin/env python3
"""Writes the TAP register map of ccv from the RTL, and holds it to the documents.

Usage: tap_map.py [--rtl DIR] [--lanes N] [--netlist V --platform DIR] [--doc DIR] (-o MAP | --check MAP)

The map is read from the TAP's localparams and registers, the BIST controller and the macro
wrappers' fail-bit connections. Anything there that the reader does not know stops it. The
IDCODE version comes from the revision cells: from the VALUE that the RTL gives each of them,
or with --netlist from the tie whose net each version bit's capture reads, so that the map of
a netlist after a metal change gives the die's version. With --doc, the instructions, register
lengths, the RTL's IDCODE and the BIST bits must match the interface document (the IDCODE that
it gives for this release), and each macro's number the formula of the specification's memory
table. With --netlist, every macro instance of the netlist must have exactly one number.
--check compares MAP with the map that the other options give instead of writing it.
"""

import argparse
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import revision_cells  # noqa: E402

MACRO_MASTERS = ("fakeregfile_64x64", "fakeram_256x128")

# The interface document gives the IDCODE of every release, so the check picks this tree's
RELEASE = "1.3"

# Captured BIST bits by their RTL expression, in the interface document's words
BIST_FIELDS = {
    "bist_request": "request",
    "status_valid": "done",
    "status_valid & status_pass": "pass",
    "status_valid ? status_macro : NO_FAIL": "failing macro",
}

# What Capture-DR loads, by its RTL expression
CAPTURES = {
    "{version, IDCODE[27:0]}": "IDCODE",
    "{24'd0, bist_capture}": "BIST bits",
    "'0": "0",
}

# Macro wrapper instances by use, in the specification's words
MACRO_USES = {
    "u_record": "cull records",
    "u_attr": "attributes",
    "u_sram": "index queue",
}


class MapError(Exception):
    pass


def literal(text):
    text = text.replace("_", "").strip()
    match = re.fullmatch(r"(\d+)'([bdh])([0-9a-fA-F]+)", text)
    if match:
        return int(match.group(3), {"b": 2, "d": 10, "h": 16}[match.group(2)]), int(match.group(1))
    if re.fullmatch(r"\d+", text):
        return int(text), None
    raise MapError(f"unknown literal {text}")


def module_text(rtl, name):
    path = rtl / f"{name}.sv"
    if not path.is_file():
        raise MapError(f"no file for module {name}")
    return re.sub(r"//[^\n]*", "", path.read_text())


def one(pattern, text, what):
    found = re.findall(pattern, text, re.S)
    if len(found) != 1:
        raise MapError(f"{what}: {len(found)} matches in the RTL, expected one")
    return found[0]


def read_tap(rtl):
    text = module_text(rtl, "ccv_tap")
    params = {}
    for name, value in re.findall(r"localparam\s+logic\s*\[[^\]]*\]\s*(\w+)\s*=\s*([^;]+);", text):
        params[name] = literal(value)
    codes = {name[3:]: value for name, (value, _) in params.items()
             if name.startswith("IR_") and name != "IR_CAPTURE"}
    width = int(one(r"logic\s*\[(\d+):0\]\s*ir_shift;", text, "instruction register")) + 1
    reset = one(r"if \(!jtag_trst_n\) begin\s*instruction\s*<=\s*IR_(\w+);", text, "reset instruction")

    # Data registers: what Capture-DR loads and how many bits Shift-DR moves
    capture = dict(re.findall(r"(IR_\w+|default):\s*dr_shift\s*<=\s*([^;]+);",
                              one(r"state == CAPTURE_DR\) begin\s*case \(instruction\)(.*?)endcase", text, "Capture-DR")))
    shift = dict(re.findall(r"(IR_\w+|default):\s*(dr_shift[^<]*)<=",
                            one(r"state == SHIFT_DR\) begin\s*case \(instruction\)(.*?)endcase", text, "Shift-DR")))
    if set(capture) != set(shift):
        raise MapError("Capture-DR and Shift-DR name different instructions")

    def length(target):
        target = target.strip()
        if target == "dr_shift":
            return int(one(r"logic\s*\[(\d+):0\]\s*dr_shift;", text, "data shift register")) + 1
        match = re.fullmatch(r"dr_shift\[(\d+)(?::(\d+))?\]", target)
        if not match:
            raise MapError(f"unknown Shift-DR target {target}")
        return int(match.group(1)) - int(match.group(2) or match.group(1)) + 1

    scan_select = one(r"test_mode\s*<=\s*\(ir_shift == IR_(\w+)\);", text, "test mode select")
    request = one(r"state == UPDATE_DR && instruction == IR_(\w+)\)\s*bist_request\s*<=\s*dr_shift\[0\];",
                  text, "BIST request")
    instructions = []
    for name, code in sorted(codes.items(), key=lambda item: item[1]):
        key = f"IR_{name}"
        if key in capture:
            bits = length(shift[key])
            loads = capture[key]
        else:
            bits = length(shift["default"])
            loads = capture["default"]
        loads = " ".join(loads.split())
        if loads not in CAPTURES:
            raise MapError(f"unknown Capture-DR value {loads}")
        loads = CAPTURES[loads]
        effect = []
        if name == scan_select:
            effect.append("test mode on while it is the instruction")
        if name == request:
            effect.append("request on Update-DR from bit 0")
        instructions.append({"name": name, "code": code, "bits": bits, "captures": loads,
                             "effect": ", ".join(effect) or "none"})
    bypass_bits = length(shift["default"])
    bypass_loads = CAPTURES.get(" ".join(capture["default"].split()))
    if bypass_loads is None:
        raise MapError("unknown Capture-DR value of BYPASS")

    fields = []
    for bits, expression in re.findall(r"assign\s+bist_capture\[([\d:]+)\]\s*=\s*([^;]+);", text):
        expression = " ".join(expression.split())
        if expression not in BIST_FIELDS:
            raise MapError(f"unknown BIST capture bit {bits}: {expression}")
        fields.append((bits, BIST_FIELDS[expression]))
    bist_bits = int(one(r"logic\s*\[(\d+):0\]\s*bist_capture;", text, "BIST capture")) + 1

    # The version field is what the revision cells' VALUE parameters give, not the localparam's
    try:
        _, version = revision_cells.rtl_idcode(rtl)
    except revision_cells.RevisionError as error:
        raise MapError(str(error))
    idcode = (version << revision_cells.FIRST_BIT) | (params["IDCODE"][0] & ((1 << revision_cells.FIRST_BIT) - 1))

    return {
        "ir_bits": width, "ir_capture": params["IR_CAPTURE"][0], "reset": reset,
        "instructions": instructions, "bypass_bits": bypass_bits, "bypass_loads": bypass_loads, "codes": codes,
        "idcode": idcode, "idcode_bits": params["IDCODE"][1], "version": version,
        "version_source": "revision cells as the RTL sets them",
        "no_fail": params["NO_FAIL"][0], "bist_fields": fields, "bist_bits": bist_bits,
    }


def generate_spans(text):
    """Generate loops as (start, end, variable, bound, label)."""
    spans = []
    header = re.compile(r"for\s*\(\s*genvar\s+(\w+)\s*=\s*0;\s*\w+\s*<\s*(\w+)\s*;[^)]*\)\s*begin\s*:\s*(\w+)")
    for match in header.finditer(text):
        depth = 1
        for token in re.finditer(r"\b(begin|end)\b", text[match.end():]):
            depth += 1 if token.group(1) == "begin" else -1
            if depth == 0:
                spans.append((match.start(), match.end() + token.end(), *match.groups()))
                break
    return spans


def evaluate(expression, values):
    if not re.fullmatch(r"[\w\s+*()-]+", expression):
        raise MapError(f"unknown index expression {expression}")
    names = set(re.findall(r"[A-Za-z_]\w*", expression))
    if not names <= set(values):
        raise MapError(f"unknown names in {expression}: {sorted(names - set(values))}")
    return int(eval(expression, {"__builtins__": {}}, dict(values)))


def macro_numbers(rtl, module, values):
    """Fail bit of the module's bist_fail output -> (instance path, master)."""
    text = module_text(rtl, module)
    masters = re.findall(r"\b(%s)\s+(\w+)\s*\(" % "|".join(MACRO_MASTERS), text)
    if masters:
        if len(masters) != 1:
            raise MapError(f"{module} holds {len(masters)} macros")
        return {0: (masters[0][1], masters[0][0])}

    aliases = {"bist_fail", *re.findall(r"assign\s+bist_fail\s*=\s*(\w+)\s*;", text)}
    instance = re.compile(r"\b(\w+)\s*(?:#\s*\([^;]*?\)\s*)?(\w+)\s*\(([^;]*?)\);", re.S)
    spans = generate_spans(text)
    numbers = {}
    for match in instance.finditer(text):
        connection = re.search(r"\.bist_fail\s*\(\s*(\w+)\s*\[([^\]]+)\]\s*\)", match.group(3))
        if not connection:
            continue
        if connection.group(1) not in aliases:
            raise MapError(f"{module}.{match.group(2)} drives {connection.group(1)}")
        child, name = match.group(1), match.group(2)
        loops = [span for span in spans if span[0] < match.start() < span[1]]
        ranges = [(variable, evaluate(bound, values), label) for _, _, variable, bound, label in loops]
        index = connection.group(2)
        base, _, width = index.partition("+:")

        def walk(level, bound_values, prefix):
            if level == len(ranges):
                first = evaluate(base, bound_values)
                inner = macro_numbers(rtl, child, bound_values)
                if width and len(inner) != evaluate(width, bound_values):
                    raise MapError(f"{module}.{name} has {len(inner)} fail bits, not {width.strip()}")
                if not width and len(inner) != 1:
                    raise MapError(f"{module}.{name} has {len(inner)} fail bits on one index")
                for bit, (path, master) in inner.items():
                    number = first + bit
                    if number in numbers:
                        raise MapError(f"fail bit {number} of {module} is driven twice")
                    numbers[number] = (f"{prefix}{name}.{path}", master)
                return
            variable, count, label = ranges[level]
            for value in range(count):
                walk(level + 1, bound_values | {variable: value}, f"{prefix}{label}[{value}].")

        walk(0, values, "")
    return numbers


def read_macros(rtl, lanes):
    top = module_text(rtl, "ccv")
    if lanes is None:
        lanes = int(one(r"parameter\s+int\s+LANES\s*=\s*(\d+)", top, "LANES default"))
    values = {"LANES": lanes}
    macros = evaluate(one(r"localparam\s+int\s+MACROS\s*=\s*([^;]+);", top, "MACROS"), values)
    mbist = module_text(rtl, "ccv_mbist")
    if evaluate(one(r"localparam\s+int\s+MACROS\s*=\s*([^;]+);", mbist, "BIST MACROS"), values) != macros:
        raise MapError("ccv and ccv_mbist count different macros")
    no_fail = literal(one(r"localparam\s+logic\s*\[4:0\]\s*NO_FAIL\s*=\s*([^;]+);", mbist, "BIST NO_FAIL"))[0]
    numbers = macro_numbers(rtl, "ccv", values)
    if sorted(numbers) != list(range(macros)):
        raise MapError(f"fail bits {sorted(numbers)} do not cover 0 to {macros - 1}")
    if macros > no_fail:
        raise MapError(f"{macros} macros do not fit below the no-fail number {no_fail}")
    lowest = "i--" in one(r"for \(int i = MACROS - 1; i >= 0; (i--)\)", mbist, "lowest-number search")
    return lanes, numbers, no_fail, lowest


def use_of(path):
    for name, use in MACRO_USES.items():
        if f".{name}." in f".{path}":
            return use
    raise MapError(f"no use known for macro {path}")


def write_map(tap, lanes, numbers, no_fail, netlist=None):
    idcode = tap["idcode"]
    source = tap["version_source"]
    if netlist is not None:
        idcode = (netlist << revision_cells.FIRST_BIT) | (idcode & ((1 << revision_cells.FIRST_BIT) - 1))
        source = "revision cells of the netlist"
    lines = [
        "Generated by scripts/tap_map.py from rtl/ccv_tap.sv, rtl/ccv_mbist.sv and rtl/ccv.sv"
        f"{' and the netlist' if netlist is not None else ''}; do not edit.",
        "",
        f"Hillock-CCV TAP register map, LANES = {lanes}",
        "",
        "The TAP follows IEEE 1149.1 on jtag_tck. Registers shift least significant bit first.",
        f"The instruction register has {tap['ir_bits']} bits and loads {tap['ir_bits']}'b"
        f"{tap['ir_capture']:0{tap['ir_bits']}b} in Capture-IR.",
        f"Test-Logic-Reset selects {tap['reset']}.",
        "",
        "Instructions",
        "",
        f"{'code':<8}{'instruction':<14}{'data register':<18}{'captures':<12}effect",
    ]

    def register(name, bits):
        return f"{name}, {bits} bits" if bits > 1 else "one bit"

    for item in tap["instructions"]:
        lines.append(f"{tap['ir_bits']}'h{item['code']:X}    {item['name']:<14}"
                     f"{register(item['name'], item['bits']):<18}{item['captures']:<12}{item['effect']}")
    lines.append(f"{'other':<8}{'BYPASS':<14}{register('BYPASS', tap['bypass_bits']):<18}"
                 f"{tap['bypass_loads']:<12}none")
    lines += [
        "",
        "IDCODE",
        "",
        f"value               {tap['idcode_bits']}'h{idcode >> 16:04X}_{idcode & 0xFFFF:04X}",
        f"31:28 version       4'h{idcode >> 28:X} ({source})",
        f"27:12 part number   16'h{(idcode >> 12) & 0xFFFF:04X}",
        f"11:1  manufacturer  11'h{(idcode >> 1) & 0x7FF:03X}",
        f"0     fixed         {idcode & 1}",
        "",
        f"BIST register, {tap['bist_bits']} bits",
        "",
        f"{'bits':<8}{'shifted in':<16}captured",
    ]
    for bits, field in tap["bist_fields"]:
        shifted = "request level" if bits == "0" else "ignored"
        captured = field if field != "failing macro" else \
            f"number of the first failing macro, {tap['no_fail']} when none has failed"
        lines.append(f"{bits:<8}{shifted:<16}{captured}")
    lines += [
        "",
        f"Failing-macro numbers, {len(numbers)} macros, {no_fail} for none",
        "",
        f"{'number':<8}{'use':<15}{'master':<20}instance",
    ]
    for number in sorted(numbers):
        path, master = numbers[number]
        lines.append(f"{number:<8}{use_of(path):<15}{master:<20}{path}")
    lines.append("")
    return "\n".join(lines)


def rst_table(text, header):
    """Rows of the list-table whose first header cell is HEADER, header row left out."""
    for block in text.split(".. list-table::")[1:]:
        rows, current = [], None
        for line in block.splitlines()[1:]:
            if line.startswith("   * - "):
                current = [line[7:].strip()]
                rows.append(current)
            elif line.startswith("     - "):
                current.append(line[7:].strip())
            elif line.startswith("       ") and current:
                current[-1] += " " + line.strip()
            elif line.strip() and not line.startswith("   :"):
                break
        if rows and rows[0][0] == header:
            return rows[1:]
    raise MapError(f"no table headed {header} in the documents")


def check_documents(doc, tap, lanes, numbers, no_fail):
    problems = []
    interface = (doc / "interface.rst").read_text()
    section = interface[interface.index("Test access port\n"):]
    match = re.search(r"instruction register has (\w+) bits and\s+loads ``(\d+)'b(\d+)`` in Capture-IR", section)
    words = {"four": 4, "five": 5, "eight": 8}
    if not match or words.get(match.group(1)) != tap["ir_bits"] or int(match.group(3), 2) != tap["ir_capture"]:
        problems.append("instruction register length or capture value differs from the interface document")
    documented = {}
    for code, name, register, _ in rst_table(section, "code"):
        value = re.match(r"``\d+'h([0-9A-F]+)``", code)
        name_word = name.split()[0]
        bits = re.search(r"(\d+) bits", register)
        documented[name_word] = (int(value.group(1), 16), int(bits.group(1)) if bits else 1,
                                 "(after reset)" in name)
    for item in tap["instructions"]:
        if item["name"] not in documented:
            problems.append(f"instruction {item['name']} is not in the interface document")
            continue
        code, bits, after_reset = documented.pop(item["name"])
        if code != item["code"]:
            problems.append(f"{item['name']} code {item['code']:X} in the RTL, {code:X} in the document")
        if bits != item["bits"]:
            problems.append(f"{item['name']} register {item['bits']} bits in the RTL, {bits} in the document")
        if after_reset != (item["name"] == tap["reset"]):
            problems.append(f"reset instruction {tap['reset']} differs from the document")
    bypass = documented.pop("BYPASS", None)
    if not bypass or bypass[0] in tap["codes"].values() or bypass[1] != tap["bypass_bits"]:
        problems.append("BYPASS differs from the interface document")
    for name in documented:
        problems.append(f"documented instruction {name} is not in the RTL")
    match = re.search(rf"release\s+{re.escape(RELEASE)}\s+the\s+IDCODE\s+is\s+``32'h([0-9A-F_]+)``", section)
    if not match or int(match.group(1).replace("_", ""), 16) != tap["idcode"]:
        problems.append(f"IDCODE differs from the interface document's release {RELEASE} IDCODE")
    if tap["idcode"] & 1 != 1:
        problems.append("IDCODE bit 0 must be 1")
    captured = {bits: text for bits, _, text in rst_table(section, "BIST bits")}
    for bits, field in tap["bist_fields"]:
        text = captured.pop(bits, "")
        if field.split()[0] not in text or (field == "failing macro" and str(tap["no_fail"]) not in text):
            problems.append(f"BIST bits {bits} ({field}) differ from the interface document")
    for bits in captured:
        problems.append(f"documented BIST bits {bits} are not captured in the RTL")
    if no_fail != tap["no_fail"]:
        problems.append("the TAP and the BIST controller use different no-fail numbers")

    plan = (doc / "plan.rst").read_text()
    formulas = {}
    for use, _, _, formula in rst_table(plan, "use"):
        formulas[use.split(",")[0]] = formula.strip("`").replace("3l", "3*l").replace("3 LANES", "3*LANES") \
            .replace("4c", "4*c")
    for number, (path, _) in numbers.items():
        use = use_of(path)
        if use not in formulas:
            problems.append(f"use {use} is not in the specification's memory table")
            continue
        values = {"LANES": lanes}
        for label, variable in (("g_lane", "l"), ("corner", "c"), ("g_corner", "c"), ("g_word", "w"), ("g_sram", "q")):
            found = re.search(rf"(?:^|\.){label}\[(\d+)\]", path)
            if found:
                values[variable] = int(found.group(1))
        try:
            expected = evaluate(formulas[use], values)
        except MapError as error:
            problems.append(f"macro {path}: {error}")
            continue
        if expected != number:
            problems.append(f"macro {path} is number {number} in the RTL, {expected} in the specification")
    return problems


def check_netlist(netlist, numbers):
    text = Path(netlist).read_text()
    found = re.findall(r"^\s*(%s)\s+\\?(\S+)" % "|".join(MACRO_MASTERS), text, re.M)
    instances = sorted(name for _, name in found)
    mapped = sorted(path for path, _ in numbers.values())
    problems = [f"netlist macro {name} has no number" for name in sorted(set(instances) - set(mapped))]
    problems += [f"numbered macro {name} is not in the netlist" for name in sorted(set(mapped) - set(instances))]
    return problems


def netlist_version(netlist, platform):
    """Version field that the netlist's revision cells give, and what stands in its way."""
    try:
        records = revision_cells.read_bits(revision_cells.Netlist(netlist, revision_cells.Library(platform)))
    except (revision_cells.RevisionError, OSError) as error:
        return None, [f"the netlist's revision cells could not be read: {error}"]
    problems = [f"revision cells: {problem}" for record in records for problem in record["problems"]]
    return revision_cells.version(records), problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--lanes", type=int)
    parser.add_argument("--netlist")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR"))
    parser.add_argument("--doc")
    target = parser.add_mutually_exclusive_group(required=True)
    target.add_argument("-o", dest="output")
    target.add_argument("--check")
    options = parser.parse_args()

    problems = []
    version = None
    if options.netlist:
        if not options.platform:
            print("FAIL tap map: --netlist needs --platform or PLATFORM_DIR")
            return 1
        version, problems = netlist_version(options.netlist, options.platform)
        if version is None and not problems:
            problems.append("the netlist's revision cells give no version")
    try:
        tap = read_tap(Path(options.rtl))
        lanes, numbers, no_fail, lowest = read_macros(Path(options.rtl), options.lanes)
        if not lowest:
            raise MapError("the BIST controller no longer reports the lowest failing number")
        text = write_map(tap, lanes, numbers, no_fail, version)
    except (MapError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL tap map: the RTL could not be read: {error}")
        return 1
    if options.doc:
        try:
            problems += check_documents(Path(options.doc), tap, lanes, numbers, no_fail)
        except (MapError, OSError, ValueError, IndexError) as error:
            problems.append(f"the documents could not be read: {error}")
    if options.netlist:
        problems += check_netlist(options.netlist, numbers)
    if options.check:
        path = Path(options.check)
        if not path.is_file():
            problems.append(f"no map {path}")
        else:
            old = path.read_text().splitlines()
            new = text.splitlines()
            mapped = next((re.match(r"31:28 version\s+4'h([0-9A-F])", line) for line in old
                           if line.startswith("31:28 version")), None)
            if version is not None and mapped and int(mapped.group(1), 16) != version:
                problems.append(f"version 4'h{mapped.group(1)} in the map, 4'h{version:X} in the netlist's revision cells")
            sources = "the RTL and the netlist give" if options.netlist else "the RTL gives"
            for number, (was, now) in enumerate(zip(old, new), 1):
                if was != now:
                    problems.append(f"line {number}: map has '{was.strip()}', {sources} '{now.strip()}'")
            if len(old) != len(new):
                problems.append(f"map has {len(old)} lines, {sources} {len(new)}")
    if problems:
        print(f"FAIL tap map: {len(problems)} differences")
        for problem in problems[:20]:
            print(f"  {problem}")
        return 1
    if options.output:
        Path(options.output).parent.mkdir(parents=True, exist_ok=True)
        Path(options.output).write_text(text)
    print(f"pass tap map: {len(tap['instructions']) + 1} instructions, {len(numbers)} macros"
          f"{', as documented' if options.doc else ''}"
          f"{f', all in the netlist, version {version:X} from its revision cells' if options.netlist else ''}"
          f"{', map matches' if options.check else ''}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
