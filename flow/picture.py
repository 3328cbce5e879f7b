# ==============================================================================
# picture.py    Layout picture of the final GDS for the README
# ==============================================================================
# Run as: klayout -zz -r flow/picture.py -rd gds=GDS -rd lyp=LYP -rd out=PNG

import pya

view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(lyp)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()

# Routing of M2 to M7 only, drawn solid, with the cell outlines; fill, the
# front-end layers and the M8 and M9 straps would hide it
shown = {"20/0": 0x9ecae1, "30/0": 0x74c476, "40/0": 0xfd8d3c,
         "50/0": 0x9e9ac8, "60/0": 0xe377c2, "70/0": 0x8c564b, "235/5": 0x000000}
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    key = node.source.split("@")[0]
    node.visible = key in shown
    if key in shown:
        node.fill_color = shown[key]
        node.frame_color = shown[key]
        node.dither_pattern = 0
    view.set_layer_properties(iterator, node)
    iterator.next()

view.save_image(out, 800, 420)
