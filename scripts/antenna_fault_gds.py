# Bad input of scripts/antenna_strict.sh: scripts/antenna_fault_gds.py <out.gds>
# Two gates under one 400 um2 Metal3 plate each. The first has no diffusion on its net and must
# be found (ratio about 3,100 from Metal3 up). The second has a diffusion joined on Metal1 and
# must pass.
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("asd_top")
layers = {name: layout.layer(number, 0) for name, number in
          {"activ": 1, "gatpoly": 5, "cont": 6, "metal1": 8, "metal2": 10, "psd": 14,
           "via1": 19, "via2": 29, "metal3": 30}.items()}


def box(layer, x1, y1, x2, y2):
    top.shapes(layers[layer]).insert(db.DBox(x1, y1, x2, y2))


def gate_under_plate(x, diode):
    box("activ", x, 0, x + 2, 1)
    box("gatpoly", x + 0.9, -0.5, x + 1.03, 2.6)
    box("gatpoly", x + 0.7, 2.0, x + 1.3, 2.6)
    box("cont", x + 0.92, 2.22, x + 1.08, 2.38)
    box("metal1", x + 0.7, 2.0, x + 1.3, 2.6)
    box("via1", x + 0.91, 2.21, x + 1.09, 2.39)
    box("metal2", x + 0.7, 2.0, x + 1.3, 2.6)
    box("via2", x + 0.91, 2.21, x + 1.09, 2.39)
    box("metal3", x, 2.0, x + 20, 22.0)
    if diode:
        box("activ", x + 3, 2.0, x + 5, 3.0)
        box("psd", x + 2.8, 1.8, x + 5.2, 3.2)
        box("cont", x + 3.92, 2.42, x + 4.08, 2.58)
        box("metal1", x + 1.0, 2.2, x + 4.3, 2.8)


gate_under_plate(0, diode=False)
gate_under_plate(40, diode=True)
layout.write(sys.argv[1])
