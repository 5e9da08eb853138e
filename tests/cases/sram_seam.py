# Two of the kit's SRAMs stacked back to back, as SRAM1 and SRAM2 of the quad: SRAM2 in R0 below,
# SRAM1 mirrored (MX) above it, --gap um between their outlines. The GDS is written at run time from
# the kit's own SRAM layout, which is not copied into the repository.
#
#   $PYTHON_EXE tests/cases/sram_seam.py --gap 0 --out build/checks/window_drc/cases/seam_0.gds
#
# With --gap 0 the macros abut, and the kit's NW.b and M2.b break along the seam; at the quad's gap
# of 2.1 um they don't.

import argparse
import os

import klayout.db as db

SRAM = "RM_IHPSG13_2P_256x32_c2_bm_bist"
BOUNDARY = (189, 4)

parser = argparse.ArgumentParser()
parser.add_argument("--gap", type=float, required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

layout = db.Layout()
layout.read(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/gds", SRAM + ".gds"))
sram = layout.cell(SRAM)
height = sram.bbox().top  # the outline runs from 0 to the top of the macro's shapes
um = lambda value: int(round(value / layout.dbu))
top = layout.create_cell("seam_pair")
margin = um(30.0)
top.insert(db.CellInstArray(sram.cell_index(), db.Trans(db.Trans.R0, 0, 0)))
top.insert(db.CellInstArray(sram.cell_index(), db.Trans(db.Trans.M0, 0, 2 * height + um(args.gap))))
outline = db.Box(-margin, -margin, sram.bbox().right + margin, 2 * height + um(args.gap) + margin)
top.shapes(layout.layer(*BOUNDARY)).insert(outline)
os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
options = db.SaveLayoutOptions()
options.clear_cells()
options.add_cell(top.cell_index())
layout.write(args.out, options)
print(f"sram_seam: two SRAMs {args.gap} um apart in {args.out}")
