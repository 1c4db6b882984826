#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the kit's cell layouts"""

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the kit")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True, help="cell layouts to merge")
    parser.add_argument("--allow-empty", default="", help="cells that may stay without layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # read the DEF with the kit's layer map and full LEF paths
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True
    config.produce_placement_blockages = False
    config.produce_regions = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    print(f"gds: read {args.def_file}, {top.child_instances()} instances")

    # Empty the cells that LEF made, keeping the DEF's vias and the top,
    # and take each cell's layout from the kit instead.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
            cell.ghost_cell = True

    # Merge each layout into the empty cells only. A hardened block's GDS
    # brings the kit's cells again, which are skipped, and vias of its own
    # DEF, which are renamed where the top has a via of the same name.
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for path in args.gds:
        source = db.Layout()
        source.read(path)
        renamed = 0
        tops = source.top_cells()
        stem = tops[0].name if len(tops) == 1 else os.path.splitext(os.path.basename(path))[0]
        for cell in source.each_cell():
            if cell.name.startswith("VIA") and layout.has_cell(cell.name):
                cell.name = f"{stem}_{cell.name}"
                renamed += 1
        if renamed:
            path = os.path.join(os.path.dirname(args.out), f"{stem}_merge.gds")
            source.write(path)
        layout.read(path, merge)
        print(f"gds: merged {path}, {renamed} vias renamed")

    # Draw each top pin shape on its metal layer too and copy its label to
    # datatype 251, so that the pins read like the cells'. The DEF reader
    # puts the shape on .PIN and the name on .LABEL, while the kit's cells
    # carry both on 251 over drawn metal.
    pins = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype == 251:
            metal = layout.layer(info.layer, 0)
            for shape in top.shapes(index).each():
                if not shape.is_text():
                    top.shapes(metal).insert(shape)
                    pins += 1
        elif info.datatype == 2 and 19 <= info.layer <= 90:
            target = layout.layer(info.layer, 251)
            for shape in top.shapes(index).each():
                if shape.is_text():
                    top.shapes(target).insert(shape)
    print(f"gds: {pins} pin shapes drawn on metal")

    # copy out the top's tree only
    result = db.Layout()
    result.dbu = layout.dbu
    out_top = result.create_cell(args.top)
    out_top.copy_tree(top)

    # check that every cell but the allowed macros has a layout
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    errors = 0
    for cell in result.each_cell():
        if cell.is_empty():
            if allowed and allowed.match(cell.name):
                print(f"gds: {cell.name} has no layout and stays a black box")
            else:
                print(f"gds: error: {cell.name} has no layout")
                errors += 1
    for cell in result.top_cells():
        if cell.name != args.top:
            print(f"gds: error: orphan cell {cell.name}")
            errors += 1

    result.write(args.out)
    print(f"gds: wrote {args.out} with {errors} errors")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
