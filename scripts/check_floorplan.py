#!/usr/bin/env python3
"""Hold the placed rrob and the flow's settings to the floorplan and scan targets.

    python3 scripts/check_floorplan.py --def PLACED.def --settings flow/settings.tcl --outline tall
        --netlist SYNTH.v --synchronizers LIST --chains REPORT

Exit status 1 lists every target that is missed; a file that can't be read is a miss too.
"""

import argparse
import os
import re
import sys
from pathlib import Path

ASPECT = 1.5
PIN_PITCH_MIN = 0.48
ASPECT_TOLERANCE = 0.01
START_UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.02
CHAINS = 16
MAIN_CLOCK = "clk"
REGISTER_CLOCK = "reg_clk"
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
CLOCK_TRUNK_LAYERS = ["M5", "M6", "M7"]
SUPPLY_LAYERS = {"M1", "M2", "M8", "M9"}
M8_WIDTH_MAX = 0.36
EAST_STRIP_MIN = 14.0
NORTH_STRIP_MIN = 14.0
PIN_SIDES = {
    "tall": [
        ("west", ["axi_"]),
        ("east", ["cmd_", "ret_"]),
        ("north", ["reg_", "scan_", "clk", "rst_n"]),
    ],
    "wide": [
        ("south", ["axi_"]),
        ("north", ["cmd_", "ret_"]),
        ("west", ["reg_", "scan_", "clk", "rst_n"]),
    ],
}
SCAN_TWIN = re.compile(r"^SDFH")
PLAIN_FLOP = re.compile(r"^DFF")
SPARE = re.compile(r"^spare_")
CLOCK_PATH_INPUT = {"ICG": "CLK", "BUF": "A", "INV": "A", "CKINV": "A", "HB": "A"}

misses = []


def miss(text):
    misses.append(text)


def settings_of(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        found = re.match(r"^\s*set\s+(\w+)\s+(.*?)\s*$", line)
        if found:
            value = found.group(2)
            if value.startswith("{") and value.endswith("}"):
                value = value[1:-1]
            values[found.group(1)] = value
    return values


def lef_masters(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "CLASS" and not masters[name]["class"]:
                masters[name]["class"] = words[1]
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "RECT":
                box = masters[name]["pins"].setdefault(pin, [float(words[1]), float(words[2]), float(words[3]), float(words[4])])
                box[0] = min(box[0], float(words[1]))
                box[2] = max(box[2], float(words[3]))
            elif name and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


def statements(text):
    return [part.strip() for part in text.split(";") if part.strip()]


def section(text, name):
    found = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}\b", text, re.S | re.M)
    if not found:
        raise ValueError(f"the DEF has no {name} section")
    return found.group(1)


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
    tracks = {}
    for found in re.finditer(r"^\s*TRACKS\s+([XY])\s+(\S+)\s+DO\s+\d+\s+STEP\s+(\S+)\s+LAYER\s+(\S+)", text, re.M):
        tracks.setdefault((found.group(4), found.group(1)), (float(found.group(2)) / units, float(found.group(3)) / units))
    rows = []
    for found in re.finditer(r"^\s*ROW\s+\S+\s+\S+\s+(\S+)\s+(\S+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\S+)", text, re.M):
        x, y = float(found.group(1)) / units, float(found.group(2)) / units
        rows.append((x, y, x + int(found.group(4)) * float(found.group(5)) / units, found.group(3)))

    components = {}
    for item in statements(section(text, "COMPONENTS")):
        found = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", item, re.S)
        if found:
            components[plain(found.group(1))] = (found.group(2), float(found.group(3)) / units, float(found.group(4)) / units, found.group(5))
        else:
            name = re.match(r"-\s+(\S+)\s+(\S+)", item)
            components[plain(name.group(1))] = (name.group(2), None, None, None)

    pins = {}
    for item in statements(section(text, "PINS")):
        name = re.match(r"-\s+(\S+)", item)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", item)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(\S+)\s+(\S+)\s*\)", item)
        pins[plain(name.group(1))] = (layer.group(1) if layer else None,
                                     (float(place.group(1)) / units, float(place.group(2)) / units) if place else None)

    nets = {}
    for item in statements(section(text, "NETS")):
        name = re.match(r"-\s+(\S+)", item)
        if not name:
            continue
        ends = [(plain(a), plain(b)) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item.split("+")[0])]
        nets[plain(name.group(1))] = ends

    supply = []
    for item in statements(section(text, "SPECIALNETS")):
        name = re.match(r"-\s+(\S+)", item).group(1)
        for found in re.finditer(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+(\S+)\s+\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)\s+\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", item):
            layer, width, shape = found.group(1), float(found.group(2)) / units, found.group(3)
            x0, y0 = float(found.group(4)) / units, float(found.group(5)) / units
            x1 = x0 if found.group(6) == "*" else float(found.group(6)) / units
            y1 = y0 if found.group(7) == "*" else float(found.group(7)) / units
            supply.append((name, layer, shape, width, x0, y0, x1, y1))
    return die, rows, components, pins, nets, supply, tracks


