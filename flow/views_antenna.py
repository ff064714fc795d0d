# Antenna figures of the block's pins, added to the abstract LEF, which write_abstract_lef writes without them.
# Without them a chip's router sees no gate behind an input pin, so it neither checks nor repairs the antenna
# ratio of the net that drives it. For each signal pin, the gate area of every cell input on its net inside the
# block (ANTENNAGATEAREA) and the diffusion area of every cell pin that drives or protects it, diodes included
# (ANTENNADIFFAREA), each summed over the cells, from the kit's cell LEF as the database holds it. The block's own
# wire between the pin and those cells is not counted (no ANTENNAPARTIALMETALAREA).
# Run as: openroad -python -exit flow/views_antenna.py, with BUILD_DIR and KIT set; rewrites views/glendive.lef.new.

import os
import re
import sys

import odb


def fail(message):
    print(f"views_antenna: FAIL, {message}")
    sys.exit(1)


build = os.environ["BUILD_DIR"]
kit = os.environ["KIT"]
lef_path = os.path.join(build, "views", "glendive.lef.new")
db = odb.dbDatabase.create()
odb.read_db(db, os.path.join(build, "final.odb"))
block = db.getChip().getBlock()

areas = {}
for bterm in block.getBTerms():
    net = bterm.getNet()
    if net is None or net.getSigType() in ("POWER", "GROUND"):
        continue
    gate = 0.0
    diff = 0.0
    gates = 0
    for iterm in net.getITerms():
        mterm = iterm.getMTerm()
        model = mterm.getDefaultAntennaModel()
        if mterm.getIoType() == "INPUT" and mterm.getSigType() != "ANALOG":
            gates += 1
            if model is not None:
                gate += sum(area for area, _ in model.getGateArea())
        diff += sum(area for area, _ in mterm.getDiffArea())
    areas[bterm.getName()] = (bterm.getIoType(), gate, diff, gates)

if not areas:
    fail("no signal pin found in the database")
if not any(gate or diff for _, gate, diff, _ in areas.values()):
    # ASAP7's cell LEF carries no antenna figures, as the kit has no antenna rules
    print(f"views_antenna: NOTE, the {kit} cells carry no antenna figures, so the LEF is left as written")
    sys.exit(0)
# An input that no cell reads (such as htrans[0]) has no gate; one whose cells give no gate area is an error
missing = [name for name, (io, gate, _, gates) in areas.items() if io == "INPUT" and gates and gate == 0.0]
if missing:
    fail(f"{len(missing)} inputs read by cells without a gate area, first {missing[0]}")
unread = sorted(name for name, (io, _, _, gates) in areas.items() if io == "INPUT" and not gates)

text = open(lef_path).read()
written = 0


def add(match):
    global written
    name = match.group(1)
    if name not in areas:
        return match.group(0)
    _, gate, diff, _ = areas[name]
    lines = []
    if diff:
        lines.append(f"    ANTENNADIFFAREA {diff:.4f} ;\n")
    if gate:
        lines.append("    ANTENNAMODEL OXIDE1 ;\n")
        lines.append(f"    ANTENNAGATEAREA {gate:.4f} ;\n")
    written += 1
    return match.group(0) + "".join(lines)


text = re.sub(r"^  PIN (\S+)\n(?:    (?:DIRECTION|USE) [^\n]*\n)+", add, text, flags=re.M)
if written != len(areas):
    fail(f"{written} LEF pins given antenna figures for {len(areas)} signal pins of the database")
with open(lef_path, "w") as stream:
    stream.write(text)
inputs = [gate for io, gate, _, gates in areas.values() if io == "INPUT" and gates]
print(f"views_antenna: {written} pins, input gate area {min(inputs):.4f} to {max(inputs):.4f} um2,"
      f" {len(unread)} inputs read by no cell ({' '.join(unread)})")
