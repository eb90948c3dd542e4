"""Layout picture of a placed DEF, drawn by KLayout without a display.

Usage: $PYTHON_EXE scripts/layout_picture.py DEF PNG RUN_NAME
The LEF views come from the flow's platform folder ($FLOW_HOME).
"""

import os
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay


def main():
    def_file, png, run = sys.argv[1], sys.argv[2], sys.argv[3]
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
    lefs = [platform / "lef" / "sg13g2_tech.lef", platform / "lef" / "sg13g2_stdcell.lef",
            platform / "lef" / "RM_IHPSG13_1P_64x64_c2_bm_bist.lef",
            platform / "lef" / "RM_IHPSG13_1P_256x64_c2_bm_bist.lef"]

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [str(path) for path in lefs]
    config.produce_cell_outlines = True
    config.macro_resolution_mode = 1
    config.produce_placement_blockages = True
    config.produce_routing = True
    config.produce_special_routing = True

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.load_layout(def_file, options, True)
    layout = view.cellview(index).layout()
    top = layout.top_cell()

    # Title above the die
    box = top.dbbox()
    title = layout.layer(999, 0)
    font = db.TextGenerator.default_generator()
    size = box.height() / 25
    shift = db.Vector(int(box.left / layout.dbu), int((box.top + size) / layout.dbu))
    top.shapes(title).insert(font.text(f"run {run}", layout.dbu, size).moved(shift))

    # Cells, SRAM pin columns, the grid and the pins; the rest stays hidden.
    shown = [("OUTLINE", 0x909090, 0xe8e8e8, 1), ("PLACEMENT_BLK", 0xc0d8f0, 0xc0d8f0, 2),
             ("Metal4", 0x3060b0, 0x3060b0, 0), ("Metal5", 0x20a040, 0x20a040, 0),
             ("TopMetal1", 0xe08020, 0xe08020, 3), ("Metal2.PIN", 0xd00000, 0xd00000, 0),
             ("Metal3.PIN", 0xd00000, 0xd00000, 0)]
    view.clear_layers()
    for name, frame, fill, pattern in shown:
        for layer_index in layout.layer_indexes():
            info = layout.get_info(layer_index)
            if info.name == name:
                node = lay.LayerPropertiesNode()
                node.source = f"{info.layer}/{info.datatype}@1"
                node.frame_color = frame
                node.fill_color = fill
                node.dither_pattern = pattern
                view.insert_layer(view.end_layers(), node)
    node = lay.LayerPropertiesNode()
    node.source = "999/0@1"
    node.frame_color = node.fill_color = 0x000000
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
    view.set_config("cell-box-visible", "false")
    view.set_config("ghost-cells-visible", "false")
    view.max_hier()
    view.zoom_fit()
    width = 1600
    view.save_image(png, width, int(width * top.dbbox().height() / top.dbbox().width()))


if __name__ == "__main__":
    main()
