import sys

import klayout.db as db

source, target, layer, shift_um = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
number, datatype = (int(part) for part in layer.split("/"))

layout = db.Layout()
layout.read(source)
top = layout.top_cells()[0]
index = layout.find_layer(number, datatype)
shapes = [] if index is None else [shape for shape in top.shapes(index).each() if not shape.is_text()]
if not shapes:
    sys.exit(f"{source} has no shape of its own on {layer}")

shape = min(shapes, key=lambda item: (item.bbox().left, item.bbox().bottom))
print(f"moved {shape.bbox().to_dtype(layout.dbu)} on {layer} by {shift_um} um")
shape.transform(db.Trans(int(round(shift_um / layout.dbu)), 0))
layout.write(target)
