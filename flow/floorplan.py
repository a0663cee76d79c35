import os
import re
import odb

out = os.environ["FLOW_DIR"]
db = odb.dbDatabase.create()
odb.read_db(db, f"{out}/2_1_floorplan.odb")
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()


def to_dbu(value):
    return int(round(value * dbu))


def snap(value, grid, origin=0):
    return origin + (value - origin) // grid * grid


def snap_up(value, grid, origin=0):
    return origin - (origin - value) // grid * grid


core = block.getCoreArea()
die = block.getDieArea()
halo = to_dbu(float(os.environ["MACRO_HALO"]))
channel = to_dbu(float(os.environ["MACRO_CHANNEL"]))
site = block.getRows()[0].getSite().getWidth()
track_y = to_dbu(0.048)
core_centre = (core.xMin() + core.xMax()) // 2

# memories by query
memories = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


def find(pattern):
    found = {}
    for inst in memories:
        match = re.fullmatch(pattern, inst.getName().replace("\\/", "/"))
        if match:
            found[tuple(int(group) for group in match.groups())] = inst
    return found


tables = find(r"u_table_port(\d)/\D*(\d)\D*/u_macro")
buffers = find(r"u_capture(\d)/u_buffer(\d)/u_macro")
offset = find(r"u_solver/u_offset/u_macro")[()]
log = find(r"u_wedge_log/u_log/u_macro")[()]
assert len(tables) == 12 and len(buffers) == 6, "memory instances not found"
placed = {}


# The memories' pins are reached by planar M4 wires only. In two ECO routings the mirrored memory whose pin
# column lay 2 nm west of an M5 track was left with one pin open, so every pin column is put on an M5 track,
# as the one memory whose column fell on a track already was.
track_origin, _, track_step = block.findTrackGrid(tech.findLayer("M5")).getGridPatternX(0)


def pin_column(inst):
    centres = {(iterm.getBBox().xMin() + iterm.getBBox().xMax()) // 2
               for iterm in inst.getITerms() if iterm.getMTerm().getSigType() == "SIGNAL"}
    assert len(centres) == 1, f"{inst.getName()}: pins in more than one column"
    return centres.pop()


def place(inst, x, y, orient):
    x = snap_up(x, site, core.xMin())
    y = snap(y, track_y)
    inst.setOrient(orient)
    inst.setLocation(x, y)
    east = -(pin_column(inst) - track_origin) % track_step
    if inst.getBBox().xMax() + east > core.xMax():
        east -= track_step
    inst.setLocation(x + east, y)
    inst.setPlacementStatus("FIRM")
    placed[inst.getName()] = inst
    return inst


def width(inst):
    return inst.getMaster().getWidth()


def height(inst):
    return inst.getMaster().getHeight()


# Pins sit on the west edge in R0 and on the east edge in MY, so each pair faces one shared channel.
def place_pair(west, east, x, y):
    place(west, x, y, "MY")
    place(east, west.getBBox().xMax() + channel, y, "R0")
    return east.getBBox().xMax()


def pair_width(west, east):
    return width(west) + channel + width(east)


ports = [(tables[(port, 0)], tables[(port, 1)]) for port in range(6)]
table_width = pair_width(*ports[0])
table_height = height(ports[0][0])
north_table_y = core.yMax() - table_height
south_y = core.yMin()

# log alone at the east end, pins facing west
log_x = snap(core.xMax() - width(log), site, core.xMin())
place(log, log_x, south_y, "R0")

# capture buffers at the north centre, one pair per reader under its read-channel pins
readers = [(buffers[(reader, 0)], buffers[(reader, 1)]) for reader in range(3)]
centre_width = sum(pair_width(*pair) for pair in readers)

# Outer pairs move to the south edge, one at each end in turn, until the north row fits between the
# west-end clock logic and the log channel. The buffers then stay as near the centre as the row allows.
north_west_limit = core.xMin() + channel
north_east_limit = log_x - channel
for south_per_end in range(3):
    west_north = list(range(south_per_end, 3))
    east_north = list(range(3, 6 - south_per_end))
    lowest = north_west_limit + len(west_north) * table_width
    highest = north_east_limit - len(east_north) * table_width - centre_width
    if lowest <= highest:
        break
else:
    raise SystemExit("the core is too short for the memories")
