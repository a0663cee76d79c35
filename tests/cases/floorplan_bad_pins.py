# A bad input for the floorplan check: one mirrored table memory 2 nm west, its pin column off the M5 track.
import sys
import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
for inst in block.getInsts():
    if inst.getName().replace("\\", "") == "u_table_port4/g_macro[0].u_macro/u_macro":
        x, y = inst.getLocation()
        inst.setPlacementStatus("PLACED")
        inst.setLocation(x - 2, y)
        inst.setPlacementStatus("FIRM")
        print(f"{inst.getName()} moved 2 nm west")
        break
else:
    raise SystemExit("u_table_port4/g_macro[0] not found")
odb.write_db(db, sys.argv[2])
