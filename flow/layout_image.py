import pya

# Called as klayout -zz -r flow/layout_image.py -rd gds=... -rd layers=... -rd image=... -rd width=...
width = int(width)

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(layers)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Only the metal and macro outlines are drawn, because the device layers of 58,000
# cells turn to a grey haze at this size.
shown = {(19, 0), (20, 0), (30, 0), (40, 0), (50, 0), (60, 0), (70, 0), (80, 0), (90, 0), (235, 0)}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = (properties.source_layer, properties.source_datatype) in shown
    layer.next()

view.zoom_fit()
box = view.box()
height = int(round(width * box.height() / box.width()))
view.save_image(image, width, height)
print("layout image: %s, %d x %d px" % (image, width, height))
