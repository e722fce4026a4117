"""Gates that each late change takes, from the DEF of the base and of the respin."""
import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--limit", type=int, default=30)
parser.add_argument("--changes", required=True, help="names of the changes, with commas between them")
parser.add_argument("base")
parser.add_argument("respin")
args = parser.parse_args()

OUTPUTS = {"Y", "QN", "H", "L"}


def read_def(path):
    components = {}
    pins = {}
    section = None
    statement = ""
    for line in open(path):
        stripped = line.strip()
        if stripped.startswith("COMPONENTS"):
            section = "components"
            continue
        if stripped.startswith("NETS") and not stripped.startswith("NETS_"):
            section = "nets"
            continue
        if stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
            section = None
            continue
        if section is None:
            continue
        statement += " " + stripped
        if not stripped.endswith(";"):
            continue
        text, statement = statement.strip(), ""
        if section == "components":
            match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", text)
            if match:
                name, master, x, y, orient = match.groups()
                components[name] = (master, int(x), int(y), orient)
        else:
            match = re.match(r"- (\S+)", text)
            if not match:
                continue
            net = match.group(1)
            head = text.split("+ ROUTED")[0].split("+ USE")[0]
            for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head):
                if inst != "PIN":
                    pins[(inst, pin)] = net
    if not components or not pins:
        sys.exit(f"gates: no components or nets read from {path}")
    return components, pins


changes = args.changes.split(",")
base_cells, base_pins = read_def(args.base)
respin_cells, respin_pins = read_def(args.respin)

# INSTANCES
faults = []
for name in sorted(set(base_cells) ^ set(respin_cells)):
    faults.append(f"instance {name} is {'added' if name in respin_cells else 'removed'}")
for name in sorted(set(base_cells) & set(respin_cells)):
    if base_cells[name] != respin_cells[name]:
        faults.append(f"instance {name} changed from {base_cells[name]} to {respin_cells[name]}")

# GATES
# A spare counts as a gate of a change when its output drives a net in the respin, named
# respin_CHANGE_*, and drove nothing in the base.
gates = collections.defaultdict(list)
for (inst, pin), net in sorted(respin_pins.items()):
    if not inst.startswith("spare_") or pin not in OUTPUTS or (inst, pin) in base_pins:
        continue
    match = re.match(r"respin_([a-z]+)_", net)
    if not match or match.group(1) not in changes:
        faults.append(f"spare {inst} drives {net}, which names no change")
        continue
    gates[match.group(1)].append(f"{inst} ({respin_cells[inst][0]})")
changed = sorted({inst for key in set(base_pins) | set(respin_pins)
                  if base_pins.get(key) != respin_pins.get(key) for inst in [key[0]]})

for change in changes:
    count = len(gates[change])
    print(f"gates: {change}: {count} spare cells: {', '.join(gates[change]) or 'none'}")
    if count > args.limit:
        faults.append(f"change {change} takes {count} gates, over {args.limit}")
    if count == 0:
        faults.append(f"change {change} takes no gate")
print(f"gates: {len(changed)} instances changed a connection, "
      f"{sum(1 for name in changed if name.startswith('spare_'))} of them spares")
for fault in faults:
    print(f"gates: {fault}")
if faults:
    sys.exit(f"gates: {len(faults)} faults")
