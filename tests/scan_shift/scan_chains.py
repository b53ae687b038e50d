#!/usr/bin/env python3
# Scan chain description tool
import argparse
import random
import re
import sys
from pathlib import Path

MAX_LENGTH = 400
MAX_CHAINS = 106
FLOP_CELL = re.compile(r"^\s*(SDF\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
PARTITION_CELL = re.compile(r"^\s*dematch_partition\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
CHAIN_OWN = re.compile(
    r"^chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] group (\w+) length (\d+) output (true|inverted)$")
CHAIN_THROUGH = re.compile(
    r"^chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] through (\S+) scan_in\[(\d+)\] scan_out\[(\d+)\]$")
FLOP_LINE = re.compile(r"^\s+(\d+) (true|inverted) (\S+)$")


class DescriptionError(Exception):
    pass


def netlist_cells(path):
    flops = []
    partitions = []
    with open(path) as netlist:
        for line in netlist:
            match = FLOP_CELL.match(line)
            if match:
                flops.append(match.group(2).lstrip("\\"))
                continue
            match = PARTITION_CELL.match(line)
            if match:
                partitions.append(match.group(1).lstrip("\\"))
    return flops, partitions


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return "\\" + name + " "


def partition_group(instance):
    match = re.fullmatch(r"u_partition(\d)", instance)
    if not match:
        raise DescriptionError(f"no scan group for partition instance {instance}")
    return int(match.group(1)) + 1


def write_probes(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # List the scan flops of the level
    own, partitions = netlist_cells(args.netlist)
    flops = [("", name) for name in own]
    if partitions:
        if not args.partition_netlist:
            raise DescriptionError("the netlist instantiates dematch_partition, give its netlist")
        inner, _ = netlist_cells(args.partition_netlist)
        for instance in sorted(partitions):
            flops += [(instance, name) for name in inner]
    if not flops:
        raise DescriptionError(f"no scan flop in {args.netlist}")

    # Write the flop list and the probe header
    with open(out / "flops.txt", "w") as listing:
        for index, (scope, name) in enumerate(flops):
            listing.write(f"{index} {scope or '-'} {name}\n")
    groups = 5 if partitions else 1
    with open(out / "scan_probes.svh", "w") as header:
        header.write(f"// Scan flop probes, written by tests/scan_shift/scan_chains.py from {args.netlist}\n\n")
        header.write(f"localparam int FLOPS = {len(flops)};\n")
        header.write(f"localparam int GROUPS = {groups};\n\n")
        header.write("wire [FLOPS-1:0] flop_state;\nwire [FLOPS-1:0] flop_d;\nwire [GROUPS-1:0] group_clock;\n\n")
        if partitions:
            header.write(f"assign group_clock[0] = dut.{verilog_name(own[0])}.CLK;\n")
            for instance in sorted(partitions):
                header.write(f"assign group_clock[{partition_group(instance)}] = dut.{instance}.clk;\n")
        else:
            header.write("assign group_clock[0] = dut.clk;\n")
        for index, (scope, name) in enumerate(flops):
            path = "dut." + (scope + "." if scope else "") + verilog_name(name)
            header.write(f"assign flop_state[{index}] = ~{path}.QN;\n")
            header.write(f"assign flop_d[{index}] = {path}.D;\n")
    print(f"scan probes: {len(flops)} scan flops, {len(partitions)} partition instances, {groups} groups")


def read_description(path):
    chains = {}
    current = None
    with open(path) as description:
        for number, line in enumerate(description, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            match = CHAIN_OWN.match(line)
            if match:
                index, port_in, port_out, group, length, output = match.groups()
                current = {"port": int(port_in), "port_out": int(port_out), "group": group,
                           "length": int(length), "output": output == "inverted", "flops": []}
                chains[int(index)] = current
                continue
            match = CHAIN_THROUGH.match(line)
            if match:
                index, port_in, port_out, instance, inner_in, inner_out = match.groups()
                chains[int(index)] = {"port": int(port_in), "port_out": int(port_out), "through": instance,
                                      "inner": int(inner_in), "inner_out": int(inner_out)}
                current = None
                continue
            match = FLOP_LINE.match(line)
            if match and current is not None:
                position, polarity, name = match.groups()
                if int(position) != len(current["flops"]):
                    raise DescriptionError(f"{path}:{number}: position {position} out of order")
                current["flops"].append((polarity == "inverted", name))
                continue
            raise DescriptionError(f"{path}:{number}: cannot read '{line}'")
    return chains


def pattern(seed, chain, length):
    generator = random.Random(f"{seed}/{chain}")
    first = [generator.getrandbits(1) for _ in range(length)]
    second = [generator.getrandbits(1) for _ in range(length)]
    return first, second


def write_chain_data(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    index_of = {}
    with open(args.flops) as listing:
        for line in listing:
            index, scope, name = line.split()
            index_of[("" if scope == "-" else scope, name)] = int(index)

    # Expand the chains that pass through a partition
    own = read_description(args.chains)
    inner = read_description(args.partition_chains) if args.partition_chains else {}
    chains = []
    problems = []
    for number in sorted(own):
        chain = own[number]
        if number != len(chains):
            problems.append(f"chain {number} follows chain {len(chains) - 1}")
        if chain["port"] != number or chain["port_out"] != number:
            problems.append(f"chain {number} uses scan_in[{chain['port']}] and scan_out[{chain['port_out']}]")
        if "through" in chain:
            if chain["inner"] not in inner:
                raise DescriptionError(f"chain {number} passes through partition chain {chain['inner']}, "
                                       "which the partition description lacks")
            body = inner[chain["inner"]]
            scope = chain["through"]
            group = partition_group(scope)
        else:
            body = chain
            scope = ""
            group = 0 if chain["group"] in ("0", "partition") else int(chain["group"])
        if body["length"] != len(body["flops"]):
            problems.append(f"chain {number} has {len(body['flops'])} flops, its header says {body['length']}")
        if len(body["flops"]) > MAX_LENGTH:
            problems.append(f"chain {number} holds {len(body['flops'])} flops, more than {MAX_LENGTH}")
        chains.append({"number": number, "port": chain["port"], "group": group, "output": body["output"],
                       "flops": [(polarity, scope, name) for polarity, name in body["flops"]]})

    # Match every described flop with a netlist flop, and the reverse
    seen = {}
    for chain in chains:
        for position, (polarity, scope, name) in enumerate(chain["flops"]):
            key = (scope, name)
            label = f"{scope}.{name}" if scope else name
            if key not in index_of:
                problems.append(f"chain {chain['number']} position {position}: {label} is no scan flop of the netlist")
            elif key in seen:
                problems.append(f"{label} stands in chain {seen[key]} and chain {chain['number']}")
            else:
                seen[key] = chain["number"]
    for key in index_of:
        if key not in seen:
            label = f"{key[0]}.{key[1]}" if key[0] else key[1]
            problems.append(f"{label} is in no chain")
    for problem in problems[:40]:
        print(f"MISS description: {problem}")
    if problems:
        print(f"scan chains: {len(problems)} misses between the description and the netlist")
        return 1
    if len(chains) > MAX_CHAINS:
        raise DescriptionError(f"{len(chains)} chains, the bench takes {MAX_CHAINS}")

    # Write one info word a chain and one map word a position
    with open(out / "chain_info.hex", "w") as info, open(out / "chain_map.hex", "w") as flop_map:
        for chain in chains:
            length = len(chain["flops"])
            info.write(f"{chain['output'] << 31 | chain['group'] << 24 | chain['port'] << 16 | length:08x}\n")
            first, second = pattern(args.seed, chain["number"], length)
            for position in range(MAX_LENGTH):
                word = 0
                if position < length:
                    polarity, scope, name = chain["flops"][position]
                    word = 1 << 31 | polarity << 30 | first[position] << 29 | second[position] << 28
                    word |= index_of[(scope, name)]
                flop_map.write(f"{word:08x}\n")
    longest = max(len(chain["flops"]) for chain in chains)
    groups = sorted({chain["group"] for chain in chains})
    print(f"scan chains: {len(chains)} chains, {len(seen)} flops, longest {longest}, "
          f"groups {' '.join(map(str, groups))}")
    with open(out / "chain_count.txt", "w") as count:
        count.write(f"{len(chains)}\n")
    return 0


def annotate(args):
    names = {}
    with open(args.flops) as listing:
        for line in listing:
            index, scope, name = line.split()
            names[index] = name if scope == "-" else f"{scope}.{name}"
    for line in sys.stdin:
        sys.stdout.write(re.sub(r"#(\d+)", lambda match: names.get(match.group(1), match.group(0)), line))
    return 0


def spoil(args):
    lines = Path(args.chains).read_text().splitlines(keepends=True)
    chains = read_description(args.chains)
    number = min(number for number, chain in chains.items() if "flops" in chain and len(chain["flops"]) > 120)
    chain = chains[number]
    first, _ = pattern(args.seed, number, len(chain["flops"]))

    # Pick two flops of one polarity that load different bits, and a third flop to flip
    left = next(position for position in range(100, len(first) - 2) if first[position] != first[position + 2])
    right = left + 2
    flipped = left + 7
    header = next(row for row, line in enumerate(lines) if line.startswith(f"chain {number} "))
    names = {}
    for position in (left, right, flipped):
        row = header + 1 + position
        match = FLOP_LINE.match(lines[row].rstrip("\n"))
        if not match or int(match.group(1)) != position:
            raise DescriptionError(f"unexpected line {row + 1} in {args.chains}")
        names[position] = (match.group(2), match.group(3))

    # Swap the names, keep the polarity of each position
    for position, other in ((left, right), (right, left)):
        lines[header + 1 + position] = f"  {position} {names[position][0]} {names[other][1]}\n"
    polarity = "true" if names[flipped][0] == "inverted" else "inverted"
    lines[header + 1 + flipped] = f"  {flipped} {polarity} {names[flipped][1]}\n"
    Path(args.out).write_text("".join(lines))
    print(f"swapped {names[left][1]} and {names[right][1]} in chain {number}")
    print(f"flipped {names[flipped][1]} in chain {number}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    probes = commands.add_parser("probes")
    probes.add_argument("netlist")
    probes.add_argument("out")
    probes.add_argument("--partition-netlist")
    data = commands.add_parser("data")
    data.add_argument("chains")
    data.add_argument("flops")
    data.add_argument("out")
    data.add_argument("--partition-chains")
    data.add_argument("--seed", type=int, default=1)
    names = commands.add_parser("annotate")
    names.add_argument("flops")
    broken = commands.add_parser("spoil")
    broken.add_argument("chains")
    broken.add_argument("out")
    broken.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    handlers = {"probes": write_probes, "data": write_chain_data, "annotate": annotate, "spoil": spoil}
    try:
        return handlers[args.command](args) or 0
    except (DescriptionError, OSError) as error:
        print(f"scan chains: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
