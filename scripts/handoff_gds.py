# ==============================================================================
# handoff_gds.py : the block's layout inside the merged top
# ==============================================================================

import argparse
import collections
import sys

import klayout.db as kdb

parser = argparse.ArgumentParser()
parser.add_argument("top_gds")
parser.add_argument("top_cell")
parser.add_argument("block_gds")
parser.add_argument("block_cell")
parser.add_argument("copies", type=int)
args = parser.parse_args()

results = []


def report(verdict, item, detail):
    results.append(verdict)
    print(f"{verdict:<5} {item:<22} {detail}")


def finish():
    failed = results.count("FAIL")
    if failed or not results:
        print(f"GDS CHECK FAIL ({failed} of {len(results)} items failed)")
        sys.exit(1)
    print(f"GDS CHECK PASS ({len(results)} items)")
    sys.exit(0)


# ------------------------------------------------------------------------------
# Layouts
# ------------------------------------------------------------------------------

top = kdb.Layout()
top.read(args.top_gds)
block = kdb.Layout()
block.read(args.block_gds)

# Both are compared at the block's database unit
if top.dbu != block.dbu:
    top.transform(kdb.ICplxTrans(top.dbu / block.dbu))
    top.dbu = block.dbu

top_cell = top.cell(args.top_cell)
merged = top.cell(args.block_cell)
original = block.cell(args.block_cell)
for layout_name, cell, name in (("top", top_cell, args.top_cell), ("top", merged, args.block_cell),
                                ("block", original, args.block_cell)):
    if cell is None:
        report("FAIL", "cell", f"no cell {name} in the {layout_name} layout")
if results:
    finish()

copies = [inst for inst in top_cell.each_inst() if inst.cell.name == args.block_cell]
count = sum(inst.size() for inst in copies)
places = ", ".join(str(inst.dcplx_trans) for inst in copies)
report("PASS" if count == args.copies else "FAIL", "copies",
       f"{count} of {args.block_cell} in {args.top_cell} against {args.copies} ({places})")

# ------------------------------------------------------------------------------
# Geometry, cell by cell
# ------------------------------------------------------------------------------

# The merge can write a library cell twice over, since the top and the block
# both bring it. Shapes are therefore compared as merged regions, and a cell
# whose shapes are repeated is only counted.


def layers(layout):
    return {str(layout.get_info(index)): index for index in layout.layer_indexes()}


top_layers = layers(top)
block_layers = layers(block)


def region(layout, cell, index):
    if index is None:
        return kdb.Region()
    return kdb.Region(cell.shapes(index))


def shape_count(layout, cell):
    return sum(cell.shapes(index).size() for index in layout.layer_indexes())


def instances(cell):
    found = collections.Counter()
    for inst in cell.each_inst():
        for member in inst.cell_inst.each_cm_trans() if inst.is_regular_array() else [inst.cplx_trans]:
            found[(inst.cell.name, str(member))] += 1
    return found


def called(layout, cell):
    return {layout.cell(index).name for index in cell.called_cells()}


top_called = called(top, merged) | {args.block_cell}
block_called = called(block, original) | {args.block_cell}
missing = sorted(block_called - top_called)
extra = sorted(top_called - block_called)
report("PASS" if not missing and not extra else "FAIL", "cells",
       f"{len(block_called)} cells in the block, {len(missing)} missing from the top "
       f"({' '.join(missing[:5])}), {len(extra)} more ({' '.join(extra[:5])})")

different = []
repeated = []
for name in sorted(top_called & block_called):
    top_version = top.cell(name)
    block_version = block.cell(name)
    for layer in sorted(set(top_layers) | set(block_layers)):
        shapes_top = region(top, top_version, top_layers.get(layer))
        shapes_block = region(block, block_version, block_layers.get(layer))
        if not (shapes_top ^ shapes_block).is_empty():
            different.append(f"{name} on {layer}")
    same = not different or not different[-1].startswith(f"{name} on ")
    if same and shape_count(top, top_version) != shape_count(block, block_version):
        repeated.append(name)
report("PASS" if not different else "FAIL", "geometry",
       f"{len(different)} cell layers differ from the block's own layout ({', '.join(different[:5])})")
print(f"note  {'repeated shapes':<22} {len(repeated)} cells hold other shape counts over the same geometry")

placements_top = instances(merged)
placements_block = instances(original)
lost = sum((placements_block - placements_top).values())
added = sum((placements_top - placements_block).values())
report("PASS" if lost == 0 and added == 0 else "FAIL", "placements",
       f"{sum(placements_block.values())} instances in {args.block_cell}, {lost} missing in the top, {added} more")

finish()
