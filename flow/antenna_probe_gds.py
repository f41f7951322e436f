#!/usr/bin/env python3
"""Writes a two-inverter GDS on which the strict antenna check must pass or fail.

X1 drives X2 through Metal3. X2's input carries a Metal2 plate, joined to X1's output only
through Via2 and Metal3 above it, so that while Metal2 is etched the plate hangs on X2's gate
alone. The plate is 1 um square for 'clean' (ratio about 4) and 60 um square for 'late_driver'
(ratio about 14,900: over the limit of 200 without a diode, under the 20,000 with one, which the
kit's deck grants since the driver's diffusion joins the net above).

usage: antenna_probe_gds.py clean|late_driver OUT.gds   (KLayout's Python module)
"""
import os
import sys

import klayout.db as db

VIA1, METAL2, VIA2, METAL3 = (19, 0), (10, 0), (29, 0), (30, 0)
CELL = "sg13g2_inv_1"
# pin shapes of the kit's inverter (its LEF): input A and output Y on Metal1, in um
PIN_A = (0.31, 1.52, 0.625, 1.85)
PIN_Y = (0.855, 0.61, 1.085, 3.175)
X2_AT = 20.0
VIA = 0.19


def box(layout, cell, layer, x1, y1, x2, y2):
    index = layout.layer(*layer)
    cell.shapes(index).insert(db.DBox(x1, y1, x2, y2))


def via(layout, cell, layer, x, y):
    box(layout, cell, layer, x - VIA / 2, y - VIA / 2, x + VIA / 2, y + VIA / 2)


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in ("clean", "late_driver"):
        sys.exit("usage: antenna_probe_gds.py clean|late_driver OUT.gds")
    variant, out = sys.argv[1:]
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
    layout = db.Layout()
    layout.read(kit)
    inverter = layout.cell(CELL)
    if inverter is None:
        sys.exit(f"no cell {CELL} in {kit}")
    top = layout.create_cell("antenna_probe")
    top.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(0.0, 0.0)))
    top.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(X2_AT, 0.0)))

    # X2's input: Via1 on its pin, and the Metal2 plate from there
    ax = X2_AT + (PIN_A[0] + PIN_A[2]) / 2
    ay = (PIN_A[1] + PIN_A[3]) / 2
    via(layout, top, VIA1, ax, ay)
    side = 1.0 if variant == "clean" else 60.0
    box(layout, top, METAL2, ax - 0.25, ay - 0.25, ax - 0.25 + side, ay - 0.25 + side)
    # X1's output: Via1, a Metal2 landing, Via2, then Metal3 over to a Via2 on the plate
    yx = (PIN_Y[0] + PIN_Y[2]) / 2
    yy = 1.0
    via(layout, top, VIA1, yx, yy)
    box(layout, top, METAL2, yx - 0.25, yy - 0.25, yx + 0.25, yy + 0.25)
    via(layout, top, VIA2, yx, yy)
    px, py = ax + 0.25, ay + 0.25
    box(layout, top, METAL3, yx - 0.25, yy - 0.25, px + 0.25, yy + 0.25)
    box(layout, top, METAL3, px - 0.25, yy - 0.25, px + 0.25, py + 0.25)
    via(layout, top, VIA2, px, py)

    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()
    layout.write(out)
    print(f"antenna-probe: {variant} plate {side} um square written to {out}")


if __name__ == "__main__":
    main()
