#!/usr/bin/env python3
"""Scan chains of the slice"""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True, help="the top's scan_chains.txt")
parser.add_argument("--partition", required=True, help="the partition's scan_chains.txt")
parser.add_argument("--sdc", required=True, help="the top's shift-mode hand-off SDC")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def fail(message):
    print(f"chains: FAIL {message}")
    sys.exit(1)


# Read a chain description into {scan_in: chain} and the pass-through rows
def read_chains(path):
    chains, through = {}, []
    chain = None
    with open(path) as description:
        for line in description:
            own = re.match(r"chain (\d+) (\S+) (\S+) group (\S+) length (\d+) output \w+$", line)
            passing = re.match(r"chain (\d+) (\S+) (\S+) through (\S+) (\S+) (\S+)$", line)
            register = re.match(r"  \d+ \w+ (\S+)$", line)
            if own:
                number, scan_in, scan_out, group, length = own.groups()
                chain = {"chain": int(number), "scan_in": scan_in, "scan_out": scan_out, "group": group,
                         "length": int(length), "registers": []}
                chains[scan_in] = chain
            elif passing:
                through.append(passing.groups())
                chain = None
            elif register and chain:
                chain["registers"].append(register.group(1))
            elif not line.startswith("#"):
                fail(f"unread line in {path}: {line.rstrip()}")
    for chain in chains.values():
        if len(chain["registers"]) != chain["length"]:
            fail(f"{path}: chain {chain['chain']} lists {len(chain['registers'])} registers for length {chain['length']}")
    return chains, through


top, through = read_chains(args.top)
partition, _ = read_chains(args.partition)
print(f"chains: {len(top)} chains of the top and {len(through)} through partitions in {args.top}, "
      f"{len(partition)} in {args.partition}")

# Take each scan port's shift clock from its delay in the shift constraints
clocks = {}
with open(args.sdc) as sdc:
    for line in sdc:
        delay = re.match(r"set_(?:input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{(scan_(?:in|out)\[\d+\])\}\]$", line)
        if delay:
            clocks.setdefault(delay.group(2), set()).add(delay.group(1))
print(f"chains: read the shift clocks of {len(clocks)} scan ports from {args.sdc}")


# Find the one shift clock of a chain's two ports, which must be its group's
def shift_clock(chain, group):
    found = clocks.get(chain["scan_in"], set()) | clocks.get(chain["scan_out"], set())
    if found != {f"shift_clk{group}"}:
        fail(f"chain {chain['chain']} of group {group} has shift clocks {sorted(found)} at its ports")
    return found.pop()


# List the top's own chains, group 0, then the chains through each partition, group g + 1 for u_partition{g}
rows = []
for chain in top.values():
    rows.append([chain["chain"], chain["scan_in"], chain["scan_out"], chain["group"], shift_clock(chain, chain["group"]),
                 chain["length"], chain["registers"][0], chain["registers"][-1]])
for number, scan_in, scan_out, instance, inner_in, inner_out in through:
    inner = partition.get(inner_in)
    if not inner or inner["scan_out"] != inner_out:
        fail(f"chain {number} passes {instance} {inner_in} to {inner_out}, which no chain of the partition joins")
    group = int(re.fullmatch(r"u_partition(\d+)", instance).group(1)) + 1
    chain = {"chain": int(number), "scan_in": scan_in, "scan_out": scan_out}
    rows.append([int(number), scan_in, scan_out, group, shift_clock(chain, group), inner["length"],
                 f"{instance}/{inner['registers'][0]}", f"{instance}/{inner['registers'][-1]}"])
rows.sort()
if [row[0] for row in rows] != list(range(len(rows))):
    fail(f"chain numbers are not 0 to {len(rows) - 1} without gaps")

# Write the table
with open(args.out, "w") as table:
    table.write("# Scan chains of the firn_ddm slice, one row a chain, first register next to scan_in\n")
    table.write(f"# Written by scripts/handoff/chains.py from {args.top}, {args.partition} and {args.sdc}\n")
    table.write("chain\tscan_in\tscan_out\tgroup\tshift_clock\tlength\tfirst_register\tlast_register\n")
    for row in rows:
        table.write("\t".join(str(value) for value in row) + "\n")
print(f"chains: wrote {len(rows)} chains, {sum(row[5] for row in rows)} scan flops, to {args.out}")
