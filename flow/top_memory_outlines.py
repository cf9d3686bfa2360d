import argparse

import klayout.db as db

# The kit's SRAMs come as LEF views only. Each goes into the top's GDS as its outline on the cell boundary layer,
# with no metal, so that the layout checks take it as a black box with its LEF pins.
BOUNDARY = db.LayerInfo(100, 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs="+", required=True, help="LEF views of the SRAMs")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.dbu = 0.00025
    boundary = layout.layer(BOUNDARY)
    for path in args.lef:
        view = db.Layout()
        view.read(path)
        for macro in view.each_cell():
            cell = layout.create_cell(macro.name)
            cell.shapes(boundary).insert(db.Box(0, 0, round(macro.bbox().right * view.dbu / layout.dbu),
                                                round(macro.bbox().top * view.dbu / layout.dbu)))
            print("%s: %.3f x %.3f um" % (macro.name, macro.dbbox().width(), macro.dbbox().height()))

    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.out, save)


if __name__ == "__main__":
    main()