def layer_span(text):
    low, high = text.split("-")
    return SIGNAL_LAYERS.index(low) if low in SIGNAL_LAYERS else -1, SIGNAL_LAYERS.index(high) if high in SIGNAL_LAYERS else -1


def check_settings(settings):
    for key in ("signal_layers", "clock_layers", "m8_width", "macro_halo", "scan_chains_main", "core_margin"):
        if key not in settings:
            miss(f"settings: no {key}")
            return
    low, high = layer_span(settings["signal_layers"])
    if low < 0 or high < 0 or low > high:
        miss(f"settings: signal layers {settings['signal_layers']} leave M1 to M7")
    low, high = layer_span(settings["clock_layers"])
    if SIGNAL_LAYERS[low] not in CLOCK_TRUNK_LAYERS or SIGNAL_LAYERS[high] not in CLOCK_TRUNK_LAYERS or low > high:
        miss(f"settings: clock trunk layers {settings['clock_layers']} leave M5 to M7")
    if float(settings["m8_width"]) > M8_WIDTH_MAX:
        miss(f"settings: M8 straps {settings['m8_width']} um wide, over {M8_WIDTH_MAX}")
    if int(settings["scan_chains_main"]) + 1 != CHAINS:
        miss(f"settings: {settings['scan_chains_main']} chains on {MAIN_CLOCK} and one on {REGISTER_CLOCK}, not {CHAINS}")
    if settings.get("scan_clock_main") != MAIN_CLOCK or settings.get("scan_clock_reg") != REGISTER_CLOCK:
        miss("settings: scan clocks are not clk and reg_clk")


