# Minimum metal spacing over a whole GDS, at every edge of every length and direction.
# klayout -zz -r scripts/metal_space.py -rd gds=GDS -rd report=TXT [-rd threads=N]
#
# The kit's minimum spacing of each metal layer (its design rule manual, rules Mn.S.1) is measured
# between any two edges that face each other, whatever their length or direction, on the whole
# die. The flow's KLayout deck drops every pair in which an edge is 36 nm or shorter (M1 to M3) or
# measures one direction only (M4 to M7), so a line end facing other metal is not measured there.
# Two shapes that touch or overlap are one piece of metal and are not a gap. A gap narrower than
# the layer's figure is a fault; any fault, an unreadable GDS or a missing layer table fails.
import sys
import time

import pya

# name: (GDS layer, datatype, minimum spacing in nm)
LAYERS = {
    "M1": (19, 0, 18),
    "M2": (20, 0, 18),
    "M3": (30, 0, 18),
    "M4": (40, 0, 24),
    "M5": (50, 0, 24),
    "M6": (60, 0, 32),
    "M7": (70, 0, 32),
    "M8": (80, 0, 40),
    "M9": (90, 0, 40),
}
# Faults listed by place in the report, per layer
LISTED = 50


def fail(message):
    # klayout's exit status ignores a message given to sys.exit
    print("metal-space: FAIL, " + message)
    sys.exit(1)


gds_file = globals().get("gds")
report_file = globals().get("report")
if not gds_file or not report_file:
    fail("give -rd gds=GDS -rd report=TXT")
thread_count = int(globals().get("threads", "4"))

layout = pya.Layout()
try:
    layout.read(gds_file)
except Exception as error:  # the reader's own message says what is wrong
    fail("cannot read %s: %s" % (gds_file, error))
tops = layout.top_cells()
if len(tops) != 1:
    fail("%s has %d top cells" % (gds_file, len(tops)))
top = tops[0]
dbu = layout.dbu

store = pya.DeepShapeStore()
store.threads = thread_count

started = time.time()
lines = ["metal-space: %s, top cell %s" % (gds_file, top.name)]
total = 0
measured = 0
for name, (gds_layer, datatype, space_nm) in LAYERS.items():
    index = layout.find_layer(gds_layer, datatype)
    if index is None:
        lines.append("%s: no shapes" % name)
        continue
    metal = pya.Region(top.begin_shapes_rec(index), store)
    if metal.is_empty():
        lines.append("%s: no shapes" % name)
        continue
    measured += 1
    space = int(round(space_nm * 0.001 / dbu))
    # Projection metric: the two edges face each other over some length; whole_edges off, so each
    # fault is the stretch that is too close
    faults = metal.space_check(space, False, pya.Region.Projection, None, None, None)
    faults.flatten()
    flat = list(faults.each())
    count = len(flat)
    total += count
    gaps = [pair.distance() * dbu * 1000.0 for pair in flat]
    narrowest = "%.1f nm" % min(gaps) if gaps else "none"
    print("metal-space: %s measured, %.0f s" % (name, time.time() - started), flush=True)
    lines.append("%s: %d gaps under %d nm (narrowest %s)" % (name, count, space_nm, narrowest))
    for number, pair in enumerate(flat):
        if number >= LISTED:
            lines.append("  ... %d more" % (count - LISTED))
            break
        box = pair.bbox()
        lines.append("  %s gap %.1f nm at (%.3f, %.3f) to (%.3f, %.3f) um" % (
            name, pair.distance() * dbu * 1000.0, box.left * dbu, box.bottom * dbu,
            box.right * dbu, box.top * dbu))

if measured == 0:
    fail("%s holds no metal on M1 to M9" % gds_file)
verdict = "PASS" if total == 0 else "FAIL"
lines.append("metal-space: %s, %d gaps under the minimum spacing on %d layers" % (verdict, total, measured))
with open(report_file, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(line for line in lines if not line.startswith("  ")))
if total:
    sys.exit(1)
