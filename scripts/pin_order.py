import re
import sys
import odb

# the tables go to the second argument if given, since openroad writes its banner to stdout
if len(sys.argv) > 2:
    sys.stdout = open(sys.argv[2], "w")

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()


def um(value):
    return f"{value / dbu:.3f}"


# signal pins by edge, offsets from the die's south-west corner to the pin centre
edges = {"North": [], "South": [], "West": [], "East": []}
supplies = {}
for term in block.getBTerms():
    for pin in term.getBPins():
        for box in pin.getBoxes():
            layer = box.getTechLayer().getName()
            x = (box.xMin() + box.xMax()) // 2
            y = (box.yMin() + box.yMax()) // 2
            if term.getSigType() in ("POWER", "GROUND"):
                supplies.setdefault((term.getName(), layer), []).append((x, box.getDX()))
            elif box.yMax() == die.yMax():
                edges["North"].append((x, term.getName(), layer))
            elif box.yMin() == die.yMin():
                edges["South"].append((x, term.getName(), layer))
            elif box.xMin() == die.xMin():
                edges["West"].append((y, term.getName(), layer))
            elif box.xMax() == die.xMax():
                edges["East"].append((y, term.getName(), layer))
            else:
                raise SystemExit(f"{term.getName()} is on no edge")


def split(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


# Neighbouring bits of one bus become one row when their indices run in one direction.
def rows(pins):
    grouped = []
    for offset, name, layer in sorted(pins):
        base, index = split(name)
        last = grouped[-1] if grouped else None
        if last and index is not None and last["base"] == base and last["layer"] == layer:
            step = index - last["last_index"]
            if step in (1, -1) and last["step"] in (0, step):
                last.update(last_index=index, last_offset=offset, step=step, count=last["count"] + 1)
                continue
        grouped.append(dict(base=base, layer=layer, first_index=index, last_index=index,
                            first_offset=offset, last_offset=offset, step=0, count=1))
    return grouped


def cell(row):
    if row["first_index"] is None:
        return f"``{row['base']}``"
    if row["count"] == 1:
        return f"``{row['base']}[{row['first_index']}]``"
    return f"``{row['base']}[{row['first_index']}]`` to ``{row['base']}[{row['last_index']}]``"


def offsets(row):
    if row["count"] == 1:
        return um(row["first_offset"])
    return f"{um(row['first_offset'])} to {um(row['last_offset'])}"


def table(header, lines):
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for line in [header] + lines:
        print(f"   * - {line[0]}")
        for value in line[1:]:
            print(f"     - {value}")
    print()


directions = {"North": "west to east", "South": "west to east", "West": "south to north", "East": "south to north"}
for edge, pins in edges.items():
    if not pins:
        continue
    title = f"{edge} edge, {directions[edge]}"
    print(title)
    print("~" * len(title))
    print()
    table(["Pins", "Count", "Layer", "Offset (um)"],
          [[cell(row), str(row["count"]), row["layer"], offsets(row)] for row in rows(pins)])

title = "Supply pins, west to east"
print(title)
print("~" * len(title))
print()
lines = []
for (name, layer), straps in sorted(supplies.items()):
    straps.sort()
    pitch = um(straps[1][0] - straps[0][0]) if len(straps) > 1 else ""
    lines.append([f"``{name}``", str(len(straps)), layer, um(straps[0][1]),
                  f"{um(straps[0][0])} to {um(straps[-1][0])}", pitch])
table(["Net", "Straps", "Layer", "Width (um)", "Centres (um)", "Pitch (um)"], lines)
