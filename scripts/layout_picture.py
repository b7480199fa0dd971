# Layout picture of a DEF for the README, drawn by KLayout without a display
# usage: klayout -zz -r scripts/layout_picture.py -rd input=DEF -rd output=PNG [-rd lefs="A.lef B.lef"] [-rd width=PIXELS]
#        [-rd window=X1,Y1,X2,Y2] [-rd highlight=FILE]
# window in um, highlight a file of instance names (one a line) drawn in red with the wires of their nets
import re
import pya

input_file = globals().get("input")
output_file = globals().get("output")
width = int(globals().get("width", "480"))
lefs = globals().get("lefs", "").split()
window = globals().get("window")
highlight_file = globals().get("highlight")

if not input_file or not output_file:
    raise SystemExit("layout_picture: input and output are required")

# Filler and decap cells cover every free site of the rows and would hide the cells, so they are left out
FILLER = re.compile(r"fill|decap", re.IGNORECASE)
PAD = re.compile(r"IOPad|Corner|bondpad")
MACRO_HEIGHT_UM = 20.0
SUPPLY_NETS = {"VDD", "VSS"}
ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
NAME = 1


def plain(name):
    return name.replace("\\", "")


def nets_on(def_file, instances):
    nets = set()
    in_nets = False
    in_pins = False
    net = None
    with open(def_file) as text:
        for line in text:
            if line.startswith("NETS"):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            words = line.split()
            if words[:1] == ["-"]:
                net = plain(words[1])
                in_pins = True
            if in_pins:
                for instance in re.findall(r"\(\s*(\S+)\s+\S+\s*\)", line.split("+")[0]):
                    if plain(instance) in instances:
                        nets.add(net)
                in_pins = "+" not in line and ";" not in line
    return nets


# read
options = pya.LoadLayoutOptions()
options.lefdef_config.net_property_name = NAME
options.lefdef_config.instance_property_name = NAME
if lefs:
    options.lefdef_config.macro_resolution_mode = 1
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(input_file, options)
top = layout.top_cell()
outline = layout.find_layer(pya.LayerInfo("OUTLINE"))


def metal(name):
    return layout.find_layer(pya.LayerInfo(name))


marked = set()
if highlight_file:
    with open(highlight_file) as names:
        marked = {plain(line.strip()) for line in names if line.strip()}
marked_nets = nets_on(input_file, marked) if marked else set()

# cells, macros and pads as boxes
cells = layout.layer(pya.LayerInfo("cells"))
macros = layout.layer(pya.LayerInfo("macros"))
pads = layout.layer(pya.LayerInfo("pads"))
marked_cells = layout.layer(pya.LayerInfo("marked cells"))
found = set()
for instance in top.each_inst():
    name = instance.property(NAME)
    master = instance.cell
    if name is None or FILLER.search(master.name):
        continue
    box = master.bbox_per_layer(outline) if outline is not None else master.bbox()
    if box.empty():
        box = master.bbox()
    box = box.transformed(instance.trans)
    if plain(name) in marked:
        target = marked_cells
        found.add(plain(name))
    elif PAD.search(master.name):
        target = pads
    elif box.height() * layout.dbu > MACRO_HEIGHT_UM:
        target = macros
    else:
        target = cells
    top.shapes(target).insert(box)

missing = marked - found
if missing:
    print(f"layout_picture: {len(missing)} of {len(marked)} instances not found, for example {sorted(missing)[0]}")

# Vias and the cells' own geometry are not drawn
top.clear_insts()

# signal wires, and a copy of the marked ones
marked_wires = layout.layer(pya.LayerInfo("marked wires"))
for name in ROUTING_LAYERS:
    layer = metal(name)
    if layer is None:
        continue
    signal = pya.Shapes()
    for shape in top.shapes(layer).each():
        net = shape.property(NAME)
        if net in SUPPLY_NETS:
            continue
        signal.insert(shape)
        if net is not None and plain(net) in marked_nets:
            top.shapes(marked_wires).insert(shape)
    top.clear(layer)
    top.shapes(layer).insert(signal)

# view
view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.clear_layers()


def draw(layer, fill, frame=None, dither=0):
    if layer is None:
        return
    props = pya.LayerPropertiesNode()
    props.source_layer_index = layer
    props.source_cellview = 0
    props.fill_color = int(fill.lstrip("#"), 16)
    props.frame_color = int((frame or fill).lstrip("#"), 16)
    props.dither_pattern = dither
    view.insert_layer(view.end_layers(), props)


# Drawn in this order, the last on top. In the whole chip Metal4 is denser than the pixels, so it goes under
# the cells and shows in the channels; Metal5 goes over them.
draw(outline, "#ffffff", "#909090", dither=1)
draw(pads, "#c8c8c8", "#808080")
draw(macros, "#8496ad", "#5a6b80")
if window:
    draw(cells, "#ddd5c0", "#8f8878")
    draw(metal("Metal2"), "#e4dbee")
    draw(metal("Metal3"), "#d2e8ca")
    draw(metal("Metal4"), "#c4dbef")
    draw(metal("Metal5"), "#f3d3b5")
else:
    draw(metal("Metal4"), "#8fb8dc")
    draw(cells, "#d6cfbd")
    draw(metal("Metal5"), "#d9661f")
draw(marked_cells, "#ff4040", "#900000")
draw(marked_wires, "#c00000")

# fit the die, or the window
if window:
    x1, y1, x2, y2 = (float(value) for value in window.split(","))
    box = pya.DBox(x1, y1, x2, y2)
else:
    box = top.dbbox()
height = int(width * box.height() / box.width())

# Three times oversampling turns the wires below a pixel into a tint that follows their density
view.save_image_with_options(output_file, width, height, 0, 3, 0, box, False)
print(f"layout_picture: wrote {output_file} ({width} x {height}), {len(found)} instances and {len(marked_nets)} nets marked")
