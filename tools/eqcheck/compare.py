#!/usr/bin/env python3
"""Points where one flat ccv netlist differs from another, proved register by register with eqcheck."""

import argparse
import gzip
import json
import os
import pathlib
import re
import shutil
import sys
import time
import traceback

from equiv import MODULE, libraries, run

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = pathlib.Path(__file__).resolve().parent
INSTANCE = re.compile(r"^  (\S+) (\\\S+ |[A-Za-z_][\w$]*)\s*\((.*?)\);\n", flags=re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUT_SIGN = {"Q": "", "QN": "~"}
POINT_PIN = {"data": "D"}
KINDS = ("added", "removed", "differs")
NO_ANSWER = 2


def stop(message):
    print(f"compare: NO ANSWER: {message}")
    sys.exit(NO_ANSWER)


def sequential_cells(files):
    # Flip-flops and latches of the libraries, with their output pins
    found = {}
    for path in files:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        parts = re.split(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', text, flags=re.M)
        for name, body in zip(parts[1::2], parts[2::2]):
            if re.search(r"^\s*(ff|latch)\s*\(", body, flags=re.M):
                pins = re.findall(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{\s*[^}]*?direction\s*:\s*"?output', body)
                found[name] = set(pins)
    return found


def register_name(point):
    # u_tap.dr_shift[28]$_DFFE_PN0P_ is the RTL's u_tap.dr_shift[28]
    return re.sub(r"\$_.*$", "", point)


class Netlist:
    def __init__(self, path, top, sequential):
        text = path.read_text()
        modules = {match.group(1): match.group(0) for match in MODULE.finditer(text)}
        if set(modules) != {top}:
            stop(f"{path} holds {sorted(modules)}; the comparison takes one flat module {top}")
        self.path = path
        self.text = modules[top]
        self.instances = {match.group(2).strip().lstrip("\\"): match for match in INSTANCE.finditer(self.text)}
        self.sequential = sequential
        self.registers = {name for name, match in self.instances.items() if match.group(1) in sequential}

    def write(self, path, ports, removed, cuts):
        # Registers of one side only leave, and a shared input stands for their output. A point
        # already shown to differ has its pin fed from a shared input on both sides, so that the
        # next proof decides the rest.
        pieces = []
        assigns = []
        last = 0
        touched = sorted((self.instances[name] for name in set(removed) | set(cuts)), key=lambda match: match.start())
        for match in touched:
            name = match.group(2).strip().lstrip("\\")
            pieces.append(self.text[last:match.start()])
            last = match.end()
            pins = dict(CONNECTION.findall(match.group(3)))
            if name in removed:
                for pin in self.sequential[match.group(1)]:
                    if pin not in pins:
                        continue
                    if pin not in OUTPUT_SIGN:
                        stop(f"register {name} ({match.group(1)}) has an output {pin} that cannot be set aside")
                    assigns.append(f"  assign {pins[pin].strip()} = {OUTPUT_SIGN[pin]}{ports[name]};\n")
                continue
            body = match.group(0)
            for pin, port in cuts[name]:
                if pin not in pins:
                    stop(f"register {name} has no pin {pin}")
                body = re.sub(rf"\.{pin}\([^()]*\)", f".{pin}({port})", body, count=1)
            pieces.append(body)
        pieces.append(self.text[last:])
        text = "".join(pieces)

        names = sorted(set(ports.values()))
        header = re.search(r"module\s+\S+\s*\((.*?)\);\n", text, flags=re.S)
        declarations = "".join(f"  input {port};\n" for port in names)
        text = (text[:header.end(1)] + "".join(f", {port}" for port in names) + text[header.end(1):header.end()]
                + declarations + text[header.end():])
        text = re.sub(r"^endmodule", "".join(assigns) + "endmodule", text, count=1, flags=re.M)
        path.write_text(text)


def read_expected(path):
    expected = set()
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        if len(words) != 2 or words[0] not in KINDS:
            stop(f"{path}:{number}: expected 'added|removed|differs NAME', found '{line}'")
        expected.add((words[0], words[1]))
    return expected


def job(folder, top, liberty, clocks, args):
    fields = {
        "TOP": top,
        "LIBERTY": ", ".join(f"'{path}'" for path in liberty),
        "CLOCKS": ", ".join(f"'{clock}'" for clock in clocks),
        "DIFFERENCES": args.differences,
        "THREADS": args.threads,
        "BUDGET": args.budget,
    }
    text = (HERE / "job_compare.yaml.in").read_text()
    for key, value in fields.items():
        text = text.replace(f"@{key}@", str(value))
    (folder / "job.yaml").write_text(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--golden", required=True, help="the netlist compared against")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--expect", required=True, help="the points where the two must differ")
    parser.add_argument("--work", required=True, help="run folder, below the build folder")
    parser.add_argument("--threads", default="4")
    parser.add_argument("--budget", default="600", help="wall-clock seconds of each proof")
    parser.add_argument("--rounds", type=int, default=6)
    parser.add_argument("--differences", type=int, default=64, help="points that one proof may report")
    args = parser.parse_args()

    start = time.monotonic()
    design = json.loads((ROOT / "design.json").read_text())
    top = design["top"]
    clocks = [clock["port"] for clock in design["clocks"]]
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    liberty = libraries(platform, design["macros"])
    expected = read_expected(pathlib.Path(args.expect))

    # The checker refuses paths through links and inputs in its own folder
    paths = {}
    for role in ("golden", "netlist"):
        paths[role] = pathlib.Path(os.path.realpath(getattr(args, role)))
        if not paths[role].is_file():
            stop(f"no netlist {paths[role]}")
    work = pathlib.Path(os.path.realpath(args.work))
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)

    # Registers of one side only
    sequential = sequential_cells(liberty)
    golden = Netlist(paths["golden"], top, sequential)
    netlist = Netlist(paths["netlist"], top, sequential)
    added = sorted(netlist.registers - golden.registers)
    removed = sorted(golden.registers - netlist.registers)
    ports = {name: f"compare_register_{index}" for index, name in enumerate(added + removed)}
    found = {("added", register_name(name)) for name in added} | {("removed", register_name(name)) for name in removed}
    print(f"compare: {len(netlist.registers)} registers against {len(golden.registers)}: "
          f"{len(added)} added, {len(removed)} removed")

    # Proofs, each with the points found so far set aside, until one finds no more
    cuts = {}
    complete = False
    for round_number in range(1, args.rounds + 1):
        folder = work / f"round_{round_number}"
        inputs = folder / "inputs"
        inputs.mkdir(parents=True)
        golden.write(inputs / "golden.v", ports, set(removed), cuts)
        netlist.write(inputs / "net.v", ports, set(added), cuts)
        job(folder, top, liberty, clocks, args)

        began = time.monotonic()
        status = run(["eqcheck", "--config", folder / "job.yaml"], folder / "eqcheck.out", cwd=folder)
        seconds = time.monotonic() - began
        word = {0: "equivalent", 1: "NOT EQUIVALENT", 2: "NO ANSWER"}.get(status, "NOT RUN")
        print(f"compare: round {round_number}, {len(cuts)} points set aside: {word}, exit {status}, {seconds:.0f} s")
        output = (folder / "eqcheck.out").read_text().splitlines()
        verdict = [line for line in output if "Verdict" in line]
        if verdict:
            print("compare:   " + re.sub(r"^.*Verdict: ", "", verdict[-1])[:300])
        if status == 0:
            complete = True
            break
        if status != 1:
            print(f"compare:   no decision (reports in {folder})")
            break

        report = folder / "report.json"
        differences = json.loads(report.read_text())["comparison"]["differences"] if report.exists() else []
        new = []
        for difference in differences:
            point = difference["golden"]
            if difference["candidate"] != point:
                print(f"compare:   the point {point} is paired with {difference['candidate']}")
            name, _, label = point.rpartition(":")
            if name in cuts and any(pin == POINT_PIN.get(label) for pin, _ in cuts[name]):
                continue
            new.append((name, label, point))
        if not new:
            print(f"compare:   the proof failed without naming a new point (reports in {folder})")
            break

        stuck = False
        for name, label, point in new:
            if name in golden.registers and name in netlist.registers and label in POINT_PIN:
                port = f"compare_point_{sum(len(pins) for pins in cuts.values())}"
                cuts.setdefault(name, []).append((POINT_PIN[label], port))
                ports[f"{name}:{label}"] = port
                found.add(("differs", register_name(name)))
            else:
                print(f"compare:   {point} differs, and is no register pin that a further proof can set aside")
                found.add(("differs", point))
                stuck = True
        if stuck:
            break

    # The list against the expected one
    seconds = time.monotonic() - start
    for kind, name in sorted(found, key=lambda entry: (KINDS.index(entry[0]), entry[1])):
        mark = "" if (kind, name) in expected else "   unexpected"
        print(f"compare: {kind:<8} {name}{mark}")
    unexpected = found - expected
    missing = expected - found
    if unexpected:
        print(f"compare: FAIL: the netlists differ at {len(found)} points, {len(unexpected)} of them not in "
              f"{args.expect} ({seconds:.0f} s)")
        if not complete:
            print("compare:   the list above is not complete, since the last proof did not decide the rest")
        return 1
    if not complete:
        print(f"compare: NO ANSWER: the proof did not decide every point ({seconds:.0f} s, reports in {work})")
        return NO_ANSWER
    if missing:
        for kind, name in sorted(missing):
            print(f"compare: {kind:<8} {name}   listed, but equal")
        print(f"compare: FAIL: the netlists differ at {len(found)} points, and {len(missing)} points of "
              f"{args.expect} are equal ({seconds:.0f} s)")
        return 1
    print(f"compare: pass: the netlists differ at exactly the {len(found)} points of {args.expect}, "
          f"and every other point is proved equal ({seconds:.0f} s)")
    return 0


if __name__ == "__main__":
    # A crash is no answer, never a failure that a fault test could take for its own
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        stop("the comparison stopped on an error")