centre_x = min(max(core_centre - centre_width // 2, lowest), highest)
north_west_x = centre_x - len(west_north) * table_width
print(f"table ports on the south edge: {list(range(south_per_end)) + list(range(6 - south_per_end, 6))}")

x = north_west_x
for port in west_north:
    x = place_pair(*ports[port], x, north_table_y)
for reader, pair in enumerate(readers):
    x = place_pair(*pair, x, core.yMax() - height(pair[0]))
for port in east_north:
    x = place_pair(*ports[port], x, north_table_y)

x = core.xMin()
for port in range(south_per_end):
    x = place_pair(*ports[port], x, south_y)
east_south_x = north_east_limit - south_per_end * table_width
x = east_south_x
for port in range(6 - south_per_end, 6):
    x = place_pair(*ports[port], x, south_y)

# offset memory flush with the south edge east of the result and bus pins, pins facing the solver,
# or backed against the east pairs on the south edge where those reach further
offset_x = min(centre_x + centre_width + channel, east_south_x - width(offset) - site)
place(offset, offset_x, south_y, "R0")

for inst in memories:
    assert inst.getName() in placed, f"{inst.getName()} not placed"
    for other in memories:
        first, second = inst.getBBox(), other.getBBox()
        x_overlap = min(first.xMax(), second.xMax()) - max(first.xMin(), second.xMin())
        y_overlap = min(first.yMax(), second.yMax()) - max(first.yMin(), second.yMin())
        assert inst == other or x_overlap <= 0 or y_overlap <= 0, f"{inst.getName()} overlaps {other.getName()}"


# Gaps between memories narrower than a channel would leave short rows without taps, so their rows are removed
# and the placer is kept out. The rows in each memory's keep-out are cut later by tapcell.
def remove_rows(x1, y1, x2, y2):
    odb.dbBlockage_create(block, x1, y1, x2, y2)
    for row in list(block.getRows()):
        box = row.getBBox()
        if box.yMax() <= y1 or box.yMin() >= y2 or box.xMax() <= x1 or box.xMin() >= x2:
            continue
        name, site, orient = row.getName(), row.getSite(), row.getOrient()
        step = site.getWidth()
        odb.dbRow.destroy(row)
        left_sites = (x1 - box.xMin()) // step
        right_start = box.xMin() + -(-(x2 - box.xMin()) // step) * step
        if left_sites > 0:
            odb.dbRow_create(block, f"{name}_w", site, box.xMin(), box.yMin(), orient, "HORIZONTAL", left_sites, step)
        if right_start < box.xMax():
            odb.dbRow_create(block, f"{name}_e", site, right_start, box.yMin(), orient, "HORIZONTAL",
                             (box.xMax() - right_start) // step, step)


boxes = [inst.getBBox() for inst in memories]
for box in boxes:
    odb.dbBlockage_create(block, box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo)
for first in boxes:
    for second in boxes:
        x_overlap = min(first.xMax(), second.xMax()) - max(first.xMin(), second.xMin())
        y_overlap = min(first.yMax(), second.yMax()) - max(first.yMin(), second.yMin())
        if x_overlap > 0 and 0 < second.yMin() - first.yMax() < channel:
            remove_rows(max(first.xMin(), second.xMin()), first.yMax(), min(first.xMax(), second.xMax()), second.yMin())
        if y_overlap > 0 and 0 < second.xMin() - first.xMax() < channel:
            remove_rows(first.xMax(), max(first.yMin(), second.yMin()), second.xMin(), min(first.yMax(), second.yMax()))

# pins
pitch = to_dbu(float(os.environ["PIN_PITCH"]))
layer_north_south = tech.findLayer(os.environ["PIN_LAYER_NS"])
layer_west = tech.findLayer(os.environ["PIN_LAYER_WE"])
pin_width = to_dbu(0.024)
pin_length = to_dbu(0.192)
terms = list(block.getBTerms())


def group(*patterns):
    return [term for term in terms if any(re.fullmatch(pattern, term.getName()) for pattern in patterns)]


def on_track(value, layer, vertical):
    grid = layer.getPitchX() if vertical else layer.getPitchY()
    offset_value = layer.getOffsetX() if vertical else layer.getOffsetY()
    return offset_value + round((value - offset_value) / grid) * grid


def add_pin(term, layer, x1, y1, x2, y2):
    for pin in term.getBPins():
        odb.dbBPin.destroy(pin)
    pin = odb.dbBPin_create(term)
    odb.dbBox_create(pin, layer, x1, y1, x2, y2)
    pin.setPlacementStatus("FIRM")


def bus_order(members):
    # bits of a bus in ascending order, buses in the order the netlist gives them
    def split(term):
        match = re.fullmatch(r"(.*)\[(\d+)\]", term.getName())
        return (match.group(1), int(match.group(2))) if match else (term.getName(), 0)
    first = {}
    for term in members:
        first.setdefault(split(term)[0], len(first))
    return sorted(members, key=lambda term: (first[split(term)[0]], split(term)[1]))


def row_of_pins(members, edge, centre):
    members = bus_order(members)
    start = centre - (len(members) - 1) * pitch // 2
    for index, term in enumerate(members):
        position = start + index * pitch
        if edge in ("north", "south"):
            x = on_track(position, layer_north_south, True)
            y = die.yMax() - pin_length if edge == "north" else die.yMin()
            add_pin(term, layer_north_south, x - pin_width // 2, y, x + pin_width // 2, y + pin_length)
        else:
            y = on_track(position, layer_west, False)
            add_pin(term, layer_west, die.xMin(), y - pin_width // 2, die.xMin() + pin_length, y + pin_width // 2)


read_channel = group(r"afe_a", r"afe_b", r"rc_.*")
result_and_bus = group(r"res_.*", r"s_axi_.*")
west = group(r"core_clk", r"aclk", r"core_rst_n", r"aclk_rst_n", r"scan_.*")
assert len(read_channel) + len(result_and_bus) + len(west) == len(terms), "port without a side"

row_of_pins(read_channel, "north", core_centre)
row_of_pins(result_and_bus, "south", core_centre)

# west pins centred on the free span above the memories at the west end
west_top = core.yMin()
for box in boxes:
    if box.xMin() < core.xMin() + channel:
        west_top = max(west_top, box.yMax() + halo)
row_of_pins(west, "west", (west_top + core.yMax()) // 2)

for inst in memories:
    box = inst.getBBox()
    print(f"{inst.getName():36s} {inst.getOrient():3s} {box.xMin() / dbu:8.3f} {box.yMin() / dbu:7.3f}")
odb.write_db(db, f"{out}/2_2_macros.odb")
