import argparse
import re
import sys

COLUMNS = ("port", "use", "layer", "x0", "y0", "x1", "y1", "x", "y", "orient")
NUMBERS = ("x0", "y0", "x1", "y1", "x", "y")
SHOWN = 20


class PinError(Exception):
    pass


# DEF READER
def pin_statements(path):
    """The statements of the PINS section, each as a list of tokens."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise PinError(str(error))
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units or units.group(1) != "1000":
        raise PinError(f"{path}: DEF units are not 1000 a micron")
    section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        raise PinError(f"{path}: no PINS section")
    found = [chunk.split() for chunk in section.group(2).split(";") if chunk.strip()]
    for tokens in found:
        if tokens[0] != "-":
            raise PinError(f"{path}: unreadable pin statement '{' '.join(tokens[:8])}'")
    if len(found) != int(section.group(1)):
        raise PinError(f"{path}: {section.group(1)} pins declared, {len(found)} read")
    return found


def point(tokens, index, name):
    if tokens[index:index + 4:3] != ["(", ")"]:
        raise PinError(f"pin {name}: unreadable point '{' '.join(tokens[index:index + 4])}'")
    return int(tokens[index + 1]), int(tokens[index + 2])


def def_pins(path):
    """One row for each shape of each pin, with the shape relative to the pin's location, and
    the placement status of each port."""
    rows = []
    status = {}
    for tokens in pin_statements(path):
        name = tokens[1]
        use = "SIGNAL"
        shapes = []
        index = 2
        while index < len(tokens):
            if tokens[index] != "+" or index + 1 >= len(tokens):
                raise PinError(f"{path}: pin {name}: unexpected '{tokens[index]}'")
            key = tokens[index + 1]
            if key in ("NET", "DIRECTION"):
                index += 3
            elif key == "USE":
                use = tokens[index + 2]
                index += 3
            elif key in ("SPECIAL", "PORT"):
                index += 2
            elif key == "LAYER":
                lower = point(tokens, index + 3, name)
                upper = point(tokens, index + 7, name)
                shapes.append((tokens[index + 2], *lower, *upper))
                index += 11
            elif key in ("PLACED", "FIXED", "COVER"):
                x, y = point(tokens, index + 2, name)
                if not shapes:
                    raise PinError(f"{path}: pin {name} is placed without a shape")
                for shape in shapes:
                    rows.append(dict(zip(COLUMNS, (name, use, *shape, x, y, tokens[index + 6]))))
                status.setdefault(name, set()).add(key)
                shapes = []
                index += 7
            else:
                raise PinError(f"{path}: pin {name}: unknown key '{key}'")
        if shapes:
            raise PinError(f"{path}: pin {name} has a shape but no location")
        status.setdefault(name, set())
    return rows, status


# TABLE
def read_table(path):
    rows = []
    try:
        handle = open(path)
    except OSError as error:
        raise PinError(str(error))
    with handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != len(COLUMNS):
                raise PinError(f"{path}:{number}: {len(fields)} fields where {len(COLUMNS)} belong")
            row = dict(zip(COLUMNS, fields))
            try:
                for key in NUMBERS:
                    row[key] = int(row[key])
            except ValueError:
                raise PinError(f"{path}:{number}: a coordinate is not a whole number")
            rows.append(row)
    if not rows:
        raise PinError(f"{path}: no pins")
    return rows


def write_table(rows, source, out):
    out.write(f"# written by scripts/pin_table.py from {source}\n")
    out.write("# " + " ".join(COLUMNS) + " (DEF units, 1000 a micron; shape relative to x y)\n")
    for row in sorted(rows, key=lambda row: (row["port"], row["layer"], row["x0"], row["y0"])):
        out.write(" ".join(str(row[key]) for key in COLUMNS) + "\n")


# COMPARE
def shapes_by_port(rows):
    found = {}
    for row in rows:
        found.setdefault(row["port"], []).append(tuple(row[key] for key in COLUMNS[1:]))
    return {port: sorted(shapes) for port, shapes in found.items()}


def compare(table_rows, layout_rows, status):
    """Differences between the table and the layout, one line each."""
    wanted = shapes_by_port(table_rows)
    found = shapes_by_port(layout_rows)
    differences = []
    for port in sorted(set(wanted) - set(status)):
        differences.append(f"{port}: in the table, not in the layout")
    for port in sorted(set(status) - set(wanted)):
        differences.append(f"{port}: in the layout, not in the table")
    for port in sorted(set(wanted) & set(status)):
        if port not in found:
            differences.append(f"{port}: not placed in the layout")
            continue
        if found[port] != wanted[port]:
            differences.append(f"{port}: table {describe(wanted[port])}, layout {describe(found[port])}")
        signal = all(shape[0] == "SIGNAL" for shape in wanted[port])
        if signal and status[port] != {"FIXED"}:
            differences.append(f"{port}: status {' '.join(sorted(status[port])) or 'unplaced'}, not FIXED")
    return differences


def describe(shapes):
    text = "; ".join(f"{layer} ({x0} {y0}) ({x1} {y1}) at ({x} {y}) {orient}"
                     for _, layer, x0, y0, x1, y1, x, y, orient in shapes[:2])
    return text + (f"; {len(shapes) - 2} more" if len(shapes) > 2 else "")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    write = commands.add_parser("write")
    write.add_argument("--def", dest="def_path", required=True)
    write.add_argument("--source", required=True, help="the layout named in the table's first line")
    write.add_argument("--out", required=True)
    check = commands.add_parser("check")
    check.add_argument("--def", dest="def_path", required=True)
    check.add_argument("--table", required=True)
    arguments = parser.parse_args()

    try:
        rows, status = def_pins(arguments.def_path)
        if arguments.command == "write":
            if any(row["orient"] != "N" for row in rows):
                raise PinError(f"{arguments.def_path}: a pin is not in orientation N")
            with open(arguments.out, "w") as out:
                write_table(rows, arguments.source, out)
            print(f"wrote {len(rows)} shapes of {len(status)} ports to {arguments.out}")
            return 0
        table = read_table(arguments.table)
    except PinError as error:
        print(f"FAIL: {error}")
        return 1

    differences = compare(table, rows, status)
    ports = len(shapes_by_port(table))
    print(f"{arguments.def_path}: {len(status)} ports, table: {ports} ports, {len(table)} shapes")
    for line in differences[:SHOWN]:
        print(f"FAIL: {line}")
    if len(differences) > SHOWN:
        print(f"FAIL: {len(differences) - SHOWN} more differences")
    if differences:
        print(f"check-pins: FAIL ({len(differences)} differences)")
        return 1
    print("check-pins: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
