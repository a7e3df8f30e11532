#!/usr/bin/env python3
# Four-state reset simulation

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

# Control outputs
# A control output is read by the neighbour in every cycle: valid, stall, credit, link-up, acknowledge
# and done. Data, addresses and qualifiers such as l2_req_write or tr_evict are read only while their
# valid is high, and scan_out only in shift mode.
CONTROL = {
    "zrop": {"qi_stall": "clk", "co_valid": "clk", "l2_req_valid": "clk", "l2_rsp_credit": "clk",
             "l2_link_up": "clk", "reg_ack": "reg_clk"},
    "stencil_pipe": {"q_credit": "clk", "c_valid": "clk", "tr_valid": "clk", "tr_flush_done": "clk",
                     "fd_credit": "clk", "ed_valid": "clk"},
}
DATA = {
    "zrop": ["scan_out", "co_cov", "l2_req_write", "l2_req_addr", "l2_req_tag", "l2_req_data", "reg_rdata"],
    "stencil_pipe": ["scan_out", "c_cov", "tr_evict", "tr_fill", "tr_slot", "tr_fill_tile", "tr_victim_tile",
                     "ed_index", "ed_data"],
}

# Reset lengths and clocks
# Each reset is held for 8 cycles of its own clock, the shortest reset that the unit accepts.
RESET_CYCLES = 8
CLOCKS = {"clk": 0.909, "reg_clk": 4.0}
RESETS = {"rst_n": "clk", "reg_rst_n": "reg_clk"}
SETTLE_EDGES = 5
MEMORY_MODELS = ("tb/models/fakeram_256x64.v", "tb/models/fakeram7_64x256.v")
CELL_MODELS = "verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"


def fail(message):
    print(f"reset_four_state: FAIL {message}")
    sys.exit(1)


def read_ports(path, module):
    with open(path) as source:
        text = source.read()
    header = re.search(rf"module\s+{module}\b(?:\s*import[^;]*;)?\s*(?:#\s*\([^)]*\)\s*)?\(\s*(.*?)\);", text, re.S)
    if header is None:
        fail(f"no port list of {module} in {path}")
    ports = []
    for line in header.group(1).splitlines():
        match = re.match(r"\s*(input|output)\s+logic\s*(\[[^\]]*\])?\s*(\w+)\s*,?\s*(//.*)?$", line)
        if match:
            ports.append((match.group(1), match.group(2) or "", match.group(3)))
        elif line.strip() and not line.strip().startswith("//"):
            fail(f"unparsed port line in {path}: {line.strip()}")
    return ports


def write_bench(level, ports, window):
    names = {name for _, _, name in ports}
    outputs = {name for direction, _, name in ports if direction == "output"}
    unlisted = outputs - set(CONTROL[level]) - set(DATA[level])
    if unlisted:
        fail(f"outputs of {level} neither control nor data: {sorted(unlisted)}")
    missing = (set(CONTROL[level]) | set(DATA[level])) - outputs
    if missing:
        fail(f"{level} has no output {sorted(missing)}")
    clocks = [clock for clock in CLOCKS if clock in names]
    resets = [reset for reset in RESETS if reset in names]
    inputs = [name for direction, _, name in ports if direction == "input" and name not in clocks]

    lines = ["`timescale 1ns/1ps", "module reset_tb;", "  import zrop_pkg::*;", ""]
    for direction, width, name in ports:
        lines.append(f"  logic {width} {name};" if direction == "input" else f"  wire {width} {name};")
    lines += ["", f"  {level} dut (.*);", "", "  int checked = 0;", "  int unknown = 0;",
              '  string phase = "power-on reset";', ""]

    # Clocks and checks
    # Each clock's outputs are sampled at its falling edges from its fifth rising edge on, by which
    # every output must hold its reset value.
    for clock in clocks:
        controls = [name for name, domain in CONTROL[level].items() if domain == clock]
        lines += [f"  bit {clock}_armed = 0;",
                  f"  initial {clock} = 1'b0;",
                  f"  always #{CLOCKS[clock] / 2:.4f} {clock} = ~{clock};",
                  f"  initial begin",
                  f"    repeat ({SETTLE_EDGES}) @(posedge {clock});",
                  f"    {clock}_armed = 1;",
                  f"  end",
                  f"  always @(negedge {clock}) begin",
                  f"    if ({clock}_armed) begin"]
        for name in controls:
            lines += [f"      checked++;",
                      f"      if ($isunknown({name})) begin",
                      f"        if (unknown < 10)",
                      f'          $display("reset_four_state: %0t %0s: {name} is %b", $realtime, phase, {name});',
                      f"        unknown++;",
                      f"      end"]
        lines += ["    end", "  end", ""]

    # Stimulus
    # Every input is driven low and both resets are asserted from time zero. Each reset is released
    # after its own cycles, and later asserted once more on its own.
    lines += ["  initial begin", '    $timeformat(-9, 1, " ns", 0);']
    lines += [f"    {name} = '0;" for name in inputs]
    lines.append("    fork")
    for reset in resets:
        clock = RESETS[reset]
        lines.append(f"      begin repeat ({RESET_CYCLES}) @(posedge {clock}); @(negedge {clock}) {reset} = 1'b1; end")
    lines += ["    join",
              '    $display("reset_four_state: %0t power-on reset released", $realtime);',
              '    phase = "after power-on reset";',
              f"    repeat ({window}) @(posedge clk);"]
    for reset in resets:
        clock = RESETS[reset]
        lines += [f'    phase = "{reset} alone";',
                  f"    @(negedge {clock}) {reset} = 1'b0;",
                  f"    repeat ({RESET_CYCLES}) @(posedge {clock});",
                  f"    @(negedge {clock}) {reset} = 1'b1;",
                  f'    $display("reset_four_state: %0t {reset} alone released", $realtime);',
                  f'    phase = "after {reset} alone";',
                  f"    repeat ({window}) @(posedge clk);"]
    lines += [f'    $display("reset_four_state: result {level} checked %0d samples, %0d unknown", checked, unknown);',
              "    $finish;", "  end", "", "endmodule", ""]
    return "\n".join(lines)


