# Writes the routed block's metal that lies beyond its outline into its abstract LEF as obstructions.
# klayout -zz -r flow/edge_metal.py -rd gds=GDS -rd lef=LEF
#
# The supply rails of the first and the last row lie on the block's south and north edges, half
# outside, and the supply vias on them put landings of M3, M4 and M5 up to 23 nm past the edge.
# The obstructions that the layout tool writes end at the outline, and a parent router that sees
# only them keeps its spacing from the outline, not from these landings. Each piece of metal
# outside the outline, on every metal layer, is added to the OBS section here, so that the parent
# keeps its spacing from the metal that is there.
# The parent's router kept a wire's end 14 nm from such an obstruction on M3, where the minimum
# spacing is 18 nm (make metal-space on the top's GDS). Each rectangle is grown by MARGIN_UM on
# every side and kept within the outline's x range, where no metal lies beyond the outline, so
# that the same 14 nm from the obstruction is 20 nm from the metal.
# GDS layer numbers are the kit's (its KLayout layer properties).
import re
import sys

import pya


def fail(message):
    # klayout's exit status ignores a message given to sys.exit
    print("edge_metal: " + message)
    sys.exit(1)


KIT_LAYERS = {
    "M1": (19, 0), "M2": (20, 0), "M3": (30, 0), "M4": (40, 0), "M5": (50, 0),
    "M6": (60, 0), "M7": (70, 0), "M8": (80, 0), "M9": (90, 0),
}

gds_file = gds
lef_file = lef

with open(lef_file) as handle:
    lines = handle.read().split("\n")

size = None
origin = (0.0, 0.0)
for line in lines:
    match = re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", line)
    if match:
        size = (float(match.group(1)), float(match.group(2)))
    match = re.match(r"\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", line)
    if match:
        origin = (float(match.group(1)), float(match.group(2)))
if size is None:
    fail("no SIZE in %s" % lef_file)
if origin != (0.0, 0.0):
    fail("ORIGIN %s in %s; only an origin at 0 0 is read here" % (origin, lef_file))
if sum(1 for line in lines if line.strip() == "OBS") != 1:
    fail("%s has no single OBS section" % lef_file)

layout = pya.Layout()
layout.read(gds_file)
top = layout.top_cell()
dbu = layout.dbu


def to_dbu(value):
    return int(round(value / dbu))


MARGIN_UM = 0.006


outline = pya.Region(pya.Box(0, 0, to_dbu(size[0]), to_dbu(size[1])))

outside = {}
for name, (gds_layer, datatype) in KIT_LAYERS.items():
    index = layout.find_layer(gds_layer, datatype)
    if index is None:
        continue
    metal = (pya.Region(top.begin_shapes_rec(index)) - outline).merged()
    found = []
    for polygon in metal.each():
        for piece in polygon.decompose_trapezoids(pya.Polygon.TD_htrapezoids):
            box = piece.bbox()
            if box.width() > 0 and box.height() > 0:
                grown = box.enlarged(to_dbu(MARGIN_UM), to_dbu(MARGIN_UM))
                found.append(pya.Box(max(grown.left, 0), grown.bottom,
                                     min(grown.right, to_dbu(size[0])), grown.top))
    if found:
        outside[name] = found


def rect_line(box):
    return "        RECT  %.3f %.3f %.3f %.3f ;" % (
        box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu)


# The rectangles go in layer entries of their own at the end of the OBS section
out = []
in_obs = False
written = 0
for line in lines:
    text = line.strip()
    if text == "OBS":
        in_obs = True
    if in_obs and text == "END":
        for name, found in outside.items():
            out.append("    LAYER %s ;" % name)
            for box in found:
                out.append(rect_line(box))
                written += 1
        in_obs = False
    out.append(line)

with open(lef_file, "w") as handle:
    handle.write("\n".join(out))
summary = ", ".join("%s %d" % (name, len(found)) for name, found in outside.items()) or "none"
print("edge_metal: %d obstruction rectangles beyond the outline (%s)" % (written, summary))
