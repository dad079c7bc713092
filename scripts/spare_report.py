#!/usr/bin/env python3
"""List the spare cells of a placed or routed rrob and check their wiring and reach.

    python3 scripts/spare_report.py --def DESIGN.def --settings flow/settings.tcl
        --sites spare_sites.rpt --report spares.rpt [--reach 25] [--used used_spares.txt]

The report lists every spare by cluster, kind and place. Spares that a metal-only change
took are named in --used: each of them must be wired, and every other spare must still
be tied and open. A spare flip-flop is a scan cell: its D is tied, SE comes from scan_en,
and SI and QN lie on a scan chain, so that a register later made from it is tested. Exit status 1 with a FAIL line where a check is missed or an input
can't be read.
"""

import argparse
import os
import re
import sys
from pathlib import Path

import numpy

SPARE = re.compile(r"^spare_([a-z]+\d+(?:_\d+)?)_([a-z][a-z0-9]*)_(\d+)$")
CLOCK_PATH = re.compile(r"^(BUF|HB|INV|CKINV)")
BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDFH")
LEFS = ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram7_64x256.lef")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SAMPLE_STEP = 0.25


def settings_of(path):
    text = Path(path).read_text()
    values = {}
    for found in re.finditer(r"^\s*set\s+(spare_\w+)\s+(\{.*?\}|\S+)", text, re.M | re.S):
        values[found.group(1)] = found.group(2).strip("{}").split()
    kinds = values.get("spare_kinds", [])
    if not kinds or len(kinds) % 3:
        raise ValueError(f"{path} has no readable spare_kinds")
    table = {kinds[index]: (kinds[index + 1], int(kinds[index + 2])) for index in range(0, len(kinds), 3)}
    for key in ("spare_tie_low", "spare_tie_high", "spare_clock_net"):
        if key not in values:
            raise ValueError(f"{path} has no {key}")
    return table, values["spare_tie_low"][0], values["spare_tie_high"][0], values["spare_clock_net"][0]


