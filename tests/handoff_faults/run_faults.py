#!/usr/bin/env python3
"""Runs the hand-off checks on bad copies of their inputs; each copy must fail for its own fault.

Usage: run_faults.py --sdc-dir DIR --map MAP --netlist V --platform DIR --macros "A B" --out DIR
"""

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parents[2] / "scripts"
sys.path.insert(0, str(SCRIPTS))
import revision_cells  # noqa: E402


def sdc_faults(source):
    text = source.read_text()
    case_line = re.search(r"^set_case_analysis 0 \[get_ports \{scan_en\}\]\n", text, re.M)
    if not case_line or "get_ports {cmd_config}" not in text:
        raise SystemExit(f"FAIL faults: {source} lacks the lines that the bad copies change")
    return {
        "sdc_source": ("source ccv_helper.tcl\n" + text, r"sources a file"),
        "sdc_port": (text.replace("get_ports {cmd_config}", "get_ports {cmd_konfig}"),
                     r"port 'cmd_konfig' not found"),
        "sdc_lost": (text.replace(case_line.group(0), ""), r"lost: set_case_analysis .*scan_en"),
    }


def run(command, log):
    result = subprocess.run(command, capture_output=True, text=True)
    log.write_text(result.stdout + result.stderr)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc-dir", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--macros", required=True)
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--doc", default="doc")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    out = Path(options.out)
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)
    cases = []

    # Constraints
    sdc = Path(options.sdc_dir) / "ccv_func.sdc"
    for name, (text, expected) in sdc_faults(sdc).items():
        folder = out / name
        folder.mkdir()
        (folder / sdc.name).write_text(text)
        command = [sys.executable, str(SCRIPTS / "check_handoff_sdc.py"), "--netlist", options.netlist,
                   "--platform", options.platform, "--macros", options.macros,
                   "--applied", options.sdc_dir, str(folder / sdc.name)]
        cases.append((name, command, expected))

    # TAP map edited by hand
    bad_map = out / "map_edited.txt"
    map_text = Path(options.map).read_text()
    if "4'h9    BIST" not in map_text:
        raise SystemExit("FAIL faults: the map lacks the BIST row that the bad copy changes")
    bad_map.write_text(map_text.replace("4'h9    BIST", "4'hA    BIST"))
    cases.append(("map_edited", [sys.executable, str(SCRIPTS / "tap_map.py"), "--rtl", options.rtl,
                                 "--netlist", options.netlist, "--platform", options.platform,
                                 "--check", str(bad_map)], r"map has '4'hA +BIST"))

    # Netlist whose version bit 2 wire was moved to the other tie, as a metal change would
    moved = out / "netlist_version.v"
    try:
        netlist = revision_cells.Netlist(options.netlist, revision_cells.Library(options.platform))
        revision_cells.move_wires(netlist, [2], moved)
        version = revision_cells.version(revision_cells.read_bits(netlist))
    except (revision_cells.RevisionError, OSError) as error:
        raise SystemExit(f"FAIL faults: the netlist's version wire could not be moved: {error}")
    cases.append(("netlist_version", [sys.executable, str(SCRIPTS / "tap_map.py"), "--rtl", options.rtl,
                                      "--netlist", str(moved), "--platform", options.platform,
                                      "--check", options.map],
                  rf"version 4'h{version:X} in the map, 4'h{version ^ 4:X} in the netlist's revision cells"))

    # RTL whose BIST code left the documented one
    rtl = out / "rtl_copy"
    shutil.copytree(options.rtl, rtl)
    tap = rtl / "ccv_tap.sv"
    tap_text = tap.read_text()
    if "IR_BIST    = 4'h9;" not in tap_text:
        raise SystemExit("FAIL faults: ccv_tap.sv lacks the BIST code that the bad copy changes")
    tap.write_text(tap_text.replace("IR_BIST    = 4'h9;", "IR_BIST    = 4'hA;"))
    cases.append(("rtl_code", [sys.executable, str(SCRIPTS / "tap_map.py"), "--rtl", str(rtl),
                               "--doc", options.doc, "-o", str(out / "rtl_code_map.txt")],
                  r"BIST code A in the RTL, 9 in the document"))

    # RTL that still carries release 1.1's IDCODE
    old_rtl = out / "rtl_idcode"
    shutil.copytree(options.rtl, old_rtl)
    old_tap = old_rtl / "ccv_tap.sv"
    old_text = old_tap.read_text()
    if "IDCODE     = 32'h3C5C_0001;" not in old_text:
        raise SystemExit("FAIL faults: ccv_tap.sv lacks the IDCODE that the bad copy changes")
    old_tap.write_text(old_text.replace("IDCODE     = 32'h3C5C_0001;", "IDCODE     = 32'h2C5C_0001;"))
    cases.append(("rtl_idcode", [sys.executable, str(SCRIPTS / "tap_map.py"), "--rtl", str(old_rtl),
                                 "--doc", options.doc, "-o", str(out / "rtl_idcode_map.txt")],
                  r"IDCODE differs from the interface document's release 1\.3 IDCODE"))

    failed = False
    for name, command, expected in cases:
        status, output = run(command, out / f"{name}.log")
        if status == 1 and re.search(expected, output):
            print(f"pass {name}: the check failed on its fault ({expected})")
        else:
            failed = True
            print(f"FAIL {name}: exit {status}, expected a failure matching '{expected}'")
            print("\n".join("  " + line for line in output.splitlines()[:10]))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
