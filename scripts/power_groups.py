#!/usr/bin/env python3
# Power by group and kind

import argparse
import collections
import json
import math
import sys

KINDS = ("internal", "switching", "leakage")
GROUPS = ("clock network", "registers", "combinational", "macros", "rest")
GROUP_OF_CLASS = {
    "register": "registers",
    "logic": "combinational",
    "gate": "combinational",
    "macro": "macros",
    "physical": "rest",
}
CLOCK_KINDS = {
    ("buffer", "free"): "buffers ahead of the gates",
    ("buffer", "gated"): "buffers behind the gates",
    ("gate", "free"): "clock gates",
    ("gate", "gated"): "clock gates",
    ("logic", "free"): "muxes and other logic",
    ("logic", "gated"): "muxes and other logic",
}
DOMAINS = ("proc", "pix", "fab", "scan")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def read_network(path):
    classes = {}
    clock = {}
    registers = {}
    instances = None
    try:
        with open(path) as file:
            header = file.readline().rstrip("\n")
            if header != "record\tname\tgroup\tdetail\tgating":
                fail(f"{path}: header is '{header}'")
            for number, line in enumerate(file, 2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 5 or fields[0] not in ("design", "cell", "clock", "register"):
                    fail(f"{path}:{number}: cannot parse '{line.rstrip()}'")
                record, name, group, detail, gating = fields
                if record == "design":
                    if not group.isdigit():
                        fail(f"{path}:{number}: cannot parse the instance count in '{line.rstrip()}'")
                    instances = int(group)
                elif record == "cell":
                    classes[name] = group
                elif record == "register":
                    if group not in DOMAINS + ("unclocked",) or gating not in ("gated", "free"):
                        fail(f"{path}:{number}: unknown clock of a register in '{line.rstrip()}'")
                    registers[plain(name)] = f"{group}, {gating}"
                else:
                    if group not in DOMAINS or (detail, gating) not in CLOCK_KINDS:
                        fail(f"{path}:{number}: unknown domain or kind in '{line.rstrip()}'")
                    clock[plain(name)] = (group, CLOCK_KINDS[(detail, gating)])
    except OSError as error:
        fail(f"cannot read the clock network: {error}")
    if not clock:
        fail(f"{path} lists no clock network cell")
    if instances is None:
        fail(f"{path} gives no instance count of the database")
    return classes, clock, registers, instances


def read_check(path):
    try:
        with open(path) as file:
            figures = json.load(file)["checks"]["power"]["figures"]
        return {
            "total": figures["power_mw"]["value"],
            "internal": figures["internal_power_mw"]["value"],
            "switching": figures["switching_power_mw"]["value"],
            "leakage": figures["leakage_power_mw"]["value"],
            "opensta": {
                "clock": figures["clock_power_mw"]["value"],
                "sequential": figures["sequential_power_mw"]["value"],
                "combinational": figures["combinational_power_mw"]["value"],
                "macro": figures["macro_power_mw"]["value"],
            },
        }
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"cannot read the power figures of {path}: {error!r}")


def zero():
    return dict.fromkeys(KINDS, 0.0)


def add(sums, key, powers):
    entry = sums.setdefault(key, zero())
    for kind in KINDS:
        entry[kind] += powers[kind]


def print_table(title, rows, total):
    print()
    print(title)
    print(f"{'':<34}{'internal':>10}{'switching':>11}{'leakage':>10}{'total':>10}{'share':>8}")
    for label, count, powers in rows:
        sum_mw = sum(powers.values())
        name = f"{label} ({count})"
        shown = {kind: round(value, 4) + 0.0 for kind, value in powers.items()}
        print(f"{name:<34}{shown['internal']:>10.3f}{shown['switching']:>11.3f}"
              f"{shown['leakage']:>10.4f}{sum_mw:>10.3f}{100 * sum_mw / total:>7.1f}%")


parser = argparse.ArgumentParser(description="Sum a power table by group and kind")
parser.add_argument("--table", required=True, help="instances.tsv of the power check")
parser.add_argument("--network", required=True, help="clock network written by power_groups.tcl")
parser.add_argument("--report", required=True, help="report.json of the sign-off run")
parser.add_argument("--tolerance", type=float, default=0.001, help="largest relative difference to the check")
arguments = parser.parse_args()

# Read the clock network and the check's figures
classes, clock, register_clocks, instances = read_network(arguments.network)
print(f"Read {instances} instances, {len(classes)} masters, {len(clock)} clock network cells"
      f" and {len(register_clocks)} registers from {arguments.network}")
