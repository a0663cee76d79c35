# deliberate test bug: every LVT and RVT cell of the layout is put in its SLVT flavour
import sys
import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
swapped = 0
for inst in db.getChip().getBlock().getInsts():
    name = inst.getMaster().getName()
    for flavor in ("_ASAP7_75t_L", "_ASAP7_75t_R"):
        if name.endswith(flavor):
            master = db.findMaster(name[:-len(flavor)] + "_ASAP7_75t_SL")
            if master is not None:
                inst.swapMaster(master)
                swapped += 1
print(f"{swapped} cells swapped to SLVT")
odb.write_db(db, sys.argv[2])