def area_of(master, masters):
    width, height = masters[master]["size"]
    return width * height


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--synchronizers", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--outline", choices=sorted(PIN_SIDES), required=True)
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef"))
    arguments = parser.parse_args()

    settings = settings_of(arguments.settings)
    check_settings(settings)
    lef_dir = Path(arguments.lef_dir)
    masters = lef_masters([lef_dir / name for name in
                           ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
                            "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram7_64x256.lef")])
    die, rows, components, pins, nets, supply, tracks = read_def(arguments.def_file)
    width, height = die[2] - die[0], die[3] - die[1]
    margin = float(settings["core_margin"])
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # outline: the tall one 1.5 times as tall as wide, the wide one 1.5 times as wide as tall
    tall = arguments.outline == "tall"
    aspect = height / width if tall else width / height
    print(f"die {width:.3f} x {height:.3f} um, {'height over width' if tall else 'width over height'} {aspect:.4f}")
    if abs(aspect - ASPECT) > ASPECT_TOLERANCE * ASPECT:
        miss(f"die aspect {aspect:.4f}, not {ASPECT}")
    for row in rows:
        if row[0] < core[0] - 1e-6 or row[2] > core[2] + 1e-6 or row[1] < core[1] - 1e-6 or row[1] > core[3]:
            miss(f"a row at ({row[0]:.3f}, {row[1]:.3f}) leaves the core")
            break

    # utilization
    macros = {name: value for name, value in components.items() if masters.get(value[0], {}).get("class") == "BLOCK"}
    macro_area = sum(area_of(value[0], masters) for value in macros.values())
    twins = dict(zip(settings["scan_twin"].split()[0::2], settings["scan_twin"].split()[1::2]))
    start_area = macro_area
    netlist = Path(arguments.netlist).read_text()
    for master in re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", netlist, re.M):
        base, flavour = master.split("_ASAP7_75t_")
        if base in twins:
            master = f"{twins[base]}_ASAP7_75t_{flavour}"
        start_area += area_of(master, masters)
    placed_area = sum(area_of(value[0], masters) for value in components.values() if value[0] in masters)
    start = start_area / core_area
    print(f"utilization at the start {100 * start:.1f}%, placed {100 * placed_area / core_area:.1f}%")
    if abs(start - START_UTILIZATION) > UTILIZATION_TOLERANCE:
        miss(f"starting utilization {100 * start:.1f}%, not {100 * START_UTILIZATION:.0f}%")

    # macros: orientation, pins toward the channel, keep-outs
    centre = (die[0] + die[2]) / 2
    east_edge = max((value[1] + masters[value[0]]["size"][0] for value in macros.values()), default=0)
    north_edge = max((value[2] + masters[value[0]]["size"][1] for value in macros.values()), default=0)
    if tall and core[2] - east_edge < EAST_STRIP_MIN:
        miss(f"east strip {core[2] - east_edge:.2f} um, under {EAST_STRIP_MIN}")
    if not tall and core[3] - north_edge < NORTH_STRIP_MIN:
        miss(f"north strip {core[3] - north_edge:.2f} um, under {NORTH_STRIP_MIN}")
    halo = float(settings["macro_halo"])

    def pins_face_west(master, orient):
        size_x = masters[master]["size"][0]
        pin_x = [box[0] for pin, box in masters[master]["pins"].items() if pin not in ("VDD", "VSS")]
        return (max(pin_x) < size_x / 2) != (orient in ("FN", "S"))

    boxes = []
    for name, (master, x, y, orient) in sorted(macros.items()):
        size_x, size_y = masters[master]["size"]
        if tall:
            west = x + size_x / 2 < centre
            wanted = "FN" if west else "N"
            if orient != wanted:
                miss(f"macro {name} is {orient}, the {'west' if west else 'east'} column wants {wanted}")
            if pins_face_west(master, orient) == west:
                miss(f"macro {name} has its pins away from the channel")
        else:
            # the nearest macro on the pin side, level with this one, must face it across a channel
            if orient not in ("N", "FN"):
                miss(f"macro {name} is {orient}, not N or FN")
            facing_west = pins_face_west(master, orient)
            across = [(other, value) for other, value in macros.items() if other != name
                      and abs(value[2] - y) < size_y / 2 and ((value[1] < x) if facing_west else (value[1] > x))]
            if not across:
                miss(f"macro {name} has its pins toward no channel")
            else:
                other, value = min(across, key=lambda item: abs(item[1][1] - x))
                if pins_face_west(value[0], value[3]) == facing_west:
                    miss(f"macro {name} faces macro {other}, whose pins face away from it")
        boxes.append((name, x - halo, y - halo, x + size_x + halo, y + size_y + halo))
        start, step = tracks.get(("M4", "Y"), (None, None))
        if start is None:
            miss("the DEF has no M4 tracks")
        elif orient in ("N", "FN"):
            off = [pin for pin, box in masters[master]["pins"].items()
                   if pin not in ("VDD", "VSS") and abs((y + (box[1] + box[3]) / 2 - start) / step - round((y + (box[1] + box[3]) / 2 - start) / step)) > 0.01]
            if off:
                miss(f"macro {name} has {len(off)} pins off the M4 tracks, such as {off[0]}")
    intruders = 0
    for name, (master, x, y, orient) in components.items():
        if name in macros or x is None or master not in masters:
            continue
        cell_x, cell_y = masters[master]["size"]
        for box in boxes:
            if x < box[3] - 1e-6 and x + cell_x > box[1] + 1e-6 and y < box[4] - 1e-6 and y + cell_y > box[2] + 1e-6:
                intruders += 1
                break
    if len(macros) != 8:
        miss(f"{len(macros)} macros, not 8")
    if intruders:
        miss(f"{intruders} cells inside the macro keep-outs")
    strip = f"east strip {core[2] - east_edge:.2f} um" if tall else f"north strip {core[3] - north_edge:.2f} um"
    print(f"macros {len(macros)}, {strip}, cells in keep-outs {intruders}")

    # pin sides, spacing along each edge, supply pins on M9
    wrong = []
    along = {}
    for name, (layer, place) in pins.items():
        if name in ("VDD", "VSS"):
            continue
        if place is None:
            wrong.append(f"{name} unplaced")
            continue
        distances = {"west": place[0] - die[0], "east": die[2] - place[0], "south": place[1] - die[1], "north": die[3] - place[1]}
        side = min(distances, key=distances.get)
        wanted = next((edge for edge, starts in PIN_SIDES[arguments.outline] if any(name.startswith(start) for start in starts)), None)
        if side != wanted:
            wrong.append(f"{name} on the {side} edge")
        if layer not in SIGNAL_LAYERS:
            wrong.append(f"{name} on {layer}")
        along.setdefault(side, []).append((place[1] if side in ("west", "east") else place[0], name))
    if wrong:
        miss(f"{len(wrong)} pins misplaced: {', '.join(wrong[:8])}")
    for side, places in sorted(along.items()):
        places.sort()
        close = [(first, second) for first, second in zip(places, places[1:]) if second[0] - first[0] < PIN_PITCH_MIN - 1e-6]
        print(f"{side} edge: {len(places)} pins, closest {min((b[0] - a[0] for a, b in zip(places, places[1:])), default=0):.3f} um apart")
        if close:
            miss(f"{len(close)} pairs of pins on the {side} edge under {PIN_PITCH_MIN} um apart, such as {close[0][0][1]} and {close[0][1][1]}")
    supply_pins = [name for name in ("VDD", "VSS") if name in pins]
    for name in supply_pins:
        if pins[name][0] not in (None, "M9"):
            miss(f"supply pin {name} on {pins[name][0]}, not M9")
    if len(supply_pins) != 2:
        miss(f"supply pins {supply_pins}, not VDD and VSS")

    # power grid layers, and M8 straps on rails of their own net
    rails = {}
    for name, layer, shape, wide, x0, y0, x1, y1 in supply:
        if shape == "STRIPE" and layer not in SUPPLY_LAYERS:
            miss(f"{name} strap on {layer}")
        if shape == "FOLLOWPIN" and layer == "M2":
            rails.setdefault(round(y0, 4), set()).add(name)
    straps = [item for item in supply if item[2] == "STRIPE" and item[1] == "M8"]
    off_rail = 0
    for name, layer, shape, wide, x0, y0, x1, y1 in straps:
        if wide > M8_WIDTH_MAX + 1e-6:
            miss(f"{name} M8 strap {wide:.3f} um wide")
        if name not in rails.get(round(y0, 4), set()):
            off_rail += 1
        for rail_y, owners in rails.items():
            if name not in owners and abs(rail_y - y0) < wide / 2 + 0.018:
                miss(f"{name} M8 strap at y {y0:.3f} covers a rail of another net")
                break
    if not straps or off_rail:
        miss(f"{off_rail} of {len(straps)} M8 straps are not centred on a rail of their own net")
    if not any(item[1] == "M9" and item[2] == "STRIPE" for item in supply):
        miss("no M9 straps")

    # scan chains
    pin_net = {}
    loads = {}
    drivers = {}
    for net, ends in nets.items():
        for inst, pin in ends:
            pin_net[(inst, pin)] = net
            if inst != "PIN" and pin in ("Y", "QN", "Q", "GCLK"):
                drivers[net] = (inst, pin)
            else:
                loads.setdefault(net, []).append((inst, pin))

    def passes(master):
        return next((pin for prefix, pin in CLOCK_PATH_INPUT.items() if master.startswith(prefix)), None)

    # the port that drives a net through buffers, inverters and clock gates, and
    # whether it arrives inverted
    def source_port(net):
        inverted = False
        for _ in range(64):
            if net is None:
                return None, inverted
            if net not in drivers:
                ports = [pin for inst, pin in loads.get(net, []) if inst == "PIN"]
                return (ports[0] if ports else None), inverted
            inst, pin = drivers[net]
            master = components[inst][0]
            inverted ^= master.startswith("INV") or master.startswith("CKINV")
            net = pin_net.get((inst, passes(master) or ""))
        return None, inverted

    # Repair may put buffers, delay cells or inverter pairs between a cell and the next one
    # in its chain, as many as it needs, so the walk follows them until it meets a net twice.
    def chain_loads(net, inverted=False, seen=None):
        seen = set() if seen is None else seen
        if net is None or net in seen:
            return []
        seen.add(net)
        found = []
        for inst, pin in loads.get(net, []):
            if inst == "PIN" or pin == "SI":
                if not inverted:
                    found.append((inst, pin))
                continue
            master = components[inst][0]
            if pin == "A" and master.startswith(("BUF", "HB", "INV", "CKINV")):
                found += chain_loads(pin_net.get((inst, "Y")), inverted ^ master.startswith(("INV", "CKINV")), seen)
        return found

    synchronizers = set(Path(arguments.synchronizers).read_text().split())
    # Spare flip-flops are scan cells in the chains like the others, so that a register
    # that a metal-only fix makes from one is tested.
    spares = {name for name in components if SPARE.match(name)}
    flops = {name for name, value in components.items() if SCAN_TWIN.match(value[0])}
    plain_flops = {name for name, value in components.items() if PLAIN_FLOP.match(value[0])}
    if plain_flops - synchronizers:
        miss(f"{len(plain_flops - synchronizers)} flip-flops without scan, such as {sorted(plain_flops - synchronizers)[0]}")
    unenabled = [name for name in flops if source_port(pin_net.get((name, "SE"))) != ("scan_en", False)]
    if unenabled:
        miss(f"{len(unenabled)} scan flip-flops without scan_en, such as {unenabled[0]}")

    reported = {}
    for line in Path(arguments.chains).read_text().splitlines()[1:]:
        words = line.split()
        if len(words) >= 3:
            reported[int(words[0])] = int(words[2])
    in_chains = set()
    lengths = []
    for index in range(CHAINS):
        net = pin_net.get(("PIN", f"scan_in[{index}]"))
        length = 0
        clocks = set()
        ended = False
        while net is not None and length <= len(flops):
            following = chain_loads(net)
            cells = [inst for inst, pin in following if pin == "SI"]
            if ("PIN", f"scan_out[{index}]") in following:
                ended = not cells
                break
            if len(cells) != 1 or cells[0] in in_chains:
                break
            in_chains.add(cells[0])
            length += 1
            clock, inverted = source_port(pin_net.get((cells[0], "CLK")))
            clocks.add(clock if not inverted else f"inverted {clock}")
            net = pin_net.get((cells[0], "QN"))
        wanted = REGISTER_CLOCK if index == CHAINS - 1 else MAIN_CLOCK
        lengths.append(length)
        if not ended:
            miss(f"chain {index} does not run from scan_in[{index}] to scan_out[{index}]")
        elif clocks != {wanted}:
            miss(f"chain {index} is clocked by {sorted(str(clock) for clock in clocks)}, not {wanted}")
        if reported.get(index) != length:
            miss(f"chain {index} has {length} cells, the flow reported {reported.get(index)}")
    if flops - in_chains:
        miss(f"{len(flops - in_chains)} scan flip-flops in no chain")
    spare_flops = spares & flops
    if spare_flops - in_chains:
        miss(f"{len(spare_flops - in_chains)} spare flip-flops in no chain, such as {sorted(spare_flops - in_chains)[0]}")
    print(f"chains {len(lengths)}, lengths {min(lengths)} to {max(lengths)}, {len(in_chains)} of {len(flops)} scan flip-flops, "
          f"{len(spare_flops & in_chains)} of them spares")

    for text in misses:
        print(f"MISS {text}")
    print(f"{'FAIL' if misses else 'PASS'}: {len(misses)} targets missed")
    return 1 if misses else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, IndexError, AttributeError) as error:
        print(f"FAIL: can't check: {error}")
        sys.exit(1)
