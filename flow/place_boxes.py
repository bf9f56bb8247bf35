"""Instance and pin boxes for the placement picture"""
# Run as: openroad -python -exit flow/place_boxes.py DATABASE BOXES

import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
with open(sys.argv[2], "w") as out:
    die = block.getDieArea()
    out.write(f"die {die.xMin()} {die.yMin()} {die.xMax()} {die.yMax()}\n")
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = "macro" if master.isBlock() else "tap" if master.getType() in ("CORE_WELLTAP", "ENDCAP") else "cell"
        box = inst.getBBox()
        out.write(f"{kind} {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}\n")
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            box = pin.getBBox()
            kind = "supply" if bterm.getSigType() in ("POWER", "GROUND") else "pin"
            out.write(f"{kind} {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}\n")
print(f"Wrote {sys.argv[2]}")
