# Writes the routed block's own metal in the pin-access band into its abstract LEF.
# klayout -zz -r flow/band_metal.py -rd gds=GDS -rd lef=LEF -rd setup=BLOCK_SETUP_TCL
#
# The band's depth, the pin layer and the cover layers are the block's settings (pin_band,
# pin_layer_across, pin_band_cover in its setup.tcl). GDS layer numbers are the kit's (its KLayout
# layer properties): M5 50/0, M6 60/0, M7 70/0.
#
# The abstract leaves the band along the north edge open to the parent on the pin layer (each pin
# and its clearance) and on the cover layers (open_pin_band). The block's own router still reaches
# the pins inside the band: pin stubs and via landings on the pin layer, and the straps' ends. The
# parent's router cannot see that metal, so it may put another net onto it. Here each piece of
# band metal that touches a pin on the pin layer is added to that pin's port, so that the parent
# connects to it and keeps other nets away; every other piece is added as an obstruction.
import re
import sys

import pya


def fail(message):
    # klayout's exit status ignores a message given to sys.exit
    print("band_metal: " + message)
    sys.exit(1)

gds_file = gds
lef_file = lef
KIT_LAYERS = {"M4": (40, 0), "M5": (50, 0), "M6": (60, 0), "M7": (70, 0)}

settings = {}
with open(setup) as handle:
    for line in handle:
        match = re.match(r"\s*set\s+(pin_band|pin_layer_across|pin_band_cover)\s+(.+?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}").split()
for key in ("pin_band", "pin_layer_across", "pin_band_cover"):
    if key not in settings:
        fail("%s is not set in %s" % (key, setup))
band_um = float(settings["pin_band"][0])
pin_layer = settings["pin_layer_across"][0]
layer_map = {}
for name in [pin_layer] + settings["pin_band_cover"]:
    if name not in KIT_LAYERS:
        fail("no GDS layer known for %s" % name)
    layer_map[name] = KIT_LAYERS[name]

with open(lef_file) as handle:
    lines = handle.read().split("\n")

size = None
for line in lines:
    match = re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", line)
    if match:
        size = (float(match.group(1)), float(match.group(2)))
        break
if size is None:
    fail("no SIZE in %s" % lef_file)

layout = pya.Layout()
layout.read(gds_file)
top = layout.top_cell()
dbu = layout.dbu


def to_dbu(value):
    return int(round(value / dbu))


band_box = pya.Box(0, to_dbu(size[1] - band_um), to_dbu(size[0]), to_dbu(size[1]))
band_region = pya.Region(band_box)

# Pins on the pin layer that reach the north edge, by name, from the LEF's ports
pins = {}
current_pin = None
current_layer = None
power = False
for line in lines:
    text = line.strip()
    match = re.match(r"PIN (\S+)$", text)
    if match:
        current_pin = match.group(1)
        power = False
        continue
    if current_pin is None:
        continue
    if text in ("USE POWER ;", "USE GROUND ;"):
        power = True
    match = re.match(r"LAYER (\S+) ;", text)
    if match:
        current_layer = match.group(1)
        continue
    match = re.match(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", text)
    if match and current_layer == pin_layer and not power:
        x0, y0, x1, y1 = (float(value) for value in match.groups())
        if abs(y1 - size[1]) < 0.0005:
            pins.setdefault(current_pin, pya.Region()).insert(
                pya.Box(to_dbu(x0), to_dbu(y0), to_dbu(x1), to_dbu(y1)))
    if text == "END %s" % current_pin:
        current_pin = None
if not pins:
    fail("no pin on %s along the north edge of %s" % (pin_layer, lef_file))


def band_metal(name):
    gds_layer, datatype = layer_map[name]
    index = layout.find_layer(gds_layer, datatype)
    if index is None:
        return pya.Region()
    return (pya.Region(top.begin_shapes_rec(index)) & band_region).merged()


def boxes(region):
    result = []
    for polygon in region.merged().each():
        for piece in polygon.decompose_trapezoids(pya.Polygon.TD_htrapezoids):
            box = piece.bbox()
            if box.width() > 0 and box.height() > 0:
                result.append(box)
    return result


def rect_line(box):
    return "        RECT  %.3f %.3f %.3f %.3f ;" % (
        box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu)


all_pins = pya.Region()
for region in pins.values():
    all_pins += region

# Port additions: the band metal of the pin layer joined to each pin, less the pin itself
pin_metal = band_metal(pin_layer)
port_extra = {}
pins_extended = 0
for name, region in pins.items():
    joined = pin_metal.interacting(region)
    extra = boxes(joined - region)
    if extra:
        port_extra[name] = extra
        pins_extended += 1

# Obstructions: band metal that touches no pin, on every listed layer
obstruction_extra = {}
for name in layer_map:
    metal = band_metal(name)
    if name == pin_layer:
        metal = metal.not_interacting(all_pins)
    found = boxes(metal)
    if found:
        obstruction_extra[name] = found

# Rewrite: each pin's extra rectangles go after its first pin-layer rectangle; the obstructions
# after the OBS section's rectangles of their layer, or in a layer entry of their own
out = []
current_pin = None
current_layer = None
in_obs = False
obs_layers_seen = set()
ports_written = 0
obs_written = 0
for line in lines:
    text = line.strip()
    match = re.match(r"PIN (\S+)$", text)
    if match:
        current_pin = match.group(1)
    if current_pin is not None and text == "END %s" % current_pin:
        current_pin = None
    if text == "OBS":
        in_obs = True
    match = re.match(r"LAYER (\S+) ;", text)
    if match:
        current_layer = match.group(1)
    if in_obs and text == "END":
        for name, found in obstruction_extra.items():
            if name in obs_layers_seen:
                continue
            out.append("    LAYER %s ;" % name)
            for box in found:
                out.append(rect_line(box))
                obs_written += 1
            obs_layers_seen.add(name)
        in_obs = False
    out.append(line)
    if current_pin in port_extra and current_layer == pin_layer and text.startswith("RECT"):
        for box in port_extra.pop(current_pin):
            out.append(rect_line(box))
            ports_written += 1
    if in_obs and current_layer in obstruction_extra and current_layer not in obs_layers_seen \
            and text.startswith("LAYER"):
        for box in obstruction_extra[current_layer]:
            out.append(rect_line(box))
            obs_written += 1
        obs_layers_seen.add(current_layer)

if port_extra:
    fail("pins not found again in the LEF: %s" % " ".join(sorted(port_extra)))

with open(lef_file, "w") as handle:
    handle.write("\n".join(out))
print("band_metal: %d rectangles added to %d pin ports, %d obstruction rectangles in the %.3f um band" % (
    ports_written, pins_extended, obs_written, band_um))
