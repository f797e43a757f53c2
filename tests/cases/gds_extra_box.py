# ==============================================================================
# gds_extra_box.py : copy of a GDS with one Metal5 box added
# ==============================================================================

# klayout -b -r tests/cases/gds_extra_box.py -rd in_gds=A.gds -rd out_gds=B.gds

import pya

layout = pya.Layout()
layout.read(globals()["in_gds"])
top = layout.top_cells()[0]
metal5 = layout.layer(67, 0)
top.shapes(metal5).insert(pya.DBox(-20.0, -20.0, -18.0, -10.0))
layout.write(globals()["out_gds"])
print("added Metal5 box of 20 um2 at -20, -20 um, off the die")
