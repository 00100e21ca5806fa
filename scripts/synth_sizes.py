#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# synth_sizes.py  Cells and flops by instance from synthesis statistics
# ----------------------------------------------------------------------------
# Generates the size tables of the specification, section 12, from the
# synth_stat.txt that the flow's synthesis writes for each level, and with
# --netlist the count of inverters on a flop's QN output.

import argparse
import re
import sys
from collections import OrderedDict

MACROS      = ("fakeram_256x128", "fakeram7_256x32", "gnn_tile")
FLOP_PREFIX = ("DFF", "SDF", "ASYNC_DFF")
GATE_PREFIX = ("ICG",)

SECTION   = re.compile(r"^=== (.+) ===$")
CELL_LINE = re.compile(r"^\s+(\d+)\s+(\S+)\s+(\S+)$")
TOTAL     = re.compile(r"^\s+(\d+)\s+\S+\s+(\S+)$")
MODULE    = re.compile(r"^module\s+(\S+?)\s*\((.*?)^endmodule", re.S | re.M)
INSTANCE  = re.compile(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", re.S | re.M)
PIN       = re.compile(r"\.(\w+)\(([^()]*)\)")


def fail(text):
    print(f"FAIL  {text}")
    sys.exit(1)


def read_sections(path):
    """Local cell counts of each module section, and the hierarchy total."""
    sections = OrderedDict()
    total    = None
    name     = None
    in_cells = False
    with open(path) as report:
        for line in report:
            line = line.rstrip("\n")
            match = SECTION.match(line)
            if match:
                name     = match.group(1)
                in_cells = False
                if name != "design hierarchy":
                    sections[name] = {}
                continue
            if name is None:
                continue
            if name == "design hierarchy":
                match = TOTAL.match(line)
                if total is None and match:
                    total = (int(match.group(1)), match.group(2))
                continue
            match = CELL_LINE.match(line)
            if match and match.group(3) == "cells":
                in_cells = True
                continue
            if in_cells:
                if not match:
                    in_cells = False
                    continue
                cell = match.group(3)
                if "$" in cell or cell == "submodules":
                    continue
                sections[name][cell] = sections[name].get(cell, 0) + int(match.group(1))
    if not sections:
        fail(f"no module section in {path}")
    if total is None:
        fail(f"no design hierarchy total in {path}")
    return sections, total


def flop_inverters(path):
    """Flops, inverters and inverters whose input is a flop's QN, module by module."""
    with open(path) as netlist:
        text = netlist.read()
    flops     = 0
    inverters = 0
    on_qn     = 0
    modules   = MODULE.findall(text)
    if not modules:
        fail(f"no module in {path}")
    for _, body in modules:
        qn_nets = set()
        inputs  = []
        for cell, _, pins in INSTANCE.findall(body):
            pins = dict((pin, net.strip()) for pin, net in PIN.findall(pins))
            if cell.startswith(FLOP_PREFIX):
                flops += 1
                if "QN" in pins:
                    qn_nets.add(pins["QN"])
            elif cell.startswith("INVx"):
                inputs.append(pins.get("A"))
        inverters += len(inputs)
        on_qn     += sum(1 for net in inputs if net in qn_nets)
    return flops, inverters, on_qn


def instance_path(section, top):
    if section == top:
        return ""
    if "$" not in section:
        fail(f"section {section} names no instance")
    path = section.split("$", 1)[1]
    if not path.startswith(top + "."):
        fail(f"section {section} lies outside {top}")
    return path[len(top) + 1:]


def top_group(path):
    return path.split(".", 1)[0] if path else "(top level)"


def tile_group(path):
    if ".u_file" in path:
        return "accumulator file"
    if path.startswith("u_drain_buffer"):
        return "drain buffer"
    if path.startswith("g_lane["):
        return "lanes"
    return "control"


def main():
    parser = argparse.ArgumentParser(description="Cells and flops by instance from synth_stat.txt")
    parser.add_argument("report", help="synth_stat.txt of one level")
    parser.add_argument("--level", required=True, choices=["gnn_top", "gnn_tile"])
    parser.add_argument("--netlist", help="synthesised netlist of the same run")
    args = parser.parse_args()

    sections, (total_cells, total_top) = read_sections(args.report)
    if total_top != args.level:
        fail(f"hierarchy total is for {total_top}, not {args.level}")
    group_of = top_group if args.level == "gnn_top" else tile_group

    groups = OrderedDict()
    macros = 0
    for section, cells in sections.items():
        group = groups.setdefault(group_of(instance_path(section, args.level)), [0, 0, 0])
        for cell, count in cells.items():
            if cell in MACROS:
                macros += count
            else:
                group[0] += count
                group[1] += count if cell.startswith(FLOP_PREFIX) else 0
                group[2] += count if cell.startswith(GATE_PREFIX) else 0

    cells = sum(group[0] for group in groups.values())
    flops = sum(group[1] for group in groups.values())
    gates = sum(group[2] for group in groups.values())
    if cells + macros != total_cells:
        fail(f"sections add to {cells} cells and {macros} macros, the hierarchy total is {total_cells}")

    print(f"# {args.level}, from {args.report}")
    print(f"{'Group':<20} {'Cells':>8} {'Flops':>8} {'Gates':>6}")
    for name in sorted(groups, key=lambda key: -groups[key][0]):
        group = groups[name]
        print(f"{name:<20} {group[0]:>8,} {group[1]:>8,} {group[2]:>6,}")
    print(f"{'total':<20} {cells:>8,} {flops:>8,} {gates:>6,}")
    print(f"{'macros':<20} {macros:>8,}")

    if args.netlist:
        netlist_flops, inverters, on_qn = flop_inverters(args.netlist)
        if netlist_flops != flops:
            fail(f"the netlist has {netlist_flops} flops, the report {flops}")
        print(f"inverters {inverters:,}, of which {on_qn:,} on a flop's QN output")


if __name__ == "__main__":
    main()
