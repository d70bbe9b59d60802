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
parser.add_argument("--invert-clock", metavar="FLOP", help="a bad input: clock this falling-edge flip-flop on the rising edge")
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

# Make the bad input: take the clock from before the flip-flop's clock inverter
bypassed = None
if arguments.invert_clock:
    matches = [name for name in cut if name == arguments.invert_clock or name.startswith(arguments.invert_clock + "$")]
    if len(matches) != 1:
        fail(f"{arguments.invert_clock} names {len(matches)} flip-flops of the cut")
    flop = matches[0]
    clock = instances[flop][2]["CLK"]
    inverter = drivers.get(plain(clock))
    if not inverter or not instances[inverter][0].startswith("sg13g2_inv_"):
        fail(f"the clock of {flop} does not come from an inverter")
    instances[flop][2]["CLK"] = instances[inverter][2]["A"]
    bypassed = flop
    print(f"cut_clocks: bad input, {flop} clocked from {instances[inverter][2]['A']} ahead of {inverter}")

masters = {}
for name in cut:
    masters[instances[name][0]] = masters.get(instances[name][0], 0) + 1
print(f"cut_clocks: {len(cut)} cells in the cone of the two mux outputs")
for master in sorted(masters):
    print(f"cut_clocks:   {masters[master]:4d} {master}")
if any(master.startswith("RM_") for master in masters):
    fail("the cone reaches an SRAM macro")

# Give every cut cell a plain name, because Icarus reads an escaped dot in an SDF path as a level
renamed = {name: re.sub(r"\W", "_", name) for name in cut}
if len(set(renamed.values())) != len(renamed):
    fail("two cut cells get the same plain name")
with open(arguments.output + ".names", "w") as names:
    for name in sorted(cut):
        names.write(f"{name} {renamed[name]}\n")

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
        master, _, connections = instances[name]
        pins = ",\n    ".join(f".{pin}({net} )" if net.startswith("\\") else f".{pin}({net})"
                               for pin, net in connections.items())
        output.write(f" {master} {renamed[name]} ({pins});\n")
    output.write("endmodule\n")
print(f"cut_clocks: wrote {arguments.output}")

# Keep the delays of the cut cells and of the wires into them
def instance_of(pin_path):
    pin_path = pin_path.replace("\\.", "\0").replace("\\", "")
    if "." not in pin_path:
        return None, None
    instance, pin = pin_path.rsplit(".", 1)
    return instance.replace("\0", "."), pin


def simulated(block):
    # Drop timing checks and conditional paths, which Icarus cannot read. Every
    # conditional path (the test mux select) also has an unconditional entry.
    lines = []
    skip = 0
    dropped = 0
    for entry in block:
        if entry.strip().startswith("(TIMINGCHECK"):
            skip = entry.count("(") - entry.count(")")
            dropped += 1
            continue
        if entry.strip().startswith("(COND"):
            skip = entry.count("(") - entry.count(")")
            dropped += 1
            continue
        if skip > 0:
            skip += entry.count("(") - entry.count(")")
            continue
        lines.append(entry)
    return lines, dropped


def header_line(line):
    # Give the operating conditions a typical value, which Icarus asks for
    return re.sub(r"([-\d.]+)::([-\d.]+)", r"\1:\2:\2", line)


for full, cut_sdf in arguments.sdf:
    kept_cells = 0
    kept_wires = 0
    dropped_entries = 0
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
                target.write(header_line(line))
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
                        wire = re.match(r"(\s*\(INTERCONNECT\s+)(\S+)\s+(\S+)(.*)", entry, re.S)
                        if wire:
                            load, load_pin = instance_of(wire.group(3))
                            if load in cut and not (load == bypassed and load_pin == "CLK"):
                                driver, driver_pin = instance_of(wire.group(2))
                                source = f"{renamed[driver]}.{driver_pin}" if driver else wire.group(2)
                                if driver and driver not in cut:
                                    fail(f"{full}: the wire into {load} comes from {driver}, outside the cut")
                                lines.append(f"{wire.group(1)}{source} {renamed[load]}.{load_pin}{wire.group(4)}")
                                kept_wires += 1
                        else:
                            lines.append(entry)
                    target.writelines(lines)
                elif name in cut:
                    block = [re.sub(r"\(INSTANCE\s*[^)]*\)", f"(INSTANCE {renamed[name]})", entry) for entry in block]
                    block, dropped = simulated(block)
                    dropped_entries += dropped
                    target.writelines(block)
                    kept_cells += 1
    print(f"cut_clocks: {cut_sdf}: {kept_cells} cells and {kept_wires} wires of {full}, "
          f"{dropped_entries} timing checks and conditional paths left out")
    if kept_cells != len(cut):
        fail(f"{full} has delays for {kept_cells} of the {len(cut)} cut cells")
