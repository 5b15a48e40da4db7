"""Partition layout merge"""

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--input", required=True, help="top GDS with the partition as an empty cell")
    parser.add_argument("--block", required=True, help="the partition's routed GDS")
    parser.add_argument("--block-cell", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    for file in (args.input, args.block):
        if not os.path.isfile(file):
            sys.exit(f"merge: missing {file}")
    layout = db.Layout()
    layout.read(args.input)
    top = layout.cell(args.top)
    block = layout.cell(args.block_cell)
    if top is None or block is None:
        sys.exit(f"merge: {args.input} lacks {args.top} or {args.block_cell}")
    if not block.is_empty():
        sys.exit(f"merge: {args.block_cell} already has a layout in {args.input}")
    copies = sum(1 for instance in top.each_inst() if instance.cell.name == args.block_cell)
    print(f"merge: {copies} copies of {args.block_cell} in {args.top}")

    # Read the partition over the empty cell
    # Its standard cells and vias are the kit's and the same tools', already in the
    # layout, so the partition's copies replace them whole instead of adding a second
    # set of shapes. A replaced cell whose extent changed would break the top.
    extents = {cell.name: cell.bbox() for cell in layout.each_cell() if cell.name != args.block_cell}
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    layout.read(args.block, options)
    changed = [name for name, box in extents.items()
               if layout.cell(name) is not None and layout.cell(name).bbox() != box]
    if changed:
        sys.exit(f"merge: {len(changed)} cells changed their extent, among them {changed[:5]}")
    block = layout.cell(args.block_cell)
    if block.is_empty():
        sys.exit(f"merge: {args.block} gave {args.block_cell} no layout")
    print(f"merge: read {args.block}, {block.bbox().width() * layout.dbu:.3f} x {block.bbox().height() * layout.dbu:.3f} um")

    # Stop at any other cell that is still empty, RAMs aside
    missing = [layout.cell(index).name for index in top.called_cells()
               if layout.cell(index).is_empty() and not layout.cell(index).name.startswith("fake")]
    if missing:
        sys.exit(f"merge: {len(missing)} cells have no layout, among them {missing[:5]}")

    save = db.SaveLayoutOptions()
    save.select_cell(top.cell_index())
    layout.write(args.output, save)
    print(f"merge: wrote {args.output}")


if __name__ == "__main__":
    main()
