#!/usr/bin/env python3
# Clock mux cut of the routed netlist

import argparse
import re
import sys

MUX_OUTPUTS = ["u_clocks.u_proc_mux.u_test", "u_clocks.u_pix_mux.u_test"]

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--cells", required=True, help="the kit's cell models, for the output pins")
parser.add_argument("--output", required=True)
parser.add_argument("--sdf", nargs=2, action="append", default=[], metavar=("FULL", "CUT"))
arguments = parser.parse_args()


def fail(message):
    print(f"cut_clocks: FAIL {message}")
    sys.exit(1)


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


# Read the output pins of every cell
outputs = {}
module = None
with open(arguments.cells) as cells:
    for line in cells:
        found = re.match(r"\s*module\s+(\w+)", line)
        if found:
            module = found.group(1)
            outputs[module] = set()
            continue
        found = re.match(r"\s*output\s+([^;]+);", line)
        if found and module:
            outputs[module].update(pin.strip() for pin in found.group(1).split(","))
print(f"cut_clocks: {len(outputs)} cell models")

# Read the netlist statements
with open(arguments.netlist) as netlist:
    text = netlist.read()
header_end = text.index(");") + 2
body_end = text.rindex("endmodule")
header = text[:header_end]
statements = text[header_end:body_end].split(";")

port_lines = []
assigns = []
instances = {}
instance_pattern = re.compile(r"\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", re.S)
for statement in statements:
    stripped = statement.strip()
    if not stripped:
        continue
    if re.match(r"(input|output|inout)\b", stripped):
        port_lines.append(stripped)
        continue
    if stripped.startswith("wire"):
        continue
    if stripped.startswith("assign"):
        assigns.append(stripped)
        continue
    found = instance_pattern.match(statement)
    if not found:
        fail(f"unparsed statement: {stripped[:120]}")
    master, name, pins = found.groups()
    connections = {pin: net.strip() for pin, net in pin_pattern.findall(pins)}
    instances[plain(name)] = (master, name.strip(), connections)
print(f"cut_clocks: {len(instances)} instances in {arguments.netlist}")

# Map each net to its driving instance
drivers = {}
for name, (master, _, connections) in instances.items():
    if master not in outputs:
        if master.startswith("sg13g2_"):
            fail(f"no cell model for {master}")
        continue
    for pin, net in connections.items():
        if pin in outputs[master] and net:
            drivers[plain(net)] = name

# Collect the fan-in cone of both mux outputs up to the ports
for name in MUX_OUTPUTS:
    if name not in instances:
        fail(f"mux output cell {name} not in the netlist")
cut = set()
queue = list(MUX_OUTPUTS)
while queue:
    name = queue.pop()
    if name in cut:
        continue
    cut.add(name)
    master, _, connections = instances[name]
    for pin, net in connections.items():
        if pin in outputs.get(master, ()) or not net:
            continue
        driver = drivers.get(plain(net))
        if driver and driver not in cut:
            queue.append(driver)

masters = {}
for name in cut:
    masters[instances[name][0]] = masters.get(instances[name][0], 0) + 1
print(f"cut_clocks: {len(cut)} cells in the cone of the two mux outputs")
for master in sorted(masters):
    print(f"cut_clocks:   {masters[master]:4d} {master}")
if any(master.startswith("RM_") for master in masters):
    fail("the cone reaches an SRAM macro")

# Write the cut netlist with the full port list
nets = set()
for name in cut:
    nets.update(plain(net) for net in instances[name][2].values() if net)
ports = set()
for line in port_lines:
    ports.update(plain(item) for item in re.sub(r"^(input|output|inout)\s*(\[[^]]*\])?", "", line).split(","))
with open(arguments.output, "w") as output:
    output.write(f"// Cut of {arguments.netlist} by cut_clocks.py: the fan-in cone of both clock mux outputs\n")
    output.write(header + "\n")
    for line in port_lines:
        output.write(f" {line};\n")
    for net in sorted(nets - ports):
        if not re.match(r"\w+(\[\d+\])?$", net) or "[" in net:
            output.write(f" wire \\{net} ;\n")
        else:
            output.write(f" wire {net};\n")
    for name in sorted(cut):
        master, written, connections = instances[name]
        pins = ",\n    ".join(f".{pin}({net} )" if net.startswith("\\") else f".{pin}({net})"
                               for pin, net in connections.items())
        output.write(f" {master} {written} ({pins});\n")
    output.write("endmodule\n")
print(f"cut_clocks: wrote {arguments.output}")

# Keep the delays of the cut cells and of the wires into them
def instance_of(pin_path):
    pin_path = pin_path.replace("\\.", "\0").replace("\\", "")
    if "." not in pin_path:
        return None
    return pin_path.rsplit(".", 1)[0].replace("\0", ".")


for full, cut_sdf in arguments.sdf:
    kept_cells = 0
    kept_wires = 0
    with open(full) as source, open(cut_sdf, "w") as target:
        block = []
        depth = 0
        for line in source:
            if depth == 1 and line.startswith(" (CELL"):
                block = [line]
                depth = 2
                continue
            if depth == 0:
                target.write(line)
                if line.startswith("(DELAYFILE"):
                    depth = 1
                continue
            if depth == 1:
                target.write(line)
                continue
            block.append(line)
            if line.startswith(" )"):
                depth = 1
                instance = re.search(r"\(INSTANCE\s*([^)]*)\)", "".join(block[:4]))
                if not instance:
                    fail(f"{full}: a cell without an instance line")
                name = instance.group(1).strip().replace("\\", "")
                if name == "":
                    lines = []
                    for entry in block:
                        wire = re.match(r"\s*\(INTERCONNECT\s+(\S+)\s+(\S+)", entry)
                        if wire:
                            if instance_of(wire.group(2)) in cut:
                                lines.append(entry)
                                kept_wires += 1
                        else:
                            lines.append(entry)
                    target.writelines(lines)
                elif name in cut:
                    target.writelines(block)
                    kept_cells += 1
    print(f"cut_clocks: {cut_sdf}: {kept_cells} cells and {kept_wires} wires of {full}")
    if kept_cells != len(cut):
        fail(f"{full} has delays for {kept_cells} of the {len(cut)} cut cells")
