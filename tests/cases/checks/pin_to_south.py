# ============================================================================
# pin_to_south.py : top database with in_valid moved south
# ============================================================================

import sys

import odb

source, target = sys.argv[1], sys.argv[2]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
die = block.getDieArea()

for bpin in block.findBTerm("in_valid").getBPins():
    for box in bpin.getBoxes():
        height = box.yMax() - box.yMin()
        layer = box.getTechLayer()
        x0, x1 = box.xMin(), box.xMax()
        odb.dbBox_destroy(box)
        odb.dbBox_create(bpin, layer, x0, die.yMin(), x1, die.yMin() + height)

odb.write_db(database, target)
