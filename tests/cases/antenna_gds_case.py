# ==============================================================================
# antenna_gds_case.py : two small layouts for the GDS antenna check
# ==============================================================================

# Run by klayout -b with out (the GDS to write) and diode (0 or 1) set, and
# PDK_ROOT in the environment. An sg13g2_inv_1 gate (0.2418 um2) holds 100
# um2 of Metal3 through a Metal2 stub. Its driver, a second sg13g2_inv_1
# 100 um away, joins that Metal3 only through Metal4, so while Metal3 is
# etched the gate sees about 420 times its area with no diffusion. The
# kit's deck counts the driver from the finished net and passes; the strict
# deck must flag the gate. With diode 1 an sg13g2_antennanp beside the gate
# joins it on Metal1, and the strict deck must pass it.

import os
import pya

out = globals().get("out")
diode = globals().get("diode")
if not out or diode not in ("0", "1"):
    raise SystemExit("antenna_gds_case.py: give -rd out=FILE -rd diode=0|1")

cells_gds = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "gds",
                         "sg13g2_stdcell.gds")
layout = pya.Layout()
layout.read(cells_gds)
top = layout.create_cell("antenna_case")
dbu = layout.dbu

def cell(name):
    found = layout.cell(name)
    if found is None:
        raise SystemExit(f"antenna_gds_case.py: no cell {name} in the kit's GDS")
    return found

def place(name, x):
    top.insert(pya.CellInstArray(cell(name).cell_index(), pya.Trans(pya.Point(round(x / dbu), 0))))

LAYERS = {"Metal1": (8, 0), "Via1": (19, 0), "Metal2": (10, 0), "Via2": (29, 0),
          "Metal3": (30, 0), "Via3": (49, 0), "Metal4": (50, 0)}

def box(layer, x0, y0, x1, y1):
    index = layout.layer(*LAYERS[layer])
    top.shapes(index).insert(pya.DBox(x0, y0, x1, y1))

def via(layer, x, y):
    box(layer, x - 0.095, y - 0.095, x + 0.095, y + 0.095)

# The gate: sg13g2_inv_1 at the origin, pin A on Metal1 at (0.31 1.52 0.625 1.85)
place("sg13g2_inv_1", 0.0)
via("Via1", 0.465, 1.685)
box("Metal2", 0.30, 1.50, 0.65, 10.30)
via("Via2", 0.475, 10.0)
box("Metal3", 0.20, 9.80, 200.20, 10.30)

# The driver: sg13g2_inv_1 at x = 300, pin Y on Metal1 at (0.855 0.61 1.085 3.175),
# up to Metal4 and across to the far end of the Metal3 strip
place("sg13g2_inv_1", 300.0)
via("Via1", 300.97, 1.0)
box("Metal2", 300.80, 0.60, 301.15, 20.30)
via("Via2", 300.975, 20.05)
box("Metal3", 300.70, 19.70, 301.30, 20.40)
via("Via3", 300.975, 20.05)
box("Metal4", 199.80, 19.80, 301.20, 20.30)
box("Metal4", 199.80, 9.80, 200.30, 20.30)
via("Via3", 200.05, 10.05)
box("Metal3", 199.80, 9.80, 200.30, 10.30)

# The diode: sg13g2_antennanp abutting the gate's cell on the west, its pin
# bar (0.38 1.13 0.63 2.68) joined to pin A on Metal1
if diode == "1":
    place("sg13g2_antennanp", -1.44)
    box("Metal1", -1.06, 1.52, 0.625, 1.85)

top.flatten(False)
layout.write(out)
