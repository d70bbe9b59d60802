#!/usr/bin/env python3
"""Functional patch between two synthesized netlists."""

import argparse
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
REGISTER_CELL = re.compile(r"^sg13g2_s?dfrbp")
BUFFER_CELL = re.compile(r"^sg13g2_buf_\d+$")


def fail(message):
    print(f"patch_cone: FAIL {message}")
    sys.exit(1)


def plain(name):
    """A netlist name without its escape."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


class Netlist:
    """One flat module of a Yosys netlist: ports, cells and net aliases."""

    def __init__(self, path):
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        self.path = path
        self.inputs = set()
        self.outputs = set()
        self.cells = {}
        self.alias = {}
        body = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
        for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);", body, re.M):
            for name in names.split(","):
                name = plain(name)
                bits = [name]
                if width:
                    high, low = map(int, re.findall(r"\d+", width))
                    bits = [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
                (self.inputs if kind == "input" else self.outputs).update(bits)
        for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*([^;]+);", body, re.M):
            self.alias[plain(left)] = plain(right)
        for cell, name, pins in re.findall(r"^\s*((?:sg13g2|RM_IHPSG13)\w*)\s+(\\\S+|\S+)\s*\((.*?)\);", body, re.M | re.S):
            connections = {pin: plain(net) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins)}
            self.cells[plain(name)] = (cell, connections)
        if not self.cells:
            fail(f"{path} holds no cells")
        self.driver = {}
        self.loads = {}
        for name, (cell, connections) in self.cells.items():
            for pin, net in connections.items():
                net = self.resolve(net)
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        print(f"patch_cone: read {path}: {len(self.cells)} cells, {len(self.inputs)} input and "
              f"{len(self.outputs)} output bits")

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def registers(self):
        return {name for name, (cell, _) in self.cells.items() if REGISTER_CELL.match(cell)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--frozen", required=True, help="netlist of the frozen design")
    parser.add_argument("--patched", required=True, help="netlist of the patched copy")
    parser.add_argument("--output", required=True, help="Tcl file for the ECO script")
    arguments = parser.parse_args()

    frozen = Netlist(arguments.frozen)
    patched = Netlist(arguments.patched)

    # Find what the patch adds
    new_registers = sorted(patched.registers() - frozen.registers())
    lost_registers = sorted(frozen.registers() - patched.registers())
    new_outputs = sorted(patched.outputs - frozen.outputs)
    if lost_registers:
        fail(f"the patch removes registers: {' '.join(lost_registers[:5])}")
    if patched.inputs != frozen.inputs or frozen.outputs - patched.outputs:
        fail("the patch changes inputs or removes outputs, which this ECO does not handle")
    if not new_registers and not new_outputs:
        fail("the patched netlist adds no register and no output")
    print(f"patch_cone: new registers {new_registers}, new outputs {new_outputs}")

    gates = {}
    nets = {}

    def net_name(net):
        if net not in nets:
            nets[net] = f"{stem}_net_{len(nets) + 1}"
        return nets[net]

    # Describe where a net of the patched netlist comes from, through the
    # ABC buffers that the flow removes
    def source(net, register):
        net = patched.resolve(net)
        while True:
            if net in patched.inputs:
                return ["port", net]
            if net not in patched.driver:
                fail(f"net {net} in the cone of {register} has no driver")
            name, pin = patched.driver[net]
            cell, connections = patched.cells[name]
            if BUFFER_CELL.match(cell):
                net = patched.resolve(connections["A"])
                continue
            break
        if REGISTER_CELL.match(cell):
            if name in new_registers:
                return ["net", net_name(net)]
            if name not in frozen.cells:
                fail(f"register {name} is in neither netlist's register list")
            return ["register", name, pin]
        if name not in gates:
            gates[name] = None
            pins = {}
            for gate_pin, gate_net in sorted(connections.items()):
                if gate_pin in OUTPUT_PINS:
                    pins[gate_pin] = ["net", net_name(patched.resolve(gate_net))]
                else:
                    pins[gate_pin] = source(gate_net, register)
            gates[name] = (cell, pins)
        return ["net", net_name(net)]

    # A pin that the new register shares with an old one, such as its clock
    # and reset, is taken from the old register that shares the most of them
    def shared(register, pin, net, partners):
        net = patched.resolve(net)
        candidates = []
        for name, load_pin in patched.loads.get(net, []):
            if load_pin == pin and name != register and name in frozen.cells and REGISTER_CELL.match(patched.cells[name][0]):
                candidates.append(name)
        if not candidates:
            fail(f"no old register shares {register}/{pin}")
        candidates.sort(key=lambda name: (-partners.get(name, 0), name))
        return ["like", candidates[0], pin]

    cells = []
    for register in new_registers:
        cell, connections = patched.cells[register]
        stem = register.split("$")[0]
        pins = {}
        for pin, net in sorted(connections.items()):
            if pin in OUTPUT_PINS:
                pins[pin] = ["net", net_name(patched.resolve(net))]
            elif pin == "D":
                pins[pin] = source(net, register)
        partners = {}
        for gate in gates.values():
            for description in gate[1].values():
                if description[0] == "register":
                    partners[description[1]] = partners.get(description[1], 0) + 1
        for pin, net in sorted(connections.items()):
            if pin not in OUTPUT_PINS and pin != "D":
                pins[pin] = shared(register, pin, net, partners)
        cells.append((register, cell, 1, pins))
        for index, (name, (gate_cell, gate_pins)) in enumerate(sorted(gates.items()), start=1):
            cells.append((f"{stem}_logic_{index}", gate_cell, 0, gate_pins))
        gates.clear()

    outputs = []
    for port in new_outputs:
        outputs.append((port, source(port, port)))
    if gates:
        fail(f"outputs {new_outputs} need gates outside a new register's cone, which this ECO does not handle")

    # Write the patch for the ECO script
    def tcl_list(items):
        return "{" + " ".join(tcl_list(item) if isinstance(item, (list, tuple)) else "{" + str(item) + "}" for item in items) + "}"

    with open(arguments.output, "w") as handle:
        handle.write(f"# Generated by eco/patch_cone.py from {arguments.patched} against {arguments.frozen}\n")
        handle.write("set patch_cells {\n")
        for name, cell, register, pins in cells:
            flat = []
            for pin, description in sorted(pins.items()):
                flat += [pin, description]
            handle.write("  " + tcl_list([name, cell, register, flat]) + "\n")
        handle.write("}\n")
        handle.write("set patch_outputs {\n")
        for port, description in outputs:
            handle.write("  " + tcl_list([port, description]) + "\n")
        handle.write("}\n")
    for name, cell, register, pins in cells:
        print(f"patch_cone: {'register' if register else 'gate'} {name} ({cell}): "
              + ", ".join(f"{pin} {' '.join(description)}" for pin, description in sorted(pins.items())))
    for port, description in outputs:
        print(f"patch_cone: output {port}: {' '.join(description)}")
    print(f"patch_cone: wrote {arguments.output}: {len(cells)} cells, {len(outputs)} outputs")


if __name__ == "__main__":
    main()
