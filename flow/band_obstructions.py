# Obstructions of the block's own metal in the pin-access band of its abstract LEF.
# The abstract leaves the band open on the pin and cover layers, so that the parent's router can
# reach the pins. The block's power straps end inside the band, and its own wires reach its pins
# through it; the parent's router does not see them and can short to them or break their spacing.
# Each such shape, less the pin shapes, is written into the LEF's OBS on its layer.
# klayout -zz -r flow/band_obstructions.py -rd gds=GDS -rd lef=LEF -rd band=UM -rd layers="M5:50 M6:60"
import re
import sys

import pya

band_height = float(band)
layer_numbers = {}
for item in layers.split():
    name, number = item.split(":")
    layer_numbers[name] = int(number)

with open(lef) as handle:
    lines = handle.read().split("\n")

# Outline and pin shapes from the LEF
size = None
pins = {name: [] for name in layer_numbers}
pin_layer = None
in_pin = False
for line in lines:
    text = line.strip()
    match = re.match(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text)
    if match:
        size = (float(match.group(1)), float(match.group(2)))
    if text.startswith("PIN "):
        in_pin = True
    elif in_pin and text.startswith("END "):
        in_pin = False
    match = re.match(r"LAYER\s+(\S+)\s*;", text)
    if in_pin and match:
        pin_layer = match.group(1)
    match = re.match(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", text)
    if in_pin and match and pin_layer in pins:
        pins[pin_layer].append([float(value) for value in match.groups()])
if size is None:
    sys.exit("band_obstructions: no SIZE in " + lef)

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
dbu = layout.dbu
band_box = pya.Box(0, int(round((size[1] - band_height) / dbu)), int(round(size[0] / dbu)),
                   int(round(size[1] / dbu)))

# Block metal in the band, flattened, less the pins
obstructions = {}
for name, number in layer_numbers.items():
    index = layout.find_layer(number, 0)
    metal = pya.Region()
    if index is not None:
        metal = pya.Region(top.begin_shapes_rec_touching(index, band_box))
    metal = (metal & pya.Region(band_box)).merged()
    pin_region = pya.Region()
    for x0, y0, x1, y1 in pins[name]:
        pin_region.insert(pya.Box(int(round(x0 / dbu)), int(round(y0 / dbu)),
                                  int(round(x1 / dbu)), int(round(y1 / dbu))))
    metal = (metal - pin_region).merged()
    rects = []
    for polygon in metal.each():
        for piece in polygon.decompose_trapezoids(pya.Polygon.TD_htrapezoids):
            box = piece.bbox()
            if piece.num_points() != 4 or piece.area() != box.area():
                sys.exit("band_obstructions: a shape on %s is not Manhattan" % name)
            rects.append(box)
    obstructions[name] = rects

# Into the OBS section, after each layer's own line
out = []
in_obs = False
written = {name: 0 for name in layer_numbers}
for line in lines:
    text = line.strip()
    out.append(line)
    if text == "OBS":
        in_obs = True
        continue
    if in_obs and text == "END":
        in_obs = False
        continue
    match = re.match(r"LAYER\s+(\S+)\s*;", text)
    if in_obs and match and match.group(1) in obstructions:
        name = match.group(1)
        for box in obstructions[name]:
            out.append("     RECT  %.3f %.3f %.3f %.3f ;" % (box.left * dbu, box.bottom * dbu,
                                                          box.right * dbu, box.top * dbu))
            written[name] += 1
        obstructions[name] = []

for name, left in obstructions.items():
    if left:
        sys.exit("band_obstructions: the LEF's OBS has no layer %s for %d shapes" % (name, len(left)))

with open(lef, "w") as handle:
    handle.write("\n".join(out))

for name in layer_numbers:
    print("band_obstructions: %s %d rectangles of the block's metal in the %.3f um band" %
          (name, written[name], band_height))
