#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
from collections import defaultdict

# clock tree cells of ASAP7: master name, input pin, output pin
TREE_CELLS = [
    (re.compile(r"^(BUF|HB)\w*_ASAP7_75t_"), "A", "Y"),
    (re.compile(r"^INV\w*_ASAP7_75t_"), "A", "Y"),
    (re.compile(r"^ICG\w*_ASAP7_75t_"), "CLK", "GCLK"),
]
FIXED_VIA = re.compile(r"^VIA(\d)(\d)$")


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def sections(text):
    found = {}
    for match in re.finditer(r"^\s*(COMPONENTS|PINS|NETS|VIAS)\s+\d+\s*;(.*?)^\s*END\s+\1\b", text, re.S | re.M):
        found[match.group(1)] = match.group(2)
    return found


def statements(body):
    # a statement starts with '-' and ends with ';' outside parentheses
    for item in re.split(r";\s*(?=-|\Z)", body):
        item = item.strip()
        if item.startswith("-"):
            yield item[1:].strip()


def lef_vias(paths):
    layers = {}
    for path in paths:
        with open_text(path) as stream:
            name = None
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "VIA":
                    name = words[1]
                    layers[name] = []
                elif name and len(words) >= 2 and words[0] == "LAYER":
                    layers[name].append(words[1].rstrip(";"))
                elif name and words[:2] == ["END", name]:
                    name = None
    return layers


def def_vias(body):
    layers = {}
    for item in statements(body):
        name = item.split()[0]
        match = re.search(r"\+\s*LAYERS\s+(\S+)\s+\S+\s+(\S+)", item)
        if match:
            layers[name] = [match.group(1), match.group(2)]
        else:
            layers[name] = re.findall(r"\+\s*RECT\s+(\S+)", item)
    return layers


def other_layer(via, layer, via_layers):
    candidates = via_layers.get(via)
    if candidates is None:
        match = FIXED_VIA.match(via)
        if not match:
            raise ValueError(f"layers of via {via} are unknown: give the technology LEF")
        candidates = [f"M{match.group(1)}", f"M{match.group(2)}"]
    metals = [name for name in candidates if name != layer and re.match(r"^M\d+$", name)]
    if not metals:
        raise ValueError(f"via {via} has no layer beside {layer}")
    return metals[0]


# length per layer of a net's regular wiring, in database units
def wire_lengths(routing, via_layers):
    lengths = defaultdict(float)
    tokens = re.findall(r"\(|\)|[^\s()]+", routing)
    routed = False
    layer = None
    point = None
    position = 0
    while position < len(tokens):
        token = tokens[position]
        position += 1
        if token == "+":
            routed = position < len(tokens) and tokens[position] in ("ROUTED", "FIXED", "COVER", "NOSHIELD")
            continue
        if not routed:
            continue
        if token in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
            layer = tokens[position]
            position += 1
            point = None
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            position += 1
        elif token in ("RECT", "VIRTUAL"):
            position = tokens.index(")", position) + 1
            if token == "VIRTUAL":
                point = None
        elif token == "(":
            end = tokens.index(")", position)
            values = tokens[position:end]
            position = end + 1
            x = point[0] if values[0] == "*" else float(values[0])
            y = point[1] if values[1] == "*" else float(values[1])
            if point is not None:
                lengths[layer] += abs(x - point[0]) + abs(y - point[1])
            point = (x, y)
        elif token != "TAPER" and position < len(tokens) and tokens[position] == "(":
            # a via with points after it: they lie on its other layer
            layer = other_layer(token, layer, via_layers)
    return lengths


