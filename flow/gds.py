import os

import pya

tech = pya.Technology()
tech.load(lyt)
options = tech.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in lefs.split()]

# Only the listed LEFs are read, because the partition's folder also holds abstracts that define the
# partition a second time.
config.read_lef_with_def = False
options.lefdef_config = config

layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()

# replace LEF views with the kit's GDS
library_cells = set(black_boxes.split())
for path in cell_gds.split():
    library = pya.Layout()
    library.read(path)
    library_cells.update(cell.name for cell in library.each_cell())
masters = [cell for cell in layout.each_cell() if cell.name in library_cells]
for cell in masters:
    cell.clear()
for path in cell_gds.split():
    layout.read(path)

# keep the design as the only top cell
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.delete_cell_rec(cell.cell_index())

empty = sorted(cell.name for cell in masters if cell.is_empty())
unexpected = [name for name in empty if name not in black_boxes.split()]
if unexpected:
    raise RuntimeError("cells with no layout: " + ", ".join(unexpected))
print("black boxes left empty: " + ", ".join(empty))

layout.write(output)
print(f"wrote {output} with {len(masters)} cells under {top.name}")
