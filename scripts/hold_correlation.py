#!/usr/bin/env python3
"""Hold slack at FF of the routed layout against the clock tree stage's, endpoint by endpoint."""
import argparse
import collections
import csv
import math
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_breakdown as breakdown  # noqa: E402

SESSIONS = [
    ("global", "global route", "global route"),
    ("routed", "detailed route", "global route"),
    ("final", "final", "routed repair"),
]
POINTS = (0.1, 1.0, 5.0)


def read_slacks(path):
    slacks = {}
    with open(breakdown.need(path)) as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        if reader.fieldnames != ["endpoint", "clock", "slack_ps"]:
            breakdown.fail(f"{path} is not an endpoint table")
        for row in reader:
            slacks[row["endpoint"]] = float(row["slack_ps"])
    if not slacks:
        breakdown.fail(f"{path} holds no endpoint")
    return slacks


def point(ordered, percent):
    return ordered[max(0, math.ceil(percent / 100 * len(ordered)) - 1)]


def summary(names, endpoints, placed, routed, worst_at):
    ordered = sorted(routed[endpoint] - placed[endpoint] for endpoint in endpoints)
    mean = sum(ordered) / len(ordered)
    worst = min(endpoints, key=lambda endpoint: routed[endpoint] - placed[endpoint])
    worst_at.append(f"{' '.join(names).strip()}: {worst}, {placed[worst]:+.2f} ps placed, {routed[worst]:+.2f} ps routed")
    return names + [f"{len(ordered):,}", f"{mean:+.2f}"] + [f"{point(ordered, percent):+.2f}" for percent in POINTS] + \
        [f"{ordered[0]:+.2f}", f"{min(routed[endpoint] for endpoint in endpoints):+.2f}"]


def endpoint_kind(name):
    if "/" not in name:
        return "port"
    instance, pin = name.rsplit("/", 1)
    if instance.endswith("u_ram"):
        return "macro"
    return {"SI": "scan-in (SI)", "D": "data (D)"}.get(pin, "other")


def repaired_after_tree(arguments):
    """endpoints behind a hold cell that a stage after the clock tree added, by that stage"""
    stages = breakdown.stage_cells(arguments)
    first = breakdown.first_stage(stages)
    library = breakdown.Library(breakdown.liberty_files(arguments.signoff), [])
    netlist = breakdown.Netlist(os.path.join(arguments.flow, "final", "rrob.v"), library)
    padded = collections.defaultdict(set)
    for instance in netlist.cells:
        if breakdown.kind_of(instance) != "hold" or first[instance] in ("placement", "clock tree"):
            continue
        for load, pin in breakdown.tree_leaves(netlist, instance):
            padded[first[instance]].add(pin if load is None else f"{load}/{pin}")
    return padded


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--tables", default="build/breakdown14/hold", help="endpoint tables of the sessions")
    parser.add_argument("--signoff", default="build/base-1.3-signoff", help="sign-off output, for its Liberty files")
    parser.add_argument("--flow", default="build/base-1.3-flow")
    parser.add_argument("--cells", default="build/breakdown14/hold")
    parser.add_argument("--bound", type=float, default=30.0, help="placed hold slack under which endpoints count, ps")
    arguments = parser.parse_args()

    placed = read_slacks(os.path.join(arguments.tables, "cts.tsv"))
    chosen = [endpoint for endpoint, slack in placed.items() if slack < arguments.bound]
    padded = repaired_after_tree(arguments)
    header = ["Count", "Mean"] + [f"{percent:g} %" for percent in POINTS] + ["Worst", "Least slack"]
    worst_at = []

    rows = []
    clean = {}
    for session, label, last_stage in SESSIONS:
        slacks = read_slacks(os.path.join(arguments.tables, f"{session}.tsv"))
        missing = sorted(placed.keys() - slacks.keys())
        extra = sorted(slacks.keys() - placed.keys())
        if missing or extra:
            breakdown.fail(f"{session} times {len(missing)} endpoints fewer and {len(extra)} more than the tree stage, "
                           f"such as {(missing + extra)[0]}")
        touched = padded["global route"] | (padded["routed repair"] if last_stage == "routed repair" else set())
        for subset, endpoints in (("all", chosen), ("not padded", [e for e in chosen if e not in touched])):
            rows.append(summary([label, subset], endpoints, placed, slacks, worst_at))
        clean[session] = (slacks, [e for e in chosen if e not in touched])
    print(f"Routed minus placed hold slack at FF (ps) over the endpoints with placed slack under {arguments.bound:g} ps,\n"
          "all of them or those behind no hold cell added after the tree, and the least routed slack\n")
    breakdown.table(["Layout", "Endpoints"] + header, rows)

    slacks, endpoints = clean["routed"]
    groups = collections.defaultdict(list)
    for endpoint in endpoints:
        groups[endpoint_kind(endpoint)].append(endpoint)
    rows = []
    for kind in ("scan-in (SI)", "data (D)", "macro", "other", "port"):
        if not groups[kind]:
            continue
        rows.append(summary([kind], groups[kind], placed, slacks, worst_at))
    print("Detailed route before the routed repair against the tree, endpoints not padded, by kind\n")
    breakdown.table(["Endpoint"] + header, rows)
    print("worst differences:")
    for line in worst_at:
        print(f"  {line}")

    final = read_slacks(os.path.join(arguments.tables, "final.tsv"))
    print(f"{len(placed):,} endpoints timed at FF behind the tree, {len(chosen):,} under {arguments.bound:g} ps; "
          f"worst placed {min(placed.values()):+.2f} ps, worst final {min(final.values()):+.2f} ps")
    print(f"endpoints behind hold cells added after the tree: {len(padded['global route']):,} by the global route, "
          f"{len(padded['routed repair']):,} by the routed repair")


if __name__ == "__main__":
    main()
