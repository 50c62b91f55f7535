# ============================================================================
# layout_png.py
# Small PNG picture of a DEF or GDS layout
# ============================================================================

import sys

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) < 3:
    sys.exit("usage: layout_png.py LAYOUT.def|LAYOUT.gds OUT.png [LEF ...] [--layers L/D,...]")

arguments = sys.argv[1:]
shown = None
if "--layers" in arguments:
    index = arguments.index("--layers")
    shown = set(arguments[index + 1].split(","))
    del arguments[index:index + 2]
source, picture, lefs = arguments[0], arguments[1], arguments[2:]

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.macro_resolution_mode = 1
config.lef_files = lefs
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.produce_placement_blockages = True

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(source, options, True)
view.max_hier()

# A routed layout is drawn with a few layers only, since the fill and the
# upper straps hide everything below them.
if shown is not None:
    layer = view.begin_layers()
    while not layer.at_end():
        properties = layer.current()
        properties.visible = f"{properties.source_layer}/{properties.source_datatype}" in shown
        view.set_layer_properties(layer, properties)
        layer.next()

view.zoom_fit()
view.save_image(picture, 640, 640)
print(f"wrote {picture}")