parser = argparse.ArgumentParser(description="Check that no control output is X or Z after reset.")
parser.add_argument("levels", nargs="*", default=["stencil_pipe", "zrop"])
parser.add_argument("--out", default="build/scripts_reset")
parser.add_argument("--window", type=int, default=64, help="core cycles checked after each reset")
parser.add_argument("--timeout", type=int, default=600)
args = parser.parse_args()

cells_path = f"{os.environ.get('PLATFORM_DIR', 'build/platform/asap7')}/{CELL_MODELS}"
if not os.path.exists(cells_path):
    fail(f"no cell models {cells_path}")
for tool in ("iverilog", "vvp"):
    if shutil.which(tool) is None:
        fail(f"{tool} is not installed (Icarus Verilog, apt package iverilog)")
failures = []
for level in args.levels:
    if level not in CONTROL:
        fail(f"unknown level {level}")
    start = time.time()
    out_dir = f"{args.out}/{level}"
    os.makedirs(out_dir, exist_ok=True)
    print(f"reset_four_state: {level}, control outputs {' '.join(CONTROL[level])}")

    # Write the bench
    with open(f"designs/{level}.json") as design:
        files = json.load(design)["files"]
    ports = read_ports(f"rtl/{level}.sv", level)
    bench_path = f"{out_dir}/reset_tb.sv"
    with open(bench_path, "w") as bench:
        bench.write(write_bench(level, ports, args.window))

    # Compile with Icarus
    image = f"{out_dir}/reset_tb.vvp"
    if os.path.exists(image):
        os.remove(image)
    command = ["iverilog", "-g2012", "-o", image, "-s", "reset_tb", cells_path, *MEMORY_MODELS, *files, bench_path]
    print(f"reset_four_state: compiling {len(files)} RTL files with iverilog -g2012")
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"iverilog ran past {args.timeout} s")
    with open(f"{out_dir}/compile.log", "w") as log:
        log.write(result.stdout + result.stderr)
    if result.returncode != 0:
        errors = sorted({line for line in (result.stdout + result.stderr).splitlines()
                         if re.search(r":\d+: error", line)})
        for line in errors:
            print(f"reset_four_state: {line}")
        print(f"reset_four_state: FAIL {level}, Icarus cannot elaborate the RTL ({len(errors)} distinct errors)")
        failures.append(level)
        continue

    # Run and judge
    try:
        result = subprocess.run(["vvp", "-n", image], capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"vvp ran past {args.timeout} s")
    with open(f"{out_dir}/run.log", "w") as log:
        log.write(result.stdout + result.stderr)
    for line in result.stdout.splitlines():
        if line.startswith("reset_four_state:"):
            print(line)
    match = re.search(rf"^reset_four_state: result {level} checked (\d+) samples, (\d+) unknown$",
                      result.stdout, re.M)
    if result.returncode != 0 or match is None:
        print(f"reset_four_state: FAIL {level}, no result in {out_dir}/run.log")
        failures.append(level)
        continue
    checked, unknown = int(match.group(1)), int(match.group(2))
    verdict = "pass" if checked > 0 and unknown == 0 else "FAIL"
    print(f"reset_four_state: {verdict} {level}, {checked} samples, {unknown} unknown, {time.time() - start:.0f} s")
    if verdict == "FAIL":
        failures.append(level)

if failures:
    fail(f"{' '.join(failures)}")
print(f"reset_four_state: PASS {' '.join(args.levels)}")
