#!/usr/bin/env python3
"""Net by net comparison of two SPEF files of one layout: total, ground and coupling
capacitance and resistance."""
import argparse
import math
import os
import re
import sys


def fail(message):
    print(f"FAIL spef-compare: {message}")
    sys.exit(1)


def read_spef(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"no file at {path}")
    names = {}
    nets = {}
    units = {}
    section = None
    net = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if line.startswith(("*C_UNIT", "*R_UNIT")):
                fields = line.split()
                units[fields[0]] = (float(fields[1]), fields[2].upper())
                continue
            if line.startswith("*D_NET"):
                fields = line.split()
                name = names.get(fields[1], fields[1])
                net = [float(fields[2]), 0.0, 0.0, 0.0, 0, 0]
                nets[name] = net
                section = None
                continue
            if line.startswith("*CAP"):
                section = "cap"
                continue
            if line.startswith("*RES"):
                section = "res"
                continue
            if line.startswith(("*CONN", "*END", "*PORTS", "*D_PNET")):
                section = "map" if section == "map" and not line.startswith("*END") else None
                if line.startswith("*END"):
                    net = None
                continue
            if section == "map":
                fields = line.split()
                if len(fields) == 2 and fields[0].startswith("*"):
                    names[fields[0]] = fields[1].replace("\\", "")
                continue
            fields = line.split()
            if not fields or net is None:
                continue
            if section == "cap":
                if len(fields) == 3:
                    net[1] += float(fields[2])
                    net[4] += 1
                elif len(fields) == 4:
                    net[2] += float(fields[3])
                    net[5] += 1
                else:
                    fail(f"{path}: unread capacitance line {line.strip()}")
            elif section == "res":
                if len(fields) != 4:
                    fail(f"{path}: unread resistance line {line.strip()}")
                net[3] += float(fields[3])
    if not nets:
        fail(f"{path} holds no net")
    if units.get("*C_UNIT") != (1.0, "PF") or units.get("*R_UNIT") != (1.0, "OHM"):
        fail(f"{path}: units {units} are not 1 PF and 1 OHM")
    return nets


def point(ordered, share):
    return ordered[min(len(ordered) - 1, max(0, math.ceil(share * len(ordered)) - 1))]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("first", help="SPEF A")
    parser.add_argument("second", help="SPEF B")
    parser.add_argument("--names", default="A,B", help="names of the two, parted by a comma")
    parser.add_argument("--top", type=int, default=10)
    arguments = parser.parse_args()
    first_name, second_name = arguments.names.split(",")
    first = read_spef(arguments.first)
    second = read_spef(arguments.second)
    common = sorted(first.keys() & second.keys())
    only_first = sorted(first.keys() - second.keys())
    only_second = sorted(second.keys() - first.keys())
    print(f"nets: {len(first):,} in {first_name}, {len(second):,} in {second_name}, {len(common):,} in both")
    if only_first:
        print(f"  only in {first_name}: {len(only_first):,}, such as {', '.join(only_first[:5])}")
    if only_second:
        print(f"  only in {second_name}: {len(only_second):,}, such as {', '.join(only_second[:5])}")
    if not common:
        fail("the two files share no net")

    print()
    print(f"{'sum over common nets':34} {first_name:>14} {second_name:>14} {'B / A':>8}")
    labels = ["total capacitance (pF)", "ground capacitance (pF)", "coupling capacitance (pF)", "resistance (kohm)",
              "ground entries", "coupling entries"]
    for index, label in enumerate(labels):
        scale = 1e-3 if index == 3 else 1.0
        a = sum(first[net][index] for net in common) * scale
        b = sum(second[net][index] for net in common) * scale
        ratio = f"{b / a:8.4f}" if a else "       -"
        print(f"{label:34} {a:14.3f} {b:14.3f} {ratio}")

    # the header total against the sum of its own entries, coupling counted once to each side
    for name, nets in ((first_name, first), (second_name, second)):
        worst = max(abs(net[0] - net[1] - net[2]) for net in nets.values())
        print(f"{name}: largest gap between a net's stated total and its ground plus coupling entries {worst * 1e3:.4f} fF")

    ratios = sorted(second[net][0] / first[net][0] for net in common if first[net][0] > 1e-6)
    print()
    print(f"total capacitance {second_name} / {first_name} by net ({len(ratios):,} nets with some capacitance): "
          + ", ".join(f"{label} {point(ratios, share):.4f}" for label, share in
                      (("1%", 0.01), ("10%", 0.1), ("median", 0.5), ("90%", 0.9), ("99%", 0.99))))
    differences = sorted(common, key=lambda net: first[net][0] - second[net][0], reverse=True)
    print(f"\nlargest {first_name} minus {second_name} total capacitance (fF):")
    for net in differences[:arguments.top]:
        print(f"  {net:60} {first[net][0] * 1e3:9.3f} {second[net][0] * 1e3:9.3f} {(first[net][0] - second[net][0]) * 1e3:+8.3f}")
    print(f"\nlargest {second_name} minus {first_name} total capacitance (fF):")
    for net in differences[::-1][:arguments.top]:
        print(f"  {net:60} {first[net][0] * 1e3:9.3f} {second[net][0] * 1e3:9.3f} {(first[net][0] - second[net][0]) * 1e3:+8.3f}")


if __name__ == "__main__":
    main()
