import re
import sys

# The parent's straps are taken to cross the block every 20 um from 10 um above its south edge,
# and each M9 strap is fed where one passes over it.
FEED_FIRST_UM = 10.0
FEED_PITCH_UM = 20.0
NETS = ("VDD", "VSS")
PER_LINE = 5


def straps(def_text):
    """M9 straps of each supply net as (x, y low, y high) in um."""
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
    special = def_text[def_text.index("\nSPECIALNETS"):def_text.index("\nEND SPECIALNETS")]
    found = {net: [] for net in NETS}
    for net, body in re.findall(r"^\s*- (\S+) (.*?);\s*$", special, re.M | re.S):
        if net not in found:
            continue
        for x0, y0, x1, y1 in re.findall(r"M9 \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", body):
            if x1 not in ("*", x0):
                continue
            y1 = y0 if y1 == "*" else y1
            low, high = sorted((int(y0), int(y1)))
            found[net].append((int(x0) / units, low / units, high / units))
    return found


def points(pieces, top):
    feeds = []
    for x, low, high in sorted(pieces):
        y = FEED_FIRST_UM
        while y <= top:
            if low <= y <= high:
                feeds.append((x, y))
            y += FEED_PITCH_UM
    return feeds


def table(net, feeds):
    cells = [f'["M9", {x:g}, {y:.1f}]' for x, y in feeds]
    rows = [", ".join(cells[start:start + PER_LINE]) + "," for start in range(0, len(cells), PER_LINE)]
    return f"sources.{net} = [\n" + "".join(f"    {row}\n" for row in rows) + "]\n"


def main(def_path, toml_path):
    def_text = open(def_path).read()
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", def_text)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
    top = int(die.group(4)) / units
    found = straps(def_text)
    config = open(toml_path).read()
    for net in NETS:
        feeds = points(found[net], top)
        if not feeds:
            sys.exit(f"{def_path}: no M9 strap of {net}")
        pattern = re.compile(rf"^sources\.{net} = \[\n.*?^\]\n", re.M | re.S)
        if not pattern.search(config):
            sys.exit(f"{toml_path}: no sources.{net} table to replace")
        config = pattern.sub(lambda match: table(net, feeds), config)
        print(f"{net}: {len(found[net])} straps, {len(feeds)} feed points")
    open(toml_path, "w").write(config)


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: power_sources.py FINAL.def CONFIG.toml")
    main(*sys.argv[1:])
