#!/usr/bin/env python3
# Layout picture from a DEF

import argparse
import glob
import os
import sys

import klayout.db as db
import klayout.lay as lay

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")


def main():
    parser = argparse.ArgumentParser(description="Render a placed or routed DEF to a PNG.")
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lef", action="append", default=[], help="extra LEF, e.g. a partition abstract")
    parser.add_argument("--width", type=int, default=900)
    arguments = parser.parse_args()

    # read the technology and cell LEFs, then the DEF
    lefs = [os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")]
    lefs += sorted(glob.glob(os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += sorted(glob.glob(os.path.join(PLATFORM, "lef", "fake*.lef")))
    lefs += [os.path.abspath(path) for path in arguments.lef]
    options = db.LoadLayoutOptions()
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.macro_resolution_mode = 1
    options.lefdef_config.produce_cell_outlines = True
    options.lefdef_config.cell_outline_layer = "OUTLINE"
    print(f"layout_picture: reading {arguments.def_file}", flush=True)
    layout = db.Layout()
    layout.read(arguments.def_file, options)

    # show every layer, fill off for cells, and save
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, False)
    view.max_hier()
    view.add_missing_layers()
    iterator = view.begin_layers()
    while not iterator.at_end():
        node = iterator.current()
        name = node.source_name or ""
        node.dither_pattern = 1
        # hide the top power mesh, which covers everything below it
        if name.split(".")[0] in ("M8", "M9", "V7", "V8"):
            node.visible = False
        if "OUTLINE" in name:
            node.dither_pattern = 1
            node.frame_color = 0x404040
            node.fill_color = 0xd8d8d8
        view.set_layer_properties(iterator, node)
        iterator.next()
    view.zoom_fit()
    box = layout.top_cell().dbbox()
    height = int(arguments.width * box.height() / max(box.width(), 1e-9))
    view.save_image(arguments.png, arguments.width, max(height, 100))
    print(f"layout_picture: wrote {arguments.png} ({arguments.width} x {height})", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
