import argparse
import os

import klayout.db as db

# Three inverters of the kit, each with a Metal1 wire on its input and no diode: about 100, 210
# and 305 times the gate area. The strict antenna run must pass the first, let the second stand
# and fail the third.
LENGTHS_UM = [70.0, 154.0, 225.0]
METAL1 = (8, 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"))
    inverter = layout.cell("sg13g2_inv_1")
    top = layout.create_cell("antenna_wires")
    metal1 = layout.layer(*METAL1)
    for index, length in enumerate(LENGTHS_UM):
        y = 20.0 * index
        top.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(0.0, y)))
        # From the inverter's A pin (0.31 to 0.625 by 1.52 to 1.85 um) westwards
        top.shapes(metal1).insert(db.DBox(0.625 - length, y + 1.52, 0.625, y + 1.85))

    options = db.SaveLayoutOptions()
    options.select_cell(top.cell_index())
    layout.write(args.out, options)


if __name__ == "__main__":
    main()
