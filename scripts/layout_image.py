# ----------------------------------------------------------------------
# layout_image.py    Small picture of a level's GDS
# ----------------------------------------------------------------------

# Run as: klayout -zz -r scripts/layout_image.py -rd gds=GDS -rd png=PNG
#   -rd lefs="LEF ..." [-rd width=800]
# Metals only, each in a colour of its own. A cell that has no layout
# (the SRAM model) gets its LEF outline, in memory only.

import pya

image_width = int(globals().get("width", 800))

# GDS layer, colour
METALS = [
    ((19, 0), 0xB8B8B8),
    ((20, 0), 0x4F7FD0),
    ((30, 0), 0x3FA35A),
    ((40, 0), 0xE08A2E),
    ((50, 0), 0xC8453B),
    ((60, 0), 0x8A5BC4),
    ((70, 0), 0x2AA6A6),
    ((80, 0), 0x7A7A7A),
    ((90, 0), 0x404040),
]
OUTLINE = ((200, 0), 0x000000)

# ----------------------------------------------------------------------
# Macro sizes from the LEF files
# ----------------------------------------------------------------------

sizes = {}
for path in lefs.split():
    macro = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))

# ----------------------------------------------------------------------
# Layout and outlines
# ----------------------------------------------------------------------

view = pya.LayoutView()
view.load_layout(gds, False)
layout = view.cellview(0).layout()
top = layout.top_cell()

outline = layout.layer(pya.LayerInfo(*OUTLINE[0]))
for cell in layout.each_cell():
    if cell.is_empty() and cell.name in sizes:
        width, height = sizes[cell.name]
        cell.shapes(outline).insert(pya.DBox(0, 0, width, height))

# ----------------------------------------------------------------------
# Layers and picture
# ----------------------------------------------------------------------

view.clear_layers()
for (layer, datatype), colour in METALS + [OUTLINE]:
    node = pya.LayerPropertiesNode()
    node.source = f"{layer}/{datatype}"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 1 if (layer, datatype) == OUTLINE[0] else 0
    view.insert_layer(view.end_layers(), node)

view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.max_hier()
box = top.dbbox()
image_height = max(1, round(image_width * box.height() / box.width()))
view.zoom_box(box)
view.save_image(png, image_width, image_height)
print(f"layout_image: wrote {png}, {image_width} x {image_height}")
