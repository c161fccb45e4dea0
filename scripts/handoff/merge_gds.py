import re
import sys

import klayout.db as db


def fail(message):
    print(f"FAIL merge_gds: {message}")
    sys.exit(1)


def content(layout, cell):
    shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
    return shapes, cell.child_cells()


# The variables come from klayout's -rd options: top, partition, cell and out.
chip = db.Layout()
chip.read(top)
block = chip.cell(cell)
if block is None:
    fail(f"{top} holds no cell {cell}")
if block.parent_cells() == 0:
    fail(f"{cell} is not placed in {top}")

reference = db.Layout()
reference.read(partition)
original = reference.cell(cell)
if original is None:
    fail(f"{partition} holds no cell {cell}")
wanted = content(reference, original)

# PARTITION LAYOUT
# The top's GDS takes the partition's cell from the partition's GDS when the flow had only its
# abstract. An empty cell is filled from that file, and a filled one must match it.
found = content(chip, block)
if found == (0, 0):
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    chip.read(partition, options)
    block = chip.cell(cell)
    found = content(chip, block)
    action = "merged from the partition's GDS"
else:
    action = "already in the top's GDS"
if found != wanted:
    fail(f"{cell} holds {found[0]} shapes and {found[1]} child cells, the partition's GDS {wanted[0]} and {wanted[1]}")

# Every cell under the top must have content, but for the SRAM bit-kit cells that the flow
# also allows to be empty (GDS_ALLOW_EMPTY).
empty = [item.name for item in chip.each_cell() if item.is_empty() and not re.match(r"RM_IHPSG13_\dP_BITKIT_16x2_", item.name)]
if empty:
    fail(f"empty cells: {' '.join(sorted(empty)[:10])}")

chip.write(out)
print(f"merge_gds: {cell}, {found[0]} shapes and {found[1]} child cells, {action}; {chip.top_cell().name} written to {out}")
