#!/usr/bin/env python3
"""Runs the two picture scripts on bad copies of the final DEF; each copy must fail for its own fault.

The README's layout picture (flow/ccv/picture.py) and the specification's floorplan figure
(doc/figures/ccv_floorplan.py) must stop rather than draw a picture that misses macros or pins.
Each bad copy plants one fault in a copy of the DEF:

  picture_unit     one macro renamed so that it belongs to no unit
  picture_pins     the PINS section emptied
  figure_macro     one attribute macro removed
  figure_pins      the PINS section emptied

and each script is also run once against a platform folder without the LEFs (picture_lef,
figure_lef), which must stop before anything is read rather than draw macros without size.

Usage: run_faults.py --def FILE --outline FILE --platform DIR --out DIR
"""

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
PICTURE = ROOT / "flow" / "ccv" / "picture.py"
FIGURE = ROOT / "doc" / "figures" / "ccv_floorplan.py"

MACRO = r"g_corner\[2\].g_word\[3\].u_attr.u_macro"


def without_pins(text):
    match = re.search(r"^PINS \d+ ;\n.*?^END PINS\n", text, re.M | re.S)
    if not match:
        raise SystemExit("FAIL faults: the DEF has no PINS section to empty")
    return text[:match.start()] + "PINS 0 ;\nEND PINS\n" + text[match.end():]


def renamed_macro(text):
    line = re.search(r"^    - " + re.escape(MACRO) + r" fake\S+ .*\n", text, re.M)
    if not line:
        raise SystemExit(f"FAIL faults: the DEF lacks the macro {MACRO} that the bad copy renames")
    return text[:line.start()] + line.group(0).replace(MACRO, "u_spare_macro", 1) + text[line.end():]


def removed_macro(text):
    line = re.search(r"^    - " + re.escape(MACRO) + r" fake\S+ .*\n", text, re.M)
    if not line:
        raise SystemExit(f"FAIL faults: the DEF lacks the macro {MACRO} that the bad copy removes")
    count = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
    text = text[:line.start()] + text[line.end():]
    return text.replace(count.group(0), f"COMPONENTS {int(count.group(1)) - 1} ;", 1)


def klayout(script, arguments, log):
    command = ["klayout", "-zz", "-r", str(script)]
    for name, value in arguments.items():
        command += ["-rd", f"{name}={value}"]
    result = subprocess.run(command, capture_output=True, text=True)
    log.write_text(result.stdout + result.stderr)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    out = Path(options.out)
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)
    text = Path(options.def_file).read_text()

    cases = [
        ("picture_unit", PICTURE, renamed_macro(text), r"macro u_spare_macro belongs to no unit"),
        ("picture_pins", PICTURE, without_pins(text), r"picture: no pins"),
        ("figure_macro", FIGURE, removed_macro(text), r"expected 2 queue, 3 cull-record and 12 attribute"),
        ("figure_pins", FIGURE, without_pins(text), r"an edge has no pins"),
        ("picture_lef", PICTURE, text, r"picture: missing LEF .*asap7_tech"),
        ("figure_lef", FIGURE, text, r"floorplan figure: missing LEF .*asap7_tech"),
    ]
    empty_platform = out / "platform_without_lef"
    (empty_platform / "lef").mkdir(parents=True)

    failed = False
    for name, script, bad_text, expected in cases:
        folder = out / name
        folder.mkdir()
        bad_def = folder / "ccv.def"
        bad_def.write_text(bad_text)
        platform = empty_platform if name.endswith("_lef") else options.platform
        arguments = {"platform": platform, "def_file": bad_def, "out": folder / "ccv.png"}
        if script == PICTURE:
            arguments["design"] = "ccv"
        else:
            arguments["outline"] = options.outline
        status, output = klayout(script, arguments, folder / "klayout.log")
        drawn = (folder / "ccv.png").exists()
        if status != 0 and re.search(expected, output) and not drawn:
            print(f"pass {name}: the script stopped on its fault ({expected})")
        else:
            failed = True
            print(f"FAIL {name}: exit {status}, picture {'drawn' if drawn else 'not drawn'}, "
                  f"expected a stop matching '{expected}'")
            print("\n".join("  " + line for line in output.splitlines()[-10:]))
        bad_def.unlink()
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
