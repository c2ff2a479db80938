import pya

layout = pya.Layout()
layout.read(top)
top_cell = layout.top_cell()

# The partition's own copies of the kit's cells are skipped, since the top already holds them, and only
# its empty abstract takes the partition's layout.
options = pya.LoadLayoutOptions()
options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in blocks.split():
    layout.read(path, options)

tops = [cell.name for cell in layout.top_cells()]
if tops != [top_cell.name]:
    raise RuntimeError("top cells after the merge: " + ", ".join(tops))
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
unexpected = [name for name in empty if name not in black_boxes.split()]
if unexpected:
    raise RuntimeError("cells with no layout: " + ", ".join(unexpected))
print("black boxes left empty: " + ", ".join(empty))

layout.write(output)
print(f"wrote {output}: {top_cell.name} with {layout.cells()} cells")
