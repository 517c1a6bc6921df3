# Bad inputs of the density report

import os
import sys

import klayout.db as db

source, folder = sys.argv[1:3]

# Cut a copy short in the middle of its records
with open(source, "rb") as stream:
    head = stream.read(1 << 20)
with open(os.path.join(folder, "truncated.gds"), "wb") as stream:
    stream.write(head)
print(f"fill-density-fault: wrote {folder}/truncated.gds, the first {len(head)} bytes of {source}")

# Drop drawn Metal3 from a copy
layout = db.Layout()
layout.read(source)
top = layout.cell("monreale_dmc")
metal3 = layout.find_layer(30, 0)
layout.delete_layer(metal3)
layout.write(os.path.join(folder, "no_metal3.gds"))
print(f"fill-density-fault: wrote {folder}/no_metal3.gds without Metal3 30/0")

# Lay a Metal2 fill box on a drawn Metal2 wire and an Activ fill box on a cell
layout = db.Layout()
layout.read(source)
top = layout.cell("monreale_dmc")
wire = next(shape for shape in top.shapes(layout.find_layer(10, 0)).each() if shape.is_path() or shape.is_box())
metal2_box = wire.bbox()
top.shapes(layout.layer(10, 22)).insert(db.Box(metal2_box.left, metal2_box.bottom,
                                                metal2_box.left + 2000, metal2_box.bottom + 2000))
cell = next(instance for instance in top.each_inst() if layout.cell(instance.cell_index).name.startswith("sg13g2_"))
activ_box = db.Box(cell.bbox().center(), cell.bbox().center()).enlarged(500, 500)
top.shapes(layout.layer(1, 22)).insert(activ_box)
layout.write(os.path.join(folder, "touching.gds"))
print(f"fill-density-fault: wrote {folder}/touching.gds with Metal2 fill at {metal2_box.p1} "
      f"and Activ fill on {layout.cell(cell.cell_index).name} at {activ_box}")
