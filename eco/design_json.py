"""Writes the patched copy's design.json with its paths counted from the repository root."""
import json
import sys

tree, output = sys.argv[1], sys.argv[2]
design = json.load(open(f"{tree}/design.json"))


def rooted(path):
    return f"{tree}/{path}"


design["files"] = [rooted(path) for path in design["files"]]
design["inc"] = [rooted(path) for path in design["inc"]]
design["bench"]["files"] = [rooted(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [rooted(path) for path in design["bench"]["inc"]]
design["bench"]["data"] = [rooted(path) for path in design["bench"]["data"]]
design["spec"] = rooted(design["spec"])
design["model"] = rooted(design["model"])
json.dump(design, open(output, "w"), indent=2)
