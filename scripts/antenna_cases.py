"""Small layouts on which the strict antenna check must fail or pass.

Usage: antenna_cases.py OUTDIR

Writes three GDS files into OUTDIR, each with the top cell antenna_case: an sg13g2_inv_1
whose input pin is joined on Metal1 to a 20 um by 10 um Metal1 plate (about 830 times the
gate's area, against a limit of 200):
  bare.gds     no diode on the net: the check must fail (Ant.b_Metal1)
  metal1.gds   an sg13g2_antennanp joined on Metal1: the check must pass
  metal2.gds   the same diode joined only through Metal2: the check must fail, since the
               diode does not protect the gate while Metal1 is made
The cells' layouts are read from the kit at run time.
"""

import os
import sys

import klayout.db as db

if len(sys.argv) != 2:
    print(__doc__.strip().splitlines()[2])
    sys.exit(1)
out = sys.argv[1]
os.makedirs(out, exist_ok=True)
cells = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"
METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)


def case(name, diode):
    layout = db.Layout()
    layout.read(cells)
    layout.dbu = 0.001
    top = layout.create_cell("antenna_case")

    def box(layer, x0, y0, x1, y1):
        top.shapes(layout.layer(*layer)).insert(db.DBox(x0, y0, x1, y1))

    def place(master, x, y):
        index = layout.cell_by_name(master)
        top.insert(db.DCellInstArray(index, db.DTrans(db.DVector(x, y))))

    # The inverter at the origin; its input pin is Metal1 at x 0.31 to 0.625, y 1.52 to 1.85
    place("sg13g2_inv_1", 0, 0)
    box(METAL1, -30, -5, -10, 5)
    box(METAL1, -10, 1.6, 0.5, 1.8)
    if diode == "metal1":
        # The diode's pin (Metal1 at x 0.38 to 0.63 from its origin) lies across the strap
        place("sg13g2_antennanp", -8, 0)
    elif diode == "metal2":
        # The diode 10 um higher, its pin reached by Via1 and a Metal2 strap only
        place("sg13g2_antennanp", -8, 10)
        box(VIA1, -7.6, 12.3, -7.41, 12.49)
        box(VIA1, -7.6, 1.605, -7.41, 1.795)
        box(METAL2, -7.65, 1.55, -7.36, 12.54)
    # Keep only the case's own tree
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell("antenna_case").copy_tree(top)
    result.write(os.path.join(out, name + ".gds"))


case("bare", None)
case("metal1", "metal1")
case("metal2", "metal2")
print("antenna_cases: bare.gds, metal1.gds and metal2.gds in " + out)
