#!/usr/bin/env python3
"""rdo_ranker scan shift simulation."""

import argparse
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIB_DIR = os.path.join(FLOW_HOME, "platforms", "asap7", "lib", "NLDM")
KIT_LIBRARIES = [
    "asap7sc7p5t_AO_{flavour}_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_{flavour}_SS_nldm_220122.lib.gz",
    "asap7sc7p5t_OA_{flavour}_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_SIMPLE_{flavour}_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_SEQ_{flavour}_SS_nldm_220123.lib",
]
OWN_MODELS = ["ICGx1_ASAP7_75t_L.v", "fakeram_256x128.v", "fakeram7_128x64.v", "fakeregfile_64x64.v"]
CHAINS = 17
PHYSICAL_ONLY = re.compile(r"^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(\);\s*$")
CHAIN_LINE = re.compile(r"^chain (\d+) length (\d+): (\d+) bits out, (.*)$")


def step(text):
    print(f"=== scan shift: {text}", flush=True)


def run(command, log_path, env=None):
    start = time.time()
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=env)
    if result.returncode != 0:
        with open(log_path) as log:
            print("".join(log.readlines()[-30:]))
        sys.exit(f"FAIL: {command[0]} stopped with code {result.returncode}, log in {log_path}")
    return time.time() - start