def main():
    parser = argparse.ArgumentParser(
        description="Share of the clock wire above the leaf level on each routing layer of a routed DEF.")
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("--clock", action="append", required=True, help="clock port, repeatable")
    parser.add_argument("--layers", nargs="+", required=True, help="trunk layers, such as M5 M6 M7")
    parser.add_argument("--min-share", type=float, required=True, help="percent of trunk wire on those layers")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF, for the layers of its vias")
    arguments = parser.parse_args()

    try:
        with open_text(arguments.def_file) as stream:
            text = stream.read()
        units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
        found = sections(text)
        if not units or "COMPONENTS" not in found or "NETS" not in found:
            raise ValueError("no UNITS, COMPONENTS or NETS")
        scale = float(units.group(1))
        via_layers = lef_vias(arguments.lef)
        via_layers.update(def_vias(found.get("VIAS", "")))

        masters = {}
        for item in statements(found["COMPONENTS"]):
            words = item.split()
            masters[words[0]] = words[1]

        connections = {}
        routings = {}
        for item in statements(found["NETS"]):
            name = item.split()[0]
            head, _, rest = item[len(name):].partition("+")
            connections[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            routings[name] = "+" + rest
    except (OSError, ValueError) as error:
        print(f"FAIL check-trunk: cannot read {arguments.def_file}: {error}")
        return 1

    # clock network from the ports through buffers, inverters and clock gates
    driven_by = {}
    for net, pins in connections.items():
        for instance, pin in pins:
            driven_by[(instance, pin)] = net
    children = defaultdict(list)
    sinks = defaultdict(int)
    roots = [net for net, pins in connections.items()
             if any(instance == "PIN" and pin in arguments.clock for instance, pin in pins)]
    if len(roots) != len(arguments.clock):
        print(f"FAIL check-trunk: found {len(roots)} nets for the clock ports {' '.join(arguments.clock)}")
        return 1
    network = []
    queue = list(roots)
    while queue:
        net = queue.pop()
        if net in network:
            continue
        network.append(net)
        for instance, pin in connections[net]:
            if instance == "PIN":
                continue
            master = masters.get(instance, "")
            tree = [output for pattern, input_pin, output in TREE_CELLS if pattern.match(master) and pin == input_pin]
            output_net = driven_by.get((instance, tree[0])) if tree else None
            if output_net:
                children[net].append(output_net)
                queue.append(output_net)
            elif not tree:
                sinks[net] += 1

    # A net is live when a flip-flop or macro lies behind it. Buffers that drive nothing
    # live (the tree builder's dummy loads) do not make their input net a trunk net.
    live = {}

    def is_live(net, path=()):
        if net not in live:
            live[net] = sinks[net] > 0 or any(is_live(child, path + (net,)) for child in children[net] if child not in path)
        return live[net]

    trunk = defaultdict(float)
    leaf = defaultdict(float)
    trunk_nets = 0
    leaf_nets = 0
    try:
        for net in network:
            lengths = wire_lengths(routings[net], via_layers)
            if any(is_live(child) for child in children[net]):
                trunk_nets += 1
                target = trunk
            else:
                leaf_nets += 1
                target = leaf
            for layer, length in lengths.items():
                target[layer] += length / scale
    except ValueError as error:
        print(f"FAIL check-trunk: cannot read the routing: {error}")
        return 1

    trunk_total = sum(trunk.values())
    leaf_total = sum(leaf.values())
    print(f"clock nets: {trunk_nets} above the leaf level, {leaf_nets} at the leaf level")
    print(f"{'layer':6} {'trunk um':>10} {'share':>7} {'leaf um':>10} {'share':>7}")
    for layer in sorted(set(trunk) | set(leaf), key=lambda name: (len(name), name)):
        trunk_share = 100.0 * trunk[layer] / trunk_total if trunk_total else 0.0
        leaf_share = 100.0 * leaf[layer] / leaf_total if leaf_total else 0.0
        print(f"{layer:6} {trunk[layer]:10.1f} {trunk_share:6.1f}% {leaf[layer]:10.1f} {leaf_share:6.1f}%")
    print(f"{'total':6} {trunk_total:10.1f} {'':7} {leaf_total:10.1f}")

    if trunk_total == 0:
        print(f"FAIL check-trunk: no routed clock wire above the leaf level in {arguments.def_file}")
        return 1
    share = 100.0 * sum(trunk[layer] for layer in arguments.layers) / trunk_total
    span = f"{arguments.layers[0]} to {arguments.layers[-1]}"
    verdict = "PASS" if share >= arguments.min_share else "FAIL"
    print(f"{verdict} check-trunk: {share:.1f}% of {trunk_total:.1f} um of clock trunk wire on {span}, "
          f"target {arguments.min_share:g}% or more")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
