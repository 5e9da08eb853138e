#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import re
import subprocess
import sys
import time

CLOCKS = ("clk", "pclk", "tck")
RESETS = ("rst_n", "presetn", "trst_n")
HELD_HIGH = ("test_mode", "scan_en")
SEQUENTIAL = re.compile(r"^sg13g2_(s?df|dl[hl])\w*$")
Q_DELAY_NS = 0.1

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--netlist", action="append", required=True)
parser.add_argument("--chains", action="append", required=True,
                    help="chain report, with the scan bits of each copy after a colon (REPORT:0,4,8,12)")
parser.add_argument("--build", required=True)
parser.add_argument("--timeout", type=int, default=1800)
args = parser.parse_args()
here = os.path.dirname(os.path.abspath(__file__))


def log(message):
    print(f"scan_shift: {message}", flush=True)


def fail(message, chains=1):
    log(f"ERROR {message}")
    log(f"0 passed, {chains} failed")
    sys.exit(1)


# Read the expected chain lengths
lengths = {}
for entry in args.chains:
    path, _, offsets = entry.partition(":")
    offsets = [int(text) for text in offsets.split(",")] if offsets else [0]
    if not os.path.isfile(path):
        fail(f"no chain report {path}")
    rows = []
    with open(path) as report:
        for line in report:
            match = re.match(r"^(\d+)\s+scan_in\[(\d+)\]\s+scan_out\[(\d+)\]\s+(\d+)\s", line)
            if match:
                rows.append((int(match.group(2)), int(match.group(4))))
    if not rows:
        fail(f"{path} has no chain table")
    for offset in offsets:
        for bit, length in rows:
            if bit + offset in lengths:
                fail(f"scan bit {bit + offset} is given twice")
            lengths[bit + offset] = length
chains = max(lengths) + 1
if sorted(lengths) != list(range(chains)):
    fail(f"chain reports cover scan bits {sorted(lengths)}, not 0 to {chains - 1}")
log(f"{chains} chains from {', '.join(args.chains)}")

