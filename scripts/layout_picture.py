# Layout picture for the README and the run records, from a GDS or from a DEF with its LEFs
#
#   klayout -zz -r scripts/layout_picture.py -rd gds=GDS -rd png=PNG [-rd width=1600]
#   klayout -zz -r scripts/layout_picture.py -rd def=DEF -rd lefs=A.lef,B.lef -rd png=PNG
#
# The platform's layer properties colour the layers.
import os
import pya

gds = globals().get("gds")
def_file = globals().get("def")
png = globals().get("png")
width = int(globals().get("width", "1600"))
if not (gds or def_file) or not png:
    raise SystemExit("layout_picture: give -rd gds=FILE or -rd def=FILE -rd lefs=..., and -rd png=FILE")

view = pya.LayoutView()
if gds:
    view.load_layout(gds, 0)
else:
    options = pya.LoadLayoutOptions()
    options.lefdef_config.lef_files = globals().get("lefs", "").split(",")
    options.lefdef_config.read_lef_with_def = False
    view.load_layout(def_file, options, 0)
    gds = def_file
properties = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "KLayout", "asap7.lyp")
if os.path.exists(properties):
    view.load_layer_props(properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
box = view.cellview(0).layout().top_cell().dbbox()
height = max(1, int(width * box.height() / box.width()))
view.zoom_box(box)
view.save_image(png, width, height)
print(f"layout_picture: {png} {width} x {height} from {gds}")
