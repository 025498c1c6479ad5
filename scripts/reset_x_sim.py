#!/usr/bin/env python3
"""rdo_ranker four-state reset simulation."""

import argparse
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
KIT_MODELS = os.path.join(FLOW_HOME, "platforms", "asap7", "verilog", "stdcell")
KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
]
MACRO_MODELS = ["fakeram_256x128.v", "fakeram7_128x64.v", "fakeregfile_64x64.v"]
CELL = re.compile(r"^(\s*)([A-Za-z0-9]+)_ASAP7_75t_(L|SL|R)(\s)")
SEQUENTIAL = re.compile(r"^(DFFHQN|SDFH)x\d$")
OUTPUTS = ["in_ready", "out_valid", "out_last", "out_pair", "reg_ack"]
SAMPLE = re.compile(r"^cycle (\d+) " + " ".join(f"{name}=(\\S+)" for name in OUTPUTS) + r"$")

# The kit's flop models change QN in the same time step as the clock edge, so that a
# flop behind a zero-delay clock gate would see its D change before its own edge. Each
# flop therefore goes through a wrapper that delays QN by 10 ps.
WRAPPER = """module {name}_ASAP7_75t_{flavour} ({ports});
  output QN;
  input {inputs};
  wire raw;
  {name}_ASAP7_75t_R u_cell ({connections}, .QN(raw));
  assign #0.01 QN = raw;
endmodule
"""

TESTBENCH = """`timescale 1ns/1ps
module reset_x_tb;
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic in_ready;
  logic out_valid;
  logic out_last;
  logic [2:0] out_pair;
  logic [95:0] out_data;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [16:0] scan_out;

  rdo_ranker dut (
    .clk_core(clk_core), .rst_core_n(rst_core_n), .clk_reg(clk_reg), .rst_reg_n(rst_reg_n),
    .in_valid(1'b0), .in_ready(in_ready), .in_last(1'b0), .in_data(128'b0),
    .out_valid(out_valid), .out_ready(1'b0), .out_last(out_last), .out_pair(out_pair), .out_data(out_data),
    .reg_req(1'b0), .reg_write(1'b0), .reg_addr(12'b0), .reg_wdata(32'b0), .reg_ack(reg_ack), .reg_rdata(reg_rdata),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(17'b0), .scan_out(scan_out)
  );

  always #({core_period} / 2.0) clk_core = ~clk_core;
  initial begin
    #({core_period} / 4.0);
    forever #({reg_period} / 2.0) clk_reg = ~clk_reg;
  end

  initial begin
    fork
      begin
        repeat ({core_cycles}) @(posedge clk_core);
        @(negedge clk_core);
        rst_core_n = 1'b1;
      end
      begin
        repeat ({reg_cycles}) @(posedge clk_reg);
        @(negedge clk_reg);
        rst_reg_n = 1'b1;
      end
    join
    $display("reset released at %0t ps", $time);
    for (int cycle = 0; cycle < {after_cycles}; cycle++) begin
      @(negedge clk_core);
      $display("cycle %0d in_ready=%b out_valid=%b out_last=%b out_pair=%b reg_ack=%b",
               cycle, in_ready, out_valid, out_last, out_pair, reg_ack);
    end
    $display("reset x: done");
    $finish;
  end
endmodule
"""


def step(text):
    print(f"=== reset x: {text}", flush=True)


def prepare_netlist(source, target):
    """Point every cell at the kit's model and every flop at its wrapper."""
    if not os.path.isfile(source):
        sys.exit(f"FAIL: netlist {source} does not exist")
    flops = set()
    cells = 0
    with open(source) as netlist, open(target, "w") as output:
        for line in netlist:
            match = CELL.match(line)
            if match:
                cells += 1
                name, flavour = match.group(2), match.group(3)
                if SEQUENTIAL.match(name):
                    flops.add((name, flavour))
                else:
                    line = CELL.sub(rf"\g<1>{name}_ASAP7_75t_R\g<4>", line, count=1)
            output.write(line)
    return cells, flops


