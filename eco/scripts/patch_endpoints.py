#!/usr/bin/env python3
"""Registers whose inputs the patch changed: its own, and the flop that its scan flops feed."""

import argparse
import json
import sys


def read_chains(path):
    chains = {}
    current = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            fields = line.split()
            if line.startswith("#") or not fields:
                continue
            if line.startswith("chain ") and len(fields) == 4:
                current = int(fields[1])
                chains[current] = []
            elif line.startswith("  ") and current is not None and len(fields) == 1:
                chains[current].append(fields[0])
            else:
                sys.exit(f"FAIL: unparsed line {number} of {path}: {line.rstrip()}")
    return chains


parser = argparse.ArgumentParser()
parser.add_argument("--patch", required=True)
parser.add_argument("--chains", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(args.patch) as handle:
    patch = json.load(handle)
new = {register["name"] for register in patch["new_registers"]}
registers = new | {register["name"] for register in patch["changed_registers"]}
if not new:
    sys.exit("FAIL: the patch adds no register")

# Add the flop after the last new flop of each chain
followers = set()
for number, flops in read_chains(args.chains).items():
    for position, flop in enumerate(flops[:-1]):
        if flop in new and flops[position + 1] not in new:
            followers.add(flops[position + 1])
print(f"patch registers: {len(new)} new, {len(registers) - len(new)} changed, "
      f"{len(followers)} fed by a new scan flop")

with open(args.out, "w") as out:
    for name in sorted(registers | followers):
        out.write(name + "\n")
