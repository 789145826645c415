import pya

# Called as klayout -zz -r flow/layout_image.py -rd gds=... -rd layers=... -rd image=... -rd width=...
width = int(width)

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(layers)
view.max_hier()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")

# Only the signal metals are drawn, in solid colours, because the device layers of
# 58,000 cells turn to a haze at this size and the top straps would hide the rest.
colours = {20: 0x3060ff, 30: 0x20c040, 40: 0xff9020, 50: 0xe03030, 60: 0xd040d0, 70: 0xf0e020}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current().dup()
    key = properties.source_layer
    properties.visible = key in colours and properties.source_datatype == 0
    if properties.visible:
        properties.fill_color = colours[key]
        properties.frame_color = colours[key]
        properties.dither_pattern = 0
    view.set_layer_properties(layer, properties)
    layer.next()

outline = view.active_cellview().cell.dbbox()
height = int(round(width * outline.height() / outline.width()))
view.zoom_box(outline)
view.save_image(image, width, height)
print("layout image: %s, %d x %d px" % (image, width, height))
