# Activ box on a copy of a GDS

import sys

import klayout.db as db

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()

# Add one 2 x 2 um box of Activ (1/0) inside the die
activ = layout.layer(1, 0)
box = db.DBox(100.0, 100.0, 102.0, 102.0)
top.shapes(activ).insert(box)
layout.write(target)
print("mask-diff-fault: wrote %s with an Activ box at %s" % (target, box))
