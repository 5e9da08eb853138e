# Floorplan and scan targets of a placed level
#
# Run inside OpenROAD:
#   openroad -python -exit scripts/check_floorplan.py -- --level xbar_quad --odb build/.../3_place.odb --config flow/xbar_quad/setup.tcl
# Prints one line per target and closes with "N passed, N failed". Exit 1 on any failure or on a target
# that cannot be judged.

import argparse
import os
import re
import sys

import odb

QUAD_UTILIZATION = 53.0
UTILIZATION_TOLERANCE = 1.0
QUAD_ASPECT = 1.1
TOP_ASPECT = 1.3
ASPECT_TOLERANCE = 0.1
CHANNEL_MAX_UM = 40.0
SCAN_CHAINS = {"xbar_quad": 4, "lagan_xbar": 20}
QUAD_ORIENT = {"u_quad0": "R0", "u_quad1": "MX", "u_quad2": "MY", "u_quad3": "R180"}
SRAM_ORIENT = ["R0", "MX", "R0", "MX"]
TOP_LAYER = {"xbar_quad": "Metal5", "lagan_xbar": "TopMetal2"}
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

results = []


def judge(name, ok, detail):
    results.append(ok)
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)


def rect_of(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def contains(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def overlaps(one, two):
    return one[0] < two[2] and two[0] < one[2] and one[1] < two[3] and two[1] < one[3]


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def pin_side(block, bterm):
    die = block.getDieArea()
    box = bterm.getBBox()
    x = (box.xMin() + box.xMax()) / 2
    y = (box.yMin() + box.yMax()) / 2
    distances = {
        "west": x - die.xMin(),
        "east": die.xMax() - x,
        "south": y - die.yMin(),
        "north": die.yMax() - y,
    }
    return min(distances, key=distances.get), (x, y)


def placed_pins(block, pattern):
    found = []
    for bterm in block.getBTerms():
        if re.fullmatch(pattern, bterm.getName()) and bterm.getBPins():
            found.append(bterm)
    return found


def check_pins(block, pattern, side, label):
    pins = placed_pins(block, pattern)
    if not pins:
        judge(f"pins/{label}", False, f"no placed pin matches {pattern}")
        return
    wrong = [b.getName() for b in pins if pin_side(block, b)[0] != side]
    judge(f"pins/{label}", not wrong, f"{len(pins)} pins on the {side} edge" if not wrong else f"off the {side} edge: {wrong[:4]}")


def check_port_order(block, prefix, ports, side, descending_y=True):
    # Link pins of consecutive ports follow each other from north to south
    centres = []
    for port in ports:
        pins = placed_pins(block, rf"{prefix}\[{port}\]")
        if not pins:
            judge(f"order/{prefix}", False, f"{prefix}[{port}] is not placed")
            return
        centres.append(pin_side(block, pins[0])[1][1])
    ordered = all(a > b for a, b in zip(centres, centres[1:])) if descending_y else all(a < b for a, b in zip(centres, centres[1:]))
    judge(f"order/{prefix}/{side}", ordered, f"ports {ports[0]}..{ports[-1]} north to south" if ordered else f"y = {[round(um(block, c)) for c in centres]}")


def utilization(block):
    core = block.getCoreArea()
    core_area = core.dx() * core.dy()
    used = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER", "CORE_ANTENNACELL") or master.getName().startswith("sg13g2_fill"):
            continue
        used += master.getWidth() * master.getHeight()
    return 100.0 * used / core_area


def check_config(config, level):
    try:
        text = open(config).read()
    except OSError as error:
        judge("config/read", False, str(error))
        return
    match = re.search(r"^\s*set\s+signal_layers\s+(\w+)-(\w+)", text, re.M)
    if not match:
        judge("config/top_layer", False, "signal_layers is not set")
        return
    top = match.group(2)
    if top not in LAYER_ORDER:
        judge("config/top_layer", False, f"unknown layer {top}")
        return
    judge("config/top_layer", LAYER_ORDER.index(top) <= LAYER_ORDER.index(TOP_LAYER[level]),
          f"signal layers {match.group(1)} to {top}, at most {TOP_LAYER[level]}")


def check_quad(block, placed):
    die = block.getDieArea()
    aspect = die.dx() / die.dy()
    judge("aspect", abs(aspect - QUAD_ASPECT) <= ASPECT_TOLERANCE, f"{aspect:.2f} (target {QUAD_ASPECT})")
    util = utilization(block)
    if placed:
        # Ties, repair, the tree and the ECO only add cells after placement, so a placed quad can
        # only be held to the band's upper end
        limit = QUAD_UTILIZATION + UTILIZATION_TOLERANCE
        judge("utilization", util <= limit, f"{util:.1f}% placed (at most {limit:.1f}%, target {QUAD_UTILIZATION}% once routed)")
    else:
        judge("utilization", abs(util - QUAD_UTILIZATION) <= UTILIZATION_TOLERANCE, f"{util:.1f}% (target {QUAD_UTILIZATION}%)")
    srams = sorted((i for i in block.getInsts() if i.getMaster().isBlock()), key=lambda i: -i.getBBox().yMin())
    judge("macros/count", len(srams) == 4, f"{len(srams)} macros")
    if len(srams) == 4:
        orients = [i.getOrient() for i in srams]
        judge("macros/orientation", orients == SRAM_ORIENT, f"north to south {orients} (target {SRAM_ORIENT})")
        west = all(um(block, i.getBBox().xMin() - die.xMin()) < um(block, die.xMax() - i.getBBox().xMax()) for i in srams)
        judge("macros/outer_edge", west, "SRAMs nearer the west (outer) edge" if west else "SRAMs not at the outer edge")
    check_pins(block, r"(rx|tx)_\w+(\[\d+\])?", "west", "link")
    check_pins(block, r"(xb|al|cfg|bist)_\w+(\[\d+\])?", "east", "spine")
    check_pins(block, r"clk", "east", "clock")
    check_port_order(block, "rx_valid", [0, 1, 2, 3], "west")
    check_port_order(block, "tx_valid", [0, 1, 2, 3], "west")


def check_top(block):
    die = block.getDieArea()
    aspect = die.dx() / die.dy()
    judge("aspect", abs(aspect - TOP_ASPECT) <= ASPECT_TOLERANCE, f"{aspect:.2f} (target {TOP_ASPECT})")
    quads = {i.getName(): i for i in block.getInsts() if i.getName() in QUAD_ORIENT}
    judge("quads/count", len(quads) == 4, f"{sorted(quads)}")
    for name, want in QUAD_ORIENT.items():
        if name in quads:
            judge(f"quads/{name}/orientation", quads[name].getOrient() == want, f"{quads[name].getOrient()} (target {want})")
    if len(quads) == 4:
        for north, south in (("u_quad0", "u_quad1"), ("u_quad2", "u_quad3")):
            gap = um(block, quads[north].getBBox().yMin() - quads[south].getBBox().yMax())
            judge(f"channel/{north}_{south}", 0 <= gap <= CHANNEL_MAX_UM, f"{gap:.1f} um (at most {CHANNEL_MAX_UM})")
    # Keep-out on the north edge over the spine
    width, height = die.dx(), die.dy()
    keep = (int(die.xMin() + 0.45 * width), int(die.yMax() - 0.1 * height), int(die.xMin() + 0.55 * width), die.yMax())
    blocked = [b for b in block.getBlockages() if contains(rect_of(b.getBBox()), keep)]
    judge("keepout/placement", bool(blocked), "placement blockage covers the keep-out" if blocked else "no placement blockage covers the keep-out")
    layers = {o.getBBox().getTechLayer().getName() for o in block.getObstructions() if contains(rect_of(o.getBBox()), keep)}
    routing = {l.getName() for l in block.getTech().getLayers() if l.getType() == "ROUTING"}
    judge("keepout/layers", routing <= layers, f"obstructed {sorted(layers)}" if routing <= layers else f"unobstructed {sorted(routing - layers)}")
    intruders = []
    for inst in block.getInsts():
        if inst.isPlaced() and overlaps(rect_of(inst.getBBox()), keep):
            intruders.append(inst.getName())
    for net in block.getNets():
        for swire in net.getSWires():
            for wire in swire.getWires():
                if overlaps(rect_of(wire), keep):
                    intruders.append(f"{net.getName()}:{wire.getTechLayer().getName()}")
    judge("keepout/empty", not intruders, "no cell or supply wire inside" if not intruders else f"inside: {intruders[:4]}")
    check_pins(block, r"(apb|tap)_\w+(\[\d+\])?", "south", "apb_tap")
    check_pins(block, r"(scan_in|scan_out)(\[\d+\])?|test_mode|scan_en|clk|pclk|tck|rst_n|presetn|trst_n", "south", "test_clock_reset")
    west = [b for b in placed_pins(block, r"(rx|tx)_valid\[(\d+)\]") if int(re.search(r"\[(\d+)\]", b.getName()).group(1)) < 8]
    east = [b for b in placed_pins(block, r"(rx|tx)_valid\[(\d+)\]") if int(re.search(r"\[(\d+)\]", b.getName()).group(1)) >= 8]
    judge("pins/link_west", bool(west) and all(pin_side(block, b)[0] == "west" for b in west), f"{len(west)} valid pins of ports 0-7")
    judge("pins/link_east", bool(east) and all(pin_side(block, b)[0] == "east" for b in east), f"{len(east)} valid pins of ports 8-15")
    check_port_order(block, "rx_valid", list(range(0, 8)), "west")
    check_port_order(block, "rx_valid", list(range(8, 16)), "east")


def check_scan(block, level):
    ins = placed_pins(block, r"scan_in(\[\d+\])?")
    outs = placed_pins(block, r"scan_out(\[\d+\])?")
    judge("scan/ports", len(ins) == SCAN_CHAINS[level] and len(outs) == SCAN_CHAINS[level],
          f"{len(ins)} scan_in, {len(outs)} scan_out (target {SCAN_CHAINS[level]})")
    flops = [i for i in block.getInsts() if i.getMaster().isSequential() and not i.getMaster().isBlock()
             and not i.getMaster().getName().startswith(("sg13g2_dl", "sg13g2_slgcp", "sg13g2_lgcp"))]
    plain = [i.getName() for i in flops if not i.getMaster().getName().startswith("sg13g2_sdf")]
    judge("scan/flops", bool(flops) and not plain, f"{len(flops)} flops, all scan flops" if not plain else f"{len(plain)} plain flops, e.g. {plain[:3]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["xbar_quad", "lagan_xbar"])
    parser.add_argument("--odb", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--placed", action="store_true", help="the database is placed, not routed")
    args = parser.parse_args(sys.argv[sys.argv.index("--") + 1:] if "--" in sys.argv else sys.argv[1:])

    db = odb.dbDatabase.create()
    block = None
    if not os.path.isfile(args.odb):
        judge("read", False, f"{args.odb} does not exist")
    else:
        odb.read_db(db, args.odb)
        block = db.getChip().getBlock() if db.getChip() else None
    if block is None and os.path.isfile(args.odb):
        judge("read", False, f"{args.odb} holds no block")
    elif block is not None:
        print(f"checking {args.level} in {args.odb}", flush=True)
        check_config(args.config, args.level)
        if args.level == "xbar_quad":
            check_quad(block, args.placed)
        else:
            check_top(block)
        check_scan(block, args.level)

    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed", flush=True)
    sys.exit(1 if failed or not results else 0)


main()
