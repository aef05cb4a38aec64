#!/usr/bin/env python3
"""Equivalence proof of a ccv netlist against the RTL of design.json, with eqcheck, one module at a time."""

import argparse
import glob
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = pathlib.Path(__file__).resolve().parent
GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
FLAVOURS = ["RVT", "LVT", "SLVT"]
X_FINDINGS = {"x", "undriven", "full_case", "parallel_case"}
MODULE = re.compile(r"^module\s+(\S+?)\s*\(.*?^endmodule\b[^\n]*\n", flags=re.S | re.M)
INSTANCE = re.compile(r"^(\s+)(\S+)(\s+)(\\\S+ |[A-Za-z_]\w*)(\s*\()", flags=re.M)
PORT = re.compile(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s*)?(\S+?)\s*;", flags=re.M)
BOX_PARAMETERS = re.compile(r"^// (\S+): (\S+) #\((.*)\)$", flags=re.M)


def run(command, log, **options):
    with open(log, "w") as handle:
        handle.write(" ".join(str(word) for word in command) + "\n")
        handle.flush()
        return subprocess.run([str(word) for word in command], stdout=handle,
                              stderr=subprocess.STDOUT, **options).returncode


def libraries(platform, macros):
    # The slow corner in the three flavours, as synthesis reads it, macros last
    folder = pathlib.Path(platform) / "lib" / "NLDM"
    files = []
    for flavour in FLAVOURS:
        for group in GROUPS:
            found = sorted(folder.glob(f"asap7sc7p5t_{group}_{flavour}_SS_nldm_*.lib*"))
            if not found:
                sys.exit(f"equiv: no {group} {flavour} library in {folder}")
            files.append(found[0])
    files += [folder / f"{macro}.lib" for macro in macros]
    return files


def drop_outputs(text, ports):
    # Scan outputs that the RTL ties low leave the port list and become plain wires
    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, flags=re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    kept = ", ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    for port in ports:
        text, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?{port}\s*;)", r"\1wire\2", text,
                              count=1, flags=re.M)
        if count != 1:
            sys.exit(f"equiv: the netlist has no output {port}")
    return text


def base_name(module):
    # ccv_multiplier__6801d464$1 is one build of ccv_multiplier
    return re.sub(r"(__[0-9a-f]+)?(\$\d+)?$", "", module)


def instances(text, types):
    found = {}
    for match in INSTANCE.finditer(text):
        if match.group(2) in types:
            found[match.group(4).strip()] = match.group(2)
    return found


def retype(text, types):
    # Instances of kept modules take the name of their black box in the reference
    def swap(match):
        name = match.group(4).strip()
        if name not in types:
            return match.group(0)
        return match.group(1) + types[name] + match.group(3) + match.group(4) + match.group(5)
    return INSTANCE.sub(swap, text)


def clocks_of(text):
    # Clock inputs of a kept module go by name, bit by bit
    found = []
    for high, low, name in PORT.findall(text):
        if not re.search(r"(clk|clock)$", name):
            continue
        if high:
            step = 1 if int(high) >= int(low) else -1
            found += [f"{name}[{bit}]" for bit in range(int(low), int(high) + step, step)]
        else:
            found.append(name)
    return found


