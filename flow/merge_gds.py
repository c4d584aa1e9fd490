#!/usr/bin/env python3
# GDS merge of the routed block

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Merge a routed DEF with the kit's cell layouts into a GDS.")
    parser.add_argument("def_path")
    parser.add_argument("gds_path")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--top", default="foraker_ela")
    args = parser.parse_args()

    # Read the technology's layer map and reader options
    technology = db.Technology()
    technology.load(os.path.join(args.platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config

    # Name the LEF files outright, since the technology's paths count from the DEF's folder
    lef_dir = os.path.join(args.platform, "lef")
    lefs = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
    lefs.append(os.path.join(lef_dir, "fakeram_256x128.lef"))
    cell_layouts = [os.path.join(args.platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("R", "L", "SL")]
    for path in lefs + cell_layouts:
        if not os.path.exists(path):
            sys.exit(f"merge_gds: {path} is missing")
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    config.produce_lef_pins = True
    options.lefdef_config = config

    # Read the routed DEF, with every cell drawn from its LEF at first
    print(f"merge_gds: reading {args.def_path}", flush=True)
    layout = db.Layout()
    layout.read(args.def_path, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge_gds: the DEF has no top cell {args.top}")
    masters = set()
    for path in lefs:
        with open(path) as text:
            masters |= {line.split()[1] for line in text if line.startswith("MACRO ")}
    used = {layout.cell(index).name for index in top.each_child_cell()} & masters

    # Replace the LEF views of the standard cells with their layouts
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    drawn = set()
    for path in cell_layouts:
        print(f"merge_gds: reading {os.path.basename(path)}", flush=True)
        library = db.Layout()
        library.read(path)
        drawn |= {cell.name for cell in library.each_cell()} & used
        layout.read(path, merge)

    # Only the macros may lack a layout, since the kit has none of them
    abstract = sorted(used - drawn)
    for name in abstract:
        if not name.startswith("fakeram"):
            sys.exit(f"merge_gds: cell {name} has no layout in the kit")
    print(f"merge_gds: {len(drawn)} cells from the kit's layouts, {len(abstract)} macros without one")

    # Leave the macros empty
    # The decks then take them as black boxes, and the chip's merge puts in their layout. Their LEF pins are no
    # layout: the M4 supply stripes end 0.024 um from the signal pins, which would read as a spacing fault.
    for name in abstract:
        layout.cell(name).clear()

    # Copy the block's pin shapes onto their metal, so that wires of the chip land on drawn metal
    copied = 0
    for info in list(layout.layer_infos()):
        if info.datatype != 251:
            continue
        shapes = top.shapes(layout.layer(info))
        copied += shapes.size()
        top.shapes(layout.layer(info.layer, 0)).insert(shapes)
    print(f"merge_gds: {copied} pin shapes copied to the drawing layers, macros left empty: {', '.join(abstract)}")

    # Write the top and everything below it
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.select_cell(top.cell_index())
    layout.write(args.gds_path, save)
    print(f"merge_gds: wrote {args.gds_path} with {len(used)} cell masters under {args.top}")


if __name__ == "__main__":
    main()
