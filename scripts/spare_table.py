#!/usr/bin/env python3
import argparse
import re
import sys

import numpy

# SPARE PLAN
SPARE_TYPES = {
    "inv2": "INVx2_ASAP7_75t_R",
    "inv4": "INVx4_ASAP7_75t_R",
    "buf2": "BUFx2_ASAP7_75t_R",
    "buf3": "BUFx3_ASAP7_75t_R",
    "buf4": "BUFx4_ASAP7_75t_R",
    "nand2": "NAND2x1_ASAP7_75t_R",
    "nor2": "NOR2x1_ASAP7_75t_R",
    "nand3": "NAND3x1_ASAP7_75t_R",
    "nor3": "NOR3x1_ASAP7_75t_R",
    "aoi21": "AOI21x1_ASAP7_75t_R",
    "oai21": "OAI21x1_ASAP7_75t_R",
    "aoi22": "AOI22x1_ASAP7_75t_R",
    "oai22": "OAI22x1_ASAP7_75t_R",
    "ao22": "AO22x1_ASAP7_75t_R",
    "xor2": "XOR2x1_ASAP7_75t_R",
    "xnor2": "XNOR2x1_ASAP7_75t_R",
    "maj": "MAJx2_ASAP7_75t_R",
    "dff": "SDFHx1_ASAP7_75t_R",
}
TIE_WORD = "tie"
TIE_MASTERS = ("TIELOx1_ASAP7_75t_R", "TIEHIx1_ASAP7_75t_R")
SPARE_NAME = re.compile(r"^spare_c(\d{3})_([a-z0-9]+)$")
CLOCK_PORT = "core_clk"
CLOCK_PIN = "CLK"
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
NOT_LOGIC = re.compile(r"^(TAPCELL|FILLER|DECAP|TIE)")


def spare_of(name):
    """Cluster number and type word of a name in the spare convention, else None."""
    match = SPARE_NAME.match(name)
    return (int(match.group(1)), match.group(2)) if match else None


def tie_net_name(cluster):
    return f"spare_c{cluster:03d}_low"


class Failure(Exception):
    pass


# LEF
# Class, size and pin directions of every macro.
def read_lefs(paths):
    macros = {}
    for path in paths:
        name = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"class": "", "size": None, "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
                elif words[0] == "CLASS" and pin is None:
                    macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    macros[name]["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return macros


# DEF
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*)$", re.S)
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def section(text, keyword):
    match = re.search(r"^\s*" + keyword + r"\s+(\d+)\s*;(.*?)^\s*END\s+" + keyword + r"\b", text, re.S | re.M)
    if not match:
        raise Failure(f"no {keyword} section")
    return int(match.group(1)), match.group(2)


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise Failure(f"{path} gives no UNITS DISTANCE MICRONS")
    scale = float(units.group(1))

    count, body = section(text, "COMPONENTS")
    components = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = COMPONENT.match(statement)
        if not match:
            raise Failure(f"unparsed component: {statement[:100]}")
        name, master, rest = match.groups()
        place = PLACEMENT.search(rest)
        if place:
            status, x, y, orient = place.group(1), int(place.group(2)), int(place.group(3)), place.group(4)
        elif "UNPLACED" in rest or "+" not in rest:
            status, x, y, orient = "UNPLACED", 0, 0, "N"
        else:
            raise Failure(f"unparsed placement of {name}: {rest.strip()[:100]}")
        components[name] = (master, status, x / scale, y / scale, orient)
    if len(components) != count:
        raise Failure(f"COMPONENTS declares {count} and holds {len(components)}")

    count, body = section(text, "NETS")
    nets = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if not statement.startswith("-"):
            raise Failure(f"unparsed net: {statement[:100]}")
        head = statement[1:].split("+", 1)[0]
        parts = head.split(None, 1)
        if not parts:
            raise Failure(f"unparsed net: {statement[:100]}")
        nets[parts[0]] = CONNECTION.findall(parts[1]) if len(parts) > 1 else []
    if len(nets) != count:
        raise Failure(f"NETS declares {count} and holds {len(nets)}")
    return components, nets


