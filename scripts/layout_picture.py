# Layout picture of a DEF or GDS for the README, drawn by KLayout without a display
# usage: klayout -zz -r scripts/layout_picture.py -rd input=FILE -rd output=PNG [-rd lefs="A.lef B.lef"] [-rd width=PIXELS]
import pya

input_file = globals().get("input")
output_file = globals().get("output")
width = int(globals().get("width", "480"))
lefs = globals().get("lefs", "").split()

if not input_file or not output_file:
    raise SystemExit("layout_picture: input and output are required")

options = pya.LoadLayoutOptions()
if lefs:
    options.lefdef_config.macro_resolution_mode = 1
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(input_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")

# fit the die, not the labels around it
layout = view.cellview(0).layout()
box = layout.top_cell().dbbox()
view.zoom_box(box)
height = int(width * box.height() / box.width())
view.save_image(output_file, width, height)
print(f"layout_picture: wrote {output_file} ({width} x {height})")