def lef_masters(paths):
    masters = {}
    name = pin = None
    for path in paths:
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "pins": {}}
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"][pin] = {"direction": "", "use": "SIGNAL"}
            elif name and pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin]["direction"] = words[1]
            elif name and pin and words[0] == "USE":
                masters[name]["pins"][pin]["use"] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return masters


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    units = None
    rows = []
    components = {}
    nets = {}
    section = None
    statement = []
    net = None
    connecting = False
    with open(path) as stream:
        for line in stream:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    units = float(stripped.split()[3])
                elif stripped.startswith("ROW "):
                    words = stripped.split()
                    x, y = float(words[3]) / units, float(words[4]) / units
                    rows.append((x, y, x + int(words[7]) * float(words[11]) / units))
                elif re.match(r"COMPONENTS\s+\d+", stripped):
                    section = "components"
                elif re.match(r"NETS\s+\d+", stripped):
                    section = "nets"
                continue
            if stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
                section = None
                continue
            if section == "components":
                statement.append(stripped)
                if stripped.endswith(";"):
                    text = " ".join(statement)
                    statement = []
                    found = re.match(r"-\s+(\S+)\s+(\S+)", text)
                    place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)", text)
                    components[plain(found.group(1))] = (found.group(2), float(place.group(1)) / units if place else None,
                                                         float(place.group(2)) / units if place else None)
            else:
                if stripped.startswith("- "):
                    net = plain(stripped.split()[1])
                    nets[net] = []
                    connecting = True
                if connecting and net is not None:
                    head = stripped.split("+")[0]
                    nets[net] += [(plain(inst), plain(pin)) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
                    if "+" in stripped or stripped.endswith(";"):
                        connecting = False
    if units is None or not rows or not components or not nets:
        raise ValueError("no units, rows, components or nets")
    return rows, components, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--sites", required=True, help="cluster sites written by the spares stage")
    parser.add_argument("--report", required=True)
    parser.add_argument("--reach", type=float, default=25.0, help="largest distance from a cell row to a cluster, um")
    parser.add_argument("--used", help="spares taken by a metal-only change, one name first on each line")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef"))
    arguments = parser.parse_args()

    try:
        kinds, tie_low, tie_high, clock = settings_of(arguments.settings)
        masters = lef_masters([Path(arguments.lef_dir) / name for name in LEFS])
        sites = {}
        for line in Path(arguments.sites).read_text().splitlines()[1:]:
            words = line.split()
            if words:
                sites[words[0]] = (float(words[1]), float(words[2]))
        if not sites:
            raise ValueError(f"no cluster in {arguments.sites}")
        rows, components, nets = read_def(arguments.def_file)
        used = set()
        if arguments.used:
            for line in Path(arguments.used).read_text().splitlines():
                if line.strip() and not line.startswith("#"):
                    used.add(line.split()[0])
            if not used:
                raise ValueError(f"{arguments.used} names no spare")
    except (OSError, ValueError, KeyError, IndexError, AttributeError) as error:
        print(f"FAIL check-spares: cannot read the inputs: {error}")
        return 1

    misses = []
    pin_net = {}
    for net, ends in nets.items():
        for end in ends:
            pin_net[end] = net

    def pin_names(master, direction):
        return [pin for pin, info in masters[master]["pins"].items()
                if info["direction"] == direction and info["use"] not in ("POWER", "GROUND")]

    def driver(net):
        for inst, pin in nets.get(net, []):
            if inst != "PIN" and inst in components and pin in pin_names(components[inst][0], "OUTPUT"):
                return inst, pin
        return None

    # the port behind a clock pin, through the tree's buffers and inverters
    def clock_source(net):
        for _ in range(64):
            ports = [pin for inst, pin in nets.get(net, []) if inst == "PIN"]
            if ports:
                return ports[0]
            source = driver(net)
            if source is None or not CLOCK_PATH.match(components[source[0]][0]):
                return None
            inputs = pin_names(components[source[0]][0], "INPUT")
            net = pin_net.get((source[0], inputs[0])) if len(inputs) == 1 else None
        return None

    # the port behind a net through buffers and inverters, with the count of inverters
    def buffered_source(net):
        inverted = 0
        for _ in range(256):
            ports = [pin for inst, pin in nets.get(net, []) if inst == "PIN"]
            if ports:
                return ports[0], None, inverted
            source = driver(net)
            if source is None or not BUFFER.match(components[source[0]][0]):
                return None, source, inverted
            inverted += components[source[0]][0].startswith(("INV", "CKINV"))
            inputs = pin_names(components[source[0]][0], "INPUT")
            net = pin_net.get((source[0], inputs[0])) if len(inputs) == 1 else None
        return None, None, inverted

    # the ends of a net through buffers and inverters
    def buffered_loads(net, seen=None):
        seen = seen if seen is not None else set()
        loads = []
        for inst, pin in nets.get(net, []):
            if inst == "PIN":
                loads.append((inst, pin))
                continue
            master = components.get(inst, ("",))[0]
            if pin in pin_names(master, "OUTPUT") if master in masters else False:
                continue
            if BUFFER.match(master) and inst not in seen:
                seen.add(inst)
                outputs = [pin_net.get((inst, name)) for name in pin_names(master, "OUTPUT")]
                for output in outputs:
                    loads += buffered_loads(output, seen) if output else []
            else:
                loads.append((inst, pin))
        return loads

    def on_chain_input(net):
        port, source, _ = buffered_source(net) if net else (None, None, 0)
        if port is not None:
            return port.startswith("scan_in[")
        return source is not None and SCAN_FLOP.match(components[source[0]][0]) is not None and source[1] == "QN"

    def on_chain_output(net):
        loads = buffered_loads(net) if net else []
        return bool(loads) and all((inst == "PIN" and pin.startswith("scan_out[")) or
                                   (inst != "PIN" and SCAN_FLOP.match(components[inst][0]) and pin == "SI")
                                   for inst, pin in loads)

    spares = {}
    for name, (master, x, y) in components.items():
        found = SPARE.match(name)
        if found:
            if master not in masters or x is None:
                misses.append(f"{name} ({master}) is not a placed kit cell")
                continue
            width, height = masters[master]["size"]
            spares[name] = (found.group(1), found.group(2), master, x + width / 2, y + height / 2)

    # clusters and kinds
    clusters = {}
    for name, (cluster, kind, master, x, y) in spares.items():
        clusters.setdefault(cluster, {}).setdefault(kind, []).append(name)
    for cluster in sites:
        held = clusters.get(cluster)
        if not held:
            misses.append(f"cluster {cluster} has no spares")
            continue
        for kind, (master, count) in kinds.items():
            names = held.get(kind, [])
            if len(names) != count:
                misses.append(f"cluster {cluster} holds {len(names)} {kind}, not {count}")
            wrong = [name for name in names if spares[name][2] != master]
            if wrong:
                misses.append(f"{wrong[0]} is {spares[wrong[0]][2]}, not {master}")
        if not held.get("tielo") or len(held.get("tiehi", [])) != 1:
            misses.append(f"cluster {cluster} has {len(held.get('tielo', []))} low and {len(held.get('tiehi', []))} high ties")
        for kind in held:
            if kind not in kinds and kind not in ("tielo", "tiehi"):
                misses.append(f"cluster {cluster} holds an unknown kind {kind}")
    for cluster in clusters:
        if cluster not in sites:
            misses.append(f"spares of cluster {cluster}, which is not among the sites")

    # wiring
    ties = {name for name, spare in spares.items() if spare[1] in ("tielo", "tiehi")}
    for name in sorted(used - set(spares)):
        misses.append(f"{name}, listed as used, is not a spare of this layout")
    for name in sorted(used & ties):
        misses.append(f"{name}, listed as used, is a tie")
    untied = []
    taken = {}
    for name in sorted(used & set(spares) - ties):
        master = spares[name][2]
        outputs = [pin_net.get((name, pin)) for pin in pin_names(master, "OUTPUT")]
        loads = [end for net in outputs if net for end in nets.get(net, []) if end[0] != name]
        inputs = [pin_net.get((name, pin)) for pin in pin_names(master, "INPUT")]
        tied = [net for net in inputs if net is None or (driver(net) or ("", ""))[0] in ties]
        if spares[name][1] == "sdfh":
            # clock, scan enable and chain are wired in every spare flip-flop
            data = pin_net.get((name, "D"))
            if data is None or (driver(data) or ("", ""))[0] in ties:
                misses.append(f"{name}, listed as used, is still tied or open")
        elif not loads or len(tied) == len(inputs):
            misses.append(f"{name}, listed as used, is still tied or open")
        taken[name] = (loads, len(inputs) - len(tied))
    for name, (cluster, kind, master, x, y) in sorted(spares.items()):
        if name in used:
            continue
        for pin in pin_names(master, "OUTPUT"):
            net = pin_net.get((name, pin))
            others = [end for end in nets.get(net, []) if end != (name, pin)]
            if kind == "sdfh":
                if not on_chain_output(net):
                    misses.append(f"output {name}/{pin} does not lead to the next cell of a scan chain: net {net}")
                continue
            if kind == "tielo":
                wrong = [end for end in others if end[0] not in spares or spares[end[0]][0] != cluster or end[0] in ties or end[0] in used]
                if not others or wrong:
                    misses.append(f"tie {name} drives {len(others)} pins, {len(wrong)} of them not spare inputs of cluster {cluster}")
            elif others:
                misses.append(f"output {name}/{pin} is not open: net {net} reaches {others[0][0]}/{others[0][1]}")
        if name in ties:
            continue
        for pin in pin_names(master, "INPUT"):
            net = pin_net.get((name, pin))
            if kind == "sdfh" and pin == "CLK":
                if net is None or clock_source(net) != clock:
                    misses.append(f"clock pin {name}/CLK is on net {net}, which does not come from the port {clock}")
                continue
            if kind == "sdfh" and pin == "SE":
                port, _, inverted = buffered_source(net) if net else (None, None, 0)
                if port != "scan_en" or inverted % 2:
                    misses.append(f"scan enable {name}/SE is on net {net}, which does not come from the port scan_en")
                continue
            if kind == "sdfh" and pin == "SI":
                if not on_chain_input(net):
                    misses.append(f"scan input {name}/SI is on net {net}, which is not on a scan chain")
                continue
            source = driver(net) if net else None
            if source is None or source[0] not in spares or spares[source[0]][1] != "tielo" or spares[source[0]][0] != cluster:
                untied.append(f"{name}/{pin} on net {net}, driven by {source[0] + '/' + source[1] if source else 'nothing'}")
    if untied:
        misses.append(f"{len(untied)} spare inputs not on a low tie of their cluster, such as {untied[0]}")

    # reach: every row of cells against the nearest cluster centre
    centres = {}
    for cluster, held in clusters.items():
        places = [(spares[name][3], spares[name][4]) for names in held.values() for name in names]
        centres[cluster] = (sum(place[0] for place in places) / len(places), sum(place[1] for place in places) / len(places))
    row_height = masters[tie_low]["size"][1]
    worst = (0.0, None, None)
    if centres:
        points = numpy.array(list(centres.values()))
        names = list(centres)
        for x0, y, x1 in rows:
            xs = numpy.append(numpy.arange(x0, x1, SAMPLE_STEP), x1)
            y_mid = y + row_height / 2
            distances = numpy.sqrt((xs[:, None] - points[None, :, 0]) ** 2 + (y_mid - points[None, :, 1]) ** 2)
            nearest = distances.min(axis=1)
            index = int(nearest.argmax())
            if nearest[index] > worst[0]:
                worst = (float(nearest[index]), (float(xs[index]), y_mid), names[int(distances[index].argmin())])
    if worst[1] is None:
        misses.append("no cluster to measure the reach from")
    elif worst[0] > arguments.reach:
        misses.append(f"the cell row at ({worst[1][0]:.1f}, {worst[1][1]:.1f}) um is {worst[0]:.1f} um from the nearest cluster ({worst[2]}), over {arguments.reach:g}")

    # figures
    cells = [name for name, value in components.items()
             if value[0] in masters and not PHYSICAL.match(value[0]) and not value[0].startswith("fakeram")]
    row_area = sum((x1 - x0) * row_height for x0, y, x1 in rows)
    area = sum(masters[spare[2]]["size"][0] * masters[spare[2]]["size"][1] for spare in spares.values())
    all_kinds = list(kinds) + ["tielo", "tiehi"]
    with open(arguments.report, "w") as stream:
        stream.write(f"Spare cells of {arguments.def_file}, written by scripts/spare_report.py\n\n")
        stream.write(f"{'cluster':<8} {'x (um)':>8} {'y (um)':>8} {'cells':>6} {'area (um2)':>11}\n")
        for cluster in sorted(clusters, key=lambda name: (name[0], int(name[1:]))):
            names = [name for held in clusters[cluster].values() for name in held]
            cluster_area = sum(masters[spares[name][2]]["size"][0] * masters[spares[name][2]]["size"][1] for name in names)
            stream.write(f"{cluster:<8} {centres[cluster][0]:8.2f} {centres[cluster][1]:8.2f} {len(names):6d} {cluster_area:11.3f}\n")
        stream.write(f"{'total':<8} {'':8} {'':8} {len(spares):6d} {area:11.3f}\n\n")
        stream.write(f"{'kind':<8} {'cell':<24} {'cells':>6}\n")
        for kind in all_kinds:
            names = [name for name, spare in spares.items() if spare[1] == kind]
            masters_seen = sorted({spares[name][2] for name in names})
            stream.write(f"{kind:<8} {','.join(masters_seen) or '-':<24} {len(names):6d}\n")
        stream.write(f"\nspares {len(spares)} of {len(cells)} standard cells ({100 * len(spares) / max(len(cells), 1):.2f}%), "
                     f"{area:.1f} um2 ({100 * area / row_area:.2f}% of the {row_area:.0f} um2 of cell rows)\n")
        if worst[1] is not None:
            stream.write(f"farthest cell row point ({worst[1][0]:.2f}, {worst[1][1]:.2f}) um, {worst[0]:.2f} um from cluster {worst[2]}\n")
        stream.write(f"\n{'spare':<24} {'kind':<6} {'cell':<22} {'x (um)':>8} {'y (um)':>8}\n")
        for name in sorted(spares, key=lambda name: (spares[name][0][0], int(spares[name][0][1:]), all_kinds.index(spares[name][1]) if spares[name][1] in all_kinds else 99, int(name.rsplit("_", 1)[1]))):
            cluster, kind, master, x, y = spares[name]
            stream.write(f"{name:<24} {kind:<6} {master:<22} {x:8.2f} {y:8.2f}\n")
        if used:
            stream.write(f"\n{'used spare':<24} {'loads':>6} {'inputs wired':>13}\n")
            for name, (loads, wired) in sorted(taken.items()):
                stream.write(f"{name:<24} {len(loads):6d} {wired:13d}\n")
        for text in misses:
            stream.write(f"MISS {text}\n")

    print(f"clusters {len(clusters)} of {len(sites)}, spares {len(spares)} ({100 * len(spares) / max(len(cells), 1):.2f}% of "
          f"{len(cells)} standard cells), area {area:.1f} um2")
    if worst[1] is not None:
        print(f"farthest cell row point {worst[0]:.2f} um from a cluster, at ({worst[1][0]:.1f}, {worst[1][1]:.1f}) um")
    for text in misses:
        print(f"MISS {text}")
    if misses:
        print(f"FAIL check-spares: {misses[0]}" + (f" and {len(misses) - 1} more" if len(misses) > 1 else ""))
        return 1
    print(f"PASS check-spares: {len(spares)} spares in {len(clusters)} clusters, "
          + (f"{len(used)} used as listed, the rest " if used else "")
          + "inputs tied, outputs open, flip-flops on the scan chains, "
          f"every cell row within {worst[0]:.1f} um of a cluster")
    return 0


if __name__ == "__main__":
    sys.exit(main())
