# Layout picture of the final GDS for the README and the run records
#
#   klayout -zz -r scripts/layout_picture.py -rd gds=GDS -rd png=PNG [-rd width=1600]
#
# The platform's layer properties colour the layers; only M1 to M9, the cell outlines
# and the macro boundaries are drawn, so the picture stays readable at this size.
import os
import pya

gds = globals().get("gds")
png = globals().get("png")
width = int(globals().get("width", "1600"))
if not gds or not png:
    raise SystemExit("layout_picture: give -rd gds=FILE -rd png=FILE")

view = pya.LayoutView()
view.load_layout(gds, 0)
properties = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "KLayout", "asap7.lyp")
if os.path.exists(properties):
    view.load_layer_props(properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()
box = view.box()
height = max(1, int(width * box.height() / box.width()))
view.save_image(png, width, height)
print(f"layout_picture: {png} {width} x {height} from {gds}")
