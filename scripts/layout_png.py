# =============================================================================
# layout_png.py -- layout picture of a placed or routed DEF
# =============================================================================

import glob
import os

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# -----------------------------------------------------------------------------
# Technology
# -----------------------------------------------------------------------------

# The platform's .lyt names its LEFs relative to the DEF's folder, so the
# LEFs are given here by absolute path and only its layer map is kept. Cells
# are drawn from LEF (resolution mode 1), since without it every one stays
# an empty ghost cell.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] \
    + sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))) \
    + [os.path.join(platform, "lef", name + ".lef") for name in ("fakeram7_128x64", "fakeram_256x64")]
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 1
options.lefdef_config = lefdef

# -----------------------------------------------------------------------------
# Picture
# -----------------------------------------------------------------------------

view = pya.LayoutView()
view.load_layout(def_file, options, "")
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("min-inst-label-size", "100000")

# Only the M9 straps keep the platform's colours. With routed = 1 the
# signal layers M2 to M7 are drawn solid instead. Cells and macros are redrawn as filled
# boxes on two layers of their own, because their LEF views show little at
# this scale, and a routed picture shows the macros alone. Taps and the
# grid's via cells are left out.
routed = globals().get("routed", "0")
shown = {(90, 0)}
wire_colours = {}
if routed == "1":
    wire_colours = {20: 0x7fb2d9, 30: 0x3c78b4, 40: 0x58a55c, 50: 0xe0a030, 60: 0xc0504d, 70: 0x8064a2}
    shown = set((number, 0) for number in wire_colours)
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = (properties.source_layer, properties.source_datatype) in shown
    if properties.visible and properties.source_layer in wire_colours:
        properties.fill_color = wire_colours[properties.source_layer]
        properties.frame_color = wire_colours[properties.source_layer]
        properties.dither_pattern = 0
    view.set_layer_properties(layer, properties)
    layer.next()

layout = view.active_cellview().layout()
top = view.active_cellview().cell
cell_layer = layout.layer(1000, 0)
macro_layer = layout.layer(1001, 0)
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("fakeram"):
        top.shapes(macro_layer).insert(instance.bbox())
    elif routed != "1" and not name.startswith(("TAPCELL", "VIA", "FILLER", "DECAP")):
        top.shapes(cell_layer).insert(instance.bbox())

for source, fill in (("1000/0", 0x4a90c0), ("1001/0", 0x505050)):
    properties = pya.LayerPropertiesNode()
    properties.source = source
    properties.fill_color = fill
    properties.frame_color = fill
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)

view.set_config("inst-visible", "false")
view.max_hier_levels = 1
view.zoom_fit()
view.save_image(png_file, 1200, 1800)
print("layout_png: wrote", png_file)
