# Scan chain stitching

import argparse
import os
import re
import sys
import time

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--input", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--order", required=True)
parser.add_argument("--bits", required=True, help="first and last scan port bit of this level, e.g. 16:19")
parser.add_argument("--liberty", action="append", default=[], help="CORNER:FILE of a block's timing view")
parser.add_argument("--sdc", help="constraints whose limits the new scan loads are repaired to")
parser.add_argument("--tolerance", type=float, default=5.0)
args = parser.parse_args()

LATCH_MASTER = "sg13g2_dllrq_1"
TIE_MASTER = "sg13g2_tiehi"
DONT_USE = ["sg13g2_lgcp_1", "sg13g2_slgcp_1", "sg13g2_sighold", "sg13g2_antennanp", "sg13g2_ebufn_*", "sg13g2_einvn_*",
            "sg13g2_dlygate*", "sg13g2_fill_*", "sg13g2_decap_*", "sg13g2_dlh*", "sg13g2_dll*"]
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_\d+$")
FIRST_STAGE = re.compile(r"(^|\.)(meta|meta_n)(\[\d+\])?(\$|$)")
started = time.time()


def log(message):
    print(f"dft: {message}", flush=True)


def fail(message):
    print(f"dft: ERROR {message}", flush=True)
    sys.exit(1)


# Run a tool command, failing on its error
def tcl(command):
    if design.evalTclString(f"catch {{{command}}} dft_result") != "0":
        fail(f"{command.split()[0]}: {design.evalTclString('set dft_result')}")


# Read the cells' timing views and the placed database, which holds its own technology and cells
tech = Tech()
platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2"
kit = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref"
design = Design(tech)
libraries = [("slow", platform + "/lib/sg13g2_stdcell_slow_1p08V_125C.lib"),
             ("fast", platform + "/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"),
             ("slow", kit + "/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib"),
             ("fast", kit + "/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib")]
libraries += [tuple(entry.split(":", 1)) for entry in args.liberty]
tcl("define_corners slow fast")
for corner, path in libraries:
    tcl(f"read_liberty -corner {corner} {path}")
if not os.path.isfile(args.input):
    fail(f"no database {args.input}")
design.readDb(args.input)
block = design.getBlock()
database = block.getDataBase()
log(f"read {args.input}")

first_bit, last_bit = (int(text) for text in args.bits.split(":"))
bits = list(range(first_bit, last_bit + 1))


def input_pin(inst):
    pins = [iterm for iterm in inst.getITerms()
            if iterm.getIoType() == "INPUT" and iterm.getSigType() not in ("POWER", "GROUND")]
    if len(pins) != 1:
        fail(f"{inst.getName()} on a clock path has {len(pins)} inputs")
    return pins[0]


# Trace a clock pin back to its port through buffers, inverters and clock gates
def clock_source(iterm):
    inverted = False
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            fail(f"clock pin {iterm.getInst().getName()}/{iterm.getMTerm().getName()} is open")
        ports = list(net.getBTerms())
        if ports:
            return ports[0].getName(), inverted
        drivers = [pin for pin in net.getITerms() if pin.isOutputSignal()]
        if len(drivers) != 1:
            fail(f"clock net {net.getName()} has {len(drivers)} drivers")
        inst = drivers[0].getInst()
        master = inst.getMaster()
        if CLOCK_GATE.match(master.getName()):
            net = inst.findITerm("CLK").getNet()
        elif design.isInverter(master):
            inverted = not inverted
            net = input_pin(inst).getNet()
        elif design.isBuffer(master):
            net = input_pin(inst).getNet()
        else:
            fail(f"clock net {net.getName()} is driven by {master.getName()}, which the tracer does not know")
    fail(f"clock path of {iterm.getInst().getName()} is too deep")


