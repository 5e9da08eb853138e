# Scan chain order of a final database

import argparse
import os
import re
import sys
import time

from openroad import Design, Tech

BUFFER = re.compile(r"^sg13g2_(buf_\d+|dlygate\w+)$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_\d+$")
PORT_BIT = re.compile(r"^(scan_in|scan_out)\[(\d+)\]$")
MAX_DEPTH = 64
SRAM_MASTER = "RM_IHPSG13_2P_256x32_c2_bm_bist"

results = []


def say(text):
    print(f"chain_order: {text}", flush=True)


def judge(name, ok, detail):
    results.append(ok)
    say(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")


def finish():
    failed = results.count(False)
    say(f"{len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed or not results else 0)


def clean(name):
    return name.replace("\\", "")


# Classify masters
kinds = {}


def kind_of(inst):
    master = inst.getMaster()
    name = master.getName()
    if name not in kinds:
        pins = {mterm.getName() for mterm in master.getMTerms()}
        if master.isBlock():
            kinds[name] = "block"
        elif {"SCD", "SCE", "CLK", "Q"} <= pins:
            kinds[name] = "flop"
        elif {"D", "Q"} <= pins and "CLK" not in pins and ("GATE_N" in pins or "GATE" in pins):
            kinds[name] = "latch"
        else:
            kinds[name] = "other"
    return kinds[name]


class Untraceable(Exception):
    pass


def signal_input(inst):
    pins = [iterm for iterm in inst.getITerms()
            if iterm.getIoType() == "INPUT" and iterm.getSigType() not in ("POWER", "GROUND")]
    return pins[0] if len(pins) == 1 else None


def input_net(inst):
    pin = signal_input(inst)
    if pin is None:
        raise Untraceable(f"{inst.getMaster().getName()} {clean(inst.getName())} has no single input")
    return pin.getNet()


def signal_output(inst):
    pins = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    return pins[0] if len(pins) == 1 else None


# Trace a clock to its port
clock_roots = {}


def clock_root(net):
    if net is None:
        raise Untraceable("open clock pin")
    key = net.getId()
    path = []
    inverted = False
    for _ in range(MAX_DEPTH):
        if net is None:
            raise Untraceable(f"open clock net behind {clean(path[-1][0].getName())}")
        if net.getId() in clock_roots:
            port, beyond = clock_roots[net.getId()]
            total = inverted != beyond
            break
        path.append((net, inverted))
        ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            port = ports[0].getName()
            total = inverted
            break
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            raise Untraceable(f"clock net {clean(net.getName())} has {len(drivers)} drivers")
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        if CLOCK_GATE.match(master):
            net = inst.findITerm("CLK").getNet()
        elif INVERTER.match(master):
            inverted = not inverted
            net = input_net(inst)
        elif BUFFER.match(master):
            net = input_net(inst)
        else:
            raise Untraceable(f"clock net {clean(net.getName())} is driven by {master} {clean(inst.getName())}")
    else:
        raise Untraceable(f"clock path deeper than {MAX_DEPTH} cells")

    # Cache the roots of the path
    for step, so_far in path:
        clock_roots[step.getId()] = (port, total != so_far)
    return clock_roots[key]


def clocking(inst):
    if kind_of(inst) == "latch":
        pin = inst.findITerm("GATE_N") or inst.findITerm("GATE")
        port, inverted = clock_root(pin.getNet())
        open_low = (pin.getMTerm().getName() == "GATE_N") != inverted
        return pin.getNet(), port, "low" if open_low else "high"
    pin = inst.findITerm("CLK")
    port, inverted = clock_root(pin.getNet())
    return pin.getNet(), port, "fall" if inverted else "rise"


# Scan cells fed by a net
def successors(net):
    found = []
    queue = [(net, 0)]
    seen = set()
    while queue:
        current, depth = queue.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        for bterm in current.getBTerms():
            match = PORT_BIT.match(bterm.getName())
            if match and match.group(1) == "scan_out":
                found.append(("port", bterm, depth))
        for iterm in current.getITerms():
            if iterm.isOutputSignal() or iterm.getSigType() in ("POWER", "GROUND"):
                continue
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            master = inst.getMaster().getName()
            kind = kind_of(inst)
            if kind == "block":
                if PORT_BIT.match(pin) and pin.startswith("scan_in"):
                    found.append(("block", iterm, depth))
            elif kind == "flop":
                if pin == "SCD":
                    found.append(("flop", inst, depth))
            elif kind == "latch":
                if pin == "D":
                    found.append(("latch", inst, depth))
            elif BUFFER.match(master) or INVERTER.match(master):
                if depth >= MAX_DEPTH:
                    raise Untraceable(f"more than {MAX_DEPTH} buffers after {clean(net.getName())}")
                output = signal_output(inst)
                if output is None:
                    raise Untraceable(f"{master} {clean(inst.getName())} has no single output")
                if INVERTER.match(master):
                    # Follow an inverter only to see whether it hides a scan input
                    if successors(output.getNet()):
                        raise Untraceable(f"inverter {clean(inst.getName())} on the scan path")
                    continue
                queue.append((output.getNet(), depth + 1))
    return found


class Broken(Exception):
    pass


# Follow one chain
def trace(bit, port, visited):
    rows = []
    through = None
    buffers = 0
    position = 0
    net = port.getNet()
    while True:
        found = successors(net)
        after = f"position {position} ({rows[-1]['cell']})" if rows else f"scan_in[{bit}]"
        if not found:
            raise Broken(f"breaks after {after}, whose output reaches no scan input or scan_out port")
        if len(found) > 1:
            raise Broken(f"forks after {after} into {len(found)} scan inputs")
        kind, item, depth = found[0]
        buffers += depth
        if kind == "port":
            if item.getName() != f"scan_out[{bit}]":
                raise Broken(f"ends on {item.getName()}, not scan_out[{bit}]")
            return {"rows": rows, "through": through, "buffers": buffers}
        if kind == "block":
            inst = item.getInst()
            inner = item.getMTerm().getName()
            outer = inner.replace("scan_in", "scan_out")
            back = inst.findITerm(outer)
            if back is None or back.getNet() is None:
                raise Broken(f"{clean(inst.getName())} has no net on {outer}")
            through = (clean(inst.getName()), inst.getMaster().getName(), inner)
            clock_pin = inst.findITerm("clk")
            clock_net = clock_pin.getNet() if clock_pin else None
            rows.append({"position": "block", "cell": f"{clean(inst.getName())}/{inner}",
                         "master": inst.getMaster().getName(),
                         "net": clean(clock_net.getName()) if clock_net else "-",
                         "clock": clock_root(clock_net)[0] if clock_net else "-", "edge": "-"})
            net = back.getNet()
            continue
        if item.getId() in visited:
            raise Broken(f"meets {clean(item.getName())} a second time after {after}")
        visited.add(item.getId())
        clock_net, root, edge = clocking(item)
        if kind == "flop":
            position += 1
        rows.append({"position": str(position) if kind == "flop" else "-", "cell": clean(item.getName()),
                     "master": item.getMaster().getName(), "net": clean(clock_net.getName()), "clock": root,
                     "edge": edge, "kind": kind})
        net = item.findITerm("Q").getNet()


# Driver of an orphan scan input
def driver_of(iterm):
    net = iterm.getNet()
    for _ in range(MAX_DEPTH):
        if net is None:
            return f"its {iterm.getMTerm().getName()} is open", None
        ports = list(net.getBTerms())
        if ports:
            return f"its {iterm.getMTerm().getName()} comes from port {ports[0].getName()}", None
        drivers = [pin for pin in net.getITerms() if pin.isOutputSignal()]
        if len(drivers) != 1:
            return f"its {iterm.getMTerm().getName()} net {clean(net.getName())} has {len(drivers)} drivers", None
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        if not BUFFER.match(master):
            return f"its {iterm.getMTerm().getName()} is driven by {master} {clean(inst.getName())}", inst
        pin = signal_input(inst)
        net = pin.getNet() if pin else None
    return f"its {iterm.getMTerm().getName()} is behind too many buffers", None


# Stitch report tables
def read_report(path):
    chains = {}
    latches = {}
    with open(path) as report:
        for line in report:
            fields = line.split()
            if len(fields) == 9 and fields[0].isdigit() and fields[1].startswith("scan_in["):
                chains[int(fields[0])] = {"scan_in": fields[1], "scan_out": fields[2], "length": int(fields[3]),
                                          "latches": int(fields[4]), "first": fields[7], "last": fields[8]}
            elif len(fields) >= 8 and fields[0].startswith("scan_lockup_") and fields[1].isdigit():
                latches.setdefault(int(fields[1]), set()).add(fields[0])
    return chains, latches


# Stitch order by chain
def read_order(path):
    order = {}
    with open(path) as text:
        for line in text:
            fields = line.split()
            if len(fields) >= 4 and fields[0].isdigit() and fields[1].isdigit():
                order.setdefault(int(fields[0]), []).append(fields[2])
    return order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", action="append", default=[], help="abstract of a block in the database, read first")
    parser.add_argument("--report", help="stitch report, by default scan.rpt beside the database")
    parser.add_argument("--order", help="stitch order (scan_order.txt) that the traced order must equal")
    args = parser.parse_args(sys.argv[sys.argv.index("--") + 1:] if "--" in sys.argv else sys.argv[1:])
    report_path = args.report or os.path.join(os.path.dirname(os.path.abspath(args.odb)), "scan.rpt")

    # Check the inputs
    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "ihp-sg13g2", "lef")
    sram = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    lefs = [f"{platform}/sg13g2_tech.lef", f"{platform}/sg13g2_stdcell.lef", f"{sram}/{SRAM_MASTER}.lef"] + args.lef
    missing = [path for path in [args.odb, report_path] + lefs + ([args.order] if args.order else [])
               if not os.path.isfile(path)]
    if missing:
        judge("inputs", False, f"missing {missing[0]}")
        finish()
    report, report_latches = read_report(report_path)
    if not report:
        judge("inputs", False, f"{report_path} has no chain table")
        finish()

    # Read the abstracts, then the database
    start = time.time()
    tech = Tech()
    design = Design(tech)
    for path in lefs:
        if design.evalTclString(f"catch {{read_lef {{{path}}}}} chain_order_result") != "0":
            judge("inputs", False, f"read_lef {path}: {design.evalTclString('set chain_order_result')}")
            finish()
    if design.evalTclString(f"catch {{read_db {{{args.odb}}}}} chain_order_result") != "0":
        judge("inputs", False, f"read_db {args.odb}: {design.evalTclString('set chain_order_result')}")
        finish()
    block = design.getBlock()
    if block is None:
        judge("inputs", False, f"{args.odb} holds no block")
        finish()
    say(f"read {block.getName()} from {args.odb} in {time.time() - start:.0f} s")

    flops = [inst for inst in block.getInsts() if kind_of(inst) == "flop"]
    latches = [inst for inst in block.getInsts() if kind_of(inst) == "latch"]
    ports_in = {}
    for bterm in block.getBTerms():
        match = PORT_BIT.match(bterm.getName())
        if match and match.group(1) == "scan_in":
            ports_in[int(match.group(2))] = bterm
    say(f"{len(flops)} scan flops, {len(latches)} latches, {len(ports_in)} scan inputs")
    if not ports_in:
        judge("inputs", False, "no scan_in port")
        finish()

    # Trace every chain
    chains = {}
    visited = set()
    for bit in sorted(ports_in):
        try:
            chains[bit] = trace(bit, ports_in[bit], visited)
        except Untraceable as error:
            chains[bit] = {"error": f"untraceable: {error}"}
        except Broken as error:
            chains[bit] = {"error": str(error)}

    # Compare with the stitch report
    for bit, chain in sorted(chains.items()):
        name = f"chain {bit}"
        if "error" in chain:
            judge(name, False, chain["error"])
            continue
        cells = [row for row in chain["rows"] if row.get("kind") == "flop"]
        held = [row for row in chain["rows"] if row.get("kind") == "latch"]
        if chain["through"]:
            # Chain c passes through chain c mod n of the block instance c div n, in name order
            instance, master, pin = chain["through"]
            places = sorted(clean(inst.getName()) for inst in block.getInsts()
                            if inst.getMaster().getName() == master)
            width = sum(1 for mterm in block.getDataBase().findMaster(master).getMTerms()
                        if mterm.getName().startswith("scan_in["))
            wanted = (places[bit // width] if bit // width < len(places) else None, f"scan_in[{bit % width}]")
            ok = not cells and not held and (instance, pin) == wanted
            judge(name, ok, f"scan_in[{bit}] through {instance} ({master} {pin}) to scan_out[{bit}], "
                            f"{chain['buffers']} buffers" + ("" if ok else f", expected {wanted[0]} {wanted[1]}"))
            continue
        if bit not in report:
            judge(name, False, f"{len(cells)} flops, but the report has no chain {bit}")
            continue
        row = report[bit]
        segments = []
        for item in cells:
            label = f"{item['clock']} {item['edge']}"
            if segments and segments[-1][0] == label:
                segments[-1][1] += 1
            else:
                segments.append([label, 1])
        names = {item["cell"] for item in held}
        wrong = []
        if len(cells) != row["length"]:
            wrong.append(f"length {len(cells)}, report {row['length']}")
        if len(held) != row["latches"] or names != report_latches.get(bit, set()):
            wrong.append(f"latches {sorted(names)}, report {sorted(report_latches.get(bit, set()))}")
        if cells and (cells[0]["cell"] != row["first"] or cells[-1]["cell"] != row["last"]):
            wrong.append(f"ends {cells[0]['cell']} and {cells[-1]['cell']}, report {row['first']} and {row['last']}")
        summary = f"{len(cells)} flops, {len(held)} latches, {chain['buffers']} buffers, " + \
            ", ".join(f"{label} {count}" for label, count in segments)
        judge(name, not wrong, summary if not wrong else "; ".join(wrong))
        chain["segments"] = segments
    for bit in sorted(set(report) - set(chains)):
        judge(f"chain {bit}", False, "in the report but the database has no scan_in port for it")

    # Check coverage
    left = [inst for inst in flops + latches if inst.getId() not in visited]
    if left:
        # Name the first cell of a piece that lost its chain, not one in the middle of it
        orphans = {inst.getId() for inst in left}
        causes = [(inst, *driver_of(inst.findITerm("SCD") or inst.findITerm("D"))) for inst in left]
        heads = [entry for entry in causes if entry[2] is None or entry[2].getId() not in orphans]
        example, cause, _ = (heads or causes)[0]
        judge("cover", False,
              f"{len(left)} scan cells are on no chain, for example {clean(example.getName())} ({cause})")
    else:
        judge("cover", True, f"all {len(flops)} scan flops and {len(latches)} latches are on a chain")

    # Compare with the stitch order
    if args.order:
        order = read_order(args.order)
        differ = []
        compared = 0
        for bit, chain in sorted(chains.items()):
            if "error" in chain or chain["through"]:
                continue
            compared += 1
            traced = [row["cell"] for row in chain["rows"] if row.get("kind") == "flop"]
            if traced != order.get(bit, []):
                stitched = order.get(bit, [])
                first = next((index for index, pair in enumerate(zip(traced, stitched)) if pair[0] != pair[1]),
                             min(len(traced), len(stitched)))
                differ.append(f"chain {bit} from position {first + 1}")
        judge("order", not differ, f"{compared} traced chains equal to the stitch order" if not differ
              else "differs from the stitch order in " + ", ".join(differ))

    # Write the order only when every check passed
    if results.count(False):
        say(f"not writing {args.out}")
        finish()
    with open(args.out, "w") as out:
        out.write(f"# Scan chain order of {block.getName()}, traced in {os.path.abspath(args.odb)}\n")
        out.write("# Position 1 is next to scan_in. Latches and blocks have no position of their own.\n")
        for bit, chain in sorted(chains.items()):
            if chain["through"]:
                instance, master, pin = chain["through"]
                out.write(f"# chain {bit}: scan_in[{bit}] to scan_out[{bit}] through {instance} "
                          f"({master} {pin})\n")
            else:
                flops_on = sum(1 for row in chain["rows"] if row.get("kind") == "flop")
                out.write(f"# chain {bit}: scan_in[{bit}] to scan_out[{bit}], {flops_on} flops, "
                          + ", ".join(f"{label} {count}" for label, count in chain["segments"]) + "\n")
        out.write("chain  position  cell  master  clock_net  clock  edge\n")
        for bit, chain in sorted(chains.items()):
            for row in chain["rows"]:
                out.write(f"{bit}  {row['position']}  {row['cell']}  {row['master']}  {row['net']}  "
                          f"{row['clock']}  {row['edge']}\n")
    say(f"wrote {args.out} in {time.time() - start:.0f} s")
    finish()


try:
    main()
except Exception as error:
    judge("run", False, f"{type(error).__name__}: {error}")
    finish()
