"""Stream a routed DEF to GDS with the cells' own layouts placed as instances."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout (regular expression)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Layer map and reader settings from the platform; LEF paths given here in full
    tech = db.Technology.create_technology("stream")
    tech.load(args.tech)
    options = tech.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True
    config.macro_resolution_mode = 0

    cell_layouts = []
    for path in args.gds:
        layout = db.Layout()
        layout.read(path)
        cell_layouts.append(layout)
    config.macro_layouts = cell_layouts
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Every placed cell needs a layout, but those allowed to be empty; the
    # reader makes the vias of the DEF as cells of their own
    provided = {cell.name for each in cell_layouts for cell in each.each_cell()}
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    missing = set()
    for index in top.each_child_cell():
        name = layout.cell(index).name
        if name in provided or name.startswith("VIA_"):
            continue
        if allowed and allowed.fullmatch(name):
            layout.cell(index).clear_shapes()
            continue
        missing.add(name)
    if missing:
        print(f"gds: no layout for {', '.join(sorted(missing))}", file=sys.stderr)
        return 1

    layout.write(args.out)
    print(f"gds: {args.out}, top cell {top.name}, {len(list(top.each_inst()))} instances, "
          f"{layout.cells()} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
