#!/usr/bin/env python3
"""Write the cell edits of a functional ECO as Tcl data for eco/apply.tcl.

This file is generated: the committed ECO script reads what this script writes into the build
folder, and nothing it writes is committed.

The frozen and the patched RTL are synthesized by the same script. Registers are matched by name.
A register of the changed scope whose next-state logic differs between the two netlists, or that
only the patched netlist has, gets its fan-in cone copied from the patched netlist, up to register
outputs, macro outputs and ports. Logic outside the scope is not compared here: the equivalence
check of the ECO layout against the patched netlist judges the whole design.
"""

import argparse
import gzip
import random
import re
import sys

sys.setrecursionlimit(200000)

SEQUENTIAL = ("DFF", "SDF", "ICG", "DHL", "DLL", "fakeram")
VECTORS = 256


# NETLIST

def parse_netlist(path):
    text = open(path).read()
    header, body = text.split(");", 1)
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;", body, re.M):
        direction, high, low, name = match.groups()
        if high is None:
            ports[name] = direction
        else:
            for bit in range(int(low), int(high) + 1):
                ports[f"{name}[{bit}]"] = direction
    cells = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(body):
        master, name, connections = match.groups()
        if master in ("module", "input", "output", "inout", "wire", "assign", "endmodule"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", connections):
            if net.startswith("{"):
                bits = [bit.strip().lstrip("\\") for bit in net.strip("{}").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            else:
                pins[pin] = net.lstrip("\\")
        cells[name.lstrip("\\")] = (master, pins)
    return ports, cells


# LIBERTY

def parse_liberty(paths):
    """Pin directions and output functions of every cell."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell_text in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = re.match(r"\s*\"?(\w+)", cell_text).group(1)
            pins = {}
            for pin_text in re.split(r"\n\s*(?:pin|bus)\s*\(", cell_text)[1:]:
                pin = re.match(r"\s*\"?(\w+)", pin_text).group(1)
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_text)
                function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", pin_text)
                pins[pin] = (direction.group(1) if direction else "input",
                             function.group(1) if function else None)
            cells.setdefault(name, pins)
    return cells


def liberty_expression(function):
    """A Liberty function as a Python expression on integers used as bit vectors."""
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    return compile(expression.strip(), function, "eval")


# CONES

class Netlist:
    def __init__(self, path, library):
        self.ports, self.cells = parse_netlist(path)
        self.library = library
        self.driver = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if self.direction(master, pin) == "output":
                    self.driver[net] = (name, pin)

    def direction(self, master, pin):
        return self.library.get(master, {}).get(pin.split("[")[0], ("input", None))[0]

    def sequential(self, name):
        return self.cells[name][0].startswith(SEQUENTIAL)

    def registers(self, scope):
        return sorted(name for name in self.cells if self.sequential(name) and scope.match(name)
                      and not self.cells[name][0].startswith(("ICG", "fakeram")))

    def source(self, net):
        """What a cone stops at: a register or macro output, a port or a constant."""
        if net in ("1'b0", "1'h0"):
            return ("const", "0")
        if net in ("1'b1", "1'h1"):
            return ("const", "1")
        driver = self.driver.get(net)
        if driver is None:
            if net in self.ports:
                return ("port", net)
            raise SystemExit(f"net {net} has no driver")
        name, pin = driver
        master = self.cells[name][0]
        if self.sequential(name):
            return ("pin", name, pin)
        if master.startswith("TIEHI"):
            return ("const", "1")
        if master.startswith("TIELO"):
            return ("const", "0")
        return None

    def cone(self, net, cells, inputs):
        """Gather the combinational cells behind a net and the sources they read."""
        source = self.source(net)
        if source is not None:
            inputs.add(source)
            return
        name = self.driver[net][0]
        if name in cells:
            return
        cells.add(name)
        master, pins = self.cells[name]
        for pin, pin_net in pins.items():
            if self.direction(master, pin) == "input":
                self.cone(pin_net, cells, inputs)

    def evaluate(self, net, values, memo):
        """Bit-parallel value of a net, with sources given by values."""
        if net in memo:
            return memo[net]
        source = self.source(net)
        if source is not None:
            value = values[source]
        else:
            name, pin = self.driver[net]
            master, pins = self.cells[name]
            function = self.library[master][pin][1]
            if function is None:
                raise SystemExit(f"{master} pin {pin} has no function")
            scope = {input_pin: self.evaluate(input_net, values, memo)
                     for input_pin, input_net in pins.items()
                     if self.direction(master, input_pin) == "input"}
            value = eval(liberty_expression(function), {}, scope) & MASK
        memo[net] = value
        return value


MASK = (1 << VECTORS) - 1


def data_pins(netlist, name):
    master, pins = netlist.cells[name]
    return {pin: net for pin, net in pins.items()
            if netlist.direction(master, pin) == "input" and pin not in ("CLK", "SE", "SI")}


def same_function(frozen, patched, name, rng):
    """Random vectors through both cones of a register, with sources matched by name."""
    frozen_pins = data_pins(frozen, name)
    patched_pins = data_pins(patched, name)
    if frozen_pins.keys() != patched_pins.keys():
        return False
    sources = set()
    for netlist, pins in ((frozen, frozen_pins), (patched, patched_pins)):
        for net in pins.values():
            netlist.cone(net, set(), sources)
    values = {}
    for source in sources:
        if source[0] == "const":
            values[source] = MASK if source[1] == "1" else 0
        else:
            values[source] = rng.getrandbits(VECTORS)
    frozen_memo = {}
    patched_memo = {}
    for pin in frozen_pins:
        if frozen.evaluate(frozen_pins[pin], values, frozen_memo) != \
                patched.evaluate(patched_pins[pin], values, patched_memo):
            return False
    return True


# TCL DATA

def tcl_word(text):
    return "{" + text + "}"


def source_word(source):
    return "{" + " ".join(tcl_word(part) for part in source) + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--frozen", required=True, help="netlist synthesized from the frozen RTL")
    parser.add_argument("--patched", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--scope", required=True, help="regular expression on register names")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    library = parse_liberty(arguments.liberty)
    frozen = Netlist(arguments.frozen, library)
    patched = Netlist(arguments.patched, library)
    scope = re.compile(arguments.scope)
    rng = random.Random(arguments.seed)

    frozen_registers = set(frozen.registers(scope))
    patched_registers = patched.registers(scope)
    if not patched_registers:
        raise SystemExit(f"no register of the patched netlist matches {arguments.scope}")
    removed = sorted(frozen_registers - set(patched_registers))
    added = [name for name in patched_registers if name not in frozen_registers]
    rewired = [name for name in patched_registers if name in frozen_registers
               and not same_function(frozen, patched, name, rng)]
    unchanged = len(patched_registers) - len(added) - len(rewired)

    # One copy of the cones of every added and rewired register.
    cells = set()
    sources = set()
    for name in added + rewired:
        for net in data_pins(patched, name).values():
            patched.cone(net, cells, sources)
    internal = {}
    for name in sorted(cells):
        master, pins = patched.cells[name]
        for pin, net in pins.items():
            if patched.direction(master, pin) == "output":
                internal[net] = f"eco_net_{len(internal)}"

    def reference(net):
        if net in internal:
            return "{net " + internal[net] + "}"
        return source_word(patched.source(net))

    lines = ["# Written by scripts/eco_cones.py; see that script.",
             f"# scope {arguments.scope}: {len(patched_registers)} registers, {len(added)} added, "
             f"{len(rewired)} rewired, {unchanged} unchanged, {len(removed)} removed",
             f"# {len(cells)} cells copied, reading {len(sources)} sources",
             "set eco_removed {" + " ".join(tcl_word(name) for name in removed) + "}",
             "set eco_cells {"]
    for index, name in enumerate(sorted(cells)):
        master, pins = patched.cells[name]
        connections = " ".join(f"{pin} {reference(net)}" for pin, net in sorted(pins.items()))
        lines.append(f"    {{eco_cell_{index} {master} {{{connections}}}}}")
    lines.append("}")
    # An added register is clocked as the registers that share its clock net in the patched
    # netlist and that the frozen design has too.
    clocked = {}
    for name in patched_registers:
        if name in frozen_registers:
            clocked.setdefault(patched.cells[name][1].get("CLK"), []).append(name)
    lines.append("set eco_registers {")
    for name in added + rewired:
        master, pins = patched.cells[name]
        kind = "added" if name in added else "rewired"
        connections = " ".join(f"{pin} {reference(net)}" for pin, net in sorted(data_pins(patched, name).items()))
        siblings = clocked.get(pins.get("CLK"), []) if kind == "added" else []
        if kind == "added" and not siblings:
            raise SystemExit(f"{name}: no register of the frozen design shares its clock")
        lines.append(f"    {{{tcl_word(name)} {kind} {master} {{{connections}}} "
                     f"{{{' '.join(tcl_word(sibling) for sibling in siblings)}}}}}")
    lines.append("}")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[1:3]))


if __name__ == "__main__":
    main()
