#!/usr/bin/env python3
"""Synthesized cells by unit."""

import argparse
import json
import re
import sys

GROUP = re.compile(r"^(u_lane\d+)\.(u_state_file|u_rate_file|u_acs\d+)$")


def instance_path(module_name, top):
    """Instance path of a module elaborated once per instance, or None for the top."""
    name = module_name.lstrip("\\")
    marker = "$" + top + "."
    if marker not in name:
        return None
    return name.split(marker, 1)[1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stat_json", help="Yosys stat -json output, taken before flattening")
    parser.add_argument("--top", default="rdo_ranker")
    args = parser.parse_args()

    with open(args.stat_json) as handle:
        modules = json.load(handle)["modules"]

    # A module's area includes its submodules, so take theirs off
    own_area = {}
    for module_name, stat in modules.items():
        children = sum(modules["\\" + kind]["area"] * count
                       for kind, count in stat["num_cells_by_type"].items()
                       if "\\" + kind in modules)
        own_area[module_name] = stat["area"] - children

    units = {}
    groups = {}
    top_cells = 0
    for module_name, stat in modules.items():
        leaf_cells = {kind: count for kind, count in stat["num_cells_by_type"].items()
                      if "\\" + kind not in modules and not kind.startswith("$")}
        cells = sum(leaf_cells.values())
        flops = sum(count for kind, count in leaf_cells.items() if kind.startswith("DFF"))
        area = own_area[module_name]
        path = instance_path(module_name, args.top)
        if path is None:
            if module_name.lstrip("\\") == args.top:
                top_cells = cells
                continue
            sys.exit(f"module {module_name} is not named after its instance path")
        unit = path.split(".")[0]
        total = units.setdefault(unit, [0, 0, 0.0])
        total[0] += cells
        total[1] += flops
        total[2] += area
        for prefix in (path.split(".")[0] + "." + part for part in path.split(".")[1:2]):
            match = GROUP.match(prefix)
            if match:
                group = groups.setdefault(match.group(1), [0, 0, 0.0])
                group[0] += cells
                group[1] += flops
                group[2] += area

    print(f"{'Unit':<20} {'Cells':>8} {'Flops':>7} {'Area um2':>10}")
    for unit in sorted(units):
        cells, flops, area = units[unit]
        print(f"{unit:<20} {cells:>8} {flops:>7} {area:>10.0f}")
    cells = sum(total[0] for total in units.values()) + top_cells
    flops = sum(total[1] for total in units.values())
    area = sum(total[2] for total in units.values())
    print(f"{'total':<20} {cells:>8} {flops:>7} {area:>10.0f}")
    print()
    print(f"{'Lane group':<20} {'Cells':>8} {'Flops':>7} {'Area um2':>10}")
    for lane in sorted(groups):
        cells, flops, area = groups[lane]
        print(f"{lane:<20} {cells:>8} {flops:>7} {area:>10.0f}")


if __name__ == "__main__":
    main()
