# Picture of the placed layout, drawn by KLayout from the DEF and the LEF views
import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"

view = pya.LayoutView()
view.load_layout(def_file, options, "", True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.max_hier()
view.clear_layers()

# Cell outlines, then the supply straps and the pins
styles = [
    ("OUTLINE", 0x2f5597, 0x2f5597, 1),
    ("Metal5", 0xe0b000, 0xe0b000, 0),
    ("TopMetal1", 0xe08080, 0xc04040, 1),
    ("Metal2.PIN", 0x000000, 0x000000, 0),
    ("Metal3.PIN", 0x000000, 0x000000, 0),
]
layout = view.active_cellview().layout()
for name, fill, frame, dither in styles:
    for index in layout.layer_indexes():
        if layout.get_info(index).name == name:
            properties = pya.LayerPropertiesNode()
            info = layout.get_info(index)
            properties.source_layer = info.layer
            properties.source_datatype = info.datatype
            properties.fill_color = fill
            properties.frame_color = frame
            properties.dither_pattern = dither
            view.insert_layer(view.end_layers(), properties)

# Spare clusters, drawn larger than they are so that they show at this scale
layout = view.active_cellview().layout()
top = view.active_cellview().cell
spare_layer = layout.layer(pya.LayerInfo(1000, 0, "SPARES"))
clusters = {}
if globals().get("spares", "0") == "1":
    import re
    for line in open(def_file):
        match = re.match(r"\s*-\s+(spare_cluster\d+)_\S+\s+\S+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
        if match:
            x, y = int(match.group(2)), int(match.group(3))
            box = clusters.get(match.group(1))
            clusters[match.group(1)] = pya.Box(x, y, x, y) if box is None else box + pya.Point(x, y)
    for box in clusters.values():
        center = box.center()
        top.shapes(spare_layer).insert(pya.DBox(center.x / 1000.0 - 12, center.y / 1000.0 - 12,
                                                center.x / 1000.0 + 12, center.y / 1000.0 + 12))
    properties = pya.LayerPropertiesNode()
    properties.source_layer = 1000
    properties.source_datatype = 0
    properties.fill_color = 0xd02020
    properties.frame_color = 0xd02020
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)

view.zoom_fit()
view.save_image(image, int(width), int(int(width) / 1.45))