def center(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def domain_name(domain):
    return domain[0] + (" falling" if domain[1] else "")


# Collect the scan flops with their clock and place
flops = []
for inst in block.getInsts():
    if inst.findITerm("SCD") is None or inst.findITerm("SCE") is None:
        continue
    if inst.getMaster().getName() == LATCH_MASTER:
        continue
    x, y = center(inst)
    flops.append({"inst": inst, "name": inst.getName().replace("\\", ""), "domain": clock_source(inst.findITerm("CLK")),
                  "x": x, "y": y})
if not flops:
    fail("no scan flops found")
# Take only a database whose flops still feed their own scan input, as placement leaves them
# Repair may have put buffers between a flop's output and its scan input.
def feeds_itself(inst):
    net = inst.findITerm("SCD").getNet()
    for _ in range(16):
        if net is None:
            return False
        drivers = [pin for pin in net.getITerms() if pin.isOutputSignal()]
        if len(drivers) != 1:
            return False
        if drivers[0].getInst() == inst:
            return True
        if not design.isBuffer(drivers[0].getInst().getMaster()):
            return False
        net = input_pin(drivers[0].getInst()).getNet()
    return False


linked = [flop["name"] for flop in flops if not feeds_itself(flop["inst"])]
if linked:
    fail(f"{len(linked)} scan flops are stitched already, for example {linked[0]}")
counts = {}
for flop in flops:
    counts[flop["domain"]] = counts.get(flop["domain"], 0) + 1
main_domain = max(counts, key=lambda domain: (not domain[1], counts[domain]))
log(f"{len(flops)} scan flops: " + ", ".join(f"{domain_name(domain)} {count}" for domain, count in sorted(counts.items())))

# Find the edge that holds this level's scan ports
die = block.getDieArea()
ports_in = []
ports_out = []
for bit in bits:
    for direction, ports in (("scan_in", ports_in), ("scan_out", ports_out)):
        bterm = block.findBTerm(f"{direction}[{bit}]")
        if bterm is None:
            fail(f"no port {direction}[{bit}]")
        ports.append(bterm)
port_points = []
for bterm in ports_in + ports_out:
    box = bterm.getBBox()
    port_points.append(((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2))
mean_x = sum(point[0] for point in port_points) / len(port_points)
mean_y = sum(point[1] for point in port_points) / len(port_points)
distances = {"west": mean_x - die.xMin(), "east": die.xMax() - mean_x,
             "south": mean_y - die.yMin(), "north": die.yMax() - mean_y}
edge = min(distances, key=distances.get)
along_key = "y" if edge in ("west", "east") else "x"
across_key = "x" if along_key == "y" else "y"
across_sign = -1 if edge in ("east", "north") else 1
port_along = mean_y if along_key == "y" else mean_x
log(f"scan ports on the {edge} edge")


def across(flop):
    return across_sign * flop[across_key]


def wire_length(sequence, start, end):
    points = [start] + [(flop["x"], flop["y"]) for flop in sequence] + [end]
    return sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(points, points[1:]))


# Order one strip as a serpentine of an even number of lanes, so that it starts and ends at the port edge
def serpentine(strip, lanes):
    low = min(flop[along_key] for flop in strip)
    high = max(flop[along_key] for flop in strip)
    width = max((high - low) / lanes, 1.0)
    reverse = abs(port_along - high) < abs(port_along - low)
    buckets = [[] for _ in range(lanes)]
    for flop in strip:
        lane = min(int((flop[along_key] - low) / width), lanes - 1)
        buckets[lanes - 1 - lane if reverse else lane].append(flop)
    ordered = []
    for lane, bucket in enumerate(buckets):
        bucket.sort(key=across, reverse=bool(lane % 2))
        ordered.extend(bucket)
    return ordered


# Keep each smaller clock whole in the chain whose strip holds its middle, to need fewer latches
chains = len(bits)
base, extra = divmod(len(flops), chains)
sizes = [base + (1 if chain < extra else 0) for chain in range(chains)]
flops.sort(key=lambda flop: (flop[along_key], flop[across_key]))
bounds = []
position = 0
for size in sizes[:-1]:
    position += size
    bounds.append(flops[position][along_key])
groups = {}
for flop in flops:
    groups.setdefault(flop["domain"][0], []).append(flop)
whole = {}
room = list(sizes)
for root, members in sorted(groups.items(), key=lambda item: -len(item[1])):
    if root == main_domain[0] or len(members) > min(sizes):
        continue
    middle = sorted(flop[along_key] for flop in members)[len(members) // 2]
    chain = sum(1 for bound in bounds if middle >= bound)
    if room[chain] < len(members):
        chain = max(range(chains), key=lambda index: (room[index], -abs(index - chain)))
    if room[chain] < len(members):
        continue
    room[chain] -= len(members)
    whole[root] = chain
    log(f"keeping the {len(members)} flops of {root} in chain {bits[chain]}")

# Cut the other flops into strips along the port edge, one strip a chain
spread = [flop for flop in flops if flop["domain"][0] not in whole]
strips = []
position = 0
for chain in range(chains):
    strips.append(spread[position:position + room[chain]] +
                  [flop for root in whole if whole[root] == chain for flop in groups[root]])
    position += room[chain]


# Keep every falling-edge flop in a chain that holds rising flops of its clock
def rising_count(strip, root):
    return sum(1 for flop in strip if flop["domain"] == (root, False))


for chain, strip in enumerate(strips):
    for flop in [flop for flop in strip if flop["domain"][1]]:
        root = flop["domain"][0]
        if rising_count(strip, root) < 2:
            target = max(range(chains), key=lambda index: rising_count(strips[index], root))
            if rising_count(strips[target], root) < 2:
                fail(f"falling-edge flop {flop['name']} has no rising flops of {root} to sit between")
            strip.remove(flop)
            strips[target].append(flop)
            log(f"moved falling-edge flop {flop['name']} to chain {bits[target]}")


# Shorten a path by 2-opt and single moves among near neighbours, keeping its start and a given end
def shorten(path, start, end):
    nodes = [start] + [(flop["x"], flop["y"]) for flop in path] + ([end] if end is not None else [])
    count = len(nodes)
    if count < 4:
        return path
    last_movable = count - 2 if end is not None else count - 1

    def distance(a, b):
        return abs(nodes[a][0] - nodes[b][0]) + abs(nodes[a][1] - nodes[b][1])

    # Find near neighbours on a grid
    low_x = min(node[0] for node in nodes)
    low_y = min(node[1] for node in nodes)
    span = max(max(node[0] for node in nodes) - low_x, max(node[1] for node in nodes) - low_y, 1.0)
    pitch = max(span / max(int((count / 4) ** 0.5), 1), 1.0)
    grid = {}
    for index, node in enumerate(nodes):
        grid.setdefault((int((node[0] - low_x) / pitch), int((node[1] - low_y) / pitch)), []).append(index)
    neighbours = []
    for index, node in enumerate(nodes):
        cell_x = int((node[0] - low_x) / pitch)
        cell_y = int((node[1] - low_y) / pitch)
        found = []
        reach = 1
        while len(found) < 12 and reach < 64:
            found = [other for dx in range(-reach, reach + 1) for dy in range(-reach, reach + 1)
                     for other in grid.get((cell_x + dx, cell_y + dy), []) if other != index]
            reach *= 2
        found.sort(key=lambda other: distance(index, other))
        neighbours.append(found[:12])

    order = list(range(count))
    where = list(range(count))

    def reverse(first, last):
        order[first:last + 1] = order[first:last + 1][::-1]
        for position in range(first, last + 1):
            where[order[position]] = position

    for _ in range(100):
        improved = False
        for a in range(count):
            for c in neighbours[a]:
                i = where[a]
                j = where[c]

                # Join a to a later c: reverse from a's successor to c
                if i + 1 < j <= last_movable:
                    b = order[i + 1]
                    d = order[j + 1] if j + 1 < count else None
                    gain = distance(a, b) - distance(a, c)
                    if d is not None:
                        gain += distance(c, d) - distance(b, d)
                    if gain > 1e-6:
                        reverse(i + 1, j)
                        improved = True
                        continue

                # Join a to an earlier c: reverse from c to a's predecessor
                if 1 <= j < i - 1 and i <= last_movable + 1:
                    b = order[i - 1]
                    p = order[j - 1]
                    gain = distance(p, c) + distance(b, a) - distance(p, b) - distance(c, a)
                    if gain > 1e-6:
                        reverse(j, i - 1)
                        improved = True
                        continue

                # Move a single node a in next to c
                if 1 <= i <= last_movable and j != i:
                    p = order[i - 1]
                    n = order[i + 1] if i + 1 < count else None
                    removed = distance(p, a) - (distance(p, n) if n is not None else 0)
                    if n is not None:
                        removed += distance(a, n)
                    for first, second in ((j, j + 1), (j - 1, j)):
                        if first < 0 or second > count or first == i or second == i or second == i + 1 and first == i - 1:
                            continue
                        if second == count and end is not None:
                            continue
                        s_node = order[second] if second < count else None
                        f_node = order[first]
                        added = distance(f_node, a) + (distance(a, s_node) - distance(f_node, s_node) if s_node is not None else 0)
                        if removed - added > 1e-6:
                            order.pop(i)
                            target = second if second < i else second - 1
                            order.insert(target, a)
                            for position in range(min(i, target), max(i, target) + 1):
                                where[order[position]] = position
                            improved = True
                            break
        if not improved:
            break
    return [path[index - 1] for index in order if 1 <= index <= len(path)]


# Group a chain by clock: the other clocks by size, then the main clock, so that the chain ends there
# Each clock's segment is shortened on its own. A falling-edge flop goes between two rising flops
# of its own clock, next to the nearer one. No synchronizer's first stage is followed by a lockup
# latch, since the latch would be a second load of that stage.
def group_domains(sequence, start, end):
    present = {}
    for flop in sequence:
        present.setdefault(flop["domain"], []).append(flop)
    rising = sorted((domain for domain in present if not domain[1]),
                    key=lambda domain: (domain == main_domain, -len(present[domain]), domain[0]))
    grouped = []
    for number, domain in enumerate(rising):
        origin = start if not grouped else (grouped[-1]["x"], grouped[-1]["y"])
        segment = shorten(present[domain], origin, end if number == len(rising) - 1 else None)
        # End no segment on a synchronizer's first stage, since the lockup latch behind it would be
        # a second load of that stage: top-route-5's crossings check failed on the core-reset
        # synchronizer's first stage ahead of scan_lockup_18_0. Its first stages move ahead of the
        # last flop that is none.
        last = max((index for index, flop in enumerate(segment) if not FIRST_STAGE.search(flop["name"])), default=None)
        if last is None:
            fail(f"the {domain_name(domain)} segment holds only synchronizer first stages")
        if last < len(segment) - 1:
            segment = segment[:last] + segment[last + 1:] + [segment[last]]
            log(f"segment of {domain_name(domain)} ends on {segment[-1]['name']} in place of a synchronizer's first stage")
        falling = present.get((domain[0], True), [])
        # The lockup latch ahead of a falling-edge flop loads the flop before it, so that flop is no
        # synchronizer's first stage (top-route-5 put tap_tdo behind the core-reset synchronizer's).
        for flop in falling:
            places = [index for index in range(len(segment) - 1) if not FIRST_STAGE.search(segment[index]["name"])]
            if not places:
                fail(f"no place for the falling-edge flop {flop['name']} behind a flop that is no first stage")
            nearest = min(places,
                          key=lambda index: abs(segment[index]["x"] - flop["x"]) + abs(segment[index]["y"] - flop["y"]))
            segment.insert(nearest + 1, flop)
        grouped.extend(segment)
    return grouped


def is_eligible_end(flop):
    if flop["domain"][1] or FIRST_STAGE.search(flop["name"]):
        return False
    net = flop["inst"].findITerm("Q").getNet()
    if net is not None and list(net.getBTerms()):
        return False
    return has_reset(flop["inst"])


# A flop whose reset pin is driven by logic, not tied off, so that scan_out is known after reset
def has_reset(inst):
    pin = inst.findITerm("RESET_B")
    net = pin.getNet() if pin is not None else None
    if net is None or list(net.getBTerms()):
        return net is not None
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    return bool(drivers) and not any(iterm.getInst().getMaster().getName().startswith("sg13g2_tie") for iterm in drivers)


def needs_latch(previous, following):
    if previous["domain"][1]:
        if following["domain"] != (previous["domain"][0], False):
            fail(f"falling-edge flop {previous['name']} is followed by {following['name']}")
        return False
    return following["domain"] != previous["domain"]


# Order each chain, starting from the serpentine of the lane count that gives the shortest wire
plans = []
for chain, strip in enumerate(strips):
    port_in = ports_in[chain]
    port_out = ports_out[chain]
    box_in = port_in.getBBox()
    box_out = port_out.getBBox()
    start = ((box_in.xMin() + box_in.xMax()) / 2, (box_in.yMin() + box_in.yMax()) / 2)
    end = ((box_out.xMin() + box_out.xMax()) / 2, (box_out.yMin() + box_out.yMax()) / 2)
    best = None
    for lanes in range(2, 82, 2):
        length = wire_length(serpentine(strip, lanes), start, end)
        if best is None or length < best[0]:
            best = (length, lanes)
    lanes = best[1]
    sequence = group_domains(serpentine(strip, lanes), start, end)
    log(f"chain {bits[chain]}: serpentine of {lanes} lanes, {best[0] / block.getDbUnitsPerMicron():.0f} um, "
        f"shortened to {wire_length(sequence, start, end) / block.getDbUnitsPerMicron():.0f} um")

    # End the chain on a rising flop with a reset that is no synchronizer's first stage and drives no port
    if not is_eligible_end(sequence[-1]):
        last_domain = sequence[-1]["domain"]
        for index in range(len(sequence) - 1, -1, -1):
            if is_eligible_end(sequence[index]) and sequence[index]["domain"] == last_domain:
                moved = sequence.pop(index)
                sequence.append(moved)
                log(f"chain {bits[chain]} ends on {moved['name']} in place of a flop that may not end it")
                break
        else:
            fail(f"chain {bits[chain]} has no flop that may end it")
    plans.append({"bit": bits[chain], "lanes": lanes, "sequence": sequence, "port_in": port_in,
                  "port_out": port_out, "wire": wire_length(sequence, start, end) / block.getDbUnitsPerMicron()})

# Check that every scan flop is on exactly one chain
chained = [id(flop) for plan in plans for flop in plan["sequence"]]
if len(chained) != len(flops) or set(chained) != set(id(flop) for flop in flops):
    fail(f"the chains hold {len(set(chained))} distinct flops in {len(chained)} places, not the {len(flops)} scan flops")

# Check the balance
lengths = [len(plan["sequence"]) for plan in plans]
balance = 100.0 * (max(lengths) - min(lengths)) / max(lengths)
if balance > args.tolerance:
    fail(f"chain lengths {lengths} differ by {balance:.2f} %, more than {args.tolerance} %")
log(f"chain lengths {lengths}, balance {balance:.2f} %")
for plan in plans:
    present = {}
    for flop in plan["sequence"]:
        present[domain_name(flop["domain"])] = present.get(domain_name(flop["domain"]), 0) + 1
    log(f"chain {plan['bit']}: " + ", ".join(f"{name} {count}" for name, count in sorted(present.items())))

# Stitch
latch_master = database.findMaster(LATCH_MASTER)
tie_master = database.findMaster(TIE_MASTER)
if latch_master is None or tie_master is None:
    fail(f"{LATCH_MASTER} or {TIE_MASTER} is not in the cell library")
latches = []
scan_names = set()
for plan in plans:
    port_in = plan["port_in"]
    net = port_in.getNet()
    if net is None:
        net = odb.dbNet_create(block, port_in.getName())
        port_in.connect(net)
    previous = None
    plan["latches"] = []
    for position, flop in enumerate(plan["sequence"]):
        inst = flop["inst"]

        # Put a lockup latch behind a rising flop wherever the clock changes
        # The latch opens while the launching clock is low, so the capturing flop takes the bit
        # half a period after it was launched and the clock trees may differ by that much.
        if previous is not None and needs_latch(previous, flop):
            name = f"scan_lockup_{plan['bit']}_{len(plan['latches'])}"
            latch = odb.dbInst_create(block, latch_master, name)
            tie = odb.dbInst_create(block, tie_master, name + "_tie")
            high = odb.dbNet_create(block, name + "_high")
            output = odb.dbNet_create(block, name + "_q")
            tie.findITerm("L_HI").connect(high)
            latch.findITerm("RESET_B").connect(high)
            latch.findITerm("GATE_N").connect(previous["inst"].findITerm("CLK").getNet())
            latch.findITerm("D").connect(net)
            scan_names.add(net.getName())
            latch.findITerm("Q").connect(output)
            x, y = previous["inst"].getLocation()
            for cell in (latch, tie):
                cell.setOrient("R0")
                cell.setLocation(x, y)
                cell.setPlacementStatus("PLACED")
            record = {"name": name, "chain": plan["bit"], "after": previous, "before": flop}
            plan["latches"].append(record)
            latches.append(record)
            net = output
        scan_data = inst.findITerm("SCD")
        scan_data.disconnect()
        scan_data.connect(net)
        scan_names.add(net.getName())
        output_pin = inst.findITerm("Q")
        net = output_pin.getNet()
        if net is None:
            net = odb.dbNet_create(block, f"scan_q_{plan['bit']}_{position}")
            output_pin.connect(net)
        previous = flop

    # Drive the scan output from the last flop, dropping its tie cell
    port_out = plan["port_out"]
    old = port_out.getNet()
    port_out.disconnect()
    # Rename a tie net that keeps other ports after the scan output leaves it
    # Synthesis ties constant outputs to the scan outputs' net, which keeps the port's name. The
    # netlist writer then joins that port to every other port on the net (apb_prdata[16] to
    # scan_out[16] at the top), which sign-off's equivalence check found.
    if old is not None and old.getName() == port_out.getName():
        others = [port.getName() for port in old.getBTerms() if not port.getName().startswith("scan_out")]
        if others:
            old.rename(f"tie_{plan['bit']}_net")
    if old is not None and not list(old.getBTerms()):
        loads = [pin for pin in old.getITerms() if not pin.isOutputSignal()]
        if not loads:
            for pin in list(old.getITerms()):
                cell = pin.getInst()
                if cell.getMaster().getName().startswith("sg13g2_tie"):
                    odb.dbInst_destroy(cell)
            odb.dbNet_destroy(old)
    port_out.connect(net)
    scan_names.add(net.getName())
log(f"stitched {len(plans)} chains with {len(latches)} lockup latches")


# Put a buffer at each scan port, as at every other port
# The placement stage buffers the ports that the logic reads or drives, and the scan ports have
# none until now. Without this, a chain joins its port straight to a flop: sign-off's electrical
# check found scan_in[3], scan_out[0] and scan_out[2] of the quad so, where repair had added no buffer.
def port_buffer(bterm, direction, bit):
    net = bterm.getNet()
    if net is None:
        fail(f"{bterm.getName()} has no net")
    name = f"scan_port_{direction}_{bit}"
    buffer = odb.dbInst_create(block, port_buffer_master, name)
    inner = odb.dbNet_create(block, name + "_net")
    if direction == "in":
        for pin in list(net.getITerms()):
            pin.disconnect()
            pin.connect(inner)
        buffer.findITerm("A").connect(net)
        buffer.findITerm("X").connect(inner)
    else:
        bterm.disconnect()
        buffer.findITerm("A").connect(net)
        buffer.findITerm("X").connect(inner)
        bterm.connect(inner)
    scan_names.update((net.getName(), inner.getName()))
    box = bterm.getBBox()
    core = block.getCoreArea()
    width = port_buffer_master.getWidth()
    height = port_buffer_master.getHeight()
    x = min(max((box.xMin() + box.xMax()) // 2, core.xMin()), core.xMax() - width)
    y = min(max((box.yMin() + box.yMax()) // 2, core.yMin()), core.yMax() - height)
    buffer.setOrient("R0")
    buffer.setLocation(x, y)
    buffer.setPlacementStatus("PLACED")


PORT_BUFFER_MASTER = "sg13g2_buf_2"
port_buffer_master = database.findMaster(PORT_BUFFER_MASTER)
if port_buffer_master is None:
    fail(f"{PORT_BUFFER_MASTER} is not in the cell library")
for plan in plans:
    port_buffer(plan["port_in"], "in", plan["bit"])
    port_buffer(plan["port_out"], "out", plan["bit"])
log(f"buffered {2 * len(plans)} scan ports")

# Connect supplies
tcl("global_connect")

# Repair slew, capacitance and fanout that the scan loads add
# A flop that already drives eight loads gets a ninth, and a long link loads a weak output. Every
# other net is held, so that the repair leaves what placement settled alone.
if args.sdc:
    held = []
    for net in block.getNets():
        if not net.isDoNotTouch() and not net.isSpecial() and net.getName() not in scan_names:
            net.setDoNotTouch(True)
            held.append(net)
    tcl(f"source {platform}/setRC.tcl")
    tcl("set ::env(SIGNOFF_MODE) flow")
    tcl(f"read_sdc {args.sdc}")
    tcl("set_dont_use {" + " ".join(DONT_USE) + "}")
    tcl("estimate_parasitics -placement")
    cells = len(block.getInsts())
    tcl("repair_design")
    for net in held:
        net.setDoNotTouch(False)
    log(f"repair of {len(scan_names)} scan nets added {len(block.getInsts()) - cells} buffers")

# Legalize the new cells
tcl("detailed_placement")
tcl("optimize_mirroring")
tcl("check_placement -verbose")
for record in latches:
    inst = block.findInst(record["name"])
    for pin in inst.getITerms():
        if pin.getSigType() in ("POWER", "GROUND") and pin.getNet() is None:
            fail(f"{record['name']} has an open supply pin")
    x, y = inst.getLocation()
    record["x"] = x / block.getDbUnitsPerMicron()
    record["y"] = y / block.getDbUnitsPerMicron()
design.writeDb(args.output)
log(f"wrote {args.output}")


def microns(value):
    return value / block.getDbUnitsPerMicron()


# Write the chain report
with open(args.report, "w") as report:
    report.write(f"Scan chains of {args.design}\n\n")
    report.write(f"database {args.input}\n")
    report.write(f"scan flops {len(flops)}\n")
    report.write(f"chains {len(plans)}\n")
    report.write(f"lengths {min(lengths)} to {max(lengths)}, balance {balance:.2f} % (limit {args.tolerance} %)\n")
    report.write(f"lockup latches {len(latches)}\n\n")
    report.write("chain  scan_in  scan_out  length  latches  lanes  wire_um  first  last\n")
    for plan in plans:
        sequence = plan["sequence"]
        report.write(f"{plan['bit']}  {plan['port_in'].getName()}  {plan['port_out'].getName()}  {len(sequence)}  "
                     f"{len(plan['latches'])}  {plan['lanes']}  {plan['wire']:.0f}  "
                     f"{sequence[0]['name']}  {sequence[-1]['name']}\n")
    report.write("\nlatch  chain  x_um  y_um  launch_clock  capture_clock  after  before\n")
    for record in latches:
        report.write(f"{record['name']}  {record['chain']}  {record['x']:.2f}  {record['y']:.2f}  "
                     f"{domain_name(record['after']['domain'])}  {domain_name(record['before']['domain'])}  "
                     f"{record['after']['name']}  {record['before']['name']}\n")

# Write the order of every chain
with open(args.order, "w") as order:
    order.write("chain  position  cell  clock  x_um  y_um\n")
    for plan in plans:
        position = 0
        marks = {id(record["before"]): record for record in plan["latches"]}
        for flop in plan["sequence"]:
            record = marks.get(id(flop))
            if record is not None:
                order.write(f"{plan['bit']}  -  {record['name']}  {domain_name(record['after']['domain'])}  "
                            f"{record['x']:.2f}  {record['y']:.2f}\n")
            position += 1
            x, y = flop["inst"].getLocation()
            order.write(f"{plan['bit']}  {position}  {flop['name']}  {domain_name(flop['domain'])}  "
                        f"{microns(x):.2f}  {microns(y):.2f}\n")
log(f"wrote {args.report} and {args.order} in {time.time() - started:.0f} s")
