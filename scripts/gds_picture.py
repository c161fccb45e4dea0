import klayout.db as db
import klayout.lay as lay

view = lay.LayoutView()
for key, value in {"background-color": "#ffffff", "grid-visible": "false", "text-visible": "false",
                   "ghost-cells-visible": "false"}.items():
    view.set_config(key, value)
view.load_layout(gds, True)
view.clear_layers()

# LAYERS
# Diffusion and the signal metals, with the TopMetal1 straps hatched above them, so that the
# partitions' own cells, routing and SRAMs show at chip scale.
styles = [
    ("Activ", 1, 0, 0xc8c8c8),
    ("Metal2", 10, 0, 0x6f8fc8),
    ("Metal3", 30, 0, 0x5fb070),
    ("Metal4", 50, 0, 0xc8a060),
    ("TopMetal1", 126, 0, 0xb04040),
]
for name, layer, datatype, color in styles:
    node = lay.LayerPropertiesNode()
    node.name = name
    node.source = f"{layer}/{datatype}@1"
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 0 if name != "TopMetal1" else 1
    view.insert_layer(view.end_layers(), node)

view.max_hier_levels = 20
view.zoom_fit()
box = view.active_cellview().layout().top_cell().dbbox()
width = int(width) if "width" in globals() else 1600
view.save_image(out, width, int(width * box.height() / box.width()))
