"""Write a copy of a placed database with a turned macro, a cell in the notch and a pin on the wrong edge."""

import sys

import odb

source, target = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

bank = next(inst for inst in block.getInsts() if inst.getMaster().isBlock() and ".u_bank0." in f".{inst.getName()}")
bank.setPlacementStatus("PLACED")
bank.setOrient("R0")
bank.setPlacementStatus("FIRM")

cell = next(inst for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_inv_"))
cell.setLocation(1200 * dbu, 800 * dbu)

pin = block.findBTerm("s_axis_tvalid").getBPins()[0]
box = pin.getBoxes()[0]
layer = box.getTechLayer()
odb.dbBox.destroy(box)
odb.dbBox.create(pin, layer, 0, 600 * dbu, dbu, 600 * dbu + 200)

odb.write_db(db, target)
