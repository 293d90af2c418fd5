# Renders a layout to a PNG with KLayout: klayout -zz -r scripts/layout_image.py -rd input=GDS -rd output=PNG
import os
import pya

source = input
target = output
width = int(globals().get("width", "900"))
kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

# LAYOUT
view = pya.LayoutView()
view.load_layout(source, True)
view.load_layer_props(os.path.join(kit, "KLayout", "asap7.lyp"))
view.max_hier()
view.zoom_fit()

# IMAGE
box = view.box()
height = int(width * box.height() / box.width())
view.save_image(target, width, height)
print(f"layout image {target}: {width} x {height}")
