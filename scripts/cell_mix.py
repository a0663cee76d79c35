import re
import sys
from collections import Counter
import odb

# the specification's ceiling on SLVT cells, as a share of the standard cells
SLVT_LIMIT = 0.32

database = sys.argv[1]
db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
failures = 0


def report(item, passed, detail):
    global failures
    failures += 0 if passed else 1
    print(f"{'PASS' if passed else 'FAIL'} {item}: {detail}")


def area(master):
    return master.getWidth() * master.getHeight() / dbu / dbu


# Taps, fill and decaps carry no logic and are left out of the count. Tie cells, clock buffers and
# clock gates count like any other standard cell.
physical = re.compile(r"(TAPCELL|FILLER|DECAP)")
counts = Counter()
areas = Counter()
macro_area = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        macro_area += area(master)
        continue
    if physical.match(master.getName()) or master.getType() in ("CORE_SPACER", "CORE_WELLTAP"):
        continue
    flavour = re.search(r"_ASAP7_75t_(\w+)$", master.getName())
    if flavour is None:
        report("cell names", False, f"{master.getName()} carries no threshold flavour")
        continue
    counts[flavour.group(1)] += 1
    areas[flavour.group(1)] += area(master)

total = sum(counts.values())
if total == 0:
    report("standard cells", False, f"none in {database}")
    sys.exit(1)

share = counts["SL"] / total
mix = ", ".join(f"{name} {counts[name]} ({100 * counts[name] / total:.1f}%)" for name in ("L", "R", "SL"))
report("SLVT share", share <= SLVT_LIMIT,
       f"{100 * share:.1f}% of {total} standard cells (limit {100 * SLVT_LIMIT:.0f}%), {mix}, "
       f"SLVT area {100 * areas['SL'] / sum(areas.values()):.1f}%")

# The starting utilization at synthesis sizing is checked by scripts/check_floorplan.py. This one is after
# the layout's own sizing and buffering, for comparison only.
core_area = core.dx() * core.dy() / dbu / dbu
print(f"utilization now {100 * (sum(areas.values()) + macro_area) / core_area:.1f}%: "
      f"counted cells {sum(areas.values()):.0f} um2, macros {macro_area:.0f} um2, core {core_area:.0f} um2")

sys.exit(1 if failures else 0)
