#!/usr/bin/env python3
"""Hold cells of several builds by the stage that added them, the endpoint that they pad and
the endpoints that the clock tree stage found under its margin before its hold repair."""
import argparse
import collections
import csv
import glob
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_breakdown as breakdown  # noqa: E402

STAGES = [("cts", "clock tree"), ("global", "global route"), ("final", "routed repair")]
KINDS = ["scan-in (SI)", "data (D)", "scan enable (SE)", "macro pin", "clock gate", "output port", "other"]


def read_table(path):
    slacks = collections.defaultdict(dict)
    with open(breakdown.need(path)) as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        expected = ["corner", "endpoint", "start", "slack_ps", "launch_ps", "arrival_ps", "required_ps"]
        if reader.fieldnames[:7] != expected:
            breakdown.fail(f"{path} is not an endpoint table")
        extra = reader.fieldnames[7:] == ["skew_ps", "hold_ps"]
        for row in reader:
            slacks[row["corner"]][row["endpoint"]] = (float(row["slack_ps"]), float(row["launch_ps"]),
                                                      float(row["arrival_ps"]), float(row["required_ps"]), row["start"],
                                                      float(row["skew_ps"]) if extra else None,
                                                      float(row["hold_ps"]) if extra else None)
    if not slacks:
        breakdown.fail(f"{path} holds no endpoint")
    return slacks


def read_cells(path):
    with open(breakdown.need(path)) as stream:
        return {line.split("\t")[0] for line in stream if line.strip()}


def endpoint_kind(name):
    if "/" not in name:
        return "output port"
    instance, pin = name.rsplit("/", 1)
    if instance.endswith("u_ram"):
        return "macro pin"
    if instance.endswith("u_icg"):
        return "clock gate"
    return {"SI": "scan-in (SI)", "D": "data (D)", "SE": "scan enable (SE)"}.get(pin, "other")


def unit_of(name):
    unit = breakdown.kind_of(name.split("/")[0])
    return unit if unit in breakdown.UNITS else "other"


def library(kit):
    paths = []
    for flavour in ("LVT", "RVT", "SLVT"):
        paths += sorted(glob.glob(os.path.join(kit, f"asap7sc7p5t_*_{flavour}_SS_nldm_*.lib*")))
    if len(paths) != 15:
        breakdown.fail(f"found {len(paths)} SS Liberty files in {kit}, expected 15")
    return breakdown.Library(paths + [os.path.join(kit, "fakeram7_64x256.lib")], [])


def classify(netlist, instance):
    """the endpoint kind and unit that most of a hold cell's leaves have, and where its tree starts"""
    kinds = collections.Counter()
    units = collections.Counter()
    for load, pin in breakdown.tree_leaves(netlist, instance):
        if load is None:
            kinds["output port"] += 1
            units["ports"] += 1
            continue
        kinds[endpoint_kind(f"{load}/{pin}")] += 1
        units[unit_of(load)] += 1
    if not kinds:
        breakdown.fail(f"hold cell {instance} drives nothing")
    root = breakdown.tree_root(netlist, instance)
    if root.startswith("port "):
        start = "input port"
    elif root.startswith("undriven "):
        start = "undriven"
    elif netlist.cells[root].startswith("fakeram"):
        start = "macro output"
    elif netlist.cells[root] in netlist.library.sequential:
        start = "register"
    else:
        start = "logic"
    return kinds.most_common(1)[0][0], units.most_common(1)[0][0], start


def count(value):
    return f"{value:,}"


def stage_table(builds, tables):
    rows = []
    for name, build in builds:
        present = [read_cells(os.path.join(tables, f"{name}.{stage}.tsv.cells")) for stage, _ in STAGES]
        hold = [{cell for cell in cells if cell.startswith("hold") and cell[4:].isdigit()} for cells in present]
        final = hold[-1]
        added = []
        seen = set()
        for cells in hold:
            added.append(len((cells & final) - seen))
            seen |= cells
        rows.append([name] + [count(len(cells)) for cells in hold] + [count(number) for number in added] +
                    [count(len(seen - final))])
    print("Hold cells in each stage's database, those of the final netlist by the stage that added them, "
          "and those that a later stage took out\n")
    breakdown.table(["Build", "Tree", "Global", "Final", "Added: tree", "global", "routed", "Removed later"], rows)


