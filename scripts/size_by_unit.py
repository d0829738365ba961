#!/usr/bin/env python3
"""usage: size_by_unit.py NETLIST TOP

Counts the standard cells and registers of each unit of TOP in a netlist that
keeps its module borders, and fails on an instance that fits no unit."""
import collections
import re
import sys

UNITS = [
    (r"u_input_queue$", "input queues"),
    (r"u_arbiter$", "write crossbar, bank arbiters"),
    (r"u_bank$", "bank logic and ECC"),
    (r"u_read_xbar$", "read crossbar"),
    (r"u_free_list$", "free list"),
    (r"u_read_scheduler$", "read schedulers"),
    (r"u_channel$", "release channels"),
    (r"u_ring$", "ring (station 8)"),
    (r"u_write_gate$", "register stages between partitions and banks"),
    (r"reset", "reset synchronizers and pipelines"),
]
GLUE = "register stages between partitions and banks"
KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "module", "supply0", "supply1"}


def read_modules(text):
    modules = {}
    for match in re.finditer(r"^module\s+(\S+?)\s*\((.*?)^endmodule", text, re.S | re.M):
        instances = []
        for inst in re.finditer(r"^\s+(\\?\S+)\s+(\\\S+ |[A-Za-z_][\w$\[\].]*)\s*\(", match.group(2), re.M):
            if inst.group(1) not in KEYWORDS:
                instances.append((inst.group(1), inst.group(2).strip()))
        modules[match.group(1)] = instances
    return modules


def main():
    if len(sys.argv) != 3:
        print("FAIL size_by_unit: usage size_by_unit.py NETLIST TOP")
        return 1
    try:
        text = open(sys.argv[1]).read()
    except OSError as error:
        print(f"FAIL size_by_unit: {error}")
        return 1
    modules = read_modules(text)
    top = sys.argv[2]
    if top not in modules:
        print(f"FAIL size_by_unit: no module {top} in {sys.argv[1]}")
        return 1

    totals = {}

    def count(module):
        if module in totals:
            return totals[module]
        cells = registers = 0
        for cell, _ in modules[module]:
            if cell in modules:
                sub_cells, sub_registers = count(cell)
                cells += sub_cells
                registers += sub_registers
            elif cell == "rob_port" or cell.startswith("fake"):
                continue
            else:
                cells += 1
                registers += cell.startswith(("DFF", "SDF"))
        totals[module] = (cells, registers)
        return totals[module]

    units = collections.OrderedDict((name, [0, 0, 0]) for _, name in UNITS)
    unmatched = []
    for cell, instance in modules[top]:
        if cell == "rob_port" or cell.startswith("fake"):
            continue
        if cell not in modules:
            units[GLUE][0] += 1
            units[GLUE][1] += cell.startswith(("DFF", "SDF"))
            continue
        base = re.sub(r"\\|\s", "", instance).split(".")[-1]
        for pattern, name in UNITS:
            if re.search(pattern, base):
                cells, registers = count(cell)
                units[name][0] += cells
                units[name][1] += registers
                units[name][2] += 1
                break
        else:
            unmatched.append(instance)

    for name, (cells, registers, instances) in units.items():
        print(f"{name:48s} {instances:3d} {cells:8d} {registers:7d}")
    print(f"{'total':48s}     {sum(v[0] for v in units.values()):8d} {sum(v[1] for v in units.values()):7d}")
    if unmatched:
        print(f"FAIL size_by_unit: {len(unmatched)} instances fit no unit, first {unmatched[0]}")
        return 1
    print("PASS size_by_unit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