# Find the kit's models
kit = os.environ.get("PDK_ROOT", "") + "/ihp-sg13g2/libs.ref"
cell_models = kit + "/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
models = [kit + "/sg13g2_stdcell/verilog/sg13g2_udp.v", cell_models,
          kit + "/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v",
          kit + "/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
for path in models + args.netlist:
    if not os.path.isfile(path):
        fail(f"missing {path}")
os.makedirs(args.build, exist_ok=True)

# Read the port lists of the kit's sequential cells
ports = {}
with open(cell_models) as source:
    name = None
    for line in source:
        match = re.match(r"^module (\w+)\s*\(", line)
        if match:
            name = match.group(1) if SEQUENTIAL.match(match.group(1)) else None
            if name:
                ports[name] = {"output": [], "input": []}
            continue
        match = re.match(r"^\s*(input|output)\s+([\w\s,]+);", line)
        if name and match:
            ports[name][match.group(1)] += [pin.strip() for pin in match.group(2).split(",")]

# Copy each netlist with its flops and latches behind a wrapper that delays their outputs
# Icarus runs the zero-delay clock paths and the cells' outputs in the same time step, so a flop
# behind a clock gate or buffer can take its neighbour's new bit. The delay keeps every output
# change behind every clock edge.
used = set()
copies = []
for index, path in enumerate(args.netlist):
    copy = os.path.join(args.build, f"delayed_{index}_{os.path.basename(path)}")
    with open(path) as source, open(copy, "w") as target:
        for line in source:
            match = re.match(r"^(\s+)(sg13g2_\w+)(\s)", line)
            if match and match.group(2) in ports:
                used.add(match.group(2))
                line = f"{match.group(1)}shift_{match.group(2)}{line[len(match.group(1)) + len(match.group(2)):]}"
            target.write(line)
    copies.append(copy)
wrappers = os.path.join(args.build, "delayed_cells.v")
with open(wrappers, "w") as target:
    target.write("`timescale 1ns/10ps\n")
    for name in sorted(used):
        outputs = ports[name]["output"]
        inputs = ports[name]["input"]
        target.write(f"\nmodule shift_{name} ({', '.join(outputs + inputs)});\n")
        target.write(f"  output {', '.join(outputs)};\n  input {', '.join(inputs)};\n")
        target.write(f"  wire {', '.join(pin + '_cell' for pin in outputs)};\n")
        connections = [f".{pin}({pin}_cell)" for pin in outputs] + [f".{pin}({pin})" for pin in inputs]
        target.write(f"  {name} u_cell ({', '.join(connections)});\n")
        for pin in outputs:
            target.write(f"  assign #{Q_DELAY_NS} {pin} = {pin}_cell;\n")
        target.write("endmodule\n")
log(f"delayed outputs of {', '.join(sorted(used))} by {Q_DELAY_NS} ns")

# Connect the device: clocks to the shift clock, resets and test pins high, other inputs low
top_ports = None
for path in args.netlist:
    with open(path) as source:
        text = source.read()
    match = re.search(rf"^module {args.top}\b.*?^endmodule", text, re.S | re.M)
    if match:
        top_ports = re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", match.group(0), re.M)
        break
if not top_ports:
    fail(f"no module {args.top} in the netlists")
connections = []
for direction, high, low, name in top_ports:
    width = int(high) - int(low) + 1 if high else 1
    if name == "scan_in":
        value = "scan_in"
    elif name == "scan_out":
        value = "scan_out"
    elif direction != "input":
        value = ""
    elif name in CLOCKS:
        value = "shift_clock"
    elif name in RESETS or name in HELD_HIGH:
        value = "1'b1"
    else:
        value = f"{width}'d0"
    connections.append(f"    .{name}({value})")
    if name == "scan_in" and width != chains:
        fail(f"{args.top} has {width} scan inputs, the reports give {chains} chains")
with open(os.path.join(args.build, "dut.svh"), "w") as target:
    target.write(f"  {args.top} dut (\n" + ",\n".join(connections) + "\n  );\n")

# Compile
start = time.time()
vvp = os.path.join(args.build, "scan_shift_tb.vvp")
if os.path.exists(vvp):
    os.remove(vvp)
command = ["iverilog", "-g2012", "-DFUNCTIONAL", f"-DSCAN_CHAINS={chains}", "-I", args.build, "-s", "scan_shift_tb",
           "-o", vvp] + models + [wrappers] + copies + [os.path.join(here, "scan_shift_tb.sv")]
log(f"compiling {args.top} with {subprocess.run(['iverilog', '-V'], capture_output=True, text=True).stdout.splitlines()[0]}")
result = subprocess.run(command, capture_output=True, text=True)
with open(os.path.join(args.build, "compile.log"), "w") as compile_log:
    compile_log.write(result.stdout + result.stderr)
if result.returncode != 0 or not os.path.exists(vvp):
    errors = [line for line in (result.stdout + result.stderr).splitlines() if "error" in line.lower()]
    for line in dict.fromkeys(errors[:20]):
        print(line)
    fail(f"compile failed (log {args.build}/compile.log)", chains)
compiled = time.time()
log(f"compiled in {compiled - start:.0f} s, simulating")

# Simulate, passing on the bench's lines as they come
plusargs = [f"+length{chain}={lengths[chain]}" for chain in range(chains)]
closing = None
with open(os.path.join(args.build, "run.log"), "w") as run_log:
    process = subprocess.Popen(["timeout", str(args.timeout), "vvp", "-n", vvp] + plusargs, stdout=subprocess.PIPE,
                               stderr=subprocess.STDOUT, text=True)
    for line in process.stdout:
        run_log.write(line)
        if re.match(r"^scan_shift: \d+ passed, \d+ failed$", line.strip()):
            closing = line.strip()
        elif line.startswith("scan_shift:"):
            print(line.rstrip(), flush=True)
    status = process.wait()
log(f"simulated in {time.time() - compiled:.0f} s (log {args.build}/run.log)")
if status == 124:
    fail(f"simulation passed its limit of {args.timeout} s", chains)
if closing is None:
    fail(f"simulation ended without a result (status {status})", chains)
print(closing)
if status != 0 or not re.search(rf" {chains} passed, 0 failed$", closing):
    sys.exit(1)