class Proof:
    def __init__(self, args):
        self.args = args
        self.design = json.loads((ROOT / "design.json").read_text())
        self.sources = sorted({path for pattern in self.design["files"] for path in glob.glob(str(ROOT / pattern))})
        if args.sources:
            self.sources = [os.path.realpath(path) for path in args.sources]
        platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
        self.liberty = libraries(platform, self.design["macros"])

    def reference(self, folder, top, parameters, boxes, remove=()):
        command = ["gatesyn", "ref", "--top", top, "-o", folder / "ref.v", "--findings", folder / "ref.findings"]
        command += [word for path in self.liberty for word in ("--lib", path)]
        command += [word for box in sorted(boxes) for word in ("--blackbox", box)]
        command += [word for port in remove for word in ("--remove-port", port)]
        command += [f"-G{assignment}" for assignment in parameters]
        if run(command + self.sources, folder.parent / "ref.log", cwd=ROOT) != 0:
            sys.exit(f"equiv: the reference of {top} was not written ({folder.parent / 'ref.log'})")
        text = (folder / "ref.v").read_text()
        names = re.findall(r"^module\s+(\S+?)\s*\(", text, flags=re.M)
        if len(names) != 1:
            sys.exit(f"equiv: the reference of {top} holds {len(names)} modules")
        boxes_file = folder / "ref.v.boxes"
        if not boxes_file.exists():
            boxes_file.write_text("")
        return names[0]

    def golden_x(self, folder, label):
        # An x of the RTL (a read past the end of an array, say) may take any value in the netlist
        kinds = {line.split()[0] for line in (folder / "ref.findings").read_text().splitlines() if line.strip()}
        if kinds & X_FINDINGS:
            print(f"equiv: note: {label}: the RTL holds {', '.join(sorted(kinds & X_FINDINGS))} (ref.findings), "
                  "so golden_x is dont_care")
            return "dont_care"
        return "free"

    def job(self, folder, golden_top, netlist_top, golden_x, clocks, resets, constants, hints,
            template="job.yaml.in"):
        fields = {
            "GOLDEN_TOP": golden_top,
            "NETLIST_TOP": netlist_top,
            "LIBERTY": ", ".join(f"'{path}'" for path in self.liberty),
            "GOLDEN_X": golden_x,
            "CLOCKS": ", ".join(f"'{clock}'" for clock in clocks),
            "RESETS": f"reset: {{{resets}}}\nreset_cycles: 4" if resets else "",
            "CONSTANTS": f"constants: {{{constants}}}" if constants else "",
            "HINTS": f"hints: ['{hints}']" if hints else "",
            "THREADS": self.args.threads,
            "BUDGET": self.args.budget,
        }
        job = (HERE / template).read_text()
        for key, value in fields.items():
            job = job.replace(f"@{key}@", str(value))
        (folder / "job.yaml").write_text(re.sub(r"\n\n+", "\n", job))

    def check(self, folder, label):
        start = time.monotonic()
        status = run(["eqcheck", "--config", folder / "job.yaml"], folder / "eqcheck.out", cwd=folder)
        seconds = time.monotonic() - start
        word = {0: "equivalent", 1: "NOT EQUIVALENT", 2: "NO ANSWER"}.get(status, "NOT RUN")
        print(f"equiv: {label:<72} {word:<14} exit {status}, {seconds:4.0f} s")
        if status != 0:
            verdict = [line for line in (folder / "eqcheck.out").read_text().splitlines() if "Verdict" in line]
            print("equiv:   " + (re.sub(r"^.*Verdict: ", "", verdict[-1])[:300] if verdict else
                                 f"no verdict in {folder / 'eqcheck.out'}"))
            report = folder / "report.json"
            suspects = json.loads(report.read_text()).get("diagnosis", {}).get("suspects", []) if report.exists() else []
            for suspect in suspects[:4]:
                sure = "sure" if suspect.get("sure") else "maybe"
                print(f"equiv:   suspect ({sure}): {suspect.get('cell')} ({suspect.get('type')}) net {suspect.get('net')}")
        return status


