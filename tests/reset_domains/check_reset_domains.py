#!/usr/bin/env python3
"""Reset domain check."""

import json
import sys
from collections import defaultdict

DOMAINS = {"proc": "proc_rst_n", "fab": "fab_rst_n", "pix": "pix_rst_n"}
FLOPS = {"$dff", "$adff", "$dffe", "$adffe", "$sdff", "$sdffe", "$dffsr", "$aldff"}
GATE = "sg13g2_slgcp_1"


def main():
    inject = "--inject" in sys.argv
    path = [argument for argument in sys.argv[1:] if not argument.startswith("--")][0]
    module = json.load(open(path))["modules"]["mcfi"]
    cells = module["cells"]
    inputs = {}
    for name, port in module["ports"].items():
        if port["direction"] == "input":
            for bit in port["bits"]:
                inputs[bit] = name
    names = {}
    for name, net in module["netnames"].items():
        if not net.get("hide_name"):
            for bit in net["bits"]:
                names.setdefault(bit, name)

    # Map every bit to the cell that drives it
    driver = {}
    for name, cell in cells.items():
        for port, direction in cell["port_directions"].items():
            if direction == "output":
                for bit in cell["connections"][port]:
                    driver[bit] = (name, port)

    def bits(cell, port):
        return [bit for bit in cells[cell]["connections"].get(port, []) if isinstance(bit, int)]

    scan_bits = set(module["ports"]["scan_mode"]["bits"])

    # Trace each flop's clock to the cell that roots its tree
    def clock_root(bit, gates):
        while bit in driver and cells[driver[bit][0]]["type"] == GATE:
            gates.append(driver[bit][0])
            bit = bits(driver[bit][0], "CLK")[0]
        if bit in inputs:
            return inputs[bit]
        return driver[bit][0] if bit in driver else "constant"

    def domain_of(root):
        for domain in DOMAINS:
            if root.startswith("u_clocks.u_%s_mux" % domain):
                return domain
        return None

    # Collect the flops, their domains and the data inputs that reach them at an edge
    flops = {}
    for name, cell in cells.items():
        if cell["type"] not in FLOPS:
            continue
        gates = []
        root = clock_root(bits(name, "CLK")[0], gates)
        domain = domain_of(root)
        data = bits(name, "D") + bits(name, "EN")
        for gate in gates:
            data += bits(gate, "GATE")
        flops[name] = dict(domain=domain, data=data, reset=bits(name, "ARST") + bits(name, "ALOAD"),
                           q=set(bits(name, "Q")), type=cell["type"])
    flop_of_bit = {}
    for name, flop in flops.items():
        for bit in flop["q"]:
            flop_of_bit[bit] = name

    # Inputs of a combinational cell that a scan_mode of 0 leaves in the cone
    def cell_inputs(name):
        cell = cells[name]
        if cell["type"] == "$mux" and set(bits(name, "S")) <= scan_bits:
            return bits(name, "A")
        result = []
        for port, direction in cell["port_directions"].items():
            if direction == "input":
                result += bits(name, port)
        return result

    # Find the flops and inputs that reach a bit through combinational logic
    cone_memo = {}

    def cone(bit):
        if bit in cone_memo:
            return cone_memo[bit]
        cone_memo[bit] = (frozenset(), frozenset())
        if bit in flop_of_bit:
            result = (frozenset([flop_of_bit[bit]]), frozenset())
        elif bit in inputs:
            result = (frozenset(), frozenset([inputs[bit]]))
        elif bit in driver and cells[driver[bit][0]]["type"].startswith("$"):
            sources = set()
            ports = set()
            for source in cell_inputs(driver[bit][0]):
                more_sources, more_ports = cone(source)
                sources |= more_sources
                ports |= more_ports
            result = (frozenset(sources), frozenset(ports))
        else:
            result = (frozenset(), frozenset())
        cone_memo[bit] = result
        return result

    # Resets that can clear a flop without a clock edge: inputs through reset pins and combinational logic
    trigger_memo = {}

    def triggers(name):
        if name in trigger_memo:
            return trigger_memo[name]
        trigger_memo[name] = frozenset()
        found = set()
        for bit in flops[name]["reset"]:
            sources, ports = cone(bit)
            found |= ports
            for source in sources:
                found |= triggers(source)
        found.discard("scan_mode")
        trigger_memo[name] = frozenset(found)
        return trigger_memo[name]

    reset_names = {}
    for name, flop in flops.items():
        reset_names[name] = names.get(flop["reset"][0], "?") if flop["reset"] else "none"
        if inject and flop["domain"] == "fab" and "fab_proc_rst_n" in reset_names[name]:
            trigger_memo[name] = triggers(name) | {"proc_rst_n"}

    # A flop fails when a same-domain source can be cleared by a reset that leaves the flop running
    failing = defaultdict(set)
    checked = defaultdict(int)
    for name, flop in flops.items():
        domain = flop["domain"]
        if domain is None:
            continue
        checked[domain] += 1
        own = triggers(name) if flop["reset"] else frozenset([DOMAINS[domain]])
        for bit in flop["data"]:
            for source in cone(bit)[0]:
                if flops[source]["domain"] != domain:
                    continue
                foreign = triggers(source) - own
                if foreign:
                    key = (domain, reset_names[name], reset_names[source], ",".join(sorted(foreign)))
                    failing[key].add(name.replace("$driver$", ""))

    for domain in DOMAINS:
        print("reset domains: %s: %d flops checked" % (domain, checked[domain]))
    for key in sorted(failing):
        domain, reset, source_reset, foreign = key
        names = sorted(failing[key])
        print("reset domains: %s: %d flops on %s load from flops on %s, which %s clears between edges (%s)"
              % (domain, len(names), reset, source_reset, foreign, ", ".join(names[:3])))
    if failing:
        print("reset domains: %d flops fail" % len(set.union(*failing.values())))
        return 1
    print("reset domains: no flop can load from a flop that another reset clears between its edges")
    return 0


if __name__ == "__main__":
    sys.exit(main())
