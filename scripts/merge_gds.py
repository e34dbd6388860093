import argparse
import os
import re
import sys

import klayout.db as db

# LAYERS
# Metal and via numbers of the kit's stream map. Pins come on datatype 2 and their names on 25.
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
DRAWING = 0
PIN = 2


def kit_paths():
    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    flow = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    return {
        "kit": os.path.join(pdk, "ihp-sg13g2", "libs.ref"),
        "platform": os.path.join(flow, "platforms", "ihp-sg13g2"),
    }


def def_masters(def_path):
    masters = set()
    component = re.compile(r"^\s*-\s+\S+\s+(\S+)")
    with open(def_path) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = component.match(line)
                if match:
                    masters.add(match.group(1))
    return masters


def memory_views(masters, paths):
    lefs, gdss = [], []
    for master in sorted(masters):
        if not master.startswith("RM_IHPSG13_"):
            continue
        platform_lef = os.path.join(paths["platform"], "lef", master + ".lef")
        kit_lef = os.path.join(paths["kit"], "sg13g2_sram", "lef", master + ".lef")
        lefs.append(platform_lef if os.path.exists(platform_lef) else kit_lef)
        gdss.append(os.path.join(paths["kit"], "sg13g2_sram", "gds", master + ".gds"))
    return lefs, gdss


def same_shapes(layout, first, second):
    for index in layout.layer_indexes():
        if not (db.Region(first.begin_shapes_rec(index)) ^ db.Region(second.begin_shapes_rec(index))).is_empty():
            return False
    return True


# A hardened block's GDS brings its own copies of the kit's cells and vias, which the reader
# renames (sg13g2_inv_1$1). A copy equal to the original is replaced by it, so that every cell
# keeps its library name.
def merge_copies(layout):
    copy_name = re.compile(r"(.+)\$\d+$")
    tops = set(layout.each_top_cell())
    kept = []
    for index in [cell.cell_index() for cell in layout.each_cell()]:
        if not layout.is_valid_cell_index(index):
            continue
        cell = layout.cell(index)
        match = copy_name.match(cell.name)
        original = layout.cell(match.group(1)) if match else None
        if original is None:
            continue
        if not same_shapes(layout, cell, original):
            kept.append(cell.name)
            continue
        for parent in list(cell.each_parent_inst()):
            instance = parent.child_inst()
            array = instance.cell_inst.dup()
            array.cell_index = original.cell_index()
            layout.cell(parent.parent_cell_index()).replace(instance, array)
        layout.delete_cell(cell.cell_index())

    # Cells that only the removed copies used are left without a parent.
    for index in [index for index in layout.each_top_cell() if index not in tops]:
        if layout.is_valid_cell_index(index):
            layout.prune_cell(index, -1)
    if kept:
        print("merge_gds: cells that differ from their namesake keep their new names: " + " ".join(kept))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    parser.add_argument("out")
    parser.add_argument("--block", nargs=2, action="append", default=[], metavar=("LEF", "GDS"))
    args = parser.parse_args()

    paths = kit_paths()
    masters = def_masters(args.def_path)
    memory_lefs, memory_gdss = memory_views(masters, paths)
    lefs = [
        os.path.join(paths["platform"], "lef", "sg13g2_tech.lef"),
        os.path.join(paths["platform"], "lef", "sg13g2_stdcell.lef"),
    ] + memory_lefs + [lef for lef, _ in args.block]
    gdss = [os.path.join(paths["kit"], "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")] + memory_gdss
    gdss += [gds for _, gds in args.block]
    missing = [path for path in [args.def_path] + lefs + gdss if not os.path.exists(path)]
    if missing:
        sys.exit("merge_gds: missing " + " ".join(missing))

    # READ
    # Every macro takes its GDS, never its LEF abstract. LEF paths are absolute, because
    # relative ones count from the DEF's folder and lost vias go by with a warning only.
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = os.path.join(paths["platform"], "sg13g2.map")
    config.lef_files = [os.path.abspath(path) for path in lefs]
    config.read_lef_with_def = False
    config.macro_layout_files = [os.path.abspath(path) for path in gdss]
    config.macro_resolution_mode = 2
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_obstructions = False
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(args.def_path, options)
    top = layout.top_cell()
    merge_copies(layout)

    # Every master in the DEF must have come from a GDS.
    empty = [name for name in sorted(masters) if layout.cell(name) is None or layout.cell(name).is_empty()]
    if empty:
        sys.exit("merge_gds: no layout for " + " ".join(empty))

    # PINS
    # The DEF's pins come out on the pin datatype alone. KLayout's DRC and the LVS extraction
    # read drawn metal, so each pin shape is copied to the drawing datatype as well.
    copied = 0
    for name, number in METALS.items():
        pin = layout.find_layer(number, PIN)
        if pin is None:
            continue
        region = db.Region(top.shapes(pin))
        top.shapes(layout.layer(number, DRAWING)).insert(region)
        copied += region.count()
    print(f"merge_gds: {top.name}, {len(masters)} masters, {copied} pin shapes on drawn metal")

    layout.write(args.out)


if __name__ == "__main__":
    main()