def write_wrappers(flops, path):
    with open(path, "w") as output:
        output.write("`timescale 1ns/1ps\n")
        for name, flavour in sorted(flops):
            inputs = ["D", "CLK"] if name.startswith("DFF") else ["D", "SE", "SI", "CLK"]
            output.write(WRAPPER.format(name=name, flavour=flavour, ports=", ".join(["QN"] + inputs),
                                        inputs=", ".join(inputs),
                                        connections=", ".join(f".{pin}({pin})" for pin in inputs)))


def main():
    parser = argparse.ArgumentParser(description="rdo_ranker four-state reset simulation")
    parser.add_argument("--netlist", default="build/flow/synth/rdo_ranker.v", help="synthesized netlist")
    parser.add_argument("--work", default="build/flow/reset_sim", help="folder for the build and logs")
    parser.add_argument("--core-cycles", type=int, default=32, help="clk_core cycles with rst_core_n low")
    parser.add_argument("--reg-cycles", type=int, default=8, help="clk_reg cycles with rst_reg_n low")
    parser.add_argument("--after-cycles", type=int, default=64, help="clk_core cycles checked after the release")
    args = parser.parse_args()

    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    step(f"netlist {args.netlist}, core reset {args.core_cycles} cycles, register reset {args.reg_cycles} cycles")

    # Prepare the netlist, wrappers and testbench
    netlist = os.path.join(work, "netlist.v")
    cells, flops = prepare_netlist(args.netlist, netlist)
    wrappers = os.path.join(work, "flop_wrappers.v")
    write_wrappers(flops, wrappers)
    step(f"{cells} cells, flop types {sorted(name + '_' + flavour for name, flavour in flops)}")
    testbench = os.path.join(work, "reset_x_tb.sv")
    with open(testbench, "w") as output:
        output.write(TESTBENCH.format(core_period=1.081, reg_period=4.0, core_cycles=args.core_cycles,
                                      reg_cycles=args.reg_cycles, after_cycles=args.after_cycles))

    # Compile with Icarus
    sources = [testbench, wrappers, netlist] + [os.path.join(KIT_MODELS, name) for name in KIT_FILES]
    sources += [os.path.join(ROOT, "macros", name) for name in MACRO_MODELS]
    for path in sources:
        if not os.path.isfile(path):
            sys.exit(f"FAIL: {path} does not exist")
    image = os.path.join(work, "reset_x.vvp")
    start = time.time()
    result = subprocess.run(["iverilog", "-g2012", "-s", "reset_x_tb", "-o", image] + sources,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(work, "iverilog.log"), "w") as log:
        log.write(result.stdout)
    if result.returncode != 0:
        print(result.stdout[-3000:])
        sys.exit(f"FAIL: iverilog stopped with code {result.returncode}")
    step(f"compiled in {time.time() - start:.0f} s")

    # Simulate
    start = time.time()
    result = subprocess.run(["vvp", "-n", image], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                            timeout=1800)
    with open(os.path.join(work, "simulation.log"), "w") as log:
        log.write(result.stdout)
    step(f"simulated in {time.time() - start:.0f} s")

    # Check every sample after the release
    samples = 0
    unknown = {name: 0 for name in OUTPUTS}
    first_unknown = {}
    done = False
    for line in result.stdout.splitlines():
        if line.startswith("reset released") or line.startswith("cycle "):
            print(line)
        if line == "reset x: done":
            done = True
        match = SAMPLE.match(line)
        if not match:
            continue
        samples += 1
        for index, name in enumerate(OUTPUTS):
            value = match.group(index + 2)
            if not re.fullmatch(r"[01]+", value):
                unknown[name] += 1
                first_unknown.setdefault(name, int(match.group(1)))
    if result.returncode != 0 or not done or samples != args.after_cycles:
        print(result.stdout[-3000:])
        sys.exit(f"FAIL: the simulation stopped with code {result.returncode} after {samples} of "
                 f"{args.after_cycles} samples")

    failed = [name for name in OUTPUTS if unknown[name]]
    for name in OUTPUTS:
        if unknown[name]:
            print(f"{name}: X or Z in {unknown[name]} of {samples} cycles, from cycle {first_unknown[name]}, FAIL")
        else:
            print(f"{name}: known in all {samples} cycles, PASS")
    if failed:
        print(f"reset x FAIL: {', '.join(failed)} not known after the reset")
        sys.exit(1)
    print(f"reset x PASS: every control output known for {samples} cycles after the reset")


if __name__ == "__main__":
    main()
