import os
import pya

colors = {
    "u_corrector": 0x4e79a7, "u_loop": 0x59a14f, "u_regs": 0x9c755f, "u_pilot": 0xf28e2b,
    "u_classifier": 0xe15759, "u_plc": 0xb07aa1, "u_ncp": 0x76b7b2, "top": 0x808080,
    "kept": 0x000000, "sram": 0x303030, "region": 0x000000, "pin": 0xd00000, "die": 0xffffff,
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("lesath_sync")
layers = {name: layout.layer(number, 0) for number, name in enumerate(colors)}
with open(os.environ["BOXES"]) as boxes:
    for line in boxes:
        group, *corners = line.split()
        top.shapes(layers[group]).insert(pya.Box(*map(int, corners)))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell_by_name("lesath_sync"), index)

# die outline first, then the units, the macros, the region outlines and the pins on top
for group, color in colors.items():
    node = pya.LayerPropertiesNode()
    node.source = f"{list(colors).index(group)}/0@{index + 1}"
    node.fill_color = color
    node.frame_color = 0x000000 if group in ("die", "region") else color
    node.dither_pattern = 1 if group in ("die", "region") else 0
    node.width = 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["PNG"], 1600, 820)