# LAYOUT
class Layout:
    def __init__(self, def_path, lef_paths):
        self.macros = read_lefs(lef_paths)
        self.components, self.nets = read_def(def_path)
        unknown = sorted({master for master, *_ in self.components.values() if master not in self.macros})
        if unknown:
            raise Failure("no LEF for " + ", ".join(unknown[:5]))
        self.net_of = {}
        for net, pins in self.nets.items():
            for pin in pins:
                self.net_of[pin] = net

    def direction(self, instance, pin):
        if instance == "PIN":
            return "PORT"
        return self.macros[self.components[instance][0]]["pins"].get(pin, "")

    def drivers(self, net):
        return [(instance, pin) for instance, pin in self.nets.get(net, [])
                if self.direction(instance, pin) == "OUTPUT"
                or (instance == "PIN" and pin == CLOCK_PORT)]

    def loads(self, net, leave_out):
        return [(instance, pin) for instance, pin in self.nets.get(net, [])
                if (instance, pin) != leave_out and self.direction(instance, pin) != "OUTPUT"]

    def centre(self, name):
        master, status, x, y, orient = self.components[name]
        width, height = self.macros[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x + width / 2, y + height / 2

    # The source of a clock pin, through buffers and inverters, as (verdict, inversions).
    def clock_source(self, instance, pin):
        net = self.net_of.get((instance, pin))
        inversions = 0
        for _ in range(64):
            if net is None:
                return "floating", inversions
            ports = [pin for instance, pin in self.nets[net] if instance == "PIN"]
            if ports:
                return (CLOCK_PORT if ports == [CLOCK_PORT] else "port " + ", ".join(ports)), inversions
            drivers = self.drivers(net)
            if len(drivers) != 1:
                return f"{len(drivers)} drivers on {net}", inversions
            driver = drivers[0][0]
            if driver == "PIN":
                return f"port {drivers[0][1]}", inversions
            master = self.components[driver][0]
            if master.startswith("TIE"):
                return f"tied by {driver}", inversions
            if CLOCK_GATE.match(master):
                return f"gated by {driver}", inversions
            if INVERTER.match(master):
                inversions += 1
            elif not BUFFER.match(master):
                return f"driven by {driver} ({master})", inversions
            inputs = [name for name, direction in self.macros[master]["pins"].items() if direction == "INPUT"]
            net = self.net_of.get((driver, inputs[0])) if len(inputs) == 1 else None
        return "no source within 64 cells", inversions


# SPARE CHECK
def check(layout, cluster_radius, reference):
    failures = []
    spares = {}
    for name, (master, status, *_) in layout.components.items():
        if not name.startswith("spare_"):
            continue
        found = spare_of(name)
        if not found:
            failures.append(f"{name} begins with spare_ but is outside the naming convention")
            continue
        cluster, word = found
        spares[name] = {"cluster": cluster, "word": word, "master": master, "status": status}
        if word == TIE_WORD:
            if master not in TIE_MASTERS:
                failures.append(f"{name} is {master}, not a tie cell")
        elif word not in SPARE_TYPES:
            failures.append(f"{name}: the spare plan has no type {word}")
        elif master != SPARE_TYPES[word]:
            failures.append(f"{name} is {master}, not {SPARE_TYPES[word]}")
        if status != "FIXED":
            failures.append(f"{name} is {status}, not FIXED")
    if not spares:
        raise Failure("no spare cells found")

    clusters = {}
    for name, spare in spares.items():
        clusters.setdefault(spare["cluster"], []).append(name)
    for cluster, names in sorted(clusters.items()):
        words = {spares[name]["word"] for name in names}
        missing = [word for word in list(SPARE_TYPES) + [TIE_WORD] if word not in words]
        if missing:
            failures.append(f"cluster c{cluster:03d} has no {', '.join(missing)}")

    # PLACE
    # The centre of a cluster is the median of its cells' centres, which one moved cell
    # cannot drag along with it.
    centres = {name: layout.centre(name) for name in spares}
    for cluster, names in sorted(clusters.items()):
        middle_x = float(numpy.median([centres[name][0] for name in names]))
        middle_y = float(numpy.median([centres[name][1] for name in names]))
        for name in names:
            x, y = centres[name]
            distance = abs(x - middle_x) + abs(y - middle_y)
            if distance > cluster_radius:
                failures.append(f"{name} lies {distance:.2f} um from the centre of cluster c{cluster:03d} "
                                f"({middle_x:.2f}, {middle_y:.2f}), more than {cluster_radius:g} um")

    # CONNECTIONS
    for name, spare in sorted(spares.items()):
        master = spare["master"]
        tie_net = tie_net_name(spare["cluster"])
        pins = layout.macros[master]["pins"]
        inputs = [pin for pin, direction in pins.items()
                  if direction == "INPUT" and not (spare["word"] == "dff" and pin == CLOCK_PIN)]
        outputs = [pin for pin, direction in pins.items() if direction == "OUTPUT"]
        tied = True
        for pin in inputs:
            net = layout.net_of.get((name, pin))
            if net is None:
                failures.append(f"{name}/{pin} is floating")
                tied = False
            elif not layout.drivers(net):
                failures.append(f"{name}/{pin} is on {net}, which nothing drives")
                tied = False
            elif net != tie_net:
                tied = False
                other = re.match(r"^spare_c(\d{3})_low$", net)
                if other:
                    failures.append(f"{name}/{pin} is on the tie net of another cluster, {net}")
        unloaded = all(not layout.loads(layout.net_of[(name, pin)], (name, pin))
                       for pin in outputs if (name, pin) in layout.net_of)
        if spare["word"] == TIE_WORD:
            net = layout.net_of.get((name, outputs[0])) if outputs else None
            own = net is None or all(spares.get(instance, {}).get("cluster") == spare["cluster"]
                                     for instance, _ in layout.loads(net, (name, outputs[0])))
            spare["state"] = "free" if own else "used"
        else:
            spare["state"] = "free" if tied and unloaded and inputs else "used"
        if spare["word"] == "dff" and CLOCK_PIN in pins:
            source, inversions = layout.clock_source(name, CLOCK_PIN)
            if source != CLOCK_PORT:
                failures.append(f"{name}/{CLOCK_PIN} is not clocked from {CLOCK_PORT}: {source}")
            elif inversions % 2:
                failures.append(f"{name}/{CLOCK_PIN} sees {CLOCK_PORT} inverted")

    # TIE NETS
    for cluster in sorted(clusters):
        net = tie_net_name(cluster)
        users = [name for name in clusters[cluster] if spares[name]["state"] == "free"
                 and spares[name]["word"] != TIE_WORD]
        if not users:
            continue
        drivers = layout.drivers(net)
        masters = [layout.components[instance][0] for instance, _ in drivers if instance != "PIN"]
        if len(drivers) != 1 or not masters or masters[0] not in TIE_MASTERS:
            failures.append(f"{net} is driven by {', '.join(f'{i}/{p}' for i, p in drivers) or 'nothing'}, "
                            f"not by one tie cell")

    # REFERENCE
    if reference:
        for name, (master, x, y) in sorted(reference.items()):
            if name not in layout.components:
                failures.append(f"{name} of the reference table is missing")
                continue
            now_master, _, now_x, now_y, _ = layout.components[name]
            if now_master != master:
                failures.append(f"{name} is {now_master}, the reference has {master}")
            if abs(now_x - x) > 0.0005 or abs(now_y - y) > 0.0005:
                failures.append(f"{name} stands at ({now_x:.3f}, {now_y:.3f}), the reference at ({x:.3f}, {y:.3f})")
        for name in sorted(set(spares) - set(reference)):
            failures.append(f"{name} is not in the reference table")
    return spares, clusters, centres, failures


# DISTANCE
# The distance from a point to a cluster is the Manhattan distance to the farthest of the
# cluster's free spares, one of each type, so that every type lies within it. The largest over
# the logic cells of the smallest over the full clusters is reported. |dx| + |dy| is the largest
# of the four sums a dx + b dy with a, b = +-1, so each cluster needs only four numbers.
def distances(layout, spares, clusters, centres):
    full = []
    for cluster, names in sorted(clusters.items()):
        free = {spares[name]["word"]: name for name in names
                if spares[name]["state"] == "free" and spares[name]["word"] in SPARE_TYPES}
        if len(free) == len(SPARE_TYPES):
            full.append((cluster, [centres[name] for name in free.values()]))

    logic = [name for name, (master, status, *_) in layout.components.items()
             if status != "UNPLACED" and layout.macros[master]["class"] == "CORE"
             and not NOT_LOGIC.match(master)
             and not (name in spares and spares[name]["state"] == "free")]
    if not full or not logic:
        return full, logic, None
    points = numpy.array([layout.centre(name) for name in logic])
    signs = [(1, 1), (1, -1), (-1, 1), (-1, -1)]
    reach = numpy.full((len(logic), len(full)), -numpy.inf)
    for a, b in signs:
        farthest = numpy.array([max(-a * x - b * y for x, y in members) for _, members in full])
        reach = numpy.maximum(reach, (a * points[:, 0] + b * points[:, 1])[:, None] + farthest[None, :])
    nearest = reach.argmin(axis=1)
    distance = reach[numpy.arange(len(logic)), nearest]
    worst = int(distance.argmax())
    return full, logic, (float(distance[worst]), logic[worst], tuple(points[worst]),
                         full[nearest[worst]][0], distance)


def read_reference(path):
    table = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Failure(f"cannot read the reference table {path}: {error.strerror}")
    for line in lines:
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 6 or not spare_of(words[0]):
            raise Failure(f"unparsed line of {path}: {line[:100]}")
        table[words[0]] = (words[1], float(words[2]), float(words[3]))
    if not table:
        raise Failure(f"the reference table {path} holds no spare")
    return table


def main():
    parser = argparse.ArgumentParser(description="Check the spare cells of a DEF and write the spare table.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lefs", nargs="+")
    parser.add_argument("--table", help="spare table to write")
    parser.add_argument("--command", help="command named in the table's first line")
    parser.add_argument("--bar", type=float, help="largest distance in um from a logic cell to a full cluster")
    parser.add_argument("--reference", help="spare table whose spares must stand unchanged")
    parser.add_argument("--cluster-radius", type=float, default=6.0,
                        help="largest Manhattan distance in um from a spare to its cluster's centre")
    parser.add_argument("--names", action="store_true", help="only list the instances of the spare table")
    arguments = parser.parse_args()

    try:
        if arguments.names:
            components, _ = read_def(arguments.def_path)
            for name in sorted(components):
                if spare_of(name):
                    print(name)
            return 0
        if not arguments.lefs:
            raise Failure("no LEF given")
        reference = read_reference(arguments.reference) if arguments.reference else None
        layout = Layout(arguments.def_path, arguments.lefs)
        spares, clusters, centres, failures = check(layout, arguments.cluster_radius, reference)
        full, logic, reach = distances(layout, spares, clusters, centres)
    except Failure as failure:
        print(f"FAIL: {failure}")
        print("spare check FAIL")
        return 1

    # TABLE
    if arguments.table:
        command = arguments.command or " ".join(
            ["scripts/spare_table.py", "--def", arguments.def_path]
            + (["--bar", f"{arguments.bar:g}"] if arguments.bar is not None else [])
            + (["--reference", arguments.reference] if arguments.reference else []))
        with open(arguments.table, "w") as handle:
            handle.write(f"# Spare table of {arguments.def_path}, written by {command}\n")
            handle.write("# instance master x_um y_um cluster state (x and y: the DEF location)\n")
            for name in sorted(spares):
                master, _, x, y, _ = layout.components[name]
                spare = spares[name]
                handle.write(f"{name} {master} {x:.3f} {y:.3f} c{spare['cluster']:03d} {spare['state']}\n")

    # REPORT
    print(f"spare table of {arguments.def_path}")
    print(f"{len(spares)} spare cells in {len(clusters)} clusters, {len(full)} clusters with every type free")
    print(f"{'type':6} {'master':22} {'free':>5} {'used':>5}")
    ties = sorted({spare["master"] for spare in spares.values() if spare["word"] == TIE_WORD})
    for word, master in list(SPARE_TYPES.items()) + [(TIE_WORD, "/".join(ties))]:
        states = [spare["state"] for spare in spares.values() if spare["word"] == word]
        print(f"{word:6} {master:22} {states.count('free'):5} {states.count('used'):5}")
    gates = [spare for spare in spares.values() if spare["word"] in SPARE_TYPES]
    print(f"{'spares':29} {sum(s['state'] == 'free' for s in gates):5} {sum(s['state'] == 'used' for s in gates):5}")
    if reach is None:
        print(f"largest distance from a logic cell to a full cluster: none ({len(full)} full clusters, "
              f"{len(logic)} logic cells)")
        if arguments.bar is not None:
            failures.append("no distance to judge against the bar")
    else:
        worst, cell, (x, y), cluster, distance = reach
        print(f"{len(logic)} logic cells, distance to the nearest full cluster: median {numpy.median(distance):.1f} um, "
              f"largest {worst:.2f} um at {cell} ({x:.2f}, {y:.2f}) to cluster c{cluster:03d}")
        if arguments.bar is not None:
            over = int((distance > arguments.bar).sum())
            if over:
                failures.append(f"{over} logic cells lie more than {arguments.bar:g} um from a full cluster, "
                                f"the farthest {worst:.2f} um")
            else:
                print(f"every logic cell within {arguments.bar:g} um of a full cluster")
    if arguments.reference:
        print(f"{len(reference)} spares of {arguments.reference} compared")
    for failure in failures:
        print(f"FAIL: {failure}")
    print("spare check " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
