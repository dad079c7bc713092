#!/usr/bin/env python3
"""Write run-time copies of the ASAP7 Liberty files under the automotive grade's slew limits.

    python3 scripts/grade_setup.py OUTPUT_FOLDER [--jobs N]

Every copy keeps its kit name, so the flow points LIB_DIR at OUTPUT_FOLDER.
"""

import argparse
import concurrent.futures
import gzip
import math
import os
import re
import sys
from pathlib import Path

DATA_LIMIT_PS = 80
CLOCK_LIMIT_PS = 50

FAMILIES = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SEQ": "220123", "SIMPLE": "211120"}
FLAVOURS = ["LVT", "RVT", "SLVT"]
CORNERS = ["SS", "TT", "FF"]
MACROS = ["fakeram7_64x256"]

GROUP = re.compile(r"^\s*(\w+)\s*\((.*)\)\s*\{\s*\\?\s*$")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*?)\"?\s*;")
LIMIT = re.compile(r"^(\s*(?:default_)?max_transition\s*:\s*)([-+0-9.eE]+)(\s*;.*)$")
CLOCK_FLAGS = ("clock", "clock_gate_clock_pin", "clock_gate_out_pin")


def kit_files(folder):
    names = []
    for family, stamp in FAMILIES.items():
        end = ".lib" if family == "SEQ" else ".lib.gz"
        for flavour in FLAVOURS:
            for corner in CORNERS:
                names.append(f"asap7sc7p5t_{family}_{flavour}_{corner}_nldm_{stamp}{end}")
    names += [f"{macro}.lib" for macro in MACROS]
    return [folder / name for name in names]


def read_lines(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt", encoding="utf-8", errors="surrogateescape", newline="") as stream:
        return stream.read().split("\n")


def write_lines(path, lines):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "wt", encoding="utf-8", errors="surrogateescape", newline="") as stream:
        stream.write("\n".join(lines))


class Group:
    def __init__(self, kind, name, line, parent):
        self.kind = kind
        self.name = name
        self.line = line
        self.parent = parent
        self.attributes = {}
        self.limit_lines = []

    def path(self):
        names = []
        group = self
        while group is not None:
            names.append(f"{group.kind}({group.name})")
            group = group.parent
        return "/".join(reversed(names))

    def inherited(self, key):
        group = self
        while group is not None and group.kind in ("pin", "bus", "bundle"):
            if key in group.attributes:
                return group.attributes[key]
            group = group.parent
        return None

    def is_clock(self):
        return any(self.inherited(flag) == "true" for flag in CLOCK_FLAGS)


def code_of(line, in_comment):
    """The line without comments and string contents, and whether a comment is still open."""
    text = ""
    rest = line
    while rest:
        if in_comment:
            end = rest.find("*/")
            if end < 0:
                return text, True
            rest = rest[end + 2:]
            in_comment = False
            continue
        start = rest.find("/*")
        if start < 0:
            text += rest
            break
        text += rest[:start]
        rest = rest[start + 2:]
        in_comment = True
    if '"' in text:
        text = re.sub(r'"[^"]*"', '""', text)
    return text, in_comment


def scan(lines):
    """The library group, and every pin, bus and bundle group, from a Liberty file's lines."""
    in_comment = False
    stack = []
    library = None
    pins = []
    for index, line in enumerate(lines):
        if not in_comment and "/*" not in line and "{" not in line and "}" not in line and ":" not in line:
            continue
        code, in_comment = code_of(line, in_comment)
        opened = GROUP.match(code) if "{" in code else None
        if "{" in code and not opened:
            raise ValueError(f"line {index + 1}: a group that this script can't read")
        if opened:
            name = re.match(r"^\s*\w+\s*\(([^)]*)\)", line).group(1).strip().strip('"')
            group = Group(opened.group(1), name, index, stack[-1] if stack else None)
            stack.append(group)
            if library is None:
                library = group
            if group.kind in ("pin", "bus", "bundle"):
                pins.append(group)
        elif stack and ":" in code:
            found = ATTRIBUTE.match(line)
            if found:
                key, value = found.group(1), found.group(2).strip()
                stack[-1].attributes[key] = value
                if key in ("max_transition", "default_max_transition"):
                    stack[-1].limit_lines.append(index)
        closes = code.count("}")
        if closes > len(stack):
            raise ValueError(f"line {index + 1}: unbalanced braces")
        del stack[len(stack) - closes:]
    if stack or library is None or library.kind != "library":
        raise ValueError("not a complete Liberty library")
    return library, pins


def ps_scale(library):
    unit = library.attributes.get("time_unit", "")
    found = re.fullmatch(r"(\d+)\s*(ps|ns)", unit)
    if not found:
        raise ValueError(f"time_unit {unit!r} is not understood")
    return {"ps": 1.0, "ns": 1e3}[found.group(2)] * int(found.group(1))


