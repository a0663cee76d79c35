import math
import os
import re
import sys
import fnmatch
import odb

database, settings_file = sys.argv[1], sys.argv[2]
settings = {}
for line in open(settings_file):
    match = re.match(r"\s*(?:export\s+)?(\w+)\s*:?=\s*(.*?)\s*$", line)
    if match:
        settings[match.group(1)] = match.group(2)

db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
die = block.getDieArea()
failures = 0


def report(item, passed, detail):
    global failures
    failures += 0 if passed else 1
    print(f"{'PASS' if passed else 'FAIL'} {item}: {detail}")


def plain(name):
    return name.replace("\\/", "/")


def um(value):
    return value / dbu


memories = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]

# utilization at synthesis sizing
target = float(settings["CORE_UTILIZATION"])
areas = dict(line.split() for line in open(os.path.join(os.path.dirname(database), "floorplan_area.txt")))
core_area = um(core.dx()) * um(core.dy())
start = (float(areas["cell_area_um2"]) + float(areas["macro_area_um2"])) / core_area
report("utilization", target == 0.53 and abs(start - target) <= 0.01,
       f"{100 * start:.1f}% of {core_area:.0f} um2 at synthesis sizing, target {100 * target:.0f}%")

# memories: orientation, core, rows, keep-outs
wrong = [plain(inst.getName()) for inst in memories if inst.getOrient() not in ("R0", "MY")]
report("macro orientation", len(memories) == 20 and not wrong, f"{len(memories)} memories, not R0 or MY: {wrong}")

def inside(box):
    return core.xMin() <= box.xMin() and box.xMax() <= core.xMax() and core.yMin() <= box.yMin() and box.yMax() <= core.yMax()


outside = [plain(inst.getName()) for inst in memories if not inside(inst.getBBox())]
report("macros in core", not outside, f"outside the core: {outside}")

track = round(0.048 * dbu)
edge = 2 * track
off_row = []
for inst in memories:
    box = inst.getBBox()
    north = core.yMax() - box.yMax() < edge
    south = box.yMin() == core.yMin()
    if not (north or south) or box.yMin() % track:
        off_row.append(plain(inst.getName()))
report("macro rows", not off_row, f"not flush with the north or south edge on an M4 track: {off_row}")

track_origin, _, track_step = block.findTrackGrid(tech.findLayer("M5")).getGridPatternX(0)
off_track = []
for inst in memories:
    columns = {(iterm.getBBox().xMin() + iterm.getBBox().xMax()) // 2
               for iterm in inst.getITerms() if iterm.getMTerm().getSigType() == "SIGNAL"}
    misses = sorted({(column - track_origin) % track_step for column in columns} - {0})
    if misses:
        off_track.append((plain(inst.getName()), [um(miss) for miss in misses]))
report("memory pins on M5 tracks", len(memories) == 20 and not off_track,
       f"pin columns off an M5 track (um past it): {off_track}")

pairs = {}
for inst in memories:
    match = re.fullmatch(r"u_table_port(\d)/\D*(\d)\D*/u_macro", plain(inst.getName()))
    if match:
        pairs.setdefault(match.group(1), {})[match.group(2)] = inst
channel = round(float(settings["MACRO_CHANNEL"]) * dbu)
unpaired = []
for port, pair in sorted(pairs.items()):
    west, east = sorted(pair.values(), key=lambda inst: inst.getBBox().xMin())
    facing = west.getOrient() == "MY" and east.getOrient() == "R0"
    gap = east.getBBox().xMin() - west.getBBox().xMax()
    # the channel may grow by a site's snap and an M5 track's step
    if not facing or west.getBBox().yMin() != east.getBBox().yMin() or abs(gap - channel) > round(0.102 * dbu):
        unpaired.append(port)
report("table pairs", len(pairs) == 6 and not unpaired, f"ports whose macros do not face one channel: {unpaired}")

halo = round(float(settings["MACRO_HALO"]) * dbu)
intruders = []
for inst in memories:
    box = inst.getBBox()
    x1, y1, x2, y2 = box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo
    for cell in cells:
        other = cell.getBBox()
        if cell.isPlaced() and other.xMax() > x1 and other.xMin() < x2 and other.yMax() > y1 and other.yMin() < y2:
            intruders.append(plain(cell.getName()))
