import argparse
import csv
import sys
from collections import Counter, defaultdict

MARGIN_PS = 15.0
SCENARIOS = ["func_fast", "func_slow", "shift_fast", "shift_slow"]
CLASSES = ["SRAM inputs", "ports", "scan shift", "register to register"]


def read(folder, scenario):
    path = f"{folder}/{scenario}.tsv"
    try:
        with open(path) as file:
            rows = {row["buffer"]: row for row in csv.DictReader(file, delimiter="\t")}
    except FileNotFoundError:
        sys.exit(f"FAIL: no table {path}")
    if not rows:
        sys.exit(f"FAIL: {path} lists no hold buffer")
    return rows


def number(value):
    try:
        return float(value)
    except ValueError:
        return None


def is_port(name):
    return "/" not in name


def classify(row):
    if int(row["sram_endpoints"]):
        return "SRAM inputs"
    if is_port(row["startpoint"]) or is_port(row["endpoint"]):
        return "ports"
    if row["endpoint"].endswith("/SI"):
        return "scan shift"
    return "register to register"


def skew_band(skew):
    if skew is None:
        return "launch clock not read"
    if skew <= 0:
        return "capture clock not later than launch"
    for limit in (10, 20, 40):
        if skew <= limit:
            return f"capture clock later by up to {limit} ps"
    return "capture clock later by over 40 ps"


