#!/usr/bin/env python3
import argparse
import os
import shutil
import sys

import klayout.db as db

SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"


def kit_paths(pdk_root):
    kit = os.path.join(pdk_root, "ihp-sg13g2")
    ref = os.path.join(kit, "libs.ref")
    tech = os.path.join(kit, "libs.tech", "klayout", "tech")
    return {
        "lyt": os.path.join(tech, "sg13g2.lyt"),
        "map": os.path.join(tech, "sg13g2.map"),
        "lef": [
            os.path.join(ref, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
            os.path.join(ref, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
            os.path.join(ref, "sg13g2_sram", "lef", SRAM + ".lef"),
        ],
        "gds": [
            os.path.join(ref, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),
            os.path.join(ref, "sg13g2_sram", "gds", SRAM + ".gds"),
        ],
    }


def fail(message):
    print(f"ERROR: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Streams a routed DEF with the kit's cell and SRAM layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", default="lce_top")
    parser.add_argument("--out", required=True)
    parser.add_argument("--tech-dir", required=True, help="folder for the run-time copy of the layer map")
    args = parser.parse_args()

    paths = kit_paths(os.environ.get("PDK_ROOT", "/opt/pdk"))
    for path in [paths["lyt"], paths["map"], args.def_file] + paths["lef"] + paths["gds"]:
        if not os.path.isfile(path):
            fail(f"missing {path}")

    # RUN-TIME TECHNOLOGY
    # The LEF files are named with full paths, because the technology would look for them beside
    # the DEF, and a DEF read without them loses its vias with only a warning.
    os.makedirs(args.tech_dir, exist_ok=True)
    lyt = shutil.copy(paths["lyt"], args.tech_dir)
    layer_map = shutil.copy(paths["map"], args.tech_dir)
    technology = db.Technology()
    technology.load(lyt)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.map_file = os.path.abspath(layer_map)
    config.read_lef_with_def = False
    config.lef_files = [os.path.abspath(path) for path in paths["lef"]]
    options.lefdef_config = config

    # DEF
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        fail(f"no cell {args.top} in {args.def_file}")
    masters = {}
    for instance in top.each_inst():
        cell = layout.cell(instance.cell_index)
        if not cell.name.startswith("VIA"):
            masters[cell.name] = cell
    via_cells = sum(1 for cell in layout.each_cell() if cell.name.startswith("VIA"))
    print(f"read {args.def_file}: {len(masters)} masters, {via_cells} via cells")
    if not via_cells:
        fail("the DEF brought no vias")

    # CELL LAYOUTS
    # Each master's LEF view is replaced by the kit's layout of the same name.
    found = set()
    for gds in paths["gds"]:
        library = db.Layout()
        library.read(gds)
        for name, cell in masters.items():
            source = library.cell(name)
            if source is None or name in found:
                continue
            cell.clear()
            cell.copy_tree(source)
            found.add(name)
        print(f"read {gds}")
    missing = sorted(set(masters) - found)
    if missing:
        fail(f"no layout for {', '.join(missing)}")
    empty = sorted(name for name, cell in masters.items() if cell.is_empty())
    if empty:
        fail(f"empty layout for {', '.join(empty)}")

    # CHECKS
    # TopMetal2 belongs to the chip and stays empty. Each port needs its label on the kit's text
    # datatype, which the map file gives.
    names = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        names[(info.layer, info.datatype)] = index
    top_metal2 = [index for (number, _), index in names.items() if number == 134]
    drawn = sum(top.shapes(index).size() for index in top_metal2)
    if drawn:
        fail(f"{drawn} shapes on TopMetal2 in {args.top}")
    labels = 0
    for (number, datatype), index in names.items():
        if datatype != 25:
            continue
        labels += sum(1 for shape in top.shapes(index).each() if shape.is_text())
    print(f"{labels} pin labels on the kit's text datatype")
    if not labels:
        fail("no pin labels in the top cell")

    # OUTPUT
    orphans = [cell.name for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]
    for name in orphans:
        layout.delete_cell_rec(layout.cell(name).cell_index())
    layout.write(args.out)
    print(f"wrote {args.out}: {layout.cells()} cells, {len(orphans)} unused cells dropped")


if __name__ == "__main__":
    main()
