#!/usr/bin/env python3
"""Partition area by unit."""
import argparse
import json
import re
import sys

STD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
FLOP = re.compile(r"^(ASYNC_)?(DFF|SDF|DHL|DLL|ICG)")

# Units by RTL module, in table order. Macros and the top's own logic come last.
UNITS = ["dematch_engine", "dematch_tail", "dematch_write_arbiter", "dematch_result", "dematch_scheduler",
         "bist_collar", "sram_blockq", "sram_table", "sram_outq", "macro", "rest"]

# Engine stages by the register a cell drives
STAGES = [
    ("label buffers", re.compile(r"^(label_|fetch_address)")),
    ("stage 1", re.compile(r"^(s1_|lo_sum_high|lo_carry_high|hi_sum_high|hi_carry_high)")),
    ("stage 2", re.compile(r"^(s2_|lead_word|lead_position|current_word|current_position)")),
    ("stage 3", re.compile(r"^(s3_|last_step|count_stage4|push_address)")),
    ("stage 4", re.compile(r"^loop_")),
    ("outputs", re.compile(r"^(mark_|tail_)")),
]
STAGE_ORDER = [name for name, pattern in STAGES] + ["shared", "unused"]

# Lines of a stat -liberty report
HEADER = re.compile(r"^\s+(\+-+(Local|Count).*|\|\s+\+-.*|\|\s+\|\s*)$")
COUNT = re.compile(r"^\s+(\d+|-)\s+-\s+(wires|wire bits|public wires|public wire bits|ports|port bits|"
                   r"memories|memory bits|processes|submodules)$")
CELLS = re.compile(r"^\s+(\d+)\s+(\S+)\s+cells$")
ITEM = re.compile(r"^\s+(\d+)\s+(\S+)\s+(\S+)$")
CHIP_AREA = re.compile(r"^\s+Chip area for (top )?module '\\(.+)': ([0-9.]+)$")
SEQUENTIAL = re.compile(r"^\s+of which used for sequential elements: ([0-9.]+) \([0-9.]+%\)$")


def fail(message):
    sys.exit(f"area_breakdown: {message}")


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: not a number: {text}")


