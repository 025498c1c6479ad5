#!/usr/bin/env python3
"""The [frozen] table's exceptions of the ECO: the cells that the patch removed and its new flops."""

import argparse
import json
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--report", required=True, help="the logic stage's eco_patch.txt")
parser.add_argument("--patch", required=True, help="the patch description, patch.json")
args = parser.parse_args()

# Read the removed cells' names from their section of the report
removed = []
section = None
with open(args.report) as report:
    for line in report:
        if line.startswith("## "):
            section = line[3:].split(":")[0]
            continue
        fields = line.split()
        if section == "Cells removed" and len(fields) >= 3 and fields[2].startswith("("):
            removed.append(fields[0])
if not removed:
    sys.exit(f"FAIL: no removed cell listed in {args.report}")

with open(args.patch) as handle:
    flops = [register["name"] for register in json.load(handle)["new_registers"]]
names = sorted(removed) + sorted(flops)
print(f"# {len(removed)} cells removed by the patch and its {len(flops)} new flops, written by eco/scripts/frozen_except.py")
print("except = [")
for name in names:
    print(f'  "{name}",')
print("]")
