# GDS from the final DEF by KLayout, with the platform's technology, the kit's cell layouts merged in
#
# The platform's .lyt names its LEF files relative to the DEF's folder, and a DEF read without the technology LEF
# loses every via with only a warning. The LEF list is therefore given here in full, and the stream is refused if
# any routing via layer comes out empty.

import sys

import pya

technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# Cells from the DEF are abstracts; the kit's layouts replace them. Vias that the DEF made stay.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds.split():
    layout.read(path)

stream = pya.Layout()
stream.dbu = layout.dbu
stream_top = stream.create_cell(top)
stream_top.copy_tree(layout.cell(top))

errors = []
for cell in stream.each_cell():
    if cell.is_empty() and not cell.name.startswith("fakeram"):
        errors.append(f"cell {cell.name} has no layout")
    if cell.name != top and cell.parent_cells() == 0:
        errors.append(f"cell {cell.name} is not placed in {top}")

# Every via layer of the signal routing must hold shapes
for name, layer, datatype in (("V1", 21, 0), ("V2", 25, 0), ("V3", 35, 0), ("V4", 45, 0), ("V5", 55, 0), ("V6", 65, 0)):
    index = stream.find_layer(layer, datatype)
    shapes = 0
    if index is not None:
        iterator = stream_top.begin_shapes_rec(index)
        while not iterator.at_end() and shapes == 0:
            shapes += 1
            iterator.next()
    if not shapes:
        errors.append(f"no {name} shapes in the stream")

for error in errors:
    print(f"ERROR {error}")
if errors:
    sys.exit(1)

# The stream is written without dates, so that the same DEF always gives the same bytes and the manifest's hash
# identifies the block.
save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
stream.write(out, save_options)
print(f"Wrote {out}")
