#!/usr/bin/env python3
# Scan chain check of a netlist

import argparse
import os
import re
import sys

FIRST_STAGE = re.compile(r"(^|\.)(meta|meta_n)(\[\d+\])?(\$|$)")
NAME = r"(?:\\\S+\s|[^\s()\\,;]+)"

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True, help="module whose own chains are checked")
parser.add_argument("--netlist", required=True)
parser.add_argument("--bits", required=True, help="first and last scan port bit of this level, e.g. 16:19")
parser.add_argument("--report", help="chain report whose lengths the netlist must match")
parser.add_argument("--tolerance", type=float, default=5.0)
args = parser.parse_args()


def log(message):
    print(f"check_scan: {message}", flush=True)


def fail(message):
    log(f"ERROR {message}")
    log("0 passed, 1 failed")
    sys.exit(1)


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


# Read the pin directions of the kit's cells
models = os.environ.get("PDK_ROOT", "") + "/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
if not os.path.isfile(models):
    fail(f"missing {models}")
outputs = {}
with open(models) as source:
    cell = None
    for line in source:
        match = re.match(r"^module (\w+)\s*\(", line)
        if match:
            cell = match.group(1)
            outputs[cell] = set()
            continue
        match = re.match(r"^\s*output\s+([\w\s,]+);", line)
        if cell and match:
            outputs[cell] |= {pin.strip() for pin in match.group(1).split(",")}

# Read the module's cells, ports and assignments
if not os.path.isfile(args.netlist):
    fail(f"missing {args.netlist}")
with open(args.netlist) as source:
    text = source.read()
match = re.search(rf"^module {args.top}\b.*?^endmodule", text, re.S | re.M)
if not match:
    fail(f"no module {args.top} in {args.netlist}")
body = match.group(0)
ports = {}
for direction, high, low, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", body, re.M):
    if high:
        for bit in range(int(low), int(high) + 1):
            ports[f"{name}[{bit}]"] = direction
    else:
        ports[name] = direction
cells = {}
drivers = {}
loads = {}
for cell, name, connections in re.findall(rf"^\s*(\w+)\s+({NAME})\s*\((.*?)\);", body, re.S | re.M):
    if cell in ("module", "input", "output", "wire", "assign"):
        continue
    pins = {pin: clean(net) for pin, net in re.findall(rf"\.(\w+)\(\s*({NAME})\s*\)", connections)}
    name = clean(name)
    cells[name] = {"cell": cell, "pins": pins}
    for pin, net in pins.items():
        if pin in outputs.get(cell, ()):
            drivers[net] = (name, pin)
        else:
            loads.setdefault(net, []).append((name, pin))
aliases = {}
for target, source in re.findall(rf"^\s*assign\s+({NAME})\s*=\s*({NAME})\s*;", body, re.M):
    aliases.setdefault(clean(source), []).append(clean(target))


def is_scan_flop(name):
    pins = cells[name]["pins"]
    return "SCD" in pins and "SCE" in pins


def is_latch(name):
    return cells[name]["cell"].startswith(("sg13g2_dll", "sg13g2_dlh"))


def is_buffer(name):
    return cells[name]["cell"].startswith("sg13g2_buf_")


# Trace a clock pin back to its port through buffers, inverters and clock gates
def clock_source(net):
    inverted = False
    for _ in range(64):
        if ports.get(net) == "input":
            return net, inverted
        if net not in drivers:
            return f"undriven {net}", inverted
        name, _ = drivers[net]
        cell = cells[name]["cell"]
        pins = cells[name]["pins"]
        if re.match(r"^sg13g2_s?lgcp_", cell):
            net = pins["CLK"]
        elif cell.startswith("sg13g2_inv_"):
            inverted = not inverted
            net = pins["A"]
        elif cell.startswith("sg13g2_buf_"):
            net = pins["A"]
        else:
            return f"{cell} {name}", inverted
    return "too deep", inverted


def clock_of(name):
    pin = "GATE_N" if is_latch(name) else "CLK"
    root, inverted = clock_source(cells[name]["pins"][pin])
    if is_latch(name):
        inverted = not inverted
    return root, inverted


def clock_name(clock):
    return clock[0] + (" falling" if clock[1] else "")


# Find the scan inputs fed by a net, through buffers, and whether it reaches a scan output
def scan_loads(net, depth=0):
    found = []
    ends = [target for target in aliases.get(net, []) + [net]
            if ports.get(target) == "output" and target.startswith("scan_out[")]
    for name, pin in loads.get(net, []):
        if (pin == "SCD" and is_scan_flop(name)) or (pin == "D" and is_latch(name)):
            found.append(name)
        elif pin == "A" and is_buffer(name) and depth < 8:
            more, reached = scan_loads(cells[name]["pins"]["X"], depth + 1)
            found += more
            ends += reached
    return found, ends


