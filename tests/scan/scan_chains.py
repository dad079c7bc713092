#!/usr/bin/env python3

import argparse
import re
import sys

SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_")
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^\s()]+)?\s*\)")
INSTANCE = re.compile(r"^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", re.S)
ASSIGN = re.compile(r"^assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]']+)$")
REPORT_ROW = re.compile(r"^(\d+)\s+(\S+)\s+(\d+)\s")


class Netlist:
    def __init__(self, text):
        self.text = text
        self.cells = {}
        self.pins = {}
        self.spans = {}
        self.loads = {}
        self.aliases = {}
        self.ports = 0
        start = 0
        for match in re.finditer(";", text):
            self._statement(text[start:match.start()], start)
            start = match.end()

    def _statement(self, raw, offset):
        statement = re.sub(r"//[^\n]*", "", raw).strip()
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        keyword = statement.split(None, 1)[0] if statement else ""
        if keyword in ("", "module", "wire", "input", "output", "inout"):
            if keyword == "input" and re.search(r"\bscan_in\b", statement):
                width = re.search(r"\[(\d+):(\d+)\]", statement)
                self.ports = abs(int(width.group(1)) - int(width.group(2))) + 1 if width else 1
            return
        if keyword == "assign":
            match = ASSIGN.match(" ".join(statement.split()))
            if not match:
                raise ValueError(f"unread assignment: {statement[:80]}")
            self.aliases[match.group(1).strip()] = match.group(2).strip()
            return
        match = INSTANCE.match(statement)
        if not match:
            raise ValueError(f"unread statement: {statement[:80]}")
        cell, name, body = match.groups()
        name = name.strip()
        pins = {pin: (net or "").strip() for pin, net in PIN.findall(body)}
        self.cells[name] = cell
        self.pins[name] = pins
        self.spans[name] = (offset, offset + len(raw))
        for pin, net in pins.items():
            if pin not in ("Y", "QN", "Q", "GCLK") and net:
                self.loads.setdefault(net, []).append((name, pin))

    # scan inputs and the chain's end reached from a net through buffers and inverters
    def next_stage(self, net, end_net):
        found = []
        ended = None
        queue = [(net, 0)]
        seen = set()
        while queue:
            current, inversions = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            if current == end_net:
                ended = inversions
            for name, pin in self.loads.get(current, []):
                cell = self.cells[name]
                if SCAN_FLOP.match(cell) and pin == "SI":
                    found.append((name, inversions))
                elif pin == "A" and BUFFER.match(cell):
                    queue.append((self.pins[name].get("Y", ""), inversions))
                elif pin == "A" and INVERTER.match(cell):
                    queue.append((self.pins[name].get("Y", ""), inversions + 1))
        return found, ended

    def trace(self, chain):
        end_net = self.aliases.get(f"scan_out[{chain}]", f"scan_out[{chain}]")
        net = f"scan_in[{chain}]"
        flops = []
        inverters = 0
        visited = set()
        while True:
            found, ended = self.next_stage(net, end_net)
            if len(found) > 1:
                names = ", ".join(name for name, _ in found[:3])
                return flops, inverters, f"forks to {len(found)} scan inputs ({names})"
            if found:
                name, inversions = found[0]
                if name in visited:
                    return flops, inverters, f"loops back to {name}"
                visited.add(name)
                flops.append(name)
                inverters += inversions
                net = self.pins[name].get("QN", "")
                continue
            if ended is not None:
                return flops, inverters + ended, None
            return flops, inverters, f"stops after {len(flops)} flip-flops at net {net or '(none)'}"

    def tie_scan_input(self, name):
        start, end = self.spans[name]
        statement = self.text[start:end]
        changed, count = re.subn(r"\.SI\s*\(\s*(\\\S+\s|[^\s()]+)\s*\)", ".SI(1'b0)", statement)
        if count != 1:
            raise ValueError(f"{name} has no single SI pin")
        return self.text[:start] + changed + self.text[end:]


def read_report(path):
    chains = {}
    with open(path) as stream:
        for line in stream:
            match = REPORT_ROW.match(line)
            if match:
                chains[int(match.group(1))] = (match.group(2), int(match.group(3)))
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--header", required=True, help="include file written for the testbench")
    parser.add_argument("--break-chain", metavar="CHAIN:POSITION",
                        help="tie low the scan input of the flip-flop at POSITION (from 1) of CHAIN")
    parser.add_argument("--write-netlist", help="netlist written with the broken chain")
    arguments = parser.parse_args()

    # exit 2 where the inputs can't be read, so that no simulation runs on them
    try:
        with open(arguments.netlist) as stream:
            netlist = Netlist(stream.read())
        report = read_report(arguments.report)
    except (OSError, ValueError) as error:
        print(f"cannot read the inputs: {error}")
        return 2
    if netlist.ports == 0 or sorted(report) != list(range(netlist.ports)):
        print(f"the report lists chains {sorted(report)}, the netlist has {netlist.ports} scan inputs")
        return 2

    status = 0
    lengths = []
    inversions = []
    traces = {}
    for chain in range(netlist.ports):
        clock, length = report[chain]
        flops, inverters, problem = netlist.trace(chain)
        traces[chain] = flops
        invert = (length + inverters) % 2
        lengths.append(length)
        inversions.append(invert)
        state = "inverted" if invert else "not inverted"
        note = f"{len(flops)} traced, {inverters} inverters on the path"
        if problem:
            print(f"chain {chain} ({clock}): reported {length}, {note}, {problem}")
            status = 1
        elif len(flops) != length:
            print(f"chain {chain} ({clock}): reported {length}, {note}")
            status = 1
        else:
            print(f"chain {chain} ({clock}): {length} flip-flops, {inverters} inverters, {state}")

    with open(arguments.header, "w") as stream:
        stream.write(f"localparam int MAX_LENGTH = {max(lengths)};\n")
        stream.write(f"localparam int LENGTH [{netlist.ports}] = '{{{', '.join(map(str, lengths))}}};\n")
        stream.write(f"localparam bit INVERT [{netlist.ports}] = '{{{', '.join(f'1{chr(39)}b{bit}' for bit in inversions)}}};\n")

    if arguments.break_chain:
        chain, position = (int(value) for value in arguments.break_chain.split(":"))
        flops = traces.get(chain, [])
        if not 1 <= position <= len(flops) or not arguments.write_netlist:
            print(f"cannot break chain {chain} at {position}: {len(flops)} flip-flops traced")
            return 2
        name = flops[position - 1]
        with open(arguments.write_netlist, "w") as stream:
            stream.write(netlist.tie_scan_input(name))
        print(f"chain {chain} broken: scan input of flip-flop {position} ({name}) tied low")

    return status


if __name__ == "__main__":
    sys.exit(main())
