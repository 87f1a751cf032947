# ============================================================================
# narrow_outline.py  Narrow outline, rows and east pins on the base database
# ============================================================================
#
# Reads RESULTS_DIR/5_0_narrow_source.odb and writes
# RESULTS_DIR/5_0_narrow_outline.odb. OUTLINE_WIDTH, NARROW_WIDTH and
# OUTLINE_CORE_MARGIN come from the environment.

import os
import sys

import odb

results = os.environ["RESULTS_DIR"]
source = os.path.join(results, "5_0_narrow_source.odb")
target = os.path.join(results, "5_0_narrow_outline.odb")

database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def to_dbu(microns):
    return int(round(float(microns) * dbu))


base_width = to_dbu(os.environ["OUTLINE_WIDTH"])
narrow_width = to_dbu(os.environ["NARROW_WIDTH"])
core_east = narrow_width - to_dbu(os.environ["OUTLINE_CORE_MARGIN"])
strip = base_width - narrow_width

die = block.getDieArea()
if die.xMax() != base_width:
    sys.exit(f"narrow_outline: die ends at x {die.xMax() / dbu}, not at the base width {base_width / dbu}")

# ============================================================================
# Outline
# ============================================================================

# Every vertex on the base's east edge moves west by the strip
points = odb.Points()
for point in block.getDieAreaPolygon().getPoints()[:-1]:
    x = narrow_width if point.getX() == base_width else point.getX()
    points.append(odb.Point(x, point.getY()))
block.setDieArea(odb.Polygon(points))

# ============================================================================
# Rows
# ============================================================================

# Rows that reach past the narrow core end at its east edge, which lies on
# the site grid; the core polygon follows the rows
cut = 0
for row in list(block.getRows()):
    box = row.getBBox()
    if box.xMax() <= core_east:
        continue
    site = row.getSite()
    origin_x, origin_y = row.getOrigin()
    sites = (core_east - origin_x) // site.getWidth()
    name, orient, direction, spacing = row.getName(), row.getOrient(), row.getDirection(), row.getSpacing()
    odb.dbRow.destroy(row)
    if sites > 0:
        odb.dbRow.create(block, name, site, origin_x, origin_y, orient, direction, sites, spacing)
    cut += 1
block.setCoreArea(block.computeCoreArea())
print(f"narrow_outline: {cut} rows cut at x {core_east / dbu}")

# ============================================================================
# East pins
# ============================================================================

# Pins on the base's east edge keep layer, height and order and move west by
# exactly the strip; every other pin stays where it is
moved = 0
for bterm in block.getBTerms():
    for bpin in list(bterm.getBPins()):
        boxes = list(bpin.getBoxes())
        if not boxes or max(box.xMax() for box in boxes) != base_width:
            continue
        status = bpin.getPlacementStatus()
        shapes = [(box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in boxes]
        odb.dbBPin.destroy(bpin)
        bpin = odb.dbBPin.create(bterm)
        for layer, x1, y1, x2, y2 in shapes:
            odb.dbBox.create(bpin, layer, x1 - strip, y1, x2 - strip, y2)
        bpin.setPlacementStatus(status)
        moved += 1
print(f"narrow_outline: {moved} east pins moved west by {strip / dbu} um")

# ============================================================================
# Cells in the strip
# ============================================================================

outside = [inst for inst in block.getInsts()
           if not inst.getMaster().isBlock() and inst.getMaster().getType() != "CORE_SPACER"
           and inst.getBBox().xMax() > core_east]
blocks = [inst.getName() for inst in block.getInsts()
          if inst.getMaster().isBlock() and inst.getBBox().xMax() > core_east]
if blocks:
    sys.exit(f"narrow_outline: macros reach into the strip: {' '.join(blocks)}")
print(f"narrow_outline: {len(outside)} standard cells, filler aside, reach past the narrow core")

# ============================================================================
# Wires
# ============================================================================

# Nets of the moved pins and nets with wires past the narrow core lose their
# wires, so that the stage's detailed route routes them again
def wire_east(wire):
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path, shape = odb.dbWirePath(), odb.dbWirePathShape()
    east = 0
    while paths.getNextPath(path):
        east = max(east, path.point.getX())
        while paths.getNextShape(shape):
            east = max(east, shape.shape.xMax())
    return east


cleared = 0
for net in block.getNets():
    wire = net.getWire()
    if wire is None or net.getSigType() not in ("SIGNAL", "CLOCK"):
        continue
    at_east_pin = any(bpin.getBBox().xMax() == narrow_width
                      for bterm in net.getBTerms() for bpin in bterm.getBPins())
    if at_east_pin or wire_east(wire) > core_east:
        odb.dbWire.destroy(wire)
        cleared += 1
print(f"narrow_outline: wires of {cleared} nets removed")

odb.write_db(database, target)
