#!/usr/bin/env python3
"""Copies of the RTL with one review rule taken out each, for the bench runs that cover the rules."""

import argparse
import pathlib
import shutil
import sys
import tomllib

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = pathlib.Path(__file__).resolve().parent


def substitute(text, change, fault):
    count = text.count(change["old"])
    if count != 1:
        sys.exit(f"make_faults: {fault}: the text to replace in {change['file']} occurs {count} times, not once")
    return text.replace(change["old"], change["new"])


def write_fault(path, out):
    fault = path.stem
    description = tomllib.loads(path.read_text())
    folder = out / fault
    if folder.exists():
        shutil.rmtree(folder)
    shutil.copytree(ROOT / "rtl", folder / "rtl")

    # Changes apply in order, so two may touch one file
    for change in description["change"]:
        target = folder / change["file"]
        if not change["file"].startswith("rtl/") or not target.is_file():
            sys.exit(f"make_faults: {fault}: no RTL file {change['file']}")
        target.write_text(substitute(target.read_text(), change, fault))

    # Run and expected lines, one a line, for the make rule to read
    (folder / "run").write_text(description["run"] + "\n")
    (folder / "expect").write_text("".join(f"{line}\n" for line in description["expect"]))
    print(f"make_faults: {fault} ({description['review']}, {description['run']}): {description['title']}")
    return fault


def plant(name):
    """Applies one fault to this checkout's own RTL. Only for a throwaway copy of the project, such
    as the one in which the sign-off plants its [[fault]] entries."""
    path = HERE / f"{name}.toml"
    if not path.is_file():
        sys.exit(f"make_faults: no fault description {path}")
    for change in tomllib.loads(path.read_text())["change"]:
        target = ROOT / change["file"]
        if not change["file"].startswith("rtl/") or not target.is_file():
            sys.exit(f"make_faults: {name}: no RTL file {change['file']}")
        target.write_text(substitute(target.read_text(), change, name))
    print(f"make_faults: {name} planted in {ROOT / 'rtl'}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", help="folder for the bad copies")
    parser.add_argument("--plant-in-this-copy", metavar="FAULT",
                        help="apply one fault to this checkout's rtl/ instead (a throwaway copy only)")
    parser.add_argument("faults", nargs="*", help="names of the faults, all by default")
    args = parser.parse_args()
    if args.plant_in_this_copy:
        return plant(args.plant_in_this_copy)
    if not args.out:
        parser.error("--out or --plant-in-this-copy is required")

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    paths = [HERE / f"{name}.toml" for name in args.faults] if args.faults else sorted(HERE.glob("*.toml"))
    missing = [str(path) for path in paths if not path.is_file()]
    if missing or not paths:
        sys.exit(f"make_faults: no fault description {', '.join(missing) or 'in ' + str(HERE)}")

    names = [write_fault(path, out) for path in paths]
    (out / "faults").write_text("".join(f"{name}\n" for name in names))

    # Each run once, for the RTL itself to pass first
    runs = sorted({(out / name / "run").read_text() for name in names})
    (out / "runs").write_text("".join(runs))
    return 0


if __name__ == "__main__":
    sys.exit(main())
