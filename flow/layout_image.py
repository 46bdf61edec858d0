import os
import pya

PLATFORM = os.environ["FLOW_HOME"] + "/platforms/asap7"

# LAYOUT
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [f"{PLATFORM}/lef/{name}" for name in
                    ("asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
                     "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_128x64.lef", "fakeregfile_64x64.lef")]
config.read_lef_with_def = False
config.macro_resolution_mode = 1
options.lefdef_config = config

# def_file and png_file are set by klayout's -rd options
view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("min-inst-label-size", "100000")

# CELL AND MACRO BOXES
layout = view.cellview(0).layout()
top = layout.top_cell()
cell_layer = layout.layer(pya.LayerInfo(1000, 0, "CELLS"))
macro_layer = layout.layer(pya.LayerInfo(1001, 0, "MACROS"))
# A routed database (-rd wires=1) shows its signal wires in place of the cells, which fill hides.
show_wires = globals().get("wires", "0") == "1"
for inst in top.each_inst():
    if inst.cell.name.startswith("fakeregfile"):
        top.shapes(macro_layer).insert(inst.bbox())
    elif "_ASAP7_75t_" in inst.cell.name and not inst.cell.name.startswith(("TAPCELL", "FILLER")) and not show_wires:
        top.shapes(cell_layer).insert(inst.bbox())

# LAYER COLOURS
colours = {"OUTLINE": 0x000000, "CELLS": 0xb4b4b4, "MACROS": 0xc04040, "M5.PIN": 0x2060ff, "M6.PIN": 0x2060ff,
           "M8": 0xd8c8e8, "M9": 0xc0a8e0}
if show_wires:
    colours.update({"M2": 0x9090c0, "M3": 0x60a060, "M4": 0xc0a040, "M5": 0x4080d0, "M6": 0xd06060, "M7": 0x808080})
view.clear_layers()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.name not in colours:
        continue
    props = pya.LayerPropertiesNode()
    props.source_layer_index = index
    props.fill_color = props.frame_color = colours[info.name]
    props.dither_pattern = 1 if info.name in ("OUTLINE", "M8", "M9") else 0
    view.insert_layer(view.end_layers(), props)

view.zoom_fit()
view.save_image(png_file, 1200, 1400)
