#!/usr/bin/env python3
import argparse
import math
import re
import sys
from collections import Counter, defaultdict

COLUMNS = ["label", "group", "slack_ps", "start", "end", "cells", "logic", "cell_ps", "buffer_ps", "net_ps",
           "vt_l", "vt_r", "vt_sl", "lvt_slack_ps", "slvt_slack_ps", "pins"]
INTEGERS = ["cells", "logic", "vt_l", "vt_r", "vt_sl"]
FLOATS = ["slack_ps", "cell_ps", "buffer_ps", "net_ps"]
SWAPS = ["lvt_slack_ps", "slvt_slack_ps"]
SUMMARY = ["netlist", "spef", "corner", "timed_endpoints", "failing_endpoints", "total_negative_ps", "worst_slack_ps"]
BIN_PS = 10


class Refused(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_paths(path):
    summary = {}
    rows = []
    header = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if line.startswith("# "):
                key, _, value = line[2:].partition(" ")
                summary[key] = value
                continue
            if header is None:
                header = line.split("\t")
                if header != COLUMNS:
                    raise Refused(f"{path}:{number}: the header is not {' '.join(COLUMNS)}")
                continue
            fields = line.split("\t")
            if len(fields) != len(COLUMNS):
                raise Refused(f"{path}:{number}: {len(fields)} fields, expected {len(COLUMNS)}")
            row = dict(zip(COLUMNS, fields))
            try:
                for key in INTEGERS:
                    row[key] = int(row[key])
                for key in FLOATS:
                    row[key] = float(row[key])
                for key in SWAPS:
                    row[key] = None if row[key] == "-" else float(row[key])
            except ValueError as error:
                raise Refused(f"{path}:{number}: {error}")
            row["pins"] = row["pins"].split(" ")
            if not row["label"] or not row["group"] or len(row["pins"]) < 2:
                raise Refused(f"{path}:{number}: no label, group or path pins")
            rows.append(row)
    if header is None:
        raise Refused(f"{path} is empty")
    missing = [key for key in SUMMARY if key not in summary]
    if missing:
        raise Refused(f"{path} lacks the summary lines {', '.join(missing)}")
    if not any(row["label"] == "endpoint" for row in rows):
        raise Refused(f"{path} holds no endpoint")
    return summary, rows


def read_lef(paths):
    macros = {}
    for path in paths:
        macro = pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"size": (0.0, 0.0), "pins": {}}
                    macros[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    macro["pins"][pin] = []
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "RECT" and pin is not None:
                    x1, y1, x2, y2 = (float(word) for word in [word for word in words[1:] if word != ";"][-4:])
                    macro["pins"][pin].append(((x1 + x2) / 2, (y1 + y2) / 2))
    return macros


def place(orient, x, y, width, height, px, py):
    table = {
        "N": (x + px, y + py), "S": (x + width - px, y + height - py),
        "FN": (x + width - px, y + py), "FS": (x + px, y + height - py),
        "E": (x + py, y + width - px), "W": (x + height - py, y + px),
        "FE": (x + py, y + px), "FW": (x + height - py, y + width - px),
    }
    if orient not in table:
        raise Refused(f"orientation {orient} is not known")
    return table[orient]


def read_def(path, instances, ports):
    """Placements of the named instances and centres of the named ports, in um."""
    units = None
    components = {}
    pins = {}
    section = None
    statement = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] in ("COMPONENTS", "PINS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section is not None:
                if words[0] == "-":
                    name = unescape(words[1])
                    wanted = instances if section == "COMPONENTS" else ports
                    statement = words if name in wanted else []
                elif statement:
                    statement += words
                if statement and statement[-1] == ";":
                    text = " ".join(statement)
                    name = unescape(statement[1])
                    placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
                    if placed is None:
                        raise Refused(f"{path}: {name} is not placed")
                    x, y, orient = int(placed.group(1)), int(placed.group(2)), placed.group(3)
                    if section == "COMPONENTS":
                        components[name] = (statement[2], x, y, orient)
                    else:
                        shape = re.search(r"\+ LAYER \S+ (?:MASK \d+ )?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
                        if shape is None:
                            raise Refused(f"{path}: port {name} has no shape")
                        cx = (int(shape.group(1)) + int(shape.group(3))) / 2
                        cy = (int(shape.group(2)) + int(shape.group(4))) / 2
                        pins[name] = (x + cx, y + cy)
                    statement = []
    if units is None:
        raise Refused(f"{path} has no UNITS line")
    components = {name: (master, x / units, y / units, orient) for name, (master, x, y, orient) in components.items()}
    pins = {name: (x / units, y / units) for name, (x, y) in pins.items()}
    return components, pins


def locate(name, components, ports, macros):
    if "/" not in name:
        if name not in ports:
            raise Refused(f"port {name} is not in the DEF's PINS")
        return ports[name]
    instance, pin = name.rsplit("/", 1)
    if instance not in components:
        raise Refused(f"instance {instance} of path pin {name} is not in the DEF's COMPONENTS")
    master, x, y, orient = components[instance]
    if master not in macros:
        raise Refused(f"{master} of {instance} is in no LEF")
    shapes = macros[master]["pins"].get(pin)
    if not shapes:
        raise Refused(f"{master} has no pin {pin} in its LEF")
    px = sum(point[0] for point in shapes) / len(shapes)
    py = sum(point[1] for point in shapes) / len(shapes)
    width, height = macros[master]["size"]
    return place(orient, x, y, width, height, px, py)


def measure(row, components, ports, macros):
    places = [locate(name, components, ports, macros) for name in row["pins"]]
    length = sum(abs(b[0] - a[0]) + abs(b[1] - a[1]) for a, b in zip(places, places[1:]))
    direct = abs(places[-1][0] - places[0][0]) + abs(places[-1][1] - places[0][1])
    row["length_um"] = length
    row["direct_um"] = direct


def read_signoff(path):
    """Start, end and slack of each path in the sign-off's setup report, in ps."""
    paths = []
    start = end = group = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("Startpoint:"):
                start = line.split()[1]
            elif line.startswith("Endpoint:"):
                end = line.split()[1]
            elif line.startswith("Path Group:"):
                group = line.split(":", 1)[1].strip()
            elif line.rstrip().endswith(("slack (VIOLATED)", "slack (MET)")):
                # the sign-off reports in ns
                paths.append((group, start, end, float(line.split()[0]) * 1000))
    if not paths:
        raise Refused(f"{path} holds no slack line")
    return paths


def table(headings, lines):
    widths = [max(len(str(item)) for item in column) for column in zip(headings, *lines)]
    rule = "  ".join("-" * width for width in widths)
    text = [rule, "  ".join(str(item).ljust(width) for item, width in zip(headings, widths)), rule]
    text += ["  ".join(str(item).ljust(width) for item, width in zip(line, widths)) for line in lines]
    text.append(rule)
    return text


def swap(value):
    return "-" if value is None else f"{value:+.1f}"


def path_line(row, name):
    ratio = row["length_um"] / row["direct_um"] if row["direct_um"] > 0 else float("inf")
    return [name, f"{row['slack_ps']:+.1f}", row["cells"], row["logic"], f"{row['cell_ps']:.0f}", f"{row['buffer_ps']:.0f}", f"{row['net_ps']:.0f}",
            f"{row['length_um']:.1f}", f"{row['direct_um']:.1f}", f"{ratio:.1f}",
            f"{row['vt_l']}/{row['vt_r']}/{row['vt_sl']}", swap(row["lvt_slack_ps"]), swap(row["slvt_slack_ps"])]


PATH_HEADINGS = ["path", "slack", "cells", "logic", "cell ps", "buffer ps", "net ps", "wire um", "direct um", "ratio",
                 "L/R/SL", "RVT>LVT", "all SLVT"]


def report(summary, rows, signoff, title):
    endpoints = [row for row in rows if row["label"] == "endpoint"]
    traced = [row for row in rows if row["label"] != "endpoint"]
    failing = int(summary["failing_endpoints"])
    lines = [title, "", f"netlist {summary['netlist']}", f"parasitics {summary['spef']}",
             f"corner {summary['corner']}: {failing} of {summary['timed_endpoints']} timed endpoints fail setup, "
             f"{float(summary['total_negative_ps']) / 1000:.2f} ns in all, worst {float(summary['worst_slack_ps']):+.1f} ps",
             f"endpoints listed: {len(endpoints)}" + ("" if failing >= len(endpoints) else " (the worst, since fewer fail)"), ""]

    if signoff is not None:
        by_end = {}
        for row in endpoints:
            end = row["end"]
            by_end[end.rsplit("/", 1)[0] if "/" in end else end] = row["slack_ps"]
        lines.append("sign-off's setup report against this session")
        lines += table(["group", "endpoint", "sign-off", "here", "difference"],
                       [[group, end, f"{slack:+.1f}",
                         f"{by_end[end]:+.1f}" if end in by_end else "not listed",
                         f"{by_end[end] - slack:+.1f}" if end in by_end else "-"]
                        for group, start, end, slack in signoff])
        lines.append("")

    groups = defaultdict(list)
    for row in endpoints:
        groups[row["group"]].append(row)
    order = sorted(groups, key=lambda group: min(row["slack_ps"] for row in groups[group]))
    lines.append("endpoints by group")
    lines += table(["group", "failing", "listed", "worst ps", "negative ns"],
                   [[group, sum(row["slack_ps"] < 0 for row in groups[group]), len(groups[group]),
                     f"{min(row['slack_ps'] for row in groups[group]):+.1f}",
                     f"{sum(min(row['slack_ps'], 0) for row in groups[group]) / 1000:.2f}"] for group in order])
    lines.append("")

    lines.append("worst path of each group (wire is Manhattan pin to pin, direct is start to end, "
                 "swaps give the path's slack)")
    worst = [min(groups[group], key=lambda row: row["slack_ps"]) for group in order]
    lines += table(PATH_HEADINGS, [path_line(row, row["group"]) for row in worst])
    for row in worst:
        lines.append(f"  {row['group']}: {row['start']} to {row['end']}")
    lines.append("")

    if traced:
        lines.append("traced paths")
        lines += table(PATH_HEADINGS, [path_line(row, row["label"]) for row in traced])
        for row in traced:
            lines.append(f"  {row['label']} ({row['group']}): {row['start']} to {row['end']}")
        lines.append("")

    bins = Counter(math.floor(row["slack_ps"] / BIN_PS) for row in endpoints)
    lines.append(f"slack of the listed endpoints, {BIN_PS} ps bins")
    lines += table(["from ps", "to ps", "endpoints"],
                   [[f"{low * BIN_PS:+d}", f"{(low + 1) * BIN_PS:+d}", bins[low]]
                    for low in range(min(bins), max(bins) + 1)])
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--paths", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--signoff")
    parser.add_argument("--title", default="Setup paths")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    try:
        summary, rows = read_paths(options.paths)
        macros = read_lef(options.lef)
        instances = {name.rsplit("/", 1)[0] for row in rows for name in row["pins"] if "/" in name}
        ports = {name for row in rows for name in row["pins"] if "/" not in name}
        components, pins = read_def(options.def_file, instances, ports)
        for row in rows:
            measure(row, components, pins, macros)
        signoff = read_signoff(options.signoff) if options.signoff else None
    except (OSError, Refused) as error:
        print(f"FAIL path-study-report: {error}")
        return 1
    lines = report(summary, rows, signoff, options.title)
    with open(options.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"PASS path-study-report: {len(rows)} paths placed from {options.def_file}, report in {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
