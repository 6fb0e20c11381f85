# Picture of the streamed layout: signal metals M3 to M7, each in a colour of
# its own on a black ground, with the macros dark where no signal crosses them
# klayout -zz -r flow/gds_image.py -rd gds=X.gds -rd layers=X.lyp -rd out=X.png -rd width=2400

import pya

# M3 green, M4 red, M5 yellow, M6 cyan, M7 violet; M1 and M2 carry the rails,
# and M8 and M9 only the grid, which would cover the rest.
colours = {(30, 0): 0x30c050, (40, 0): 0xe04040, (50, 0): 0xe0c030, (60, 0): 0x30c0e0, (70, 0): 0xc050d0}

view = pya.LayoutView()
index = view.load_layout(gds, True)
view.load_layer_props(layers)
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

iterator = view.begin_layers()
while not iterator.at_end():
    layer = iterator.current()
    key = (layer.source_layer, layer.source_datatype)
    layer.visible = key in colours
    if key in colours:
        layer.fill_color = colours[key]
        layer.frame_color = colours[key]
        layer.dither_pattern = 2
    view.set_layer_properties(iterator, layer)
    iterator.next()

view.max_hier()
view.zoom_fit()
outline = view.cellview(index).layout().top_cell().dbbox()
height = int(int(width) * outline.height() / outline.width())
view.save_image(out, int(width), height)
