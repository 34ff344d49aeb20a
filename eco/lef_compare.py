#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("reference")
parser.add_argument("candidate")
args = parser.parse_args()


def outline_and_pins(path):
    text = open(path).read()
    size = re.findall(r"^\s*SIZE .*;$", text, re.M)
    origin = re.findall(r"^\s*ORIGIN .*;$", text, re.M)
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
        pins[match.group(1)] = [line.strip() for line in match.group(2).splitlines() if line.strip()]
    return size, origin, pins


reference = outline_and_pins(args.reference)
candidate = outline_and_pins(args.candidate)
failures = []
if not reference[0] or not reference[2]:
    failures.append(f"no SIZE or no pins read from {args.reference}")
if reference[0] != candidate[0] or reference[1] != candidate[1]:
    failures.append(f"outline {candidate[0]} {candidate[1]} differs from {reference[0]} {reference[1]}")
for name in sorted(set(reference[2]) | set(candidate[2])):
    if name not in candidate[2]:
        failures.append(f"pin {name} missing")
    elif name not in reference[2]:
        failures.append(f"pin {name} is new")
    elif reference[2][name] != candidate[2][name]:
        failures.append(f"pin {name} differs")
for line in failures:
    print("FAIL " + line)
print(f"{len(reference[2])} pins and the outline compared")
print("LEF COMPARE " + ("FAIL" if failures else "PASS"))
sys.exit(1 if failures else 0)