def number(value, scale):
    text = f"{value / scale:.6g}"
    return text


def tighten(lines):
    """Returns the new lines and the counts of limits tightened, added and kept."""
    library, pins = scan(lines)
    scale = ps_scale(library)
    replaced = {}
    inserted = {}
    counts = {"tightened": 0, "added": 0, "kept": 0}

    def clamp(index, limit_ps):
        head, value, tail = LIMIT.match(lines[index]).groups()
        if float(value) * scale > limit_ps:
            replaced[index] = head + number(limit_ps, scale) + tail
            counts["tightened"] += 1
        else:
            counts["kept"] += 1

    defaults = [index for index in library.limit_lines if "default_max_transition" in lines[index]]
    for index in defaults:
        clamp(index, DATA_LIMIT_PS)
    if not defaults:
        indent = re.match(r"\s*", lines[library.line + 1]).group(0)
        inserted[library.line] = f"{indent}default_max_transition : {number(DATA_LIMIT_PS, scale)};"
        counts["added"] += 1

    for pin in pins:
        limit_ps = CLOCK_LIMIT_PS if pin.is_clock() else DATA_LIMIT_PS
        for index in pin.limit_lines:
            clamp(index, limit_ps)
        if pin.is_clock() and not pin.limit_lines and pin.inherited("max_transition") is None:
            indent = re.match(r"\s*", lines[pin.line + 1]).group(0)
            inserted[pin.line] = f"{indent}max_transition : {number(limit_ps, scale)};"
            counts["added"] += 1

    result = []
    for index, line in enumerate(lines):
        result.append(replaced.get(index, line))
        if index in inserted:
            result.append(inserted[index])
    return result, counts


def effective_limits(lines):
    """{pin path: (is clock, limit in ps)} and the library default in ps, after Liberty's inheritance."""
    library, pins = scan(lines)
    scale = ps_scale(library)
    default = float(library.attributes.get("default_max_transition", math.inf)) * scale
    found = {}
    for pin in pins:
        value = pin.inherited("max_transition")
        found[pin.path()] = (pin.is_clock(), default if value is None else float(value) * scale)
    return found, default


def verify(original, copy):
    """Faults of the copy against the kit's file and the grade; an empty list when it is only tighter."""
    faults = []
    unchanged = [line for line in original if not LIMIT.match(line)]
    if unchanged != [line for line in copy if not LIMIT.match(line)]:
        faults.append("lines other than max_transition differ")
    before, default_before = effective_limits(original)
    after, default_after = effective_limits(copy)
    if default_after > min(default_before, DATA_LIMIT_PS):
        faults.append(f"default_max_transition is {default_after:g} ps")
    if before.keys() != after.keys():
        faults.append("the pins differ")
    for path, (is_clock, value) in after.items():
        grade = CLOCK_LIMIT_PS if is_clock else DATA_LIMIT_PS
        if value > grade * (1 + 1e-9):
            faults.append(f"{path}: {value:g} ps is looser than the grade's {grade} ps")
        if path in before and value > before[path][1] * (1 + 1e-9):
            faults.append(f"{path}: {value:g} ps is looser than the kit's {before[path][1]:g} ps")
    return faults


def grade_file(source, folder):
    counts = {"tightened": 0, "added": 0, "kept": 0}
    try:
        original = read_lines(source)
        copy, counts = tighten(original)
        target = folder / source.name
        write_lines(target, copy)
        faults = verify(original, read_lines(target))
    except (OSError, ValueError) as error:
        faults = [str(error)]
    return source.name, counts, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", type=Path)
    parser.add_argument("--jobs", type=int, default=2)
    arguments = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        sys.exit("grade_setup: FLOW_HOME is not set, so the ASAP7 platform can't be found")
    kit = Path(flow_home) / "platforms" / "asap7" / "lib" / "NLDM"
    sources = kit_files(kit)
    missing = [str(path) for path in sources if not path.is_file()]
    if missing:
        sys.exit("grade_setup: missing in the kit: " + " ".join(missing))

    arguments.folder.mkdir(parents=True, exist_ok=True)
    failed = 0
    with concurrent.futures.ProcessPoolExecutor(max_workers=arguments.jobs) as pool:
        jobs = [pool.submit(grade_file, source, arguments.folder) for source in sources]
        for job in jobs:
            name, counts, faults = job.result()
            print(f"{name}: {counts['tightened']} limits tightened, {counts['added']} added, {counts['kept']} kept")
            for fault in faults[:20]:
                print(f"  FAULT {fault}")
            failed += bool(faults)
    if failed:
        sys.exit(f"grade_setup: {failed} of {len(sources)} Liberty files failed")
    print(f"grade_setup: {len(sources)} Liberty files in {arguments.folder}, data {DATA_LIMIT_PS} ps, clock {CLOCK_LIMIT_PS} ps")


if __name__ == "__main__":
    main()
