# Obstructions of the abstract LEF on the layer left to the chip. write_abstract_lef -bloat_occupied_layers
# covers every layer that holds a shape with one rectangle over the whole die, which would close M7 on ASAP7 to
# the chip although the block keeps only the grid's via landings there. That rectangle is replaced by the
# block's own shapes on the layer. A layer on which the block has nothing (TopMetal2 on IHP) must carry no
# obstruction at all.
# Run as: openroad -python -exit flow/views_obstructions.py, with BUILD_DIR and KIT set; rewrites
# views/glendive.lef.new.

import os
import re
import sys

import odb

CHIP_LAYERS = {"asap7": "M7", "ihp": "TopMetal2"}


def fail(message):
    print(f"views_obstructions: FAIL, {message}")
    sys.exit(1)


build = os.environ["BUILD_DIR"]
kit = os.environ["KIT"]
layer_name = CHIP_LAYERS[kit]
lef_path = os.path.join(build, "views", "glendive.lef.new")
db = odb.dbDatabase.create()
odb.read_db(db, os.path.join(build, "final.odb"))
block = db.getChip().getBlock()
scale = block.getDbUnitsPerMicron()

# Supply shapes on the layer, landings first, then via enclosures that stick out of them
rects = []
enclosures = []
for net in block.getNets():
    for swire in net.getSWires():
        for sbox in swire.getWires():
            if not sbox.isVia():
                if sbox.getTechLayer().getName() == layer_name:
                    rects.append((sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax()))
                continue
            via = sbox.getTechVia() or sbox.getBlockVia()
            x, y = sbox.getViaXY()
            for box in via.getBoxes():
                layer = box.getTechLayer()
                if layer is not None and layer.getName() == layer_name:
                    enclosures.append((x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()))
for enclosure in enclosures:
    inside = any(r[0] <= enclosure[0] and r[1] <= enclosure[1] and r[2] >= enclosure[2] and r[3] >= enclosure[3]
                 for r in rects)
    if not inside:
        rects.append(enclosure)

text = open(lef_path).read()
whole = re.compile(rf"^    LAYER {layer_name} ;\n(     RECT [^\n]*\n)+", re.M)
found = whole.findall(text)
if rects and len(found) != 1:
    fail(f"{len(found)} obstruction entries on {layer_name} in {lef_path}, expected the one over the die")
if not rects and found:
    fail(f"an obstruction on {layer_name}, where the block has no shape")
if rects:
    lines = [f"    LAYER {layer_name} ;\n"]
    for x1, y1, x2, y2 in sorted(rects):
        lines.append(f"     RECT  {x1 / scale:g} {y1 / scale:g} {x2 / scale:g} {y2 / scale:g} ;\n")
    text = whole.sub("".join(lines), text, count=1)
    with open(lef_path, "w") as stream:
        stream.write(text)
print(f"views_obstructions: {len(rects)} rectangles on {layer_name}, the rest of the layer left to the chip")
