#!/usr/bin/env python3
"""Checks hand-off SDC files that must stand alone.

Usage: check_handoff_sdc.py --netlist V --platform DIR --macros "A B" [--applied DIR] SDC...

Each file must source nothing and name no absolute path. With --applied, every constraint that the
layout session applied while it read the mode (DIR/NAME.applied, written by flow/ccv/sdc.tcl) must
stand in the file, and the file must hold nothing else. Each file is then read with the netlist
in a fresh static timing session, in an empty folder and environment, and any error, warning or
unknown command fails it.
"""

import argparse
import os
import re
import shlex
import subprocess
import sys
import tempfile
from collections import Counter
from pathlib import Path

READER = Path(__file__).resolve().parent / "read_handoff_sdc.tcl"
TIMEOUT = 600

# Words that write_sdc adds without changing the constraint
DROPPED_FLAGS = {"-add_delay", "-pin_load"}
ZERO_FLAGS = {"-input_transition_rise", "-input_transition_fall"}


def is_number(word):
    try:
        float(word)
        return True
    except ValueError:
        return False


def tcl_words(text):
    """Splits one command into words; a bracketed query becomes the list of names it gives."""
    words = []
    position = 0
    while position < len(text):
        if text[position].isspace():
            position += 1
            continue
        if text[position] == "[":
            depth, end = 0, position
            while True:
                if text[end] == "[":
                    depth += 1
                elif text[end] == "]":
                    depth -= 1
                    if depth == 0:
                        break
                elif text[end] == "{":
                    end = text.index("}", end)
                end += 1
            query = text[position + 1:end]
            names = []
            for match in re.finditer(r"get_\w+\s+(\{[^}]*\}|\S+)", query):
                names.extend(match.group(1).strip("{}").split())
            words.append(("objects", tuple(names)))
            position = end + 1
        elif text[position] == "{":
            end = text.index("}", position)
            words.append(text[position + 1:end])
            position = end + 1
        else:
            end = position
            while end < len(text) and not text[end].isspace():
                end += 1
            words.append(text[position:end])
            position = end
    return words


def applied_words(line):
    words = []
    for field in line.split("\t"):
        if field.startswith("objects"):
            names = [name.strip("{}") for name in field.split()[1:]]
            words.append(("objects", tuple(names)))
        else:
            words.append(field)
    return words


def entries(words):
    """One entry for each object that a command constrains, with its settings as a sorted key."""
    command, words = words[0], words[1:]
    settings, roles, targets = [], [], []
    index = 0
    while index < len(words):
        word = words[index]
        following = words[index + 1] if index + 1 < len(words) else None
        if isinstance(word, str) and word.startswith("-") and not is_number(word):
            if word in ZERO_FLAGS and following is not None and float(following) == 0:
                index += 2
                continue
            if word in DROPPED_FLAGS:
                index += 1
                continue
            if isinstance(following, tuple):
                roles.append([f"{word}={name}" for name in following[1]])
                index += 2
                continue
            if isinstance(following, str) and not following.startswith("-") and not is_number(following):
                settings.append(f"{word}={following}")
                index += 2
                continue
            settings.append(word)
        elif isinstance(word, tuple):
            targets.extend(word[1])
        elif is_number(word):
            settings.append(f"{float(word):.4f}")
        else:
            targets.append(word)
        index += 1
    combinations = [[]]
    for role in roles:
        combinations = [done + [choice] for done in combinations for choice in role]
    for combination in combinations:
        key = " ".join(sorted(settings + combination))
        for target in targets or [""]:
            yield (command, key, target)


def written_commands(path):
    text = re.sub(r"\\\n", " ", path.read_text())
    for line in text.splitlines():
        line = line.strip()
        if line and not line.startswith("#") and not line.startswith("current_design"):
            yield tcl_words(line)


def compare(sdc, applied):
    problems = []
    wanted = Counter(entry for line in applied.read_text().splitlines() if line
                     for entry in entries(applied_words(line)))
    found = Counter(entry for words in written_commands(sdc) for entry in entries(words))
    for entry in sorted(set(wanted) - set(found)):
        problems.append(f"lost: {' '.join(filter(None, entry))}")
    for entry in sorted(set(found) - set(wanted)):
        problems.append(f"not in the source constraints: {' '.join(filter(None, entry))}")
    return problems, len(wanted)


def text_problems(sdc):
    problems = []
    for number, line in enumerate(sdc.read_text().splitlines(), 1):
        if re.match(r"\s*source\b", line) or re.search(r"\[\s*source\b", line):
            problems.append(f"line {number} sources a file")
        if re.search(r"(^|[\s{\"\[])(/|~/)\w", line):
            problems.append(f"line {number} names an absolute path")
    return problems


def read_in_fresh_session(sdc, options):
    environment = {
        "PATH": os.environ.get("PATH", "/usr/bin:/bin"),
        "CHECK_PLATFORM": options.platform,
        "CHECK_MACROS": options.macros,
        "CHECK_NETLIST": str(Path(options.netlist).resolve()),
        "CHECK_DESIGN": options.design,
        "CHECK_SDC": str(sdc.resolve()),
    }
    with tempfile.TemporaryDirectory() as folder:
        try:
            result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(READER)],
                                    cwd=folder, env=environment, capture_output=True, text=True,
                                    timeout=TIMEOUT)
        except (OSError, subprocess.TimeoutExpired) as error:
            return [f"timing session did not finish: {error}"], ""
    output = result.stdout + result.stderr
    problems = []
    lines = output.splitlines()
    marker = f"reading {sdc.name}"
    if marker not in lines:
        problems.append("the session stopped before it read the SDC")
        return problems, output
    for line in lines[lines.index(marker) + 1:]:
        if re.match(r"(Error|Warning)\b", line) or "invalid command name" in line:
            problems.append(line.strip())
    if result.returncode != 0:
        problems.append(f"timing session exit status {result.returncode}")
    if not any(line.startswith("sdc read:") for line in lines):
        problems.append("the session did not finish reading the SDC")
    return problems, output


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--macros", required=True)
    parser.add_argument("--design", default="ccv")
    parser.add_argument("--applied")
    parser.add_argument("--log")
    parser.add_argument("sdc", nargs="+")
    options = parser.parse_args()

    failed = False
    log = []
    for name in options.sdc:
        sdc = Path(name)
        if not sdc.is_file():
            print(f"FAIL {name}: missing")
            failed = True
            continue
        problems = text_problems(sdc)
        counted = ""
        if options.applied:
            applied = Path(options.applied) / (sdc.stem + ".applied")
            if not applied.is_file():
                problems.append(f"no applied log {applied}")
            else:
                lost, total = compare(sdc, applied)
                problems += lost
                counted = f", {total} constraints as applied"
        session, output = read_in_fresh_session(sdc, options)
        problems += session
        log.append(f"== {name}\n{output}")
        if problems:
            failed = True
            print(f"FAIL {name}: {len(problems)} problems")
            for problem in problems[:20]:
                print(f"  {problem}")
        else:
            print(f"pass {name}: stands alone{counted}, read without errors or warnings")
    if options.log:
        Path(options.log).write_text("\n".join(log))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
