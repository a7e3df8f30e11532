#!/usr/bin/env python3
# Scan shift simulation

import argparse
import json
import os
import re
import subprocess
import sys
import time

PERIOD_NS = 10
CORNER = "TT"
FLAVOURS = ("L", "R", "SL")
LIBRARIES = ("INVBUF_{f}VT_{c}_nldm_220122", "SIMPLE_{f}VT_{c}_nldm_211120", "AO_{f}VT_{c}_nldm_211120",
             "OA_{f}VT_{c}_nldm_211120", "SEQ_{f}VT_{c}_nldm_220123")
MEMORY_MODELS = ("tb/models/fakeram_256x64.v", "tb/models/fakeram7_64x256.v")


def fail(message):
    print(f"scan_shift: FAIL {message}")
    sys.exit(1)


def run(command, log_path, timeout):
    print(f"scan_shift: running {command[0]}, log in {log_path}")
    start = time.time()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except FileNotFoundError:
            fail(f"{command[0]} is not installed")
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} ran past {timeout} s")
    print(f"scan_shift: {command[0]} finished in {time.time() - start:.0f} s")
    if result.returncode != 0:
        with open(log_path) as log:
            print("".join(log.readlines()[-20:]), end="")
        fail(f"{command[0]} ended with status {result.returncode}")


def pick_database(level, given):
    if given:
        if not os.path.exists(given):
            fail(f"no database {given}")
        return given
    final = f"build/{level}/6_final.odb"
    if os.path.exists(final):
        return final
    placed = f"build/{level}/3_place.odb"
    if not os.path.exists(placed):
        fail(f"no database for {level} (neither {final} nor {placed})")
    print(f"scan_shift: note {final} does not exist yet, so {placed} is flushed")
    return placed


parser = argparse.ArgumentParser(description="Flush a pattern through every scan chain of a level.")
parser.add_argument("level", choices=("stencil_pipe", "zrop"))
parser.add_argument("--odb", help="database of the level (default: 6_final.odb, else 3_place.odb)")
parser.add_argument("--pipe-odb", help="partition database that the top's pipes are simulated from")
parser.add_argument("--out", help="work folder (default: build/scripts_scan/LEVEL)")
parser.add_argument("--threads", type=int, default=3)
parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool")
args = parser.parse_args()

out_dir = args.out or f"build/scripts_scan/{args.level}"
os.makedirs(out_dir, exist_ok=True)
platform_dir = os.environ.get("PLATFORM_DIR", "build/platform/asap7")
start = time.time()

# Write the netlists and trace the chains
databases = {args.level: pick_database(args.level, args.odb)}
if args.level == "zrop":
    databases["stencil_pipe"] = pick_database("stencil_pipe", args.pipe_odb)
    print(f"scan_shift: each pipe is simulated as the netlist of {databases['stencil_pipe']}")
tables = {}
for name, database in databases.items():
    netlist = f"{out_dir}/{name}.v"
    table = f"{out_dir}/{name}_chains.json"
    for stale in (netlist, table):
        if os.path.exists(stale):
            os.remove(stale)
    run(["openroad", "-python", "-exit", "scripts/scan_shift_netlist.py", database, netlist, table],
        f"{out_dir}/{name}_netlist.log", args.timeout)
    with open(table) as handle:
        tables[name] = json.load(handle)

# Work out each chain's length and inversion
# SDFH has only QN, so every flop inverts, as does every inverter on the scan path.
chains = []
for chain in tables[args.level]["chains"]:
    if not chain["ended"]:
        fail(f"chain {chain['index']} does not reach scan_out[{chain['index']}]")
    length = chain["flops"]
    inversions = chain["flops"] + chain["inverters"]
    for segment in chain["blocks"]:
        if segment["master"] not in tables:
            fail(f"chain {chain['index']} passes {segment['instance']}, a {segment['master']} without a netlist")
        inner = next((other for other in tables[segment["master"]]["chains"]
                      if other["index"] == segment["chain"]), None)
        if inner is None or not inner["ended"]:
            fail(f"chain {chain['index']} enters {segment['instance']} chain {segment['chain']}, which does not end")
        length += inner["flops"]
        inversions += inner["flops"] + inner["inverters"]
    if length == 0:
        fail(f"chain {chain['index']} holds no flop")
    chains.append({"index": chain["index"], "length": length, "invert": inversions % 2})