def endpoint_tables(builds, tables, kit):
    lib = library(kit)
    by_kind = {}
    by_unit = {}
    by_start = {}
    for name, build in builds:
        netlist = breakdown.Netlist(os.path.join(build, "flow", "final", "rrob.v"), lib)
        present = [read_cells(os.path.join(tables, f"{name}.{stage}.tsv.cells")) for stage, _ in STAGES]
        kinds = collections.defaultdict(collections.Counter)
        units = collections.Counter()
        starts = collections.Counter()
        for instance in netlist.cells:
            if breakdown.kind_of(instance) != "hold":
                continue
            stages = [label for (_, label), cells in zip(STAGES, present) if instance in cells]
            if not stages:
                breakdown.fail(f"{name}: hold cell {instance} is in no stage's cell list")
            stage = stages[0]
            kind, unit, start = classify(netlist, instance)
            kinds[kind][stage] += 1
            units[(kind, unit)] += 1
            starts[(kind, start)] += 1
        by_kind[name] = kinds
        by_unit[name] = units
        by_start[name] = starts
    names = [name for name, _ in builds]
    rows = []
    for kind in KINDS:
        if not any(by_kind[name][kind] for name in names):
            continue
        rows.append([kind] + [f"{sum(by_kind[name][kind].values()):,} ({by_kind[name][kind]['clock tree']:,} / "
                              f"{by_kind[name][kind]['global route']:,} / {by_kind[name][kind]['routed repair']:,})"
                              for name in names])
    rows.append("-")
    rows.append(["total"] + [count(sum(sum(counter.values()) for counter in by_kind[name].values())) for name in names])
    print("Final hold cells by the endpoint kind that most of their leaves have, all (tree / global route / routed)\n")
    breakdown.table(["Endpoint"] + names, rows)

    rows = []
    for kind in KINDS:
        for unit in breakdown.UNITS + ["other", "ports"]:
            values = [by_unit[name][(kind, unit)] for name in names]
            if sum(values) >= 20:
                rows.append([kind, unit] + [count(value) for value in values])
    print("Final hold cells by endpoint kind and the unit of the endpoint (rows of 20 cells or more)\n")
    breakdown.table(["Endpoint", "Unit"] + names, rows)

    rows = []
    for kind in KINDS:
        for start in ("register", "input port", "macro output", "logic", "undriven"):
            values = [by_start[name][(kind, start)] for name in names]
            if sum(values):
                rows.append([kind, start] + [count(value) for value in values])
    print("Final hold cells by endpoint kind and the start of their tree\n")
    breakdown.table(["Endpoint", "Tree starts at"] + names, rows)


