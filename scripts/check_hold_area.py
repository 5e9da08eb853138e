# Hold buffer area of a level

import argparse
import os
import re
import sys

import odb

HOLD_NAME = re.compile(r"(^|/)hold\d+$")
DELAY_CELL = "sg13g2_dlygate"
LEFT_OUT = ("sg13g2_fill", "sg13g2_decap")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--limit-pct", type=float, default=10.0)
    args = parser.parse_args(sys.argv[sys.argv.index("--") + 1:] if "--" in sys.argv else sys.argv[1:])

    # Read the database
    block = None
    if os.path.isfile(args.odb):
        db = odb.dbDatabase.create()
        odb.read_db(db, args.odb)
        block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        print(f"check_hold_area: FAIL read: {args.odb} is missing or holds no block")
        print("check_hold_area: 0 passed, 1 failed")
        sys.exit(1)
    print(f"check_hold_area: {block.getName()} in {args.odb}", flush=True)

    # Sum the standard cells, without macros, fill, decap and taps
    square = block.getDbUnitsPerMicron() ** 2
    cell_area = 0.0
    hold_area = 0.0
    hold_cells = 0
    unnamed_delays = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in ("CORE_SPACER", "CORE_WELLTAP") or master.getName().startswith(LEFT_OUT):
            continue
        area = master.getWidth() * master.getHeight() / square
        cell_area += area
        if HOLD_NAME.search(inst.getName()):
            hold_cells += 1
            hold_area += area
        elif master.getName().startswith(DELAY_CELL):
            unnamed_delays.append(inst.getName())

    # Judge the share and the naming
    # Synthesis never maps to delay cells, so every one of them comes from repair. A delay cell without
    # the repair's hold name means the naming has changed and the count below would miss it.
    results = []
    share = 100.0 * hold_area / cell_area if cell_area else float("inf")
    ok = cell_area > 0 and share < args.limit_pct
    results.append(ok)
    print(f"check_hold_area: {'PASS' if ok else 'FAIL'} area: {hold_cells} hold buffers, {hold_area:.1f} of "
          f"{cell_area:.1f} um2 cell area ({share:.2f}%, limit {args.limit_pct:g}%)", flush=True)
    ok = not unnamed_delays
    results.append(ok)
    print(f"check_hold_area: {'PASS' if ok else 'FAIL'} naming: "
          + ("every delay cell carries a hold buffer name" if ok else
             f"{len(unnamed_delays)} delay cells without a hold buffer name, e.g. {unnamed_delays[:3]}"), flush=True)
    failed = results.count(False)
    print(f"check_hold_area: {len(results) - failed} passed, {failed} failed", flush=True)
    sys.exit(1 if failed else 0)


main()
