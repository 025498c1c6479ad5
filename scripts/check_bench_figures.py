#!/usr/bin/env python3
"""Bench figure check."""

import argparse
import re
import sys
import tomllib
from fractions import Fraction
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]

# Figures that the workload run prints with the recurrence checker bound in, each held to the goal
# of the same name with "bench_" in front
FIGURES = ("block_interval_cycles", "block_latency_cycles", "block_latency_offer_cycles", "state_loop_cycles",
           "state_recurrence_cycles")

# The latency from the offer of beat 540 has the same bound of 1,200 cycles as the latency from its
# acceptance, so it falls back to that goal while the limits file has none of its own. The recurrence
# figure measures the same state loop as state_loop_cycles, read to the read that sees its write-back,
# so it takes the bound of 4 cycles from that goal.
FALLBACK_GOALS = {
    "block_latency_offer_cycles": "block_latency_cycles",
    "state_recurrence_cycles": "state_loop_cycles",
}

FIGURE_LINE = re.compile(r"^FIGURE\s+(\w+)\s+(\d+(?:\.\d+)?)\s*$")


def read_goals(path):
    """Maximum of each checked figure, from the goals of the limits file."""
    with open(path, "rb") as handle:
        limits = tomllib.load(handle)
    goals = {}
    for goal in limits.get("goal", []):
        name = goal.get("figure", "")
        if name.startswith("bench_") and "max" in goal:
            goals[name[len("bench_"):]] = Fraction(str(goal["max"]))
    return goals


def read_figures(lines, report):
    """Figures of the log. A FIGURE line that does not parse, or a figure given twice, is a failure."""
    figures = {}
    for number, line in enumerate(lines, 1):
        if not line.lstrip().startswith("FIGURE"):
            continue
        match = FIGURE_LINE.match(line.strip())
        if not match:
            name = line.split()[1] if len(line.split()) > 1 else "figure"
            report(False, name, f"line {number} does not parse: {line.strip()!r}")
            figures.setdefault(name, None)
            continue
        name, value = match.group(1), Fraction(match.group(2))
        if name in figures:
            report(False, name, f"line {number} gives the figure a second time")
            figures[name] = None
            continue
        figures[name] = value
    return figures


def main(argv=None):
    parser = argparse.ArgumentParser(description="check the bench figures of a log against the goals")
    parser.add_argument("log", type=Path, help="output of the bench's workload run")
    parser.add_argument("--limits", type=Path, default=ROOT / "signoff" / "rdo_ranker.limits.toml")
    args = parser.parse_args(argv)
    failed = []

    def report(good, name, text):
        print(f"{'PASS' if good else 'FAIL'} {name}: {text}", flush=True)
        if not good:
            failed.append(name)

    # Read the goals and the log
    print(f"check_bench_figures: goals from {args.limits}, log {args.log}", flush=True)
    if not args.limits.is_file():
        report(False, "goals", f"{args.limits} does not exist")
        return 1
    if not args.log.is_file():
        report(False, "log", f"{args.log} does not exist")
        return 1
    goals = read_goals(args.limits)
    lines = args.log.read_text(errors="replace").splitlines()

    # Take the figures only from a run that passed
    failures = [line.strip() for line in lines if "BENCH FAIL" in line]
    passes = [line for line in lines if line.strip() == "BENCH PASS"]
    if failures:
        report(False, "verdict", f"{len(failures)} BENCH FAIL lines, the last {failures[-1]!r}")
    else:
        report(bool(passes), "verdict", "BENCH PASS" if passes else "no BENCH PASS line")

    # Compare each figure with its goal
    figures = read_figures(lines, report)
    for name in FIGURES:
        goal = name if name in goals else FALLBACK_GOALS.get(name, name)
        if goal not in goals:
            report(False, name, "no goal for bench_" + goal + f" in {args.limits}")
        elif name not in figures:
            report(False, name, "no FIGURE line")
        elif figures[name] is not None:
            value, limit = figures[name], goals[goal]
            source = "" if goal == name else f" (goal bench_{goal})"
            report(value <= limit, name, f"{float(value):g}, at most {float(limit):g}{source}")
    for name in sorted(set(figures) - set(FIGURES)):
        print(f"note {name}: not checked", flush=True)

    print(f"check_bench_figures: {'FAIL' if failed else 'PASS'}", flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
