import argparse
import sys
from collections import defaultdict

from sram_power import (MeasureError, RELEASE_12_POWER_MW, clock_pin_energy, clock_rate, enable_probabilities,
                        read_duties, read_estimates, read_instances, read_report, sram_rows)

POWER_CEILING_MW = 42.0
GATED_SHARE = 0.9
KINDS = ["SRAM views", "SRAM estimate", "clock tree and gates", "registers", "hold buffers", "other logic"]


def kind_of(instance, cell, estimates):
    if cell in estimates:
        return "SRAM views"
    if instance.startswith("hold"):
        return "hold buffers"
    if instance.startswith(("clkbuf", "clkload")) or cell.startswith("ICG"):
        return "clock tree and gates"
    if cell.startswith(("SDF", "DFF", "DHL", "DLL", "ASYNC_DFF")):
        return "registers"
    return "other logic"


def unit_of(instance):
    return instance.split(".")[0] if "." in instance else "(flat)"


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    for row in [header] + rows:
        print("  ".join(str(value).rjust(width) if column else str(value).ljust(width)
                        for column, (value, width) in enumerate(zip(row, widths))))
    print()


def mw(value):
    return f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="sign-off output folder")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--duties", help="simulator log of tests/duty on the workload")
    arguments = parser.parse_args()

    figures = read_report(arguments.run)
    rows = read_instances(arguments.run)
    estimates = read_estimates(arguments.limits)

    # KINDS AND UNITS
    by_kind = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    by_unit = defaultdict(lambda: defaultdict(float))
    unit_cells = defaultdict(int)
    for instance, cell, internal, switching, leakage, total in rows:
        kind = kind_of(instance, cell, estimates)
        entry = by_kind[kind]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage
        entry[4] += total
        unit = unit_of(instance)
        by_unit[unit][kind] += total
        unit_cells[unit] += 1

    srams = sram_rows(rows, estimates)
    estimate_total = sum(estimates[sram["cell"]] for sram in srams.values())
    by_kind["SRAM estimate"] = [len(srams), 0.0, 0.0, 0.0, estimate_total]
    for name, sram in srams.items():
        by_unit[name.split(".")[0]]["SRAM estimate"] += estimates[sram["cell"]]

    power = figures["power_mw"]
    print(f"Sign-off figures of {arguments.run} (mW)")
    table(["figure", "mW"], [[name, mw(figures[name])] for name in
                             ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
                              "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]])

    # RECONCILIATION
    instance_sum = sum(row[5] for row in rows)
    views = by_kind["SRAM views"][4]
    checks = [
        ["instances + SRAM estimate", mw(instance_sum + estimate_total), "power_mw", mw(power)],
        ["SRAM views + SRAM estimate", mw(views + estimate_total), "macro_power_mw", mw(figures["macro_power_mw"])],
        ["clock tree and gates", mw(by_kind["clock tree and gates"][4]), "clock_power_mw",
         mw(figures["clock_power_mw"])],
        ["registers", mw(by_kind["registers"][4]), "sequential_power_mw", mw(figures["sequential_power_mw"])],
        ["hold buffers + other logic", mw(by_kind["hold buffers"][4] + by_kind["other logic"][4]),
         "combinational_power_mw", mw(figures["combinational_power_mw"])],
        ["instances, internal", mw(sum(row[2] for row in rows)), "internal_power_mw",
         mw(figures["internal_power_mw"])],
    ]
    print(f"How the instance table adds up to the report ({len(rows)} instances, SRAM estimate "
          f"{mw(estimate_total)} mW for {len(srams)} SRAMs)")
    table(["instance sum", "mW", "report figure", "mW"], checks)

    print("By kind (mW)")
    table(["kind", "cells", "internal", "switching", "leakage", "total", "share"],
          [[kind, by_kind[kind][0], *(mw(value) for value in by_kind[kind][1:]),
            f"{100 * by_kind[kind][4] / power:.1f}%"] for kind in KINDS] +
          [["total", sum(by_kind[kind][0] for kind in KINDS), "", "", "",
            mw(sum(by_kind[kind][4] for kind in KINDS)), ""]])

    print("By unit (mW); synthesis flattened the logic, so only registers, clock gates and SRAMs keep a unit")
    units = sorted(by_unit, key=lambda unit: -sum(by_unit[unit].values()))
    table(["unit", "cells"] + KINDS + ["total"],
          [[unit, unit_cells[unit]] + [mw(by_unit[unit][kind]) for kind in KINDS] +
           [mw(sum(by_unit[unit].values()))] for unit in units])

    # SRAMS
    energies = clock_pin_energy(arguments.run)
    rate = clock_rate(arguments.run)
    probabilities = enable_probabilities(arguments.run)
    duties = read_duties(arguments.duties)[1] if arguments.duties else {}
    if duties and set(duties) != set(srams):
        raise MeasureError(f"the duty log names {sorted(duties)}, the power table {sorted(srams)}")
    print(f"SRAMs (core_clk at {rate / 1e9:.4f} GHz in the workload, mW)")
    rows_out = []
    idle_total = 0.0
    for name in sorted(srams):
        sram = srams[name]
        full = energies[sram["cell"]] * 1e-12 * rate * 1e3
        duty = duties[name]["duty"] if duties else probabilities.get(name, float("nan"))
        idle = full * (1 - duty)
        idle_total += idle
        rows_out.append([name, sram["cell"], f"{energies[sram['cell']]:.3f}", mw(full), mw(sram["internal"]),
                         mw(sram["switching"]), mw(sram["leakage"]), mw(estimates[sram["cell"]]),
                         f"{probabilities.get(name, float('nan')):.6f}",
                         f"{duties[name]['duty']:.6f}" if duties else "-", mw(full * duty), mw(idle)])
    table(["SRAM", "cell", "clk pJ", "clocked", "internal", "switching", "leakage", "estimate", "ce_in prob",
           "duty", "at duty", "idle edges"], rows_out)

    # RELEASE 1.3 TARGETS
    target = min(RELEASE_12_POWER_MW - GATED_SHARE * idle_total, POWER_CEILING_MW)
    print(f"idle-edge power of the seven SRAMs: {mw(idle_total)} mW "
          f"({'simulated duties' if duties else 'ce_in probabilities of the run'})")
    print(f"power target: min({RELEASE_12_POWER_MW} - {GATED_SHARE} x {mw(idle_total)}, {POWER_CEILING_MW}) "
          f"= {mw(target)} mW, this run {mw(power)} mW")
    print(f"outside the SRAMs (power_mw - macro_power_mw): {mw(power - figures['macro_power_mw'])} mW")


if __name__ == "__main__":
    try:
        main()
    except MeasureError as error:
        print(f"FAIL: {error}")
        sys.exit(1)