if not chains:
    fail("the level has no scan_in port")
print(f"scan_shift: {len(chains)} chains, {sum(chain['length'] for chain in chains)} flops on them")

# Write the cell models
# read_liberty gives every cell but the clock gates, whose Liberty has only a state table.
cell_models = f"{out_dir}/cells_{CORNER}.v"
libraries = [f"{platform_dir}/lib/NLDM/asap7sc7p5t_{pattern.format(f=flavour, c=CORNER)}.lib"
             for flavour in FLAVOURS for pattern in LIBRARIES]
for library in libraries:
    if not os.path.exists(library):
        fail(f"no Liberty file {library}")
script = "".join(f"read_liberty -ignore_miss_func {library}; " for library in libraries)
run(["yosys", "-q", "-p", f"{script} write_verilog -noattr {cell_models}"], f"{out_dir}/cells.log", args.timeout)

# Write the clock gate models
# A latch that is open while the clock is low holds ENA or SE, and gates the clock high.
gate_models = f"{out_dir}/clock_gates.v"
clock_gates = sorted({name for table in tables.values() for name in table["clock_gates"]})
with open(gate_models, "w") as models:
    for name in clock_gates:
        models.write(f"module {name} (input CLK, input ENA, input SE, output GCLK);\n"
                     "  reg enabled;\n"
                     "  always @(CLK or ENA or SE)\n"
                     "    if (!CLK)\n"
                     "      enabled = ENA | SE;\n"
                     "  assign GCLK = CLK & enabled;\n"
                     "endmodule\n")
print(f"scan_shift: wrote models of {', '.join(clock_gates) or 'no clock gate'}")

# Write the bench
# Both clocks run in phase at the shift period. Each chain gets its own LFSR sequence at scan_in, and
# from cycle LENGTH on, scan_out must show the bit sent LENGTH cycles before, inverted when the chain
# holds an odd number of inversions.
top = tables[args.level]["top"]
cycles = 2 * max(chain["length"] for chain in chains) + 64
port_lines = []
for port in tables[args.level]["ports"]:
    width = f"[{port['width'] - 1}:0] " if port["width"] else ""
    if port["direction"] == "input":
        port_lines.append(f"  logic {width}{port['name']} = '0;")
    else:
        port_lines.append(f"  wire {width}{port['name']};")
port_names = {port["name"] for port in tables[args.level]["ports"]}
for needed in ("clk", "scan_en", "scan_in", "scan_out", "rst_n"):
    if needed not in port_names:
        fail(f"{top} has no port {needed}")
