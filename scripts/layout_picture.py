# ----------------------------------------------------------------------------
# layout_picture.py  small PNG of a placed or routed DEF
# ----------------------------------------------------------------------------
import pya

lef = platform + "/lef/"
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [
    lef + "asap7_tech_1x_201209.lef",
    lef + "asap7sc7p5t_28_L_1x_220121a.lef",
    lef + "asap7sc7p5t_28_SL_1x_220121a.lef",
    lef + "fakeram7_64x256.lef",
]
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(layout_file, options, True)
view.max_hier_levels = 20
layout = view.cellview(0).layout()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("min-inst-label-size", "100000")

# Cell and macro outlines and the pins, so that the picture shows where the
# logic sits. A routed DEF adds its signal wires by layer (wires=1).
colors = {
    "OUTLINE": 0x3060c0, "M4.PIN": 0xd02020, "M5.PIN": 0xd02020,
}
if globals().get("wires", "0") == "1":
    colors.update({
        "M2": 0x60a060, "M3": 0xc0a030, "M4": 0x30a0c0,
        "M5": 0xc05090, "M6": 0x8060c0, "M7": 0xe07020,
    })
view.clear_layers()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.name not in colors:
        continue
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/%d" % (info.layer, info.datatype)
    properties.fill_color = colors[info.name]
    properties.frame_color = colors[info.name]
    properties.dither_pattern = 1 if info.name == "OUTLINE" else 0
    view.insert_layer(view.end_layers(), properties)

view.zoom_fit()
view.save_image(png, 900, 620)
print("layout picture " + png)
