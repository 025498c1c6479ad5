#!/usr/bin/env python3
"""Synthesized cells and arithmetic by unit."""

import argparse
import json
import sys

FRONT_END = ("u_quant_candidates", "u_rate_lookup")
GROUP = ("u_state_file", "u_rate_file", "u_acs")
KINDS = ("multipliers", "adders", "full_adders")


def instance_path(module_name, top):
    """Instance path of a module elaborated once per instance, or None for the top."""
    name = module_name.lstrip("\\")
    marker = "$" + top + "."
    if marker not in name:
        return None
    return name.split(marker, 1)[1]


def unit_of(path):
    """Unit of an instance path. Lanes are split as the placed tables split them."""
    parts = path.split(".")
    unit = parts[0]
    if unit.startswith("u_lane"):
        if len(parts) > 1 and parts[1].startswith(FRONT_END):
            return unit + " front end"
        if len(parts) > 1 and parts[1].startswith(GROUP):
            return unit + " group"
        return unit + " rest"
    return unit


def read_arithmetic(file_name, top):
    """Counts and bits of multipliers, adders and full adders by unit."""
    arithmetic = {}
    with open(file_name) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 4 or fields[0] not in KINDS:
                sys.exit(f"{file_name}: cannot read line: {line.rstrip()}")
            kind, module_name, count, bits = fields
            path = instance_path(module_name, top)
            unit = unit_of(path) if path is not None else top
            totals = arithmetic.setdefault(unit, {key: [0, 0] for key in KINDS})
            totals[kind][0] += int(count)
            totals[kind][1] += int(bits)
    return arithmetic


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stat_json", help="Yosys stat -json output, taken before flattening")
    parser.add_argument("--arithmetic", help="counts written by the synthesis script before mapping")
    parser.add_argument("--top", default="rdo_ranker")
    args = parser.parse_args()

    with open(args.stat_json) as handle:
        modules = json.load(handle)["modules"]
    arithmetic = read_arithmetic(args.arithmetic, args.top) if args.arithmetic else {}

    # A module's area includes its submodules, so take theirs off
    own_area = {}
    for module_name, stat in modules.items():
        children = sum(modules["\\" + kind]["area"] * count
                       for kind, count in stat["num_cells_by_type"].items()
                       if "\\" + kind in modules)
        own_area[module_name] = stat["area"] - children

    # Sum cells, flops and area by unit
    units = {}
    for module_name, stat in modules.items():
        leaf_cells = {kind: count for kind, count in stat["num_cells_by_type"].items()
                      if "\\" + kind not in modules and not kind.startswith("$")}
        path = instance_path(module_name, args.top)
        if path is None:
            if module_name.lstrip("\\") != args.top:
                sys.exit(f"module {module_name} is not named after its instance path")
            unit = args.top
        else:
            unit = unit_of(path)
        total = units.setdefault(unit, [0, 0, 0.0])
        total[0] += sum(leaf_cells.values())
        total[1] += sum(count for kind, count in leaf_cells.items() if kind.startswith("DFF"))
        total[2] += own_area[module_name]

    # Print the table
    print(f"{'Unit':<20} {'Cells':>8} {'Flops':>7} {'Area um2':>9} "
          f"{'Mul':>4} {'Adders':>7} {'Adder bits':>10} {'FA bits':>8}")
    sums = [0, 0, 0.0, 0, 0, 0, 0]
    for unit in sorted(units):
        cells, flops, area = units[unit]
        counts = arithmetic.get(unit, {key: [0, 0] for key in KINDS})
        row = [cells, flops, area, counts["multipliers"][0], counts["adders"][0],
               counts["adders"][1], counts["full_adders"][1]]
        sums = [total + value for total, value in zip(sums, row)]
        print(f"{unit:<20} {row[0]:>8} {row[1]:>7} {row[2]:>9.0f} "
              f"{row[3]:>4} {row[4]:>7} {row[5]:>10} {row[6]:>8}")
    print(f"{'total':<20} {sums[0]:>8} {sums[1]:>7} {sums[2]:>9.0f} "
          f"{sums[3]:>4} {sums[4]:>7} {sums[5]:>10} {sums[6]:>8}")


if __name__ == "__main__":
    main()
