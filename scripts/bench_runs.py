import argparse
import json
import sys
import tomllib


def extra_benches(path):
    """The extra benches of a configuration and of the files that it includes."""
    with open(path, "rb") as file:
        config = tomllib.load(file)
    included = config.get("include", [])
    result = list(config.get("extra_bench", []))
    for name in [included] if isinstance(included, str) else included:
        result += extra_benches(name)
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("config")
    parser.add_argument("--files", action="store_true", help="print the bench's files instead")
    args = parser.parse_args()

    with open(args.design) as file:
        design = json.load(file)

    bench = design["bench"]
    if args.files:
        print("\n".join(bench["files"]))
        return

    # Extra benches share one build with the main bench, so they must be the same bench
    runs = list(bench["plusargs"])
    for extra in extra_benches(args.config):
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
