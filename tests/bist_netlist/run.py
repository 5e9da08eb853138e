#!/usr/bin/env python3
# BIST netlist simulation

import argparse
import os
import re
import subprocess
import sys
import time

SEQUENTIAL = re.compile(r"^sg13g2_(s?df|dl[hl])\w*$")
Q_DELAY_NS = 0.1
CLOSING = re.compile(r"^bist_netlist: (\d+) passed, (\d+) failed$")
RUNS = ("fault-free", "planted")

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", action="append", required=True, help="the top's netlist, then the quad's")
parser.add_argument("--build", required=True)
parser.add_argument("--run", action="append", choices=RUNS, help="default: both")
parser.add_argument("--seed", type=int, default=3)
parser.add_argument("--timeout", type=int, default=1800)
args = parser.parse_args()
here = os.path.dirname(os.path.abspath(__file__))
repository = os.path.dirname(os.path.dirname(here))
runs = args.run or list(RUNS)


def log(message):
    print(f"bist_netlist: {message}", flush=True)


def fail(message):
    log(f"ERROR {message}")
    log(f"0 passed, {len(runs)} failed")
    sys.exit(1)


# Find the kit's models and the faulty SRAM
kit = os.environ.get("PDK_ROOT", "") + "/ihp-sg13g2/libs.ref"
cell_models = kit + "/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
cells = [kit + "/sg13g2_stdcell/verilog/sg13g2_udp.v", cell_models]
srams = {
    "fault-free": [kit + "/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v",
                   kit + "/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"],
    "planted": [os.path.join(repository, "tests", "bist_fault", "faulty_sram.v")],
}
for path in cells + sum(srams.values(), []) + args.netlist:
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
# Icarus runs the zero-delay clock tree and the cells' outputs in the same time step, so a flop
# behind a clock buffer can take its neighbour's new value. The delay keeps every output change
# behind every clock edge.
used = set()
copies = []
for index, path in enumerate(args.netlist):
    copy = os.path.join(args.build, f"delayed_{index}_{os.path.basename(path)}")
    with open(path) as source, open(copy, "w") as target:
        for line in source:
            match = re.match(r"^(\s+)(sg13g2_\w+)(\s)", line)
            if match and match.group(2) in ports:
                used.add(match.group(2))
                line = f"{match.group(1)}bist_{match.group(2)}{line[len(match.group(1)) + len(match.group(2)):]}"
            target.write(line)
    copies.append(copy)
if not used:
    fail("no flop or latch of the kit in the netlists")
wrappers = os.path.join(args.build, "delayed_cells.v")
with open(wrappers, "w") as target:
    target.write("`timescale 1ns/10ps\n")
    for name in sorted(used):
        outputs = ports[name]["output"]
        inputs = ports[name]["input"]
        target.write(f"\nmodule bist_{name} ({', '.join(outputs + inputs)});\n")
        target.write(f"  output {', '.join(outputs)};\n  input {', '.join(inputs)};\n")
        target.write(f"  wire {', '.join(pin + '_cell' for pin in outputs)};\n")
        connections = [f".{pin}({pin}_cell)" for pin in outputs] + [f".{pin}({pin})" for pin in inputs]
        target.write(f"  {name} u_cell ({', '.join(connections)});\n")
        for pin in outputs:
            target.write(f"  assign #{Q_DELAY_NS} {pin} = {pin}_cell;\n")
        target.write("endmodule\n")
log(f"delayed the outputs of {len(used)} flop and latch types by {Q_DELAY_NS} ns")
version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout.splitlines()[0]

# Compile and simulate each run
passed = 0
for run in runs:
    folder = os.path.join(args.build, run)
    os.makedirs(folder, exist_ok=True)
    vvp = os.path.join(folder, "bist_netlist_tb.vvp")
    if os.path.exists(vvp):
        os.remove(vvp)
    defines = ["-DFUNCTIONAL"] + (["-DPLANTED"] if run == "planted" else [])
    command = ["iverilog", "-g2012", *defines, "-s", "bist_netlist_tb", "-o", vvp] + cells + srams[run] + \
        [wrappers] + copies + [os.path.join(here, "bist_netlist_tb.sv")]
    log(f"{run}: compiling with {version}")
    start = time.time()
    result = subprocess.run(command, capture_output=True, text=True)
    with open(os.path.join(folder, "compile.log"), "w") as compile_log:
        compile_log.write(result.stdout + result.stderr)
    if result.returncode != 0 or not os.path.exists(vvp):
        errors = [line for line in (result.stdout + result.stderr).splitlines() if "error" in line.lower()]
        for line in dict.fromkeys(errors[:20]):
            print(line)
        log(f"{run}: FAIL compile (log {folder}/compile.log)")
        continue
    compiled = time.time()
    log(f"{run}: compiled in {compiled - start:.0f} s, simulating")

    closing = None
    with open(os.path.join(folder, "run.log"), "w") as run_log:
        process = subprocess.Popen(["timeout", str(args.timeout), "vvp", "-n", vvp, f"+seed={args.seed}"],
                                   stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            run_log.write(line)
            if CLOSING.match(line.strip()):
                closing = CLOSING.match(line.strip())
            elif line.startswith("bist_netlist: FAIL") or (line.startswith("bist_netlist:") and "PASS" not in line):
                print(line.rstrip(), flush=True)
        status = process.wait()
    finished = time.time()
    if status == 124:
        log(f"{run}: FAIL simulation passed its limit of {args.timeout} s (log {folder}/run.log)")
    elif closing is None:
        log(f"{run}: FAIL simulation ended without a result, status {status} (log {folder}/run.log)")
    elif status != 0 or int(closing.group(2)) != 0 or int(closing.group(1)) == 0:
        log(f"{run}: FAIL {closing.group(1)} checks passed, {closing.group(2)} failed, status {status}, "
            f"simulated in {finished - compiled:.0f} s (log {folder}/run.log)")
    else:
        log(f"{run}: PASS {closing.group(1)} checks, simulated in {finished - compiled:.0f} s (log {folder}/run.log)")
        passed += 1

log(f"{passed} passed, {len(runs) - passed} failed")
sys.exit(0 if passed == len(runs) else 1)
