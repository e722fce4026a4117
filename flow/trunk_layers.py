import collections
import re
import sys

# Nets under the trunk rule may leave M6 and M7 only for their pin stubs and vias.
RULE = "clock_trunk"
STUB_UM = 5.0

text = open(sys.argv[1]).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
nets = text[text.index("\nNETS "):text.index("\nEND NETS") + 1]

faults = 0
print("net rule " + " ".join(f"M{layer}" for layer in range(2, 8)) + " off_M6_M7")
for block in re.finditer(r"\n    - (\S+)(.*?);(?=\n)", nets, re.S):
    name, body = block.groups()
    rule = re.search(r"NONDEFAULTRULE (\S+)", body)
    if not rule or rule.group(1) != RULE:
        continue
    lengths = collections.Counter()
    for segment in re.finditer(r"(?:ROUTED|NEW) (M\d)(?: TAPER)? \( (\d+) (\d+)[^)]*\) \( (\S+) (\S+)", body):
        layer, x1, y1, x2, y2 = segment.groups()
        x1, y1 = int(x1), int(y1)
        x2 = x1 if x2 == "*" else int(x2)
        y2 = y1 if y2 == "*" else int(y2)
        lengths[layer] += (abs(x2 - x1) + abs(y2 - y1)) / units
    off = sum(length for layer, length in lengths.items() if layer not in ("M6", "M7"))
    row = " ".join(f"{lengths.get(f'M{layer}', 0.0):.1f}" for layer in range(2, 8))
    print(f"{name} {rule.group(1)} {row} {off:.1f}")
    if off > STUB_UM:
        faults += 1
print(f"trunk_layers: {faults} trunk nets with more than {STUB_UM} um off M6 and M7")
sys.exit(1 if faults else 0)
