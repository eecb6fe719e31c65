import argparse
import sys

from sram_power import (MeasureError, RELEASE_12_NON_SRAM_MW, clock_pin_energy, clock_rate, read_duties,
                        read_estimates, read_instances, read_report, sram_rows)

TOLERANCE = 0.10


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="sign-off output folder")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--duties", required=True, help="simulator log of tests/duty on the workload")
    arguments = parser.parse_args()

    figures = read_report(arguments.run)
    srams = sram_rows(read_instances(arguments.run), read_estimates(arguments.limits))
    energies = clock_pin_energy(arguments.run)
    rate = clock_rate(arguments.run)
    cycles, duties = read_duties(arguments.duties)
    if set(duties) != set(srams):
        raise MeasureError(f"the duty log names {sorted(duties)}, the power table {sorted(srams)}")

    # CLOCK PIN OF EACH SRAM
    # The macro's internal power is its clock pin's, plus under 0.01 mW from its data pins.
    failures = 0
    print(f"core_clk {rate / 1e9:.4f} GHz, {cycles} workload cycles, tolerance {TOLERANCE:.0%}")
    for name in sorted(srams):
        sram = srams[name]
        if sram["cell"] not in energies:
            raise MeasureError(f"no view of {sram['cell']} in the run")
        expected = energies[sram["cell"]] * 1e-12 * rate * 1e3 * duties[name]["duty"]
        measured = sram["internal"]
        error = (measured - expected) / expected if expected > 0 else float("inf")
        verdict = "ok" if abs(error) <= TOLERANCE else "FAIL"
        failures += verdict == "FAIL"
        print(f"{name:28s} duty {duties[name]['duty']:.6f}  expected {expected:.4f} mW  "
              f"measured {measured:.4f} mW  {error:+.1%}  {verdict}")

    # OUTSIDE THE SRAMS
    outside = figures["power_mw"] - figures["macro_power_mw"]
    verdict = "ok" if outside <= RELEASE_12_NON_SRAM_MW else "FAIL"
    failures += verdict == "FAIL"
    print(f"outside the SRAMs {outside:.4f} mW, release 1.2 {RELEASE_12_NON_SRAM_MW:.4f} mW  {verdict}")

    if failures:
        print(f"check-sram-power: FAIL ({failures} of {len(srams) + 1})")
        sys.exit(1)
    print("check-sram-power: PASS")


if __name__ == "__main__":
    try:
        main()
    except MeasureError as error:
        print(f"check-sram-power: FAIL ({error})")
        sys.exit(1)
