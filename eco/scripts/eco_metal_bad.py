#!/usr/bin/env python3
# rdo_ranker metal ECO bad cases

import argparse
import json
import sys


def load(path):
    with open(path) as file:
        return json.load(file)


def save(path, value):
    with open(path, "w") as file:
        json.dump(value, file, indent=1)
        file.write("\n")


parser = argparse.ArgumentParser()
parser.add_argument("case", choices=["unlisted", "held", "open"])
parser.add_argument("source")
parser.add_argument("output")
arguments = parser.parse_args()
value = load(arguments.source)

# Drop the first net from the change list
if arguments.case == "unlisted":
    dropped = value["nets"].pop(0)
    print(f"change list without net {dropped['name']}")

# Stack a V5 via on the first via of the first routed net
elif arguments.case == "held":
    for name, operations in value["nets"].items():
        points = [operation for operation in operations if operation[0] == "point"]
        if points:
            x, y = points[0][1:3]
            operations += [["path", "M5", "ROUTED"], ["point", x, y, None, -1], ["via", "VIA56", True, -2]]
            print(f"net {name}: a V5 via added at ({x} {y})")
            break

# Cut the first routed net of two or more paths after its first path
elif arguments.case == "open":
    for name, operations in value["nets"].items():
        starts = [index for index, operation in enumerate(operations) if operation[0] == "path"]
        if len(starts) > 2:
            del operations[starts[1]:]
            print(f"net {name}: wiring cut after its first path")
            break

else:
    sys.exit(f"unknown case {arguments.case}")
save(arguments.output, value)