def against(proof, args, netlist, work, top):
    # A laid-out netlist against the netlist it was built from, register by register: the
    # layout keeps every register's name, and only buffers, resized cells and chains differ.
    golden = pathlib.Path(os.path.realpath(args.against))
    if not golden.is_file():
        sys.exit(f"equiv: no netlist {golden}")
    folder = work / top
    inputs = folder / "inputs"
    inputs.mkdir(parents=True)
    remove = ["scan_out"] if args.scan else []
    for source, name in ((golden, "golden.v"), (netlist, "net.v")):
        modules = {match.group(1): match.group(0) for match in MODULE.finditer(source.read_text())}
        if set(modules) != {top}:
            sys.exit(f"equiv: {source} holds {sorted(modules)}; a paired proof takes one flat module {top}")
        text = modules[top]
        if remove:
            text = drop_outputs(text, remove)
        (inputs / name).write_text(text)
    clocks = [clock["port"] for clock in proof.design["clocks"]]
    proof.job(folder, top, top, "", clocks, "", "scan_en: 0" if args.scan else "", None,
              template="job_paired.yaml.in")
    start = time.monotonic()
    status = proof.check(folder, f"{top} against {golden.name}, register by register")
    seconds = time.monotonic() - start
    if status != 0:
        print(f"equiv: FAIL: the netlist does not prove equal to {golden} ({seconds:.0f} s, reports in {folder})")
        return 1
    print(f"equiv: pass: the netlist equals {golden} register by register ({seconds:.0f} s)")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True, help="run folder, below the build folder")
    parser.add_argument("--stages", help="stages of the synthesis run that wrote the netlist, as hints for the top")
    parser.add_argument("--parameters", default="", help="top parameters, such as LANES=1")
    parser.add_argument("--scan", action="store_true", help="the netlist holds stitched scan chains")
    parser.add_argument("--against", help="a netlist to prove against, register by register, in place of the RTL")
    parser.add_argument("--sources", nargs="+", help="RTL files in place of those of design.json")
    parser.add_argument("--threads", default="4")
    parser.add_argument("--budget", default="3600", help="wall-clock seconds of each proof")
    args = parser.parse_args()

    # The checker refuses paths through links and inputs in its own folder, so every proof runs
    # in a real folder with its inputs one level below.
    netlist = pathlib.Path(os.path.realpath(args.netlist))
    if not netlist.is_file():
        sys.exit(f"equiv: no netlist {netlist}")
    work = pathlib.Path(os.path.realpath(args.work))
    proof = Proof(args)
    top = proof.design["top"]
    for stale in [top, "units"]:
        shutil.rmtree(work / stale, ignore_errors=True)
    if args.against:
        return against(proof, args, netlist, work, top)
    start = time.monotonic()

    # Modules of the netlist: the top, and those that synthesis kept
    text = netlist.read_text()
    modules = {match.group(1): match.group(0) for match in MODULE.finditer(text)}
    if top not in modules:
        sys.exit(f"equiv: the netlist has no module {top}")
    kept = {name for name in modules if name != top}
    bases = {base_name(name) for name in kept}
    for name in kept:
        if instances(modules[name], set(modules)):
            sys.exit(f"equiv: kept module {name} holds other kept modules, which this proof does not take")

    # Top against the RTL, with the kept modules as black boxes compared at their pins
    clocks = [clock["port"] for clock in proof.design["clocks"]]
    resets = [proof.design["reset"]] + proof.design.get("more_resets", [])
    folder = work / top
    inputs = folder / "inputs"
    inputs.mkdir(parents=True)
    remove = ["scan_out"] if args.scan else []
    golden_top = proof.reference(inputs, top, args.parameters.split(), bases, remove)
    reference = (inputs / "ref.v").read_text()
    boxes_text = (inputs / "ref.v.boxes").read_text()
    box_names = set(re.findall(r"^module\s+(\S+?)\s*\(", boxes_text, flags=re.M))
    box_of = instances(reference, box_names)
    placed = instances(modules[top], kept)
    if set(box_of) != set(placed):
        only_netlist = sorted(set(placed) - set(box_of))[:4]
        only_reference = sorted(set(box_of) - set(placed))[:4]
        sys.exit(f"equiv: kept instances differ: netlist alone {only_netlist}, reference alone {only_reference}")
    top_text = retype(modules[top], box_of)
    if remove:
        top_text = drop_outputs(top_text, remove)
    (inputs / "net.v").write_text(top_text)
    hints = None
    if args.stages:
        shutil.copytree(os.path.realpath(args.stages), inputs / "stages")
        hints = "inputs/stages"
    proof.job(folder, golden_top, top, proof.golden_x(inputs, top), clocks,
              ", ".join(f"{reset['port']}: {0 if reset['active'] == 'low' else 1}" for reset in resets),
              "scan_en: 0" if args.scan else "", hints)

    # Each build of a kept module against the RTL module with the parameters of its places
    parameters = {name: values.split(", ") for name, _, values in BOX_PARAMETERS.findall(boxes_text)}
    units = []
    for name in sorted(kept):
        boxes = {box_of[place] for place, module in placed.items() if module == name}
        if len(boxes) != 1:
            sys.exit(f"equiv: {name} stands for {len(boxes) or 'no'} modules of the RTL: {sorted(boxes)}")
        box = boxes.pop()
        assignments = [re.sub(r"^\.(\w+)\((.*)\)$", r"\1=\2", value) for value in parameters.get(box, [])]
        places = sorted(place for place, module in placed.items() if module == name)
        folder = work / "units" / re.sub(r"\W", "_", name)
        inputs = folder / "inputs"
        inputs.mkdir(parents=True)
        golden = proof.reference(inputs, base_name(name), assignments, set())
        (inputs / "net.v").write_text(modules[name])
        proof.job(folder, golden, name, proof.golden_x(inputs, name), clocks_of(modules[name]), "", "", None)
        where = places[0] if len(places) == 1 else f"{places[0]} and {len(places) - 1} more"
        units.append((folder, f"{name} at {where}"))

    # Proofs: only exit 0 passes
    failed = 0
    for folder, label in units + [(work / top, f"{top}, kept modules as boxes" if kept else top)]:
        if proof.check(folder, label) != 0:
            failed += 1
    total = len(units) + 1
    seconds = time.monotonic() - start
    if failed:
        print(f"equiv: FAIL: {failed} of {total} proofs did not pass ({seconds:.0f} s, reports in {work})")
        return 1
    print(f"equiv: pass: the netlist equals the RTL in all {total} proofs ({seconds:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
