"""Cells under each unit of the top, from a netlist that keeps the units as modules."""
import argparse
import collections
import functools
import re

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--top", default="pembroke_sgl")
args = parser.parse_args()

# MODULES
text = open(args.netlist).read()
modules = {}
for match in re.finditer(r"^module\s+\\?(\S+?)\s*\(.*?^endmodule", text, re.S | re.M):
    instances = re.findall(r"^\s+\\?([\w$]+)\s+\\?(\S+)\s*\(", match.group(0), re.M)
    modules[match.group(1)] = [(master, name) for master, name in instances if master != "module"]


@functools.lru_cache(maxsize=None)
def cells(module):
    total = 0
    for master, _ in modules[module]:
        total += cells(master) if master in modules else 1
    return total


if args.top not in modules:
    raise SystemExit(f"unit cells: no module {args.top} in {args.netlist}")
units = collections.Counter()
for master, name in modules[args.top]:
    unit = re.sub(r"\[\d+\]$", "", name) if master in modules else "top level"
    units[unit] += cells(master) if master in modules else 1
for unit, number in units.most_common():
    print(f"{unit:24} {number:7,}")
print(f"{'total':24} {sum(units.values()):7,}")
