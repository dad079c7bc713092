#!/usr/bin/env python3
"""Inputs and verdict of tools/eco_equiv.sh.

    python3 tools/eco_points.py prepare --golden G.v --candidate C.v --points LIST --folder IN
    python3 tools/eco_points.py judge --check NAME --points LIST --folder WORK

prepare writes golden.v and candidate.v for the sweep, and golden_cut.v and
candidate_cut.v with the data pin of every listed register driven by a new
input of the same name on both sides. judge reads eqcheck's reports of the two
runs and prints the check's PASS or FAIL line.
"""

import argparse
import json
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+ |\w+)\s*\((.*?)\);", re.M | re.S)
DATA_PIN = re.compile(r"\.D\((\\\S+ |[^()\s]+)\s*\)")
SUFFIX = re.compile(r"\$_[A-Z0-9_]+$")
HEADER = re.compile(r"^module\s+\w+\s*\(", re.M)
DIFFERS = re.compile(r"(\d+) compare points seem to differ and (\d+) are not decided")


def listed_points(path):
    points = []
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            points.append(line)
    return points


def instances(text):
    found = {}
    for match in INSTANCE.finditer(text):
        if match.group(1) != "module":
            found[match.group(2).strip().lstrip("\\")] = match
    return found


# Synthesis writes a register's kind and reset value into its name, so a register
# whose reset value changed has a new name. A candidate register that has no partner
# by name takes the golden's name where the names agree but for that suffix.
def paired_names(golden, candidate, text):
    bases = {}
    for name in golden:
        if SUFFIX.search(name):
            bases.setdefault(SUFFIX.sub("", name), []).append(name)
    renames = []
    for name, match in candidate.items():
        partners = bases.get(SUFFIX.sub("", name), []) if SUFFIX.search(name) else []
        if name not in golden and len(partners) == 1 and partners[0] not in candidate:
            renames.append((match.start(2), match.end(2), f"\\{partners[0]} "))
            print(f"paired by name without its suffix: candidate {name} with golden {partners[0]}")
    for start, end, token in sorted(renames, reverse=True):
        text = text[:start] + token + text[end:]
    return text


def cut(text, points, side):
    found = instances(text)
    edits = []
    for index, point in enumerate(points):
        register, _, pin = point.rpartition(":")
        if pin != "data" or register not in found:
            raise ValueError(f"the listed point {point} is no register data pin of the {side}")
        match = found[register]
        body = match.group(3)
        if not DATA_PIN.search(body):
            raise ValueError(f"{register} ({match.group(1)}) of the {side} has no D pin")
        body = DATA_PIN.sub(f".D(listed_point_{index})", body, count=1)
        edits.append((match.start(3), match.end(3), body))
    for start, end, body in sorted(edits, reverse=True):
        text = text[:start] + body + text[end:]
    header = HEADER.search(text)
    if not header:
        raise ValueError(f"no module header in the {side}")
    ports = "".join(f"listed_point_{index}, " for index in range(len(points)))
    close = text.index(");", header.end()) + 2
    inputs = "".join(f"\n  input listed_point_{index};" for index in range(len(points)))
    return text[:header.end()] + ports + text[header.end():close] + inputs + text[close:]


def prepare(arguments):
    points = listed_points(arguments.points)
    folder = Path(arguments.folder)
    golden_text = Path(arguments.golden).read_text()
    candidate_text = Path(arguments.candidate).read_text()
    candidate_text = paired_names(instances(golden_text), instances(candidate_text), candidate_text)
    (folder / "golden.v").write_text(golden_text)
    (folder / "candidate.v").write_text(candidate_text)
    (folder / "golden_cut.v").write_text(cut(golden_text, points, "golden"))
    (folder / "candidate_cut.v").write_text(cut(candidate_text, points, "candidate"))
    print(f"{len(points)} listed points cut in the copies: {', '.join(points) or 'none'}")
    return 0


def report(folder, run):
    path = folder / f"{run}.json"
    status = (folder / f"{run}.status").read_text().strip() if (folder / f"{run}.status").exists() else "none"
    if not path.exists():
        raise ValueError(f"the {run} run wrote no report (exit {status})")
    data = json.loads(path.read_text())
    if str(data.get("exit_code")) != status:
        raise ValueError(f"the {run} run ended with exit {status} but its report says {data.get('exit_code')}")
    return data


def swept(data):
    if data["exit_code"] == 0 and data["verdict"] == "EQUIVALENT":
        return []
    reasons = data.get("reasons") or []
    if data["exit_code"] != 2 or [reason["code"] for reason in reasons] != ["points-left"]:
        raise ValueError(f"the sweep ended with exit {data['exit_code']}, {data['verdict']}: {data.get('why')}")
    objects = reasons[0]["objects"]
    others = [item for item in objects if not item.startswith("differs ")]
    if others:
        raise ValueError(f"the sweep left points that are not decided: {', '.join(others)}")
    counts = DIFFERS.search(reasons[0]["detail"])
    if not counts or int(counts.group(2)) or int(counts.group(1)) != len(objects):
        raise ValueError(f"the sweep's list is incomplete or holds undecided points: {reasons[0]['detail']}")
    return [item[len("differs "):] for item in objects]


def judge(arguments):
    folder = Path(arguments.folder)
    points = listed_points(arguments.points)
    sweep = report(folder, "sweep")
    differing = swept(sweep)
    problems = []
    equal = [point for point in points if point not in differing]
    unlisted = [point for point in differing if point not in points]
    if equal:
        problems.append(f"listed but equal: {', '.join(equal)}")
    if unlisted:
        problems.append(f"differs but not listed: {', '.join(unlisted)}")
    rest = report(folder, "cut")
    if rest["exit_code"] != 0 or rest["verdict"] != "EQUIVALENT":
        problems.append(f"the points outside the list are not proved: exit {rest['exit_code']}, {rest['verdict']}: {rest.get('why')}")
    if problems:
        print(f"FAIL {arguments.check}: {'; '.join(problems)}")
        return 1
    counted = sweep["counted"]
    total = sweep["designs"][0]["compare_points"]["collected"]
    print(f"PASS {arguments.check}: {len(differing)} of {total} compare points differ, exactly the list "
          f"({', '.join(differing) or 'none'}); the {counted['outputs_compared']} outputs and every other point "
          f"proved equal with the listed points cut ({', '.join(rest.get('assumes', []))})")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=("prepare", "judge"))
    parser.add_argument("--golden")
    parser.add_argument("--candidate")
    parser.add_argument("--points", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--check", default="check-eco")
    arguments = parser.parse_args()
    return prepare(arguments) if arguments.step == "prepare" else judge(arguments)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, IndexError, json.JSONDecodeError) as error:
        name = next((sys.argv[index + 1] for index, word in enumerate(sys.argv[:-1]) if word == "--check"), "check-eco")
        print(f"FAIL {name}: {error}")
        sys.exit(1)
