import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = args.lef
    lefdef.read_lef_with_def = False
    lefdef.paths_relative_to_cwd = True
    # cells come in empty and take their shapes from the cell layouts below
    lefdef.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(args.def_file, options)
    for path in args.gds:
        layout.read(path)

    top = layout.cell(args.top)
    if top is None:
        sys.exit("no cell %s in %s" % (args.top, args.def_file))
    empty = sorted(layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_empty())
    if empty:
        sys.exit("cells without a layout: %s" % " ".join(empty))

    save = db.SaveLayoutOptions()
    save.select_cell(top.cell_index())
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print("wrote %s: %d cells used, %d instances at the top" % (args.out, len(list(top.each_child_cell())), top.child_instances()))


if __name__ == "__main__":
    main()
