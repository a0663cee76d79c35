import re
import sys

netlist, chain_count, plusargs_file = sys.argv[1], int(sys.argv[2]), sys.argv[3]

instance_pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
pin_pattern = re.compile(r"\.(\w+)\(\s*(\\\S+|[^\s()]+)\s*\)")
outputs = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L", "rd_out"}

# cells and the cell that drives each net
driver = {}
masters = {}
pins = {}
body = open(netlist).read()
for statement in body.split(";"):
    match = instance_pattern.match(statement)
    if not match or match.group(1) in ("module", "input", "output", "wire", "assign", "inout"):
        continue
    master, name = match.group(1), match.group(2).lstrip("\\")
    connections = dict((pin, net.lstrip("\\")) for pin, net in pin_pattern.findall(match.group(3)))
    masters[name] = master
    pins[name] = connections
    for pin, net in connections.items():
        if pin in outputs or pin.startswith("rd_out"):
            driver[net] = name

scan_flops = {name for name, master in masters.items() if master.startswith("SDFH")}
if not scan_flops:
    print(f"FAIL netlist: no scan flip-flops in {netlist}")
    sys.exit(1)

# the net behind the buffer trees that repair builds on scan_en and scan_mode
def source(net):
    for _ in range(64):
        name = driver.get(net)
        if name is None or not re.match(r"(BUF|HB)", masters[name]):
            return net
        net = pins[name].get("A")
    return net


# each chain from scan_out back through the output gate, buffers, inverters and flops
failures = 0
seen = set()
lines = []
for index in range(chain_count):
    net = f"scan_out[{index}]"
    last = f"scan_out[{index}]"
    length = 0
    invert = 0
    problem = None
    for _ in range(len(masters) + 1):
        if net == f"scan_in[{index}]":
            break
        name = driver.get(net)
        if name is None:
            problem = f"{last} takes {net}, which no cell drives"
            break
        last = name
        master = masters[name]
        connections = pins[name]
        if master.startswith("SDFH"):
            if source(connections.get("SE")) != "scan_en":
                problem = f"{name} has SE on {connections.get('SE')}"
                break
            if name in seen:
                problem = f"{name} is in two chains"
                break
            seen.add(name)
            length += 1
            invert ^= 1
            net = connections.get("SI")
        elif re.match(r"(BUF|HB)", master):
            net = connections.get("A")
        elif master.startswith("INV"):
            invert ^= 1
            net = connections.get("A")
        elif master.startswith("AND2") and length == 0 and "scan_mode" in (source(connections.get("A")),
                                                                            source(connections.get("B"))):
            net = connections["A"] if source(connections.get("B")) == "scan_mode" else connections["B"]
        else:
            problem = f"{name} ({master}) drives {net}"
            break
        if net is None:
            problem = f"{name} has an open input"
            break
    else:
        problem = "no end"
    if problem:
        failures += 1
        print(f"FAIL chain {index}: broken {length} flops back from scan_out[{index}], {problem}")
        length = -1
    else:
        print(f"PASS chain {index}: {length} flops from scan_in[{index}] to scan_out[{index}], "
              f"{'inverting' if invert else 'not inverting'}")
    lines.append(f"+length{index}={length} +invert{index}={invert}")

missing = scan_flops - seen
failures += 1 if missing else 0
print(f"{'FAIL' if missing else 'PASS'} scan flops: {len(seen)} of {len(scan_flops)} in the chains"
      + (f", outside: {sorted(missing)[:3]}" if missing else ""))
with open(plusargs_file, "w") as out:
    out.write(" ".join(lines) + "\n")
sys.exit(1 if failures else 0)
