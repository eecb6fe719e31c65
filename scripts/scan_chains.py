#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spare_table import spare_of  # noqa: E402

CHAINS = 8
CHAIN_CLOCKS = ["core_clk"] * 7 + ["cfg_clk"]
SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINVDC)")
CLOCK_GATE = re.compile(r"^ICG")
SYNC_FIRST_STAGE = re.compile(r"(^|\.)first_stage(\$|\[|$)")
KEYWORDS = {"input", "output", "inout", "logic", "wire", "reg", "signed"}
OUTPUT_DECLARATION = re.compile(r"\boutput\b\s*(?:\[[^\]]*\]\s*)?"
                                r"((?:[A-Za-z_]\w*(?:\s*\[[^\]]*\])?\s*,?\s*)+)")
PORT_DECLARATION = re.compile(r"(input|output|inout)\s*(?:wire\s*)?"
                              r"(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)", re.S)


def read_outputs(paths):
    outputs = {}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
        for name, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            pins = set()
            for match in OUTPUT_DECLARATION.finditer(body):
                words = re.findall(r"[A-Za-z_]\w*", match.group(1))
                pins.update(word for word in words if word not in KEYWORDS)
            outputs[name] = pins
    return outputs


def net_key(expression):
    expression = expression.strip()
    if expression.startswith("\\"):
        return expression[1:].split()[0]
    return re.sub(r"\s+", "", expression)


# Ports, continuous assignments and instances of the top module, with instances as
# {name: (master, {pin: net})}. Bus connections of the SRAMs stay as one unread string.
def read_netlist(path, top):
    text = open(path).read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    start = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
    if not start:
        sys.exit(f"no module {top} in {path}")
    body = text[start.end():text.index("endmodule", start.end())]
    body = body.split(";", 1)[1]

    ports = {}
    instances = {}
    assigns = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        word = statement.split(None, 1)[0]
        if word in ("input", "output", "inout"):
            direction, bus, high, low, names = PORT_DECLARATION.match(statement).groups()
            for name in re.split(r"\s*,\s*", names.strip()):
                name = net_key(name)
                if bus:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = direction
                else:
                    ports[name] = direction
            continue
        if word in ("wire", "reg", "supply0", "supply1"):
            continue
        if word == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            assigns.append((net_key(left), net_key(right)))
            continue
        match = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not match:
            sys.exit(f"cannot read statement: {statement[:120]}")
        master, name, connections = match.groups()
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)", connections):
            if expression.strip():
                pins[pin] = net_key(expression)
        instances[net_key(name)] = (master, pins)
    return ports, instances, assigns


class Netlist:
    def __init__(self, path, top, outputs):
        self.ports, self.instances, assigns = read_netlist(path, top)
        self.drivers = {}
        unknown = set()
        for name, (master, pins) in self.instances.items():
            if master not in outputs:
                unknown.add(master)
                continue
            for pin, net in pins.items():
                if pin in outputs[master]:
                    self.drivers.setdefault(net, []).append((name, pin))
        if unknown:
            sys.exit("no cell model for " + ", ".join(sorted(unknown)))
        for port, direction in self.ports.items():
            if direction == "input":
                self.drivers.setdefault(port, []).append(("port", port))
        self.aliases = {left: right for left, right in assigns}

    # Follows a net back through buffers and inverters to its source, given as
    # (kind, name, pin, inversions).
    def source(self, net, through_gates=False):
        inversions = 0
        for _ in range(256):
            net = self.aliases.get(net, net)
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return ("none" if not drivers else "several", net, None, inversions)
            name, pin = drivers[0]
            if name == "port":
                return ("port", pin, None, inversions)
            master, pins = self.instances[name]
            if BUFFER.match(master):
                net = pins.get("A")
            elif INVERTER.match(master):
                net = pins.get("A")
                inversions += 1
            elif through_gates and CLOCK_GATE.match(master):
                net = pins.get("CLK")
            else:
                return ("cell", name, pin, inversions)
            if net is None:
                return ("none", name, None, inversions)
        return ("loop", net, None, inversions)


