# Draws a level's GDS to a PNG, run by klayout -b -r with -rd gds, lyp, out and width
# Only the metal layers and the cell outlines are shown, since the well and implant layers cover the rest.
import pya

shown = {19, 20, 30, 40, 50, 60, 70, 100, 235}
view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(lyp)
view.set_config("text-visible", "false")
view.set_config("background-color", "#ffffff")
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current().dup()
    properties.visible = properties.source_layer in shown
    view.set_layer_properties(layers, properties)
    layers.next()
view.max_hier()
view.zoom_fit()
box = view.active_cellview().cell.dbbox()
pixels = int(width)
view.save_image(out, pixels, int(pixels * box.height() / box.width()))
