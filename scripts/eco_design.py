import argparse
import json

# The patched copy's design.json, with every source, bench file and data folder under the copy.
# The bench reads its cases from the folder named by +cases, so each run gets that folder too.
parser = argparse.ArgumentParser()
parser.add_argument("copy")
parser.add_argument("out")
arguments = parser.parse_args()

prefix = arguments.copy.rstrip("/") + "/"
design = json.load(open(prefix + "design.json"))
design["files"] = [prefix + path for path in design["files"]]
design["inc"] = [prefix + path for path in design["inc"]]
bench = design["bench"]
bench["files"] = [prefix + path for path in bench["files"]]
bench["inc"] = [prefix + path for path in bench["inc"]]
bench["data"] = [prefix + path for path in bench["data"]]
bench["plusargs"] = [f"{plusarg} +cases={prefix}tests/cases" for plusarg in bench["plusargs"]]
design["model"] = prefix + design["model"]
with open(arguments.out, "w") as handle:
    json.dump(design, handle, indent=1)
    handle.write("\n")