lengths = ", ".join(str(chain["length"]) for chain in chains)
inverts = ", ".join(str(chain["invert"]) for chain in chains)
indices = ", ".join(str(chain["index"]) for chain in chains)
clocks = [name for name in ("clk", "reg_clk") if name in port_names]
resets = [name for name in ("rst_n", "reg_rst_n") if name in port_names]
bench = f"""`timescale 1ns/1ps
module scan_tb;

{chr(10).join(port_lines)}

  {top} dut (.*);

  localparam int CHAINS = {len(chains)};
  localparam int CYCLES = {cycles};
  localparam int INDEX [CHAINS] = '{{{indices}}};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit INVERT [CHAINS] = '{{{inverts}}};

  bit sent [CHAINS][CYCLES];
  logic [15:0] lfsr [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int failed;

  // Run both clocks in phase
  always #{PERIOD_NS / 2} begin
{chr(10).join(f"    {name} = ~{name};" for name in clocks)}
  end

  initial begin
    // Hold shift mode with resets inactive
    scan_en = 1'b1;
{chr(10).join(f"    {name} = 1'b1;" for name in resets)}
    for (int i = 0; i < CHAINS; i++) begin
      lfsr[i] = 16'hace1 ^ 16'(37 * i + 1);
      compared[i] = 0;
      mismatches[i] = 0;
    end

    // Shift and compare at each falling edge
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int i = 0; i < CHAINS; i++) begin
        if (cycle >= LENGTH[i]) begin
          compared[i]++;
          if (scan_out[INDEX[i]] !== (sent[i][cycle - LENGTH[i]] ^ INVERT[i])) begin
            if (mismatches[i] < 3)
              $display("scan_shift: chain %0d mismatch in cycle %0d, scan_out %b", INDEX[i], cycle, scan_out[INDEX[i]]);
            mismatches[i]++;
          end
        end
        sent[i][cycle] = lfsr[i][0];
        scan_in[INDEX[i]] = lfsr[i][0];
        lfsr[i] = {{lfsr[i][0] ^ lfsr[i][2] ^ lfsr[i][3] ^ lfsr[i][5], lfsr[i][15:1]}};
      end
      if (cycle % 1000 == 999)
        $display("scan_shift: %0d of %0d shift cycles", cycle + 1, CYCLES);
    end

    // Report every chain
    failed = 0;
    for (int i = 0; i < CHAINS; i++) begin
      $display("scan_shift: result chain %0d length %0d inverting %0d compared %0d mismatches %0d",
               INDEX[i], LENGTH[i], INVERT[i], compared[i], mismatches[i]);
      if (mismatches[i] != 0 || compared[i] == 0)
        failed++;
    end
    $display("scan_shift: bench done, %0d chains failed", failed);
    $finish;
  end

endmodule
"""
bench_path = f"{out_dir}/scan_tb.sv"
with open(bench_path, "w") as handle:
    handle.write(bench)
print(f"scan_shift: wrote {bench_path}, {cycles} shift cycles at {PERIOD_NS} ns")

# Build and run the bench
for model in MEMORY_MODELS:
    if not os.path.exists(model):
        fail(f"no memory model {model}")
object_dir = f"{out_dir}/obj"
sources = [cell_models, gate_models, *MEMORY_MODELS, *[f"{out_dir}/{name}.v" for name in tables], bench_path]
run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "scan_tb",
     "--timescale", "1ns/1ps", "-j", str(args.threads), "-Mdir", object_dir, "-CFLAGS", "-O1", *sources],
    f"{out_dir}/build.log", args.timeout)
run([f"{object_dir}/Vscan_tb"], f"{out_dir}/run.log", args.timeout)

# Judge the results
with open(f"{out_dir}/run.log") as log:
    text = log.read()
results = {int(match.group(1)): match.groups()
           for match in re.finditer(r"^scan_shift: result chain (\d+) length (\d+) inverting (\d) "
                                    r"compared (\d+) mismatches (\d+)$", text, re.M)}
failures = 0
for chain in chains:
    result = results.get(chain["index"])
    if result is None:
        print(f"scan_shift: FAIL chain {chain['index']} has no result in {out_dir}/run.log")
        failures += 1
        continue
    compared, mismatches = int(result[3]), int(result[4])
    verdict = "pass" if mismatches == 0 and compared > 0 else "FAIL"
    failures += verdict == "FAIL"
    print(f"scan_shift: {verdict} chain {chain['index']}, {chain['length']} flops, "
          f"{'inverting' if chain['invert'] else 'not inverting'}, {compared} bits compared, {mismatches} wrong")
for line in re.findall(r"^scan_shift: chain \d+ mismatch.*$", text, re.M):
    print(line)
print(f"scan_shift: {time.time() - start:.0f} s in all")
if failures:
    fail(f"{failures} of {len(chains)} chains of {args.level}")
print(f"scan_shift: PASS, {len(chains)} chains of {args.level} flushed")
