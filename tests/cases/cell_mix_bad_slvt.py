# deliberate test bug: every LVT cell of the layout is put in its SLVT flavour
import sys
import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
swapped = 0
for inst in db.getChip().getBlock().getInsts():
    name = inst.getMaster().getName()
    if name.endswith("_ASAP7_75t_L"):
        inst.swapMaster(db.findMaster(name[:-1] + "SL"))
        swapped += 1
print(f"{swapped} cells swapped to SLVT")
odb.write_db(db, sys.argv[2])
