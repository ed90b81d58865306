import os
import sys

import odb

database = os.environ.get("CHECK_ODB", "build/txfb/5_1_grt.odb")
db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()

strips = {}
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        strips[inst.getName().split(".")[1]] = inst.getBBox()
channels = [("A", "u_bank1", "u_bank0"), ("B", "u_bank3", "u_bank2"),
            ("C", "u_coef1", "u_coef0"), ("D", "u_tail1", "u_tail0")]
for name in ("u_bank0", "u_bank3", "u_coef1", "u_tail0", "u_tail1"):
    if name not in strips:
        sys.exit("channel mouths: no SRAM %s in %s" % (name, database))

# horizontal guides crossing each mouth's line, against the tracks there
horizontal = {}
for layer in ("Metal1", "Metal3", "Metal5"):
    horizontal[layer] = block.getTech().findLayer(layer)
pitch = {"Metal1": 0.42, "Metal3": 0.42, "Metal5": 0.42}

guides = []
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    for guide in net.getGuides():
        guides.append((net.getName(), guide.getLayer().getName(), guide.getBox()))
if not guides:
    sys.exit("channel mouths: %s holds no route guides" % database)


def crossing(x, low, high):
    nets = {layer: set() for layer in horizontal}
    for name, layer, box in guides:
        if layer in nets and box.xMin() < x < box.xMax() and box.yMax() > low and box.yMin() < high:
            nets[layer].add(name)
    return nets


print("%-8s %-5s %8s %10s %8s %8s" % ("channel", "mouth", "x (um)", "height", "nets", "usage"))
for channel, lower, upper in channels:
    low = strips[lower].yMax()
    high = strips[upper].yMin()
    height = (high - low) / dbu
    for mouth, x in (("west", strips[lower].xMin()), ("east", strips[lower].xMax())):
        if x >= core.xMax():
            continue
        nets = crossing(x, low, high)
        used = sum(len(value) for value in nets.values())
        tracks = sum(height / pitch[layer] for layer in nets)
        print("%-8s %-5s %8.1f %10.1f %8d %7.1f%%" % (channel, mouth, x / dbu, height, used, 100 * used / tracks))

# vertical guides across each cut between pairs, against the tracks in the
# columns beside the strips, where alone Metal2 and Metal4 pass
vertical_pitch = {"Metal2": 0.48, "Metal4": 0.48}
cuts = [("A to B", "u_bank1", "u_bank2"), ("B to C", "u_bank3", "u_coef0"),
        ("C to D", "u_coef1", "u_tail0")]
print()
print("%-8s %8s %8s %8s %8s" % ("cut", "y (um)", "tracks", "nets", "usage"))
for cut, upper, lower in cuts:
    y = (strips[upper].yMin() + strips[lower].yMax()) // 2
    columns = (strips[upper].xMin() - core.xMin()) + (core.xMax() - strips[upper].xMax())
    tracks = sum(columns / dbu / pitch for pitch in vertical_pitch.values())
    nets = set()
    for name, layer, box in guides:
        if layer in vertical_pitch and box.yMin() < y < box.yMax():
            nets.add(name)
    print("%-8s %8.1f %8.0f %8d %7.1f%%" % (cut, y / dbu, tracks, len(nets), 100 * len(nets) / tracks))
