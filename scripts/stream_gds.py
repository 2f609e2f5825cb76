#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first")
    parser.add_argument("--gds", action="append", default=[], help="layouts of the cells and macros")
    parser.add_argument("--map", required=True, help="layer map of the DEF's layers to GDS layers")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    libraries = []
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        libraries.append(library)

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = args.lef
    config.map_file = args.map
    config.read_lef_with_def = False
    config.macro_layouts = libraries
    config.macro_resolution_mode = 2
    layout = db.Layout()
    layout.read(args.def_file, options)

    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"stream_gds: no cell {args.top} in {args.def_file}")

    # Every instantiated cell must have come with a layout, not an empty stand-in
    empty = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.is_empty():
            empty.append(cell.name)
    if empty:
        sys.exit(f"stream_gds: cells without a layout: {' '.join(sorted(empty)[:20])}")

    # Without timestamps the stream depends only on its inputs, so a rebuild of the same layout gives
    # the same file, and a sign-off run of that file stays valid
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"stream_gds: {args.out}, {top.name}, {len(list(top.each_child_cell()))} cells")


main()
