#!/usr/bin/env python3
"""Bad input for scripts/check_port_tracks.py (openroad -python).

Copies a top database with port col_tag_6[1] moved back onto its partition pin's track,
x 137.184 to 137.208 um, 12 nm beside a VDD strap on M5 (137.052 to 137.172 um) that the
placement of the ports now keeps clear of. The check must fail on the copy.
"""

import sys

import odb

source, target = sys.argv[1], sys.argv[2]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
bterm = block.findBTerm("col_tag_6[1]")
if bterm is None:
    sys.exit("no port col_tag_6[1]")
bpin = bterm.getBPins()[0]
box = bpin.getBoxes()[0]
layer = box.getTechLayer()
y0, y1 = box.yMin(), box.yMax()
odb.dbBox.destroy(box)
odb.dbBox_create(bpin, layer, round(137.184 * dbu), y0, round(137.208 * dbu), y1)
odb.write_db(db, target)