report("macro keep-out", not intruders, f"{len(intruders)} cells within {um(halo):.2f} um of a memory {intruders[:5]}")

# pins
centre = (core.xMin() + core.xMax()) // 2
groups = {
    "read channel north centre": (r"afe_.|rc_.*", "north"),
    "result and AXI south centre": (r"res_.*|s_axi_.*", "south"),
    "clocks, resets and scan west": (r"core_clk|aclk|core_rst_n|aclk_rst_n|scan_.*", "west"),
}
for item, (pattern, side) in groups.items():
    misplaced = []
    members = [term for term in block.getBTerms() if re.fullmatch(pattern, term.getName())]
    for term in members:
        pins = list(term.getBPins())
        box = pins[0].getBBox() if pins else None
        if box is None:
            misplaced.append(term.getName())
        elif side == "north" and (box.yMax() != die.yMax() or abs(box.xMin() - centre) > core.dx() // 4):
            misplaced.append(term.getName())
        elif side == "south" and (box.yMin() != die.yMin() or abs(box.xMin() - centre) > core.dx() // 4):
            misplaced.append(term.getName())
        elif side == "west" and box.xMin() != die.xMin():
            misplaced.append(term.getName())
    report(f"pins {item}", members and not misplaced, f"{len(members)} pins, misplaced {misplaced[:5]}")

# sample clock cells at the afe pins
afe = [term.getBPins()[0].getBBox() for term in block.getBTerms() if term.getName() in ("afe_a", "afe_b")]
reach = round(60 * dbu)
far = []
worst = 0
for cell in cells:
    name = plain(cell.getName())
    if re.match(r"u_switch/(u_clock_|enable_|u_sync_(select|enable_._in_.)/)|u_sample_test_mux/|u_sample_reset_sync/", name):
        box = cell.getBBox()
        distance = min(abs(box.xMin() - pin.xMin()) + abs(box.yMax() - pin.yMin()) for pin in afe)
        worst = max(worst, distance)
        if distance > reach:
            far.append(name)
report("sample clock cells at the afe pins", afe and not far,
       f"farthest {um(worst):.1f} um from an afe pin (limit {um(reach):.0f}), beyond: {far[:5]}")

# routing layers
layers = [layer.getName() for layer in db.getTech().getLayers() if layer.getType() == "ROUTING"]
low, high = settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"]
pin_layers = {box.getTechLayer().getName() for term in block.getBTerms() if term.getSigType() == "SIGNAL"
              for pin in term.getBPins() for box in pin.getBoxes()}
allowed = layers[:layers.index("M7") + 1]
report("signal layers M1 to M7", low in allowed and high in allowed and pin_layers <= set(allowed),
       f"routing {low} to {high}, pins on {sorted(pin_layers)}")

# scan
skip = settings["SCAN_SKIP"].split()
plain_flops = [plain(cell.getName()) for cell in cells
               if re.match(r"DFFHQN", cell.getMaster().getName())
               and not any(fnmatch.fnmatchcase(plain(cell.getName()), pattern) for pattern in skip)]
scan_flops = [cell for cell in cells if cell.getMaster().getName().startswith("SDFH")]


# the net behind the buffer tree that repair builds on scan_en
def source(net):
    for _ in range(64):
        if net is None:
            return None
        driver = next((term for term in net.getITerms() if term.isOutputSignal()), None)
        if driver is None or not driver.getInst().getMaster().getName().startswith("BUF"):
            return net
        net = driver.getInst().findITerm("A").getNet()
    return None


unstitched = [plain(cell.getName()) for cell in scan_flops
              if cell.findITerm("SI").getNet() is None or source(cell.findITerm("SE").getNet()) is None
              or source(cell.findITerm("SE").getNet()).getName() != "scan_en"]
report("scan flip-flops", scan_flops and not plain_flops and not unstitched,
       f"{len(scan_flops)} scan flops, {len(plain_flops)} plain flops outside the exceptions {plain_flops[:3]}, "
       f"{len(unstitched)} without scan_en or scan input")

sys.exit(1 if failures else 0)
