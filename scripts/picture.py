#!/usr/bin/env python3
"""Layout picture of a placed level."""

import os
import sys

import klayout.db as db
import klayout.lay as lay

WIDTH_PX = 800

# Shown layers and their colours: cell outlines, macro obstructions, pins
# and the top's M7 corridors
STYLE = {
    "OUTLINE": (0x5a8fd0, 0),
    "M4.OBS": (0x606060, 0),
    "M6.OBS": (0x606060, 0),
    "M7.BLK": (0xd09030, 0),
    "M4.PIN": (0xe03030, 0),
    "M5.PIN": (0xe03030, 0),
}


# Signal wires of a routed level, faint
WIRE_STYLE = {
    "M5.WIRE": (0xb8d8b0, 0),
    "M6.WIRE": (0xd8c0e0, 0),
}


def lef_files(level):
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    files += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef")
              for flavour in ("R", "L", "SL")]
    macros = {
        "xbar_slice": ["fakeram_256x128"],
        "xbar_queue": ["fakeram_256x64", "fakeregfile_64x64"],
        "xbar_top": [],
    }[level]
    files += [os.path.join(platform, "lef", f"{macro}.lef") for macro in macros]
    if level == "xbar_top":
        files += [os.path.abspath(f"build/{part}/abstract/{part}.lef")
                  for part in ("xbar_slice", "xbar_queue")]
    return files


def main():
    level = sys.argv[1]
    stage = sys.argv[2] if len(sys.argv) > 2 else "3_place"
    routed = stage != "3_place"
    build = os.path.join("build", level)
    layout_def = os.path.abspath(os.path.join(build, f"{stage}.def"))
    output = os.path.join(build, "layout.png" if not routed else f"layout_{stage}.png")
    print(f"picture: reading {layout_def}")

    # Read the DEF with outlines, blockages and pins
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lef_files(level)
    config.read_lef_with_def = False
    # The kit LEFs name a GDS in FOREIGN: draw from the LEF instead
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.produce_obstructions = True
    config.obstructions_suffix = ".OBS"
    config.produce_blockages = True
    config.blockages_suffix = ".BLK"
    config.produce_pins = True
    config.pins_suffix = ".PIN"
    config.produce_special_routing = False
    # Draw the signal wires of the upper layers on a routed level
    config.produce_routing = routed
    config.routing_suffix = ".WIRE"
    config.produce_via_geometry = False
    config.produce_labels = False
    config.produce_lef_pins = True
    config.lef_pins_suffix = ".PIN"

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("ghost-cells-visible", "false")
    index = view.load_layout(layout_def, options, True)
    layout = view.cellview(index).layout()

    # Show only the chosen layers
    view.clear_layers()
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        name = info.name or str(info)
        style = STYLE.get(name) or (WIRE_STYLE.get(name) if routed else None)
        if style:
            colour, dither = style
            props = lay.LayerPropertiesNode()
            props.source_layer_index = layer_index
            props.source_cellview = index
            props.fill_color = colour
            props.frame_color = colour
            props.dither_pattern = 1 if name == "OUTLINE" else dither
            props.width = 3 if name.endswith(".PIN") else 1
            props.visible = True
            view.insert_layer(view.end_layers(), props)

    view.max_hier()
    view.zoom_fit()
    box = layout.top_cell().bbox()
    height = max(1, round(WIDTH_PX * box.height() / max(1, box.width())))
    view.save_image(output, WIDTH_PX, height)
    print(f"picture: wrote {output} ({WIDTH_PX} x {height} px)")


if __name__ == "__main__":
    main()