def read_chains(path):
    if not os.path.isfile(path):
        sys.exit(f"FAIL: chain report {path} does not exist")
    chains = {}
    current = None
    with open(path) as report:
        for line in report:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if line.startswith("chain ") and len(fields) == 4:
                current = int(fields[1])
                chains[current] = {"clock": fields[2], "length": int(fields[3]), "flops": []}
            elif line.startswith("  ") and current is not None and len(fields) == 1:
                chains[current]["flops"].append(fields[0])
            else:
                sys.exit(f"FAIL: unparsed line in {path}: {line.rstrip()}")
    if sorted(chains) != list(range(CHAINS)):
        sys.exit(f"FAIL: {path} lists chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    for number, chain in chains.items():
        if len(chain["flops"]) != chain["length"]:
            sys.exit(f"FAIL: chain {number} has {len(chain['flops'])} flops listed for a length of {chain['length']}")
    return chains


def write_netlist(odb_path, netlist_path, work):
    if not os.path.isfile(odb_path):
        sys.exit(f"FAIL: database {odb_path} does not exist")
    script = os.path.join(work, "write_netlist.tcl")
    with open(script, "w") as tcl:
        tcl.write("source $::env(FLOW_DIR)/scripts/setup.tcl\n")
        tcl.write("read_db $::env(SCAN_DB)\n")
        tcl.write("write_verilog $::env(SCAN_NETLIST)\n")
    env = dict(os.environ)
    env.setdefault("FLOW_HOME", FLOW_HOME)
    env.setdefault("FLOW_DIR", os.path.join(ROOT, "flow"))
    env.setdefault("FLOW_SDC", os.path.join(ROOT, "constraints", "rdo_ranker_flow.sdc"))
    env["BUILD_DIR"] = work
    env["SCAN_DB"] = os.path.abspath(odb_path)
    env["SCAN_NETLIST"] = os.path.abspath(netlist_path)
    seconds = run(["openroad", "-no_init", "-exit", script], os.path.join(work, "write_netlist.log"), env)
    step(f"netlist written from {odb_path} in {seconds:.0f} s")


def instance_span(lines, name):
    """Return the first and last line of one instance of the netlist."""
    header = re.compile(r"^\s*\w+\s+\\?" + re.escape(name) + r"\s+\(")
    for first, line in enumerate(lines):
        if header.match(line):
            last = first
            while not lines[last].rstrip().endswith(");"):
                last += 1
            return first, last
    sys.exit(f"FAIL: instance {name} is not in the netlist")


def break_chain(lines, chain):
    """Rewire the SI pin of the chain's middle flop back to its own D net."""
    name = chain["flops"][chain["length"] // 2]
    first, last = instance_span(lines, name)
    text = "".join(lines[first:last + 1])
    data = re.search(r"\.D\(([^()]*)\)", text)
    scan = re.search(r"\.SI\(([^()]*)\)", text)
    if not data or not scan:
        sys.exit(f"FAIL: {name} has no D or SI connection to rewire")
    text = text.replace(scan.group(0), f".SI({data.group(1)})")
    lines[first:last + 1] = [text]
    step(f"bad case: SI of {name} rewired from {scan.group(1).strip()} to its own D {data.group(1).strip()}")


def main():
    parser = argparse.ArgumentParser(description="rdo_ranker scan shift simulation")
    parser.add_argument("--odb", default="build/flow/3_3_scan.odb", help="stitched database")
    parser.add_argument("--chains", default="build/flow/reports/scan_chains.txt", help="chain report of the stitching")
    parser.add_argument("--work", default="build/flow/scan_sim", help="folder for the netlist, models and build")
    parser.add_argument("--break-chain", type=int, help="rewire one SI of this chain, for the bad case")
    parser.add_argument("--extra", type=int, default=200, help="shift cycles beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    chains = read_chains(args.chains)
    for number in range(CHAINS):
        chain = chains[number]
        step(f"chain {number} on {chain['clock']}, {chain['length']} flops")

    # Write the stitched netlist without the physical-only cells
    raw_netlist = os.path.join(work, "rdo_ranker_scan_raw.v")
    write_netlist(args.odb, raw_netlist, work)
    with open(raw_netlist) as netlist:
        lines = [line for line in netlist if not PHYSICAL_ONLY.match(line)]
    if args.break_chain is not None:
        break_chain(lines, chains[args.break_chain])
    netlist_path = os.path.join(work, "rdo_ranker_scan.v")
    with open(netlist_path, "w") as netlist:
        netlist.writelines(lines)

    # Build cell models from the kit's Liberty views. The clock gate's function is a
    # state table that Yosys does not read, so the project's own model replaces it.
    cells_path = os.path.join(work, "cells.v")
    commands = []
    for flavour in ("LVT", "SLVT"):
        for library in KIT_LIBRARIES:
            commands.append(f"read_liberty -ignore_miss_func {os.path.join(LIB_DIR, library.format(flavour=flavour))}")
    commands.append("delete ICG*")
    commands.append(f"write_verilog -noattr {cells_path}")
    seconds = run(["yosys", "-q", "-p", "; ".join(commands)], os.path.join(work, "cells.log"))
    step(f"cell models from the kit's Liberty in {seconds:.0f} s")

    # Build the simulation
    object_dir = os.path.join(work, "obj")
    sources = [os.path.join(ROOT, "tb", "scan_shift_tb.sv"), netlist_path, cells_path]
    sources += [os.path.join(ROOT, "macros", model) for model in OWN_MODELS]
    # Compile at -O0 and leave out Verilator's DFG pass. On the full netlist that cut the
    # build from about 230 s to 140 s, and the shift itself takes well under a second.
    command = ["verilator", "--binary", "--timing", "-j", str(args.jobs), "-fno-dfg", "--top-module", "scan_shift_tb",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "--Mdir", object_dir,
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"] + sources
    step("building with Verilator")
    seconds = run(command, os.path.join(work, "verilator.log"))
    step(f"built in {seconds:.0f} s")

    # Shift and compare
    plusargs = [f"+length{number}={chains[number]['length']}" for number in range(CHAINS)]
    plusargs += [f"+extra={args.extra}", f"+seed={args.seed}"]
    simulation_log = os.path.join(work, "simulation.log")
    start = time.time()
    with open(simulation_log, "w") as log:
        result = subprocess.run([os.path.join(object_dir, "Vscan_shift_tb")] + plusargs, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=600)
        log.write(result.stdout)
    step(f"simulated in {time.time() - start:.1f} s")

    failed = []
    seen = set()
    for line in result.stdout.splitlines():
        match = CHAIN_LINE.match(line)
        if not match:
            continue
        number, length, verdict = int(match.group(1)), int(match.group(2)), match.group(4)
        seen.add(number)
        print(f"chain {number:2d} on {chains[number]['clock']:8s} length {length:5d}: {match.group(3)} bits out, "
              f"{verdict}", flush=True)
        if length != chains[number]["length"] or not verdict.endswith("PASS"):
            failed.append(number)
    missing = sorted(set(range(CHAINS)) - seen)
    if result.returncode != 0 or missing:
        print(result.stdout[-2000:])
        sys.exit(f"FAIL: the simulation stopped with code {result.returncode}, chains without a result {missing}")
    if failed:
        print(f"scan shift FAIL: chains {failed}, log in {simulation_log}")
        sys.exit(1)
    print(f"scan shift PASS: {CHAINS} chains, {args.extra} cycles beyond the longest")


if __name__ == "__main__":
    main()