first_bit, last_bit = (int(text) for text in args.bits.split(":"))
expected = {}
if args.report:
    if not os.path.isfile(args.report):
        fail(f"missing {args.report}")
    with open(args.report) as report:
        for line in report:
            match = re.match(r"^(\d+)\s+scan_in\[(\d+)\]\s+scan_out\[(\d+)\]\s+(\d+)\s", line)
            if match:
                expected[int(match.group(2))] = int(match.group(4))

# Follow every chain from its scan input
passed = 0
failed = 0
lengths = []
visited = set()
log(f"{args.top} in {args.netlist}, chains {first_bit} to {last_bit}")
for bit in range(first_bit, last_bit + 1):
    problems = []
    net = f"scan_in[{bit}]"
    if ports.get(net) != "input":
        problems.append(f"no input port {net}")
    sequence = []
    while not problems:
        found, ends = scan_loads(net)
        if ends:
            if f"scan_out[{bit}]" not in ends or found:
                problems.append(f"after {len(sequence)} cells the chain reaches {', '.join(ends)} and "
                                f"{len(found)} scan inputs")
            break
        if len(found) != 1:
            problems.append(f"after {len(sequence)} cells the chain feeds {len(found)} scan inputs")
            break
        name = found[0]
        if name in visited:
            problems.append(f"{name} is reached twice")
            break
        visited.add(name)
        sequence.append(name)
        net = cells[name]["pins"]["Q"]

    # Check each clock change and the ends
    flops = [name for name in sequence if not is_latch(name)]
    notes = []
    previous = None
    between = []
    for name in sequence:
        if is_latch(name):
            between.append(name)
            continue
        clock = clock_of(name)
        if previous is None:
            if clock[1]:
                problems.append(f"the chain starts on the falling-edge flop {name}")
        else:
            launch = clock_of(previous)
            if launch[1]:
                if between or clock != (launch[0], False):
                    problems.append(f"falling-edge flop {previous} is followed by {clock_name(clock)} flop {name}")
            elif clock != launch:
                if len(between) != 1 or clock_of(between[0]) != (launch[0], True):
                    problems.append(f"{clock_name(launch)} flop {previous} to {clock_name(clock)} flop {name} "
                                    f"has no lockup latch on {launch[0]}")
                else:
                    notes.append(f"{clock_name(launch)} to {clock_name(clock)}")
            elif between:
                problems.append(f"latch {between[0]} between two {clock_name(clock)} flops")
        previous = name
        between = []
    if between:
        problems.append(f"the chain ends on the latch {between[-1]}")
    if flops:
        last = flops[-1]
        if clock_of(last)[1]:
            problems.append(f"the chain ends on the falling-edge flop {last}")
        if FIRST_STAGE.search(last):
            problems.append(f"the chain ends on the synchronizer's first stage {last}")
    if bit in expected and expected[bit] != len(flops):
        problems.append(f"{len(flops)} flops, the report gives {expected[bit]}")
    elif args.report and bit not in expected:
        problems.append("the report has no such chain")

    lengths.append(len(flops))
    latches = len(sequence) - len(flops)
    summary = f"chain {bit} length {len(flops)}, {latches} lockup latches" + (f" ({', '.join(notes)})" if notes else "")
    if problems:
        failed += 1
        log(f"{summary}: FAIL")
        for problem in problems:
            log(f"  {problem}")
    else:
        passed += 1
        log(f"{summary}: pass")

# Check the balance and that no scan flop is left off
balance = 100.0 * (max(lengths) - min(lengths)) / max(max(lengths), 1)
if balance <= args.tolerance:
    passed += 1
    log(f"balance {balance:.2f} % (limit {args.tolerance} %): pass")
else:
    failed += 1
    log(f"balance {balance:.2f} % (limit {args.tolerance} %): FAIL")
scan_flops = [name for name in cells if is_scan_flop(name)]
missing = [name for name in scan_flops if name not in visited]
if missing:
    failed += 1
    log(f"{len(scan_flops) - len(missing)} of {len(scan_flops)} scan flops on the chains: FAIL, "
        f"for example {', '.join(missing[:3])}")
else:
    passed += 1
    log(f"{len(scan_flops)} of {len(scan_flops)} scan flops on the chains: pass")
log(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
