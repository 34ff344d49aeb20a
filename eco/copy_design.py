#!/usr/bin/env python3
import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--root", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

design = json.load(open(args.design))
root = args.root.rstrip("/")


def moved(path):
    return f"{root}/{path}"


# RTL, bench, model and cases come from the patched copy
design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design.get("inc") or []]
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["inc"] = [moved(path) for path in bench.get("inc") or []]
bench["data"] = [moved(path) for path in bench.get("data") or []]
cases = moved("tests/cases")
bench["plusargs"] = [f"{entry} +cases={cases}" for entry in bench["plusargs"]]
design["model"] = moved(design["model"])
design["flow"]["sdc"] = [moved(path) for path in design["flow"]["sdc"]]

with open(args.out, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
