"""Stream-out from DEF"""

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--technology", required=True, help="KLayout .lyt with the kit's layer map")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Read the DEF with the kit's layer map and absolute LEF paths
    # The .lyt names its LEF relative to the DEF's folder, and a missing LEF
    # only costs a warning and the vias, so the paths are given here.
    for file in args.lef + args.gds + [args.def_file, args.technology]:
        if not os.path.isfile(file):
            sys.exit(f"stream: missing {file}")
    technology = db.Technology()
    technology.load(args.technology)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"stream: {args.def_file} has no cell {args.top}")
    print(f"stream: read {args.def_file}")

    # Empty the cells drawn from LEF, keeping the vias, so the kit's layouts replace them
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for file in args.gds:
        layout.read(file)
        print(f"stream: merged {file}")

    # Stop at a placed cell with no layout, unless it may be empty
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    missing = 0
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty():
            if allowed and allowed.fullmatch(cell.name):
                print(f"stream: {cell.name} has no layout and stays an empty cell")
            else:
                print(f"stream: {cell.name} has no layout", file=sys.stderr)
                missing += 1
    if missing:
        sys.exit(f"stream: {missing} cells have no layout")

    # Stop when the routing lost its vias
    vias = [instance for instance in top.each_inst() if instance.cell.name.startswith("VIA")]
    for name in ("V1", "V2", "V3", "V4", "V5"):
        indices = [index for index in layout.layer_indexes() if layout.get_info(index).name == name]
        shapes = 0
        for index in indices:
            shapes += top.shapes(index).size()
            shapes += sum(instance.cell.shapes(index).size() * instance.size() for instance in vias)
        if shapes == 0:
            sys.exit(f"stream: no {name} shapes in {args.top}; check the LEF paths")
        print(f"stream: {shapes} {name} shapes")

    # Write the top cell and what it calls
    save = db.SaveLayoutOptions()
    save.select_cell(top.cell_index())
    layout.write(args.output, save)
    print(f"stream: wrote {args.output}")


if __name__ == "__main__":
    main()