check = read_check(arguments.report)
print(f"Check total {check['total']:.3f} mW from {arguments.report}")

# Sum the table
groups = {}
domains = {}
clock_kinds = {}
clock_masters = {}
registers = {}
counts = collections.Counter()
domain_counts = collections.Counter()
kind_counts = collections.Counter()
master_counts = collections.Counter()
register_counts = collections.Counter()
found = set()
rows = 0
try:
    file = open(arguments.table)
except OSError as error:
    fail(f"cannot read the power table: {error}")
with file:
    header = file.readline().rstrip("\n")
    if header != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
        fail(f"{arguments.table}: header is '{header}'")
    for number, line in enumerate(file, 2):
        fields = line.rstrip("\n").split("\t")
        try:
            if len(fields) != 6:
                raise ValueError(f"{len(fields)} fields")
            values = [float(field) * 1e3 for field in fields[2:]]
            if not all(math.isfinite(value) for value in values):
                raise ValueError("not a finite number")
        except ValueError as error:
            fail(f"{arguments.table}:{number}: cannot parse '{line.rstrip()}' ({error})")
        instance, cell = plain(fields[0]), fields[1]
        powers = dict(zip(KINDS, values[:3]))
        if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
            fail(f"{arguments.table}:{number}: {instance} kinds do not add up to its total")
        if instance in found:
            fail(f"{arguments.table}:{number}: {instance} appears twice")
        found.add(instance)
        rows += 1
        if instance in clock:
            group = "clock network"
            domain, kind = clock[instance]
            add(domains, domain, powers)
            add(clock_kinds, kind, powers)
            add(clock_masters, cell, powers)
            domain_counts[domain] += 1
            kind_counts[kind] += 1
            master_counts[cell] += 1
        elif cell in classes:
            group = GROUP_OF_CLASS[classes[cell]]
        else:
            fail(f"{arguments.table}:{number}: cell {cell} of {instance} is not in {arguments.network}")
        if group == "registers":
            if instance not in register_clocks:
                fail(f"{arguments.table}:{number}: register {instance} has no clock in {arguments.network}")
            add(registers, register_clocks[instance], powers)
            register_counts[register_clocks[instance]] += 1
        add(groups, group, powers)
        counts[group] += 1
print(f"Read {rows} instances from {arguments.table}")

# Check the cells and sums against the database and the check
if rows != instances:
    fail(f"the table has {rows} instances, the database {instances}")
missing = sorted((set(clock) | set(register_clocks)) - found)
if missing:
    fail(f"{len(missing)} clock network cells or registers are not in the table, first {missing[0]}")
total = sum(sum(powers.values()) for powers in groups.values())
for kind in KINDS:
    summed = sum(powers[kind] for powers in groups.values())
    print(f"{kind}: {summed:.4f} mW, check {check[kind]:.4f} mW")
    if abs(summed - check[kind]) > arguments.tolerance * check["total"]:
        fail(f"{kind} power sums to {summed:.4f} mW, the check gives {check[kind]:.4f} mW")
print(f"total: {total:.4f} mW, check {check['total']:.4f} mW")
if abs(total - check["total"]) > arguments.tolerance * check["total"]:
    fail(f"the groups sum to {total:.4f} mW, the check gives {check['total']:.4f} mW")

# Print the tables
print_table("Power by group (mW, cells in parentheses)",
            [(group, counts[group], groups.get(group, zero())) for group in GROUPS
             if group != "rest" or sum(groups.get(group, zero()).values()) > 0]
            + [("all", rows, {kind: sum(p[kind] for p in groups.values()) for kind in KINDS})],
            total)
print_table("Clock network by domain (mW)",
            [(domain, domain_counts[domain], domains.get(domain, zero())) for domain in DOMAINS],
            total)
print_table("Clock network by cell (mW)",
            [(kind, kind_counts[kind], clock_kinds.get(kind, zero())) for kind in dict.fromkeys(CLOCK_KINDS.values())],
            total)
print_table("Clock network by master (mW)",
            [(cell, master_counts[cell], powers) for cell, powers
             in sorted(clock_masters.items(), key=lambda item: -sum(item[1].values()))],
            total)
print_table("Registers by clock (mW)",
            [(key, register_counts[key], registers[key]) for key in sorted(registers)],
            total)
print()
print("OpenSTA's own groups in the check (mW): "
      + ", ".join(f"{name} {value:.3f}" for name, value in check["opensta"].items()))
print("PASS: the groups add up to the check's total")
