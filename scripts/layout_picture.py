# picture of the routed block for the README, drawn from the GDS
# klayout -zz -r scripts/layout_picture.py -rd gds=FILE -rd lyp=FILE -rd image=FILE
import pya

view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(lyp)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()

# signal metals M2 to M7 only; the outline and the upper supply straps would
# hide the wiring
colours = {20: 0x2060c0, 30: 0x20a040, 40: 0xc04040, 50: 0xc0a020,
           60: 0x8040c0, 70: 0x20a0a0}
iterator = view.begin_layers()
while not iterator.at_end():
    layer = iterator.current()
    properties = layer.dup()
    properties.visible = properties.source_layer in colours
    if properties.visible:
        properties.fill_color = colours[properties.source_layer]
        properties.frame_color = colours[properties.source_layer]
        properties.dither_pattern = 2
    view.set_layer_properties(iterator, properties)
    iterator.next()

view.zoom_fit()
view.save_image(image, 900, 600)
