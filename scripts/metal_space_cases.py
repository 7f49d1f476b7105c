# Draws the test layouts of the metal spacing check (scripts/metal_space.py).
# klayout -zz -r scripts/metal_space_cases.py -rd out=FOLDER
#
# bad.gds: three gaps under the minimum of 18 nm, each at a short edge, none of which the flow's
# deck reports:
#   an M3 wire's line end 14 nm from the side of a 90 nm M3 via landing (a top wire beside a slice's
#   supply via on its edge rail),
#   two M2 line ends 17 nm apart,
#   an M1 line end 10 nm from the side of a long M1 wire.
# good.gds: the same shapes at exactly the minimum spacing, and two M3 shapes that touch, which are
# one piece of metal.
# The check must find 3 gaps in bad.gds and none in good.gds.
import os

import pya

out_folder = out
LAYERS = {"M1": (19, 0), "M2": (20, 0), "M3": (30, 0)}


def draw(cell_layout, cell, name, x0, y0, x1, y1):
    gds_layer, datatype = LAYERS[name]
    index = cell_layout.layer(gds_layer, datatype)
    cell.shapes(index).insert(pya.DBox(x0, y0, x1, y1))


def case(gaps):
    result = pya.Layout()
    result.dbu = 0.001
    cell = result.create_cell("metal_space_case")
    m3_gap, m2_gap, m1_gap = gaps
    # M3: a via landing 90 x 34 nm, and a vertical 18 nm wire whose end faces its top side
    draw(result, cell, "M3", 10.000, 10.000, 10.090, 10.034)
    draw(result, cell, "M3", 10.036, 10.034 + m3_gap, 10.054, 11.000)
    # M2: two horizontal 18 nm wires end to end
    draw(result, cell, "M2", 12.000, 10.000, 12.500, 10.018)
    draw(result, cell, "M2", 12.500 + m2_gap, 10.000, 13.000, 10.018)
    # M1: a long horizontal wire, and a vertical 18 nm wire whose end faces its top side
    draw(result, cell, "M1", 14.000, 10.000, 15.000, 10.018)
    draw(result, cell, "M1", 14.400, 10.018 + m1_gap, 14.418, 10.500)
    return result


bad = case((0.014, 0.017, 0.010))
good = case((0.018, 0.018, 0.018))
# Touching M3 shapes in the good layout: one wire drawn as two rectangles that abut
good_cell = good.cell("metal_space_case")
draw(good, good_cell, "M3", 16.000, 10.000, 16.018, 10.500)
draw(good, good_cell, "M3", 16.000, 10.500, 16.018, 11.000)

os.makedirs(out_folder, exist_ok=True)
bad.write(os.path.join(out_folder, "bad.gds"))
good.write(os.path.join(out_folder, "good.gds"))
print("metal-space-cases: wrote bad.gds and good.gds in %s" % out_folder)
