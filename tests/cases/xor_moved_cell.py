"""Bad input for the front-end XOR: a copy of a GDS with one instance of the top moved by one site."""
import sys

import klayout.db as db

source, target, top_name = sys.argv[1:4]
layout = db.Layout()
layout.read(source)
top = layout.cell(top_name)
for instance in top.each_inst():
    if not instance.cell.name.startswith("VIA"):
        instance.transform(db.Trans(db.Point(int(round(0.054 / layout.dbu)), 0)))
        print(f"moved {instance.cell.name} by one site")
        break
layout.write(target)
