# A TopMetal2 rail 15 um wide and a line 4 um wide beside it, both 400 um long, --space um apart.
# The kit asks 5.0 um beside a TopMetal2 line over 5 um wide where the two run side by side for
# more than 50 um (TM2.bR); at 3.0 um the pair breaks it. The kit's deck measures from the edges
# of every TopMetal2 shape to those of the wide parts, and leaves out edges that the two share, so
# two wide rails 3.0 um apart alone are not marked by it.
#
#   $PYTHON_EXE tests/cases/tm2_rails.py --space 3 --out build/checks/window_drc/cases/rails_3.gds

import argparse
import os

import klayout.db as db

TOPMETAL2 = (134, 0)
BOUNDARY = (189, 4)

parser = argparse.ArgumentParser()
parser.add_argument("--space", type=float, required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

layout = db.Layout()
layout.dbu = 0.001
um = lambda value: int(round(value / layout.dbu))
top = layout.create_cell("tm2_rails")
metal = layout.layer(*TOPMETAL2)
top.shapes(metal).insert(db.Box(0, 0, um(400), um(15)))
top.shapes(metal).insert(db.Box(0, um(15 + args.space), um(400), um(19 + args.space)))
top.shapes(layout.layer(*BOUNDARY)).insert(db.Box(um(-20), um(-20), um(420), um(50 + args.space)))
os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
layout.write(args.out)
print(f"tm2_rails: a TopMetal2 rail and a line {args.space} um apart in {args.out}")
