# Renders a DEF of the block to a small PNG (klayout -zz -r, with -rd def=, lefs=, out=,
# and optionally layers= naming the metals to show)
import pya

lefs = lefs.split()
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(def_file if "def_file" in globals() else globals()["def"], options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Outline, cells, macros and the top mesh
shown = set(layers.split()) if "layers" in globals() else {"M1", "M8", "M9", "M5"}
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current()
    name = props.source_name if props.source_name else props.name
    props.visible = any(name.startswith(metal) for metal in shown) or "OUTLINE" in name.upper()
    view.set_layer_properties(layer, props)
    layer.next()

view.zoom_fit()
view.save_image(out, 900, 600)
