#!/usr/bin/env python3
"""Equivalence proof of a ccv netlist against the RTL of design.json, with eqcheck."""

import argparse
import glob
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = pathlib.Path(__file__).resolve().parent
GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
FLAVOURS = ["RVT", "LVT", "SLVT"]
X_FINDINGS = {"x", "undriven", "full_case", "parallel_case"}


def run(command, log, **options):
    print("equiv:", " ".join(str(word) for word in command))
    with open(log, "w") as handle:
        return subprocess.run([str(word) for word in command], stdout=handle,
                              stderr=subprocess.STDOUT, **options).returncode


def libraries(platform):
    # The slow corner in the three flavours, as synthesis reads it, macros last
    folder = pathlib.Path(platform) / "lib" / "NLDM"
    files = []
    for flavour in FLAVOURS:
        for group in GROUPS:
            found = sorted(folder.glob(f"asap7sc7p5t_{group}_{flavour}_SS_nldm_*.lib*"))
            if not found:
                sys.exit(f"equiv: no {group} {flavour} library in {folder}")
            files.append(found[0])
    for design in json.loads((ROOT / "design.json").read_text())["macros"]:
        files.append(folder / f"{design}.lib")
    return files


def drop_outputs(netlist, ports):
    # Scan outputs that the RTL ties low leave the port list and become plain wires
    text = netlist.read_text()
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, flags=re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    kept = ", ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    for port in ports:
        text, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?{port}\s*;)", r"\1wire\2", text,
                              count=1, flags=re.M)
        if count != 1:
            sys.exit(f"equiv: the netlist has no output {port}")
    netlist.write_text(text)


def link_or_copy(source, target):
    try:
        os.link(source, target)
    except OSError:
        shutil.copy2(source, target)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True, help="run folder, below the build folder")
    parser.add_argument("--stages", help="stages of the synthesis run that wrote the netlist")
    parser.add_argument("--parameters", default="", help="top parameters, such as LANES=1")
    parser.add_argument("--scan", action="store_true", help="the netlist holds stitched scan chains")
    parser.add_argument("--sources", nargs="+", help="RTL files in place of those of design.json")
    parser.add_argument("--threads", default="4")
    parser.add_argument("--budget", default="3600", help="wall-clock seconds")
    args = parser.parse_args()

    # The checker refuses paths through links, so everything goes by its real path
    netlist = pathlib.Path(os.path.realpath(args.netlist))
    if not netlist.is_file():
        sys.exit(f"equiv: no netlist {netlist}")
    work = pathlib.Path(os.path.realpath(args.work))
    inputs = work / "inputs"
    shutil.rmtree(inputs, ignore_errors=True)
    inputs.mkdir(parents=True)
    for stale in ["report.json", "eqcheck.log"]:
        (work / stale).unlink(missing_ok=True)
    for stale in work.glob("eqcheck.work.*"):
        shutil.rmtree(stale, ignore_errors=True)

    design = json.loads((ROOT / "design.json").read_text())
    top = design["top"]
    sources = sorted({path for pattern in design["files"] for path in glob.glob(str(ROOT / pattern))})
    if args.sources:
        sources = [os.path.realpath(path) for path in args.sources]
    parameters = args.parameters.split()
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    liberty = libraries(platform)

    # Stages guide the search only, so those of a fresh run of the same synthesis will do
    stages = inputs / "stages"
    if args.stages:
        shutil.copytree(os.path.realpath(args.stages), stages, copy_function=link_or_copy)
    else:
        synth = work / "synth"
        (synth / "reports").mkdir(parents=True, exist_ok=True)
        environment = dict(os.environ, PLATFORM_DIR=platform, SYNTH_TOP=top,
                           SYNTH_FILES=" ".join(sources), SYNTH_SDC=design["flow"]["sdc"][0],
                           SYNTH_OUT=str(synth / f"{top}.v"), SYNTH_REPORTS=str(synth / "reports"),
                           SYNTH_PARAMETERS=" ".join(parameters), SYNTH_THREADS=args.threads,
                           SYNTH_OPTIONS=f"{os.environ.get('SYNTH_OPTIONS', '')} -stages {stages}",
                           SYNTH_LEAK_PRICE=os.environ.get("SYNTH_LEAK_PRICE", "0.06"))
        status = run(["gatesyn", HERE.parent / "synth.tcl"], synth / "reports" / "synth.log",
                     cwd=ROOT, env=environment)
        if status != 0 or not (stages / "hints.lec").is_file():
            sys.exit(f"equiv: synthesis for the stages failed ({synth / 'reports' / 'synth.log'})")
        strip = lambda path: [line for line in path.read_text().splitlines() if "generated-by" not in line]
        if strip(synth / f"{top}.v") != strip(netlist):
            print("equiv: note: the netlist differs from a fresh synthesis of the RTL, so it may be stale")

    # Reference from the RTL, and the netlist copy
    remove = ["scan_out"] if args.scan else []
    command = ["gatesyn", "ref", "--top", top, "-o", inputs / "ref.v", "--findings", inputs / "ref.findings"]
    command += [word for path in liberty for word in ("--lib", path)]
    command += [word for port in remove for word in ("--remove-port", port)]
    command += [f"-G{assignment}" for assignment in parameters]
    if run(command + sources, work / "ref.log", cwd=ROOT) != 0:
        sys.exit(f"equiv: the reference was not written ({work / 'ref.log'})")
    shutil.copyfile(netlist, inputs / "net.v")
    if remove:
        drop_outputs(inputs / "net.v", remove)

    # An x of the RTL (a read past the end of an array, say) may take any value in the netlist
    kinds = {line.split()[0] for line in (inputs / "ref.findings").read_text().splitlines() if line.strip()}
    golden_x = "dont_care" if kinds & X_FINDINGS else "free"
    if golden_x == "dont_care":
        print(f"equiv: note: the RTL holds {', '.join(sorted(kinds & X_FINDINGS))} (ref.findings), so golden_x is dont_care")

    # Job
    clocks = [clock["port"] for clock in design["clocks"]]
    resets = [design["reset"]] + design.get("more_resets", [])
    fields = {
        "TOP": top,
        "LIBERTY": ", ".join(f"'{path}'" for path in liberty),
        "GOLDEN_X": golden_x,
        "CLOCKS": ", ".join(f"'{clock}'" for clock in clocks),
        "RESETS": ", ".join(f"{reset['port']}: {0 if reset['active'] == 'low' else 1}" for reset in resets),
        "CONSTANTS": "constants: {scan_en: 0}" if args.scan else "",
        "THREADS": args.threads,
        "BUDGET": args.budget,
    }
    job = (HERE / "job.yaml.in").read_text()
    for key, value in fields.items():
        job = job.replace(f"@{key}@", str(value))
    (work / "job.yaml").write_text(job)

    # Proof: only exit 0 passes
    status = run(["eqcheck", "--config", work / "job.yaml"], work / "eqcheck.out", cwd=work)
    verdict = [line for line in (work / "eqcheck.out").read_text().splitlines() if "Verdict" in line]
    print("\n".join(verdict) or f"equiv: no verdict in {work / 'eqcheck.out'}")
    print(f"equiv: {'pass' if status == 0 else 'FAIL'} (exit {status}, report {work / 'report.json'})")
    return 0 if status == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
