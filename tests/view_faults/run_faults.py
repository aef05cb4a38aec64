#!/usr/bin/env python3
"""The two view comparisons (scripts/gds_same.py, scripts/lef_pins_same.py) on small views written
here: each must pass on a copy that differs where the comparison allows, and fail on each bad copy.

Usage: run_faults.py --out DIR
"""

import argparse
import struct
import subprocess
import sys
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parents[2] / "scripts"


def record(kind, data_type, payload=b""):
    return struct.pack(">HBB", 4 + len(payload), kind, data_type) + payload


def dates(year):
    return struct.pack(">12h", year, 1, 2, 3, 4, 5, year, 1, 2, 3, 4, 5)


def gds(year=0, x=100, layer=10):
    """A library of one structure with one box, its dates set to the year given."""
    out = record(0x00, 0x02, struct.pack(">h", 600))
    out += record(0x01, 0x02, dates(year))
    out += record(0x02, 0x06, b"LIB\0")
    out += record(0x03, 0x05, bytes(16))
    out += record(0x05, 0x02, dates(year))
    out += record(0x06, 0x06, b"TOP\0")
    out += record(0x08, 0x00)
    out += record(0x0D, 0x02, struct.pack(">h", layer))
    out += record(0x0E, 0x02, struct.pack(">h", 0))
    out += record(0x10, 0x03, struct.pack(">10i", 0, 0, x, 0, x, 50, 0, 50, 0, 0))
    out += record(0x11, 0x00)
    out += record(0x07, 0x00)
    out += record(0x04, 0x00)
    return out


LEF = """VERSION 5.8 ;
MACRO ccv
  CLASS BLOCK ;
  SIZE 161.892 BY 205.74 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 80.000 0.000 80.024 0.500 ;
    END
  END clk
  PIN tri_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 161.392 100.000 161.892 100.024 ;
    END
  END tri_valid
END ccv
END LIBRARY
"""


def run(script, first, second):
    result = subprocess.run([sys.executable, str(SCRIPTS / script), str(first), str(second)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout.strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    out = Path(parser.parse_args().out)
    out.mkdir(parents=True, exist_ok=True)
    failures = 0

    def expect(name, script, first, second, passes):
        nonlocal failures
        code, text = run(script, first, second)
        if (code == 0) == passes:
            print(f"view-faults: {name}: {'passes' if passes else 'fails'} as it must ({text.splitlines()[-1]})")
        else:
            print(f"view-faults: {name}: exit {code}, which it must not ({text})")
            failures += 1

    reference = out / "reference.gds"
    reference.write_bytes(gds())
    (out / "dated.gds").write_bytes(gds(year=126))
    (out / "moved.gds").write_bytes(gds(x=101))
    (out / "layer.gds").write_bytes(gds(layer=11))
    (out / "cut.gds").write_bytes(gds()[:-8])
    expect("gds, other dates", "gds_same.py", reference, out / "dated.gds", True)
    expect("gds, a corner moved", "gds_same.py", reference, out / "moved.gds", False)
    expect("gds, another layer", "gds_same.py", reference, out / "layer.gds", False)
    expect("gds, cut short", "gds_same.py", reference, out / "cut.gds", False)

    lef = out / "reference.lef"
    lef.write_text(LEF)
    (out / "same.lef").write_text(LEF.replace("VERSION 5.8", "VERSION 5.8\nBUSBITCHARS \"[]\" ;"))
    (out / "moved.lef").write_text(LEF.replace("RECT 80.000 0.000 80.024", "RECT 80.144 0.000 80.168"))
    (out / "layer.lef").write_text(LEF.replace("LAYER M4", "LAYER M6"))
    (out / "missing.lef").write_text(LEF.replace("tri_valid", "tri_ready"))
    (out / "size.lef").write_text(LEF.replace("BY 205.74", "BY 206.0"))
    expect("lef, same pins", "lef_pins_same.py", lef, out / "same.lef", True)
    expect("lef, a pin moved", "lef_pins_same.py", lef, out / "moved.lef", False)
    expect("lef, a pin on another layer", "lef_pins_same.py", lef, out / "layer.lef", False)
    expect("lef, a pin renamed", "lef_pins_same.py", lef, out / "missing.lef", False)
    expect("lef, another size", "lef_pins_same.py", lef, out / "size.lef", False)

    print("view-faults: pass" if not failures else f"view-faults: FAIL ({failures})")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
