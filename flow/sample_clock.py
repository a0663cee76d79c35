import os
import re
import odb

out = os.environ["FLOW_DIR"]
db = odb.dbDatabase.create()
odb.read_db(db, f"{out}/3_1_global_place.odb")
block = db.getChip().getBlock()
halo = int(round(float(os.environ["MACRO_HALO"]) * block.getDbUnitsPerMicron()))

# The sample clock's gates, test mux and synchronizers are pulled to the afe pins before legalization,
# so that the sample tree starts at the north centre and not where the scan wiring draws the mux.
pins = [term.getBPins()[0].getBBox() for term in block.getBTerms() if term.getName() in ("afe_a", "afe_b")]
x = sum((box.xMin() + box.xMax()) // 2 for box in pins) // len(pins)
y = block.getCoreArea().yMax() - halo

# the nearest spot outside every memory keep-out along the north edge
blocked = sorted((inst.getBBox().xMin() - halo, inst.getBBox().xMax() + halo) for inst in block.getInsts()
                 if inst.getMaster().isBlock() and inst.getBBox().yMax() + halo > y)
for low, high in blocked:
    if low < x < high:
        x = low if x - low < high - x else high

pattern = re.compile(r"u_switch/(u_clock_|enable_|u_sync_(select|enable_._in_.)/)|u_sample_test_mux/|u_sample_reset_sync/")
moved = 0
for inst in block.getInsts():
    if pattern.match(inst.getName().replace("\\/", "/")) and not inst.isFixed():
        inst.setLocation(x, y - inst.getMaster().getHeight())
        moved += 1
print(f"moved {moved} sample clock cells to ({x / 1000:.2f}, {y / 1000:.2f})")
odb.write_db(db, f"{out}/3_1_sample_clock.odb")