def read_stat(path):
    """Local cells, flops, macros, area and submodules of every module."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    modules = {}
    top_area = None
    module = None
    started = False
    for index, line in enumerate(lines, 1):
        where = f"{path}:{index}"
        if not started:
            if re.match(r"^\d+\. Printing statistics\.$", line):
                started = True
            elif line and not line.startswith("Found gzip magic"):
                fail(f"{where}: unexpected line before the statistics: {line}")
            continue
        section = re.match(r"^=== (.+) ===$", line)
        if section:
            name = section.group(1)
            module = None if name == "design hierarchy" else name
            if module in modules:
                fail(f"{where}: module {module} is listed twice")
            if module:
                modules[module] = {"cells": 0, "flops": 0, "macros": {}, "area": None, "submodules": [],
                                   "in_submodules": False}
            continue
        if not line.strip() or HEADER.match(line) or CELLS.match(line) or SEQUENTIAL.match(line):
            continue
        count = COUNT.match(line)
        if count:
            if module and count.group(2) == "submodules":
                modules[module]["in_submodules"] = True
            continue
        area = CHIP_AREA.match(line)
        if area:
            if area.group(1):
                top_area = number(area.group(3), where)
            elif module != area.group(2):
                fail(f"{where}: area of {area.group(2)} inside the section of {module}")
            else:
                modules[module]["area"] = number(area.group(3), where)
            continue
        item = ITEM.match(line)
        if not item:
            fail(f"{where}: cannot parse: {line}")
        if module is None:
            continue
        entry = modules[module]
        quantity = int(item.group(1))
        kind = item.group(3)
        if entry["in_submodules"]:
            entry["submodules"].append(kind)
        elif STD_CELL.search(kind):
            entry["cells"] += quantity
            if FLOP.match(kind):
                entry["flops"] += quantity
        else:
            entry["macros"][kind] = (quantity, number(item.group(2), where))
    if not started:
        fail(f"{path}: no statistics found")
    if top_area is None:
        fail(f"{path}: no area for the top module, the file may be cut short")
    for name, entry in modules.items():
        if entry["area"] is None:
            fail(f"{path}: module {name} has no area line")
    return modules, top_area


def read_netlist(path):
    try:
        with open(path) as handle:
            return json.load(handle)["modules"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read the netlist {path}: {error}")


def rtl_module(netlist, name, top):
    if name == top:
        return top
    if name not in netlist:
        fail(f"module {name} is missing from the netlist")
    hdlname = netlist[name]["attributes"].get("hdlname", "")
    if "$" not in hdlname:
        fail(f"module {name} has no RTL name in its hdlname attribute")
    return hdlname.split("$", 1)[0]


def subtree(modules, name):
    """Cells, flops and area of a module with all below it."""
    entry = modules[name]
    cells, flops, area = entry["cells"], entry["flops"], entry["area"]
    for child in entry["submodules"]:
        below = subtree(modules, child)
        cells, flops, area = cells + below[0], flops + below[1], area + below[2]
    return cells, flops, area


def engine_stages(modules, netlist, name):
    """Split an engine by the registers its cells drive."""
    cells = netlist[name]["cells"]
    areas = {}
    drivers = {}
    for cell_name, cell in cells.items():
        kind = cell["type"]
        if kind not in modules and not STD_CELL.search(kind):
            fail(f"{name}: unexpected cell {cell_name} of type {kind}")
        if kind not in modules:
            try:
                areas[kind] = float(netlist[kind]["attributes"]["area"])
            except (KeyError, ValueError):
                fail(f"no Liberty area for {kind} in the netlist")
        for port, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for bit in cell["connections"][port]:
                    drivers[bit] = cell_name

    # Walk back from every register input and output port to the cells that feed it
    labels = {cell_name: set() for cell_name in cells}
    sinks = []
    for cell_name, cell in cells.items():
        if FLOP.match(cell["type"]):
            stage = next((stage for stage, pattern in STAGES if pattern.match(cell_name)), None)
            if stage is None:
                fail(f"{name}: cannot place register {cell_name} in a stage")
            labels[cell_name].add(stage)
            sinks.append((stage, cell["connections"]["D"]))
    for port in netlist[name]["ports"].values():
        if port["direction"] == "output":
            sinks.append(("outputs", port["bits"]))
    for stage, bits in sinks:
        pending = [bit for bit in bits if bit in drivers]
        while pending:
            driver = drivers[pending.pop()]
            cell = cells[driver]
            if FLOP.match(cell["type"]) or stage in labels[driver]:
                continue
            labels[driver].add(stage)
            for port, direction in cell["port_directions"].items():
                if direction == "input":
                    pending.extend(bit for bit in cell["connections"][port] if bit in drivers)

    stages = {stage: [0, 0, 0.0] for stage in STAGE_ORDER}
    for cell_name, cell in cells.items():
        found = labels[cell_name]
        stage = "unused" if not found else found.pop() if len(found) == 1 else "shared"
        if cell["type"] in modules:
            figures = subtree(modules, cell["type"])
        else:
            figures = (1, 1 if FLOP.match(cell["type"]) else 0, areas[cell["type"]])
        for position in range(3):
            stages[stage][position] += figures[position]
    return stages


def breakdown(modules, netlist, top):
    """Rows of units, an engine's with its stages."""
    rows = []

    def collect(name, found):
        """Figures of an instance without the units and macros below it."""
        entry = modules[name]
        macro_area = sum(area for quantity, area in entry["macros"].values())
        figures = [entry["cells"], entry["flops"], entry["area"] - macro_area]
        for kind, (quantity, area) in entry["macros"].items():
            path = f"{name}.{macro_instance(netlist, name, kind)}"
            rows.append({"path": path, "module": kind, "unit": "macro", "figures": [quantity, 0, area]})
        for child in entry["submodules"]:
            child_module = rtl_module(netlist, child, top)
            if child_module in UNITS:
                found.append((child, child_module))
            else:
                below = collect(child, found)
                figures = [figures[position] + below[position] for position in range(3)]
        return figures

    pending = [(top, top, "rest")]
    while pending:
        name, module, unit = pending.pop()
        found = []
        row = {"path": name, "module": module, "unit": unit, "figures": collect(name, found)}
        if unit == "dematch_engine":
            row["stages"] = engine_stages(modules, netlist, name)
        rows.append(row)
        pending.extend((path, child_module, child_module) for path, child_module in found)
    rows.sort(key=lambda row: (UNITS.index(row["unit"]), row["path"]))
    return rows


