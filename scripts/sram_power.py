import json
import re
import tomllib
from pathlib import Path

# RELEASE 1.2
# Sign-off run of the release 1.2 ECO layout on the workload at TT (run record power-breakdown):
# power_mw 52.54627, macro_power_mw 42.79112, so 9.75515 mW outside the SRAMs (rounded up).
RELEASE_12_POWER_MW = 52.5463
RELEASE_12_NON_SRAM_MW = 9.7552

POWER_FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
                 "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]


class MeasureError(Exception):
    pass


def read_report(run):
    path = Path(run) / "report.json"
    if not path.is_file():
        raise MeasureError(f"no sign-off report {path}")
    figures = json.loads(path.read_text()).get("figures", {})
    missing = [name for name in POWER_FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise MeasureError(f"{path} has no {', '.join(missing)}")
    return figures


def read_instances(run):
    path = Path(run) / "power" / "instances.tsv"
    if not path.is_file():
        raise MeasureError(f"no instance power table {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise MeasureError(f"{path} does not start with the expected header")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            rows.append((fields[0], fields[1], *(float(value) * 1e3 for value in fields[2:6])))
        except (IndexError, ValueError):
            raise MeasureError(f"{path}:{number}: cannot read '{line}'")
    if not rows:
        raise MeasureError(f"{path} lists no instance")
    return rows


def read_estimates(limits):
    power = tomllib.loads(Path(limits).read_text()).get("power", {})
    estimates = power.get("macro_mw", {})
    if not estimates:
        raise MeasureError(f"{limits} gives no [power] macro_mw")
    return estimates


# SRAM VIEWS
# Energy of one rise and one fall at the clock pin, in pJ, from the Liberty copies that sign-off
# wrote into the run's power folder. Both tables are flat over slew, so their mean is taken.
def clock_pin_energy(run):
    energies = {}
    for path in sorted((Path(run) / "power").glob("macro*.lib")):
        text = path.read_text()
        cell = re.search(r"\bcell\s*\(\s*\"?(\w+)", text)
        pin = re.search(r"\bpin\s*\(\s*\"?clk\"?\s*\)\s*\{(.*?)\bbus\s*\(", text, re.S)
        if not cell or not pin:
            raise MeasureError(f"{path}: no cell or clk pin")
        edges = {}
        for edge in ("rise_power", "fall_power"):
            table = re.search(edge + r"\s*\([^)]*\)\s*\{[^}]*?values\s*\(([^)]*)\)", pin.group(1), re.S)
            if not table:
                raise MeasureError(f"{path}: clk pin of {cell.group(1)} has no {edge}")
            values = [float(value) for value in re.findall(r"[-+]?\d+\.?\d*(?:[eE][-+]?\d+)?", table.group(1))]
            edges[edge] = sum(values) / len(values)
        energies[cell.group(1)] = edges["rise_power"] + edges["fall_power"]
    if not energies:
        raise MeasureError(f"no SRAM views in {Path(run) / 'power'}")
    return energies


# The clock rate of the workload run, from the activity that sign-off annotated.
def clock_rate(run, clock="core_clk"):
    path = Path(run) / "activity" / "activity.tcl"
    if not path.is_file():
        raise MeasureError(f"no activity file {path}")
    with open(path) as file:
        for line in file:
            found = re.match(r'set "::so::activity\(' + clock + r'\)" \{(\S+) (\S+)\}', line)
            if found:
                return float(found.group(1)) / 2
    raise MeasureError(f"{path} gives no activity for {clock}")


def enable_probabilities(run):
    path = Path(run) / "activity" / "activity.tcl"
    if not path.is_file():
        raise MeasureError(f"no activity file {path}")
    found = {}
    with open(path) as file:
        for line in file:
            match = re.match(r'set "::so::activity\((\S+)\.macro\.ce_in\)" \{(\S+) (\S+)\}', line)
            if match:
                found[match.group(1)] = float(match.group(3))
    return found


# DUTIES
# Cycles with the wrapper's enable high over all core_clk cycles of the workload, from the
# simulator log of tests/duty.
def read_duties(log):
    path = Path(log)
    if not path.is_file():
        raise MeasureError(f"no duty log {path}")
    text = path.read_text()
    if "BENCH PASS" not in text:
        raise MeasureError(f"{path}: the bench did not pass")
    cycles = re.search(r"^DUTY cycles (\d+)", text, re.M)
    rows = re.findall(r"^DUTY (\S+) enabled (\d+) unknown (\d+) duty (\S+)", text, re.M)
    if not cycles or int(cycles.group(1)) == 0 or len(rows) != 7:
        raise MeasureError(f"{path}: expected the cycle count and 7 SRAM lines")
    duties = {}
    for name, enabled, unknown, _ in rows:
        duties[name] = {"enabled": int(enabled), "unknown": int(unknown),
                        "duty": int(enabled) / int(cycles.group(1))}
    return int(cycles.group(1)), duties


def sram_rows(rows, estimates):
    srams = {}
    for instance, cell, internal, switching, leakage, total in rows:
        if cell in estimates:
            if not instance.endswith(".macro"):
                raise MeasureError(f"SRAM instance {instance} is not a wrapper's macro")
            srams[instance[:-len(".macro")]] = {"cell": cell, "internal": internal, "switching": switching,
                                                "leakage": leakage, "total": total}
    if not srams:
        raise MeasureError("no SRAM instance in the power table")
    return srams
