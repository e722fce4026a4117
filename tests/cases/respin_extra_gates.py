"""Bad input for the gate count: a copy of the respin's DEF in which free spares drive new nets of
one change until it takes more than 30 gates."""
import re
import sys

source, target, change, total = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])
text = open(source).read()
used = set(re.findall(r"\( (spare_\d+_\d+) (?:Y|H|L) \)", text))
taken = set()
for net in re.findall(rf"^\s*- respin_{change}_\S+ (.*?);", text, re.M | re.S):
    taken |= set(re.findall(r"\( (spare_\d+_\d+) (?:Y|H|L) \)", net))
taken = len(taken)
spares = re.findall(r"^\s*- (spare_\d+_[1-5]) (\w+)", text, re.M)
nets = []
for name, master in spares:
    if len(nets) + taken >= total:
        break
    if name not in used:
        nets.append(f"    - respin_{change}_extra{len(nets)} ( {name} Y ) + USE SIGNAL ;\n")
match = re.search(r"^NETS (\d+) ;\n", text, re.M)
text = text[:match.start()] + f"NETS {int(match.group(1)) + len(nets)} ;\n" + "".join(nets) + text[match.end():]
open(target, "w").write(text)
print(f"{len(nets)} spares added to change {change}")