def margin_tables(builds, tables, margin):
    rows = []
    summary = {}
    for name, _ in builds:
        flow = read_table(os.path.join(tables, f"{name}.cts_strip.tsv"))
        fast = read_table(os.path.join(tables, f"{name}.cts_strip_ff.tsv"))
        ss, ff = flow["SS"], flow["FF"]
        ff_signoff = fast["FF"]
        if set(ss) != set(ff) or set(ff) != set(ff_signoff):
            breakdown.fail(f"{name}: the sessions time different endpoints")
        under = collections.Counter()
        for endpoint in ss:
            low_ss = ss[endpoint][0] < margin
            low_ff = ff[endpoint][0] < margin
            if low_ss or low_ff:
                under["either"] += 1
                under["SS only" if not low_ff else ("FF only" if not low_ss else "both")] += 1
            if ff_signoff[endpoint][0] < margin:
                under["FF, sign-off derates"] += 1
            if min(ss[endpoint][0], ff[endpoint][0]) < 0:
                under["under 0"] += 1
            if ss[endpoint][0] < margin or ff_signoff[endpoint][0] < margin:
                under["SS or FF sign-off"] += 1
            if min(ss[endpoint][0], ff_signoff[endpoint][0]) < 5:
                under["SS or FF sign-off, 5 ps"] += 1
            if min(ss[endpoint][0], ff_signoff[endpoint][0]) < 0:
                under["SS or FF sign-off, 0 ps"] += 1
        summary[name] = (ss, ff, ff_signoff)
        rows.append([name, count(len(ss)), count(under["either"]), count(under["both"]), count(under["SS only"]),
                     count(under["FF only"]), count(under["under 0"]), count(under["FF, sign-off derates"]),
                     count(under["SS or FF sign-off"]), count(under["SS or FF sign-off, 5 ps"]),
                     count(under["SS or FF sign-off, 0 ps"]),
                     f"{min(v[0] for v in ss.values()):+.1f} / {min(v[0] for v in ff.values()):+.1f}"])
    print(f"Endpoints of the tree stage's database with its hold cells taken out, under the tree's margin of "
          f"{margin:g} ps\n")
    breakdown.table(["Build", "Endpoints", "Under", "SS and FF", "SS only", "FF only", "Under 0",
                     "FF, sign-off derates", "SS or FF (s-o)", "same, 5 ps", "same, 0 ps", "Worst SS / FF"], rows)

    rows = []
    for name, _ in builds:
        ss, ff, _ = summary[name]
        kinds = collections.Counter()
        for endpoint in ss:
            if min(ss[endpoint][0], ff[endpoint][0]) < margin:
                kinds[endpoint_kind(endpoint)] += 1
        rows.append([name] + [count(kinds[kind]) for kind in KINDS])
    print("The same endpoints under the margin, by kind\n")
    breakdown.table(["Build"] + KINDS, rows)
    return summary


def shift_table(summary, before, after, margin):
    """what moved the endpoints that fall under the margin in one build and not in the other"""
    rows = []
    for corner, index in (("SS", 0), ("FF", 1)):
        old = summary[before][index]
        new = summary[after][index]
        common = old.keys() & new.keys()
        for label, chosen in (("new under margin", [e for e in common if new[e][0] < margin <= old[e][0]]),
                              ("under in both", [e for e in common if new[e][0] < margin and old[e][0] < margin]),
                              ("all endpoints", list(common))):
            if not chosen:
                continue
            slack = sum(new[e][0] - old[e][0] for e in chosen) / len(chosen)
            clock = sum((new[e][3] - new[e][1]) - (old[e][3] - old[e][1]) for e in chosen) / len(chosen)
            data = sum((new[e][2] - new[e][1]) - (old[e][2] - old[e][1]) for e in chosen) / len(chosen)
            same = sum(1 for e in chosen if new[e][4] == old[e][4])
            rows.append([corner, label, count(len(chosen)), f"{slack:+.2f}", f"{data:+.2f}", f"{-clock:+.2f}",
                         f"{100 * same / len(chosen):.0f}"])
    print(f"Mean change of pre-repair hold slack from {before} to {after}, split into the data path after the "
          "launch register's output and the clock side (capture clock, hold time and uncertainty less the launch "
          "clock and clock-to-output), ps\n")
    breakdown.table(["Corner", "Endpoints", "Count", "Slack", "Data side", "Clock side", "Same start (%)"], rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--tables", default="build/trace16/hold", help="tables of scripts/hold_cells.tcl")
    parser.add_argument("--kit", default="build/kit")
    parser.add_argument("--margin", type=float, default=6.0, help="the clock tree stage's hold margin, ps")
    parser.add_argument("--shift", default="", help="two builds, BEFORE,AFTER, whose pre-repair slacks are compared")
    parser.add_argument("builds", nargs="+", help="NAME=BUILD folder")
    arguments = parser.parse_args()
    builds = [tuple(item.split("=", 1)) for item in arguments.builds]
    stage_table(builds, arguments.tables)
    summary = margin_tables(builds, arguments.tables, arguments.margin)
    if arguments.shift:
        before, after = arguments.shift.split(",")
        shift_table(summary, before, after, arguments.margin)
    endpoint_tables(builds, arguments.tables, arguments.kit)


if __name__ == "__main__":
    main()