def macro_instance(netlist, name, kind):
    found = [cell_name for cell_name, cell in netlist[name]["cells"].items() if cell["type"] == kind]
    if len(found) != 1:
        fail(f"{name}: expected one {kind} instance, found {len(found)}")
    return found[0]


def short(path, top):
    return path[len(top) + 1:] if path.startswith(top + ".") else path


def write_text(rows, total, top, handle):
    print(f"{'instance':52} {'module':22} {'cells':>8} {'flops':>7} {'area um2':>10} {'share':>7}", file=handle)
    lines = []
    for row in rows:
        lines.append((short(row["path"], top), row["module"], row["figures"]))
        for stage, figures in row.get("stages", {}).items():
            if figures[0]:
                lines.append(("  " + stage, "", figures))
    for path, module, (cells, flops, area) in lines:
        print(f"{path:52} {module:22} {cells:8d} {flops:7d} {area:10.1f} {100 * area / total:6.1f}%", file=handle)
    cells = sum(row["figures"][0] for row in rows)
    flops = sum(row["figures"][1] for row in rows)
    print(f"{'total':52} {'':22} {cells:8d} {flops:7d} {total:10.1f} {100.0:6.1f}%", file=handle)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stat", help="stat -liberty report of the hierarchy-keeping synthesis")
    parser.add_argument("netlist", help="write_json netlist of the same run")
    parser.add_argument("--top", default="dematch_partition")
    parser.add_argument("--out", help="file for the table, else standard output")
    args = parser.parse_args()

    print(f"Reading {args.stat}", file=sys.stderr)
    modules, top_area = read_stat(args.stat)
    if args.top not in modules:
        fail(f"{args.stat}: no section for the top module {args.top}")
    print(f"Reading {args.netlist}", file=sys.stderr)
    netlist = read_netlist(args.netlist)

    # Check that every module is placed once in the tree and adds up to the top's area
    parents = {}
    for name, entry in modules.items():
        for child in entry["submodules"]:
            if child not in modules:
                fail(f"{name} instantiates {child}, which has no section")
            if child in parents:
                fail(f"{child} is instantiated more than once; run uniquify before stat")
            parents[child] = name
    total = subtree(modules, args.top)
    if abs(total[2] - top_area) > 0.01:
        fail(f"module areas add up to {total[2]:.3f} um2, the top reports {top_area:.3f} um2")

    print("Splitting units and engine stages", file=sys.stderr)
    rows = breakdown(modules, netlist, args.top)
    units_area = sum(row["figures"][2] for row in rows)
    if abs(units_area - top_area) > 0.01:
        fail(f"units add up to {units_area:.3f} um2, the top reports {top_area:.3f} um2")
    for row in rows:
        for position in range(3):
            split = sum(figures[position] for figures in row.get("stages", {"": row["figures"]}).values())
            if abs(split - row["figures"][position]) > 0.01:
                fail(f"the stages of {row['path']} do not add up to the engine")

    if args.out:
        with open(args.out, "w") as handle:
            write_text(rows, top_area, args.top, handle)
        print(f"Wrote {args.out}", file=sys.stderr)
    else:
        write_text(rows, top_area, args.top, sys.stdout)


if __name__ == "__main__":
    main()
