import fnmatch
import os
import re
import sys
import odb

out = os.environ["FLOW_DIR"]
stage = sys.argv[1] if len(sys.argv) > 1 else "swap"
db = odb.dbDatabase.create()
odb.read_db(db, f"{out}/2_2_macros.odb" if stage == "swap" else f"{out}/3_1_sample_clock.odb")
block = db.getChip().getBlock()
skip = os.environ["SCAN_SKIP"].split()


def master(name):
    for lib in db.getLibs():
        found = lib.findMaster(name)
        if found:
            return found
    raise SystemExit(f"no cell {name}")


# flat names keep the hierarchy as escaped dividers
def plain(inst):
    return inst.getName().replace("\\/", "/")


def net_of(inst, pin):
    return inst.findITerm(pin).getNet()


if stage == "swap":
    # Every positive-edge flop has a scan twin with the same QN function. The reset synchronizers and the
    # switch's flops run ahead of the test muxes, so they stay plain.
    scan_enable = block.findNet("scan_en")
    swapped = kept = 0
    for inst in list(block.getInsts()):
        name = inst.getMaster().getName()
        match = re.fullmatch(r"DFFHQNx(\d)_ASAP7_75t_(\w+)", name)
        if not match:
            continue
        if any(fnmatch.fnmatchcase(plain(inst), pattern) for pattern in skip):
            kept += 1
            continue
        # swapMaster needs equal pin counts, so the flop is rebuilt under its own name
        nets = {pin: net_of(inst, pin) for pin in ("D", "CLK", "QN")}
        flop_name = inst.getName()
        odb.dbInst.destroy(inst)
        flop = odb.dbInst_create(block, master(f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"), flop_name)
        for pin, net in nets.items():
            if net is not None:
                flop.findITerm(pin).connect(net)
        flop.findITerm("SE").connect(scan_enable)
        swapped += 1
    print(f"scan flops {swapped}, plain flops kept {kept}")
    odb.write_db(db, f"{out}/2_3_scan.odb")
    sys.exit(0)

# stitch: eight chains by clock root and location
roots = {"u_core_test_mux": "core", "u_aclk_test_mux": "bus", "u_sample_test_mux": "sample"}


def domain(inst):
    net = net_of(inst, "CLK")
    for _ in range(64):
        driver = next((term for term in net.getITerms() if term.isOutputSignal()), None)
        if driver is None:
            return None
        source = driver.getInst()
        for prefix, name in roots.items():
            if plain(source).startswith(prefix + "/"):
                return name
        clock_input = source.findITerm("CLK") or source.findITerm("A")
        if clock_input is None or clock_input.getNet() is None:
            return None
        net = clock_input.getNet()
    return None


flops = {"core": [], "bus": [], "sample": []}
for inst in block.getInsts():
    if inst.getMaster().getName().startswith("SDFH"):
        flops[domain(inst)].append(inst)


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def serpentine(members, column):
    ordered = []
    members = sorted(members, key=lambda inst: centre(inst)[0])
    for start in range(0, len(members), column):
        band = sorted(members[start:start + column], key=lambda inst: centre(inst)[1])
        ordered.extend(band if (start // column) % 2 == 0 else band[::-1])
    return ordered


core_count = int(os.environ["SCAN_CHAINS"]) - 2
core = sorted(flops["core"], key=lambda inst: centre(inst)[0])
size = -(-len(core) // core_count)
chains = [core[index * size:(index + 1) * size] for index in range(core_count)]
chains += [flops["bus"], flops["sample"]]
scan_mode = block.findNet("scan_mode")
and_cell = master("AND2x2_ASAP7_75t_R")

for index, members in enumerate(chains):
    members = serpentine(members, 64)
    previous = block.findNet(f"scan_in[{index}]")
    for inst in members:
        inst.findITerm("SI").connect(previous)
        output = inst.findITerm("QN")
        if output.getNet() is None:
            output.connect(odb.dbNet_create(block, f"scan_chain{index}_{inst.getId()}"))
        previous = output.getNet()

    # the chain leaves through an AND with scan_mode so that scan_out stays low in the mission modes
    port_net = block.findNet(f"scan_out[{index}]")
    for term in list(port_net.getITerms()):
        if term.isOutputSignal():
            tie = term.getInst()
            term.disconnect()
            if all(other.getNet() is None for other in tie.getITerms() if other.isOutputSignal()):
                odb.dbInst.destroy(tie)
    gate = odb.dbInst_create(block, and_cell, f"scan_out_gate{index}")
    gate.findITerm("A").connect(previous)
    gate.findITerm("B").connect(scan_mode)
    gate.findITerm("Y").connect(port_net)
    x, y = centre(members[-1])
    gate.setLocation(x, y)
    gate.setPlacementStatus("PLACED")
    print(f"chain {index}: {len(members)} flops")

for net in block.getNets():
    if net.getSigType() == "SIGNAL" and not net.getITerms() and not net.getBTerms():
        odb.dbNet.destroy(net)
odb.write_db(db, f"{out}/3_2_scan.odb")
