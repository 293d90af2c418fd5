# Renders a layout to a PNG with KLayout:
#   klayout -zz -r scripts/layout_image.py -rd input=GDS_OR_BOX_LIST -rd output=PNG [-rd width=PIXELS]
import os
import pya

kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
width = int(globals().get("width", "900"))

# LAYOUT
# A box list (scripts/placement_boxes.tcl) is drawn as die, cells, macros and PHY;
# a GDS is drawn with the kit's layer colours.
view = pya.LayoutView()
if input.endswith(".txt"):
    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("placement")
    colours = {"die": 0x303040, "cell": 0x7080a0, "macro": 0x40a0ff, "phy": 0xffa040}
    layers = {kind: layout.layer(number, 0) for number, kind in enumerate(colours, 1)}
    with open(input) as boxes:
        for line in boxes:
            kind, x0, y0, x1, y1 = line.split()
            top.shapes(layers[kind]).insert(pya.DBox(float(x0), float(y0), float(x1), float(y1)))
    view.show_layout(layout, False)
    view.clear_layers()
    for number, (kind, colour) in enumerate(colours.items(), 1):
        node = pya.LayerPropertiesNode()
        node.source = f"{number}/0"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
else:
    view.load_layout(input, True)
    view.load_layer_props(os.path.join(kit, "KLayout", "asap7.lyp"))
    # With shown=NAME,NAME only those layers are drawn, filled solid, so that the routing reads at
    # a small size; the kit's hatching turns the whole die into one shade.
    shown = [name for name in globals().get("shown", "").split(",") if name]
    if shown:
        node = view.begin_layers()
        while not node.at_end():
            properties = node.current()
            keep = any(name in properties.name for name in shown)
            properties.visible = keep
            if keep:
                properties.dither_pattern = 0
            node.next()
view.max_hier()
view.zoom_fit()

# IMAGE
box = view.box()
height = int(width * box.height() / box.width())
view.save_image(output, width, height)
print(f"layout image {output}: {width} x {height}")