# The skew is the late capture arrival less the early launch arrival, less the credit for the
# clock path that both share.
def cause(row, kind):
    launch, capture, credit = (number(row[key]) for key in ("launch_clock_ps", "capture_clock_ps", "credit_ps"))
    skew = capture - credit - launch if None not in (launch, capture, credit) else None
    if kind == "SRAM inputs":
        return f"SRAM hold time {float(row['margin_ps']):.0f} ps, {skew_band(skew)}"
    if is_port(row["startpoint"]):
        return "input at its -min 0 delay"
    if is_port(row["endpoint"]):
        return "output at its -min 0 delay"
    if kind == "scan shift":
        leaves = "different clock leaves" if row["launch_leaf"] != row["capture_leaf"] else "one clock leaf"
        return f"scan link on {leaves}, {skew_band(skew)}"
    return skew_band(skew)


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    for row in [header] + rows:
        print("  ".join(str(value).rjust(width) if column else str(value).ljust(width)
                        for column, (value, width) in enumerate(zip(row, widths))))
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="folder of the per-scenario tables of hold_buffers.tcl")
    parser.add_argument("--out", required=True, help="table of every buffer with its class, cause and askers")
    parser.add_argument("--reasons", help="the recovery stage's list of the hold buffers it kept, with reasons")
    arguments = parser.parse_args()

    tables = {scenario: read(arguments.folder, scenario) for scenario in SCENARIOS}
    buffers = sorted(tables[SCENARIOS[0]])
    for scenario in SCENARIOS[1:]:
        if set(tables[scenario]) != set(buffers):
            sys.exit(f"FAIL: {scenario} lists other buffers than {SCENARIOS[0]}")

    # CLASS, CAUSE AND ASKERS
    # A scenario asks for a buffer when the worst hold path through it, less the buffer's own
    # delay, keeps under the margin. The class and cause come from the path that keeps least.
    records = []
    for buffer in buffers:
        kept = {}
        chain_kept = {}
        for scenario in SCENARIOS:
            row = tables[scenario][buffer]
            slack, own, chain = (number(row[key]) for key in ("slack_ps", "own_delay_ps", "path_hold_delay_ps"))
            if slack is not None and own is not None:
                kept[scenario] = slack - own
                chain_kept[scenario] = slack - chain
        if not kept:
            records.append([buffer, "unconstrained", "no hold path", "", "", "", "", ""])
            continue
        worst = min(kept, key=kept.get)
        row = tables[worst][buffer]
        kind = classify(row)
        askers = [scenario for scenario in SCENARIOS if scenario in kept and kept[scenario] < MARGIN_PS]
        records.append([buffer, kind, cause(row, kind), ",".join(askers) or "none", worst,
                        f"{kept[worst]:.2f}", f"{min(chain_kept.values()):.2f}", row["endpoint"]])

    with open(arguments.out, "w") as file:
        writer = csv.writer(file, delimiter="\t", lineterminator="\n")
        writer.writerow(["buffer", "class", "cause", "asked_by", "worst_scenario", "kept_without_ps",
                         "kept_without_chain_ps", "endpoint"])
        writer.writerows(records)

    print(f"{len(records)} hold buffers, margin {MARGIN_PS:.0f} ps, scenarios {', '.join(SCENARIOS)}")
    print()
    classes = CLASSES + sorted({record[1] for record in records} - set(CLASSES))
    print("By class and by the scenarios that ask for them (a buffer can be asked for by several)")
    rows = []
    for kind in classes:
        members = [record for record in records if record[1] == kind]
        asked = Counter(scenario for record in members for scenario in record[3].split(","))
        rows.append([kind, len(members)] + [asked[scenario] for scenario in SCENARIOS] + [asked["none"]])
    rows.append(["total", len(records)] + [sum(row[2 + index] for row in rows) for index in range(5)])
    table(["class", "buffers"] + SCENARIOS + ["none"], rows)

    print("By class and cause")
    causes = Counter((record[1], record[2]) for record in records)
    table(["class", "cause", "buffers"], [[kind, text, count] for (kind, text), count in
                                          sorted(causes.items(), key=lambda item: (classes.index(item[0][0]),
                                                                                   -item[1]))])

    print("By the set of scenarios that ask")
    sets = Counter((record[1], record[3]) for record in records)
    table(["class", "asked by", "buffers"], [[kind, askers, count] for (kind, askers), count in
                                             sorted(sets.items(), key=lambda item: (classes.index(item[0][0]),
                                                                                    -item[1]))])

    # A buffer that no scenario asks for can go alone. Where the worst path also keeps the margin
    # without every hold buffer on it, its whole chain can go.
    print("Buffers that could go: none asks for it, and its whole chain could go as well")
    rows = []
    for kind in classes:
        members = [record for record in records if record[1] == kind]
        alone = [record for record in members if record[3] == "none"]
        chain = [record for record in alone if float(record[6]) >= MARGIN_PS]
        rows.append([kind, len(members), len(alone), len(chain)])
    table(["class", "buffers", "none asks", "chain keeps the margin"], rows)

    print("SRAM inputs by SRAM (the SRAM at the end of the buffer's worst path)")
    per_sram = defaultdict(Counter)
    for record in records:
        if record[1] == "SRAM inputs":
            sram = record[7].rsplit(".macro/", 1)[0] if ".macro/" in record[7] else "register endpoint"
            per_sram[sram]["buffers"] += 1
            per_sram[sram]["not asked" if record[3] == "none" else "asked"] += 1
            per_sram[sram]["chain"] += record[3] == "none" and float(record[6]) >= MARGIN_PS
    table(["SRAM", "buffers", "asked", "none asks", "chain keeps the margin"],
          [[sram, counts["buffers"], counts["asked"], counts["not asked"], counts["chain"]]
           for sram, counts in sorted(per_sram.items())])

    # KEPT THOUGH NONE ASKS
    # Each buffer that no scenario asks for on this layout, with the reason the recovery stage gave
    # for keeping it. One without a reason means that the list is not of this layout.
    if arguments.reasons:
        reasons = {}
        with open(arguments.reasons) as file:
            for line in file:
                name, _, reason = line.rstrip("\n").partition("\t")
                reasons[name] = reason
        unasked = [record for record in records if record[3] == "none"]
        print(f"Buffers that none asks for, kept by recovery: {len(unasked)}")
        table(["buffer", "class", "kept without it (ps)", "reason of the recovery stage"],
              [[record[0], record[1], record[5], reasons.get(record[0], "no reason recorded")] for record in unasked])
        missing = [record[0] for record in unasked if record[0] not in reasons]
        if missing:
            sys.exit(f"FAIL: {len(missing)} buffers that none asks for have no reason in {arguments.reasons}")


if __name__ == "__main__":
    main()
