"""Writes a patched copy's design.json with every path taken from the project's root."""
import json
import sys

source, out = sys.argv[1], sys.argv[2]
prefix = source.rstrip("/") + "/"
design = json.load(open(prefix + "design.json"))


def moved(paths):
    return [prefix + path for path in paths]


design["files"] = moved(design["files"])
design["inc"] = moved(design["inc"])
design["bench"]["files"] = moved(design["bench"]["files"])
design["bench"]["inc"] = moved(design["bench"]["inc"])
design["bench"]["data"] = moved(design["bench"]["data"])

# The bench runs from the project's root, so it is pointed at the copy's cases
design["bench"]["plusargs"] = [f"{args} +cases={prefix}tests/cases" for args in design["bench"]["plusargs"]]
design["spec"] = prefix + design["spec"]
design["model"] = prefix + design["model"]
design["flow"]["config"] = prefix + design["flow"]["config"]
design["flow"]["sdc"] = moved(design["flow"]["sdc"])
with open(out, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
