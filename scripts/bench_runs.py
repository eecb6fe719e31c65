import argparse
import json
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("config")
    parser.add_argument("--files", action="store_true", help="print the bench's files instead")
    args = parser.parse_args()

    with open(args.design) as file:
        design = json.load(file)
    with open(args.config, "rb") as file:
        config = tomllib.load(file)

    bench = design["bench"]
    if args.files:
        print("\n".join(bench["files"]))
        return

    # Extra benches share one build with the main bench, so they must be the same bench
    runs = list(bench["plusargs"])
    for extra in config.get("extra_bench", []):
        if extra["top"] != bench["top"] or sorted(extra["files"]) != sorted(bench["files"]):
            sys.exit(f"extra bench {extra['top']} {extra['files']} is not the bench of {args.design}")
        runs += extra["plusargs"]
    if not runs:
        sys.exit(f"no bench runs in {args.design} or {args.config}")

    # The sign-off appends the first clock's period to every run
    period = design["clocks"][0]["period_ns"]
    for plusargs in runs:
        name = plusargs.replace("+test=", "").replace(" +", ",").lstrip("+")
        print(f"{name}\t{plusargs} +period_ns={period}")


if __name__ == "__main__":
    main()