def trace(netlist):
    failures = []
    # Spare flops are found by the spare table's naming rule. They are tied off and belong to
    # no chain, so only their presence on one is a fault.
    scan_flops = sorted(name for name, (master, _) in netlist.instances.items()
                        if SCAN_FLOP.match(master))
    spares = [name for name in scan_flops if spare_of(name)]
    flops = [name for name in scan_flops if not spare_of(name)]

    # CLOCK AND ENABLE OF EVERY SCAN FLOP
    clock_of = {}
    for flop in flops:
        pins = netlist.instances[flop][1]
        kind, name, _, _ = netlist.source(pins.get("CLK", ""), through_gates=True)
        clock_of[flop] = name if kind == "port" else None
        kind, name, _, inversions = netlist.source(pins.get("SE", ""))
        if kind != "port" or name != "scan_enable" or inversions % 2:
            failures.append(f"{flop}/SE is not scan_enable")

    # LINKS
    # Each SI is followed back to the QN or scan input that feeds it.
    successors = {}
    for flop in scan_flops:
        kind, name, pin, inversions = netlist.source(netlist.instances[flop][1].get("SI", ""))
        if kind == "port" and name.startswith("scan_in["):
            key = ("port", name)
        elif kind == "cell" and SCAN_FLOP.match(netlist.instances[name][0]) and pin == "QN":
            key = ("flop", name)
        elif flop in spares:
            continue
        else:
            failures.append(f"{flop}/SI is driven by {kind} {name}, not by a chain")
            continue
        if flop in spares:
            failures.append(f"spare flop {flop}/SI hangs on the chain after {key[1]}")
        successors.setdefault(key, []).append((flop, inversions))

    ends = {}
    for chain in range(CHAINS):
        port = f"scan_out[{chain}]"
        kind, name, pin, inversions = netlist.source(port)
        if kind == "cell" and SCAN_FLOP.match(netlist.instances[name][0]) and pin == "QN":
            ends[chain] = (name, inversions)
        else:
            failures.append(f"{port} is driven by {kind} {name}, not by a scan flop")

    # CHAINS
    table = []
    seen = {}
    for chain in range(CHAINS):
        key = ("port", f"scan_in[{chain}]")
        members = []
        inversions = 0
        while True:
            following = successors.get(key, [])
            if len(following) > 1:
                failures.append(f"chain {chain}: {len(following)} SI pins hang on {key[1]}")
            if not following:
                break
            flop, link_inversions = following[0]
            if flop in seen:
                failures.append(f"chain {chain} meets {flop} again (first in chain {seen[flop]})")
                break
            seen[flop] = chain
            members.append(flop)
            inversions += link_inversions + 1
            key = ("flop", flop)

        last = members[-1] if members else None
        if chain in ends:
            end_flop, end_inversions = ends[chain]
            if end_flop != last:
                failures.append(f"chain {chain}: scan_out[{chain}] hangs on {end_flop}, "
                                f"but the chain from scan_in[{chain}] stops at {last}")
            inversions += end_inversions
        if last and SYNC_FIRST_STAGE.search(last):
            failures.append(f"chain {chain} ends on the synchronizer stage {last}")
        on_chain = [flop for flop in members if flop in spares]
        if on_chain:
            failures.append(f"chain {chain} holds {len(on_chain)} spare flops, such as {on_chain[0]}")
        foreign = [flop for flop in members if flop not in spares and clock_of[flop] != CHAIN_CLOCKS[chain]]
        if foreign:
            failures.append(f"chain {chain} holds {len(foreign)} flops not on "
                            f"{CHAIN_CLOCKS[chain]}, such as {foreign[0]} "
                            f"on {clock_of[foreign[0]]}")
        table.append((chain, len(members), inversions % 2))

    missed = [flop for flop in flops if flop not in seen]
    if missed:
        failures.append(f"{len(missed)} scan flops are in no chain, such as {missed[0]}")
    return flops, spares, table, failures


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a stitched netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="tarland_sync")
    parser.add_argument("--table", required=True, help="chain table for the testbench ($readmemh)")
    parser.add_argument("models", nargs="+", help="cell and macro models")
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist, arguments.top, read_outputs(arguments.models))
    flops, spares, table, failures = trace(netlist)

    # The table holds one line a chain: the inversion bit, then the length.
    with open(arguments.table, "w") as handle:
        for chain, length, inverted in table:
            handle.write(f"{inverted:x}_{length:08x}\n")

    for chain, length, inverted in table:
        polarity = "inverting" if inverted else "non-inverting"
        print(f"chain {chain} ({CHAIN_CLOCKS[chain]}): {length} flops, {polarity}")
    print(f"{len(flops)} scan flops, {sum(length for _, length, _ in table)} on chains, "
          f"{len(spares)} spare flops left out")
    for failure in failures:
        print(f"FAIL: {failure}")
    print("chain trace " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
