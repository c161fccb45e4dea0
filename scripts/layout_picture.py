import klayout.db as db
import klayout.lay as lay

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_labels = False
config.produce_lef_labels = False

view = lay.LayoutView()
for key, value in {"background-color": "#ffffff", "grid-visible": "false", "text-visible": "false",
                   "inst-visible": "false", "ghost-cells-visible": "false"}.items():
    view.set_config(key, value)
view.load_layout(layout, options, True)
view.clear_layers()
layout_db = view.active_cellview().layout()

# Each placed instance is drawn as its box on the outline layer of the top cell. Fill cells are
# left out: the top's empty rows hold hundreds of thousands of them.
top = layout_db.top_cell()
outline = layout_db.layer(99, 0, "OUTLINE")
for instance in list(top.each_inst()):
    if not instance.cell.name.startswith(("VIA", "sg13g2_fill", "sg13g2_decap")):
        top.shapes(outline).insert(instance.bbox())

# Cells and macros as outlines, with the supply straps above them.
styles = [("OUTLINE", 0x4060a0, 0x203060, 1), ("Metal5", 0xd09030, 0xd09030, 0), ("TopMetal1", 0xb04040, 0xb04040, 0)]
for name, fill, frame, pattern in styles:
    for index in layout_db.layer_indexes():
        info = layout_db.get_info(index)
        if info.name == name:
            node = lay.LayerPropertiesNode()
            node.source = f"{info.layer}/{info.datatype}@1"
            node.fill_color = fill
            node.frame_color = frame
            node.dither_pattern = pattern
            view.insert_layer(view.end_layers(), node)
view.max_hier_levels = 1
view.zoom_fit()

box = layout_db.top_cell().dbbox()
width = 1600
view.save_image(out, width, int(width * box.height() / box.width()))
