# Gates marked by the stricter antenna deck

import argparse
import os
import re
import sys

import klayout.db as kdb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import strict_antenna  # noqa: E402

GATPOLY = (5, 0)
CONTACT = (6, 0)
METAL1 = (8, 0)


def say(text):
    print(f"antenna_marks: {text}", flush=True)


def lef_pins(paths):
    """Metal1 rectangles of each input pin of each cell, in the cell's own frame."""
    pins = {}
    for path in paths:
        cell = pin = direction = layer = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                cell = words[1]
            elif words[0] == "PIN" and cell:
                pin, direction, layer = words[1], None, None
            elif words[0] == "DIRECTION" and pin:
                direction = words[1]
            elif words[0] == "LAYER" and pin:
                layer = words[1]
            elif words[0] == "RECT" and pin and direction == "INPUT" and layer == "Metal1":
                box = kdb.DBox(*(float(value) for value in words[1:5]))
                pins.setdefault(cell, {}).setdefault(pin, []).append(box)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return pins


def gate_pin(layout, cell, point, pins):
    """Input pin of a cell whose Metal1 joins the poly of the gate at a point in the cell's frame."""
    def region(layer):
        index = layout.find_layer(*layer)
        if index is None:
            return kdb.Region()
        return kdb.Region(cell.begin_shapes_rec(index))

    probe = kdb.Region(kdb.DBox(point, point).enlarged(0.005, 0.005).to_itype(layout.dbu))
    poly = region(GATPOLY).merged().interacting(probe)
    contacts = region(CONTACT).interacting(poly)
    metal = region(METAL1).merged().interacting(contacts)
    found = []
    for name, boxes in pins.get(cell.name, {}).items():
        pin_region = kdb.Region()
        for box in boxes:
            pin_region.insert(box.to_itype(layout.dbu))
        if not (pin_region & metal).is_empty():
            found.append(name)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True, help="folder for the derived deck, log and report")
    parser.add_argument("--list", required=True, help="marked gates, one a line")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs for the pins")
    parser.add_argument("--blocks", action="append", default=[], help="block that runs this stage at its own level")
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--timeout", type=float, default=3600)
    parser.add_argument("--limit", type=float, default=200.0)
    parser.add_argument("--klayout", default="klayout")
    parser.add_argument("--kit-deck", default=os.path.join(os.environ.get("PDK_ROOT", ""),
                        "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"))
    parser.add_argument("--report", help="read this report of an earlier run and run no KLayout")
    args = parser.parse_args()

    # Run the deck, or read an earlier report
    args.out = os.path.abspath(args.out)
    args.gds = os.path.abspath(args.gds)
    os.makedirs(args.out, exist_ok=True)
    deck = os.path.join(args.out, "strict_antenna.drc")
    report = args.report or os.path.join(args.out, f"{args.top}.lyrdb")
    log = os.path.join(args.out, f"{args.top}.log")
    try:
        strict_antenna.derive_deck(args.kit_deck, deck)
        if not args.report:
            strict_antenna.run_klayout(args.klayout, deck, args.gds, args.top, report, log, args.threads,
                                       args.timeout)
        marks = strict_antenna.read_report(report, args.limit)
    except strict_antenna.CheckError as error:
        say(f"FAIL {error}")
        sys.exit(1)
    # A diode answers only the metal and via ratios
    others = [mark for mark in marks if not mark["category"].startswith(("Ant.b_", "Ant.d_"))]
    marks = [mark for mark in marks if mark["category"].startswith(("Ant.b_", "Ant.d_"))]
    say(f"{len(marks)} metal and via items over {args.limit:g} in {report}, {len(others)} others")
    for mark in others:
        say(f"  {mark['category']} in {mark['report_cell']} is no diode's to mend, left as it is")

    # Find the cell and input pin of each gate that lies in the level's own cells
    layout = kdb.Layout()
    layout.read(args.gds)
    pins = lef_pins(args.lef)
    gatpoly = layout.find_layer(*GATPOLY)
    gates = {}
    left = 0
    unresolved = 0
    inner = {}
    macros = {}
    deeper = set()
    for mark in marks:
        xs = [point[0] for point in mark["polygon"]]
        ys = [point[1] for point in mark["polygon"]]
        center = kdb.DPoint((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
        ratio = mark["ratio"] or 0.0
        if mark["report_cell"] != args.top:
            (inner if mark["report_cell"] in args.blocks else macros).setdefault(mark["report_cell"], []).append(ratio)
            continue
        probe = kdb.DBox(center, center).enlarged(0.001, 0.001)
        shapes = layout.cell(args.top).begin_shapes_rec_touching(gatpoly, probe)
        path = list(shapes.path()) if not shapes.at_end() else []
        if not path:
            say(f"  {mark['category']} {ratio:.1f} at {center.x:.2f}, {center.y:.2f} is on no gate of the GDS")
            unresolved += 1
            continue

        # A gate deeper down is charged through a block's or macro's pin, which a diode here cannot reach
        # The route's own diodes stand at the SRAM inputs, and a block's gates are that level's.
        if len(path) > 1:
            block = layout.cell(path[0].inst().cell_index).name
            if tuple(mark["polygon"]) not in deeper:
                kind = "block" if block in args.blocks else "macro"
                say(f"  {mark['category']} {ratio:.1f} at {center.x:.2f}, {center.y:.2f} is on a gate inside {kind} "
                    f"{block}, charged through its pins, left as it is")
            deeper.add(tuple(mark["polygon"]))
            left += 1
            continue
        instance = path[0].inst()
        cell = layout.cell(instance.cell_index)
        local = instance.dcplx_trans.inverted() * center
        found = gate_pin(layout, cell, local, pins)
        if len(found) != 1:
            say(f"  {mark['category']} {ratio:.1f} at {center.x:.2f}, {center.y:.2f} in {cell.name}: "
                f"gate pin not found ({found})")
            unresolved += 1
            continue
        key = (cell.name, round(instance.dcplx_trans.disp.x, 3), round(instance.dcplx_trans.disp.y, 3), found[0])
        if key not in gates or ratio > gates[key][1]:
            gates[key] = (center, ratio, mark["step"])

    for name, ratios in sorted(inner.items()):
        say(f"  {len(ratios)} items inside {name}, up to {max(ratios):.1f}, left for that level")
        left += len(ratios)
    for name, ratios in sorted(macros.items()):
        say(f"  {len(ratios)} items inside macro {name}, up to {max(ratios):.1f}, which no diode here reaches")
        left += len(ratios)

    if unresolved:
        say(f"FAIL {unresolved} items could not be traced to a pin")
        sys.exit(1)

    # Write each gate once, by its cell's master, a point inside it and its pin
    with open(args.list + ".tmp", "w") as listing:
        for (master, _, _, pin), (center, ratio, step) in sorted(gates.items(), key=lambda item: -item[1][1]):
            listing.write(f"{master} {center.x:.3f} {center.y:.3f} {pin} {ratio:.1f} {step}\n")
            say(f"  {master} at {center.x:.2f}, {center.y:.2f}, pin {pin}: {ratio:.1f} at {step}")
    os.replace(args.list + ".tmp", args.list)
    say(f"{len(gates)} gates listed in {args.list}, {left + len(others)} items left")


if __name__ == "__main__":
    main()
