# README picture of the routed top with the slices' placements, the PLL ring and the core clock trunk
# klayout -zz -r scripts/layout_picture.py -rd top_def=... -rd slice_def=... -rd lef_files="..." -rd ring=10 -rd png=... -rd width=640
import re

import pya

hidden = re.compile(r"^(FILLER|DECAP|TAPCELL)")
sram = re.compile(r"^fakeram")
buffer = re.compile(r"^(BUF|HB|INV)")


def reader_options(routing):
    options = pya.LoadLayoutOptions()
    config = options.lefdef_config
    config.macro_resolution_mode = 1
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True
    config.lef_files = lef_files.split()
    config.produce_cell_outlines = True
    config.produce_lef_pins = False
    config.produce_obstructions = False
    config.produce_pins = False
    config.produce_blockages = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_fills = False
    config.produce_labels = False
    config.produce_lef_labels = False
    config.produce_special_routing = False
    config.produce_via_geometry = False
    config.produce_routing = routing
    config.net_property_name = "net" if routing else None
    return options


def master(inst):
    return inst.cell.basic_name().split("$")[0]


# Layers of the picture
picture = pya.Layout()
picture.dbu = 0.001
frame = picture.layer(1, 0)
slice_cells = picture.layer(2, 0)
macros = picture.layer(3, 0)
spine_cells = picture.layer(4, 0)
pll = picture.layer(5, 0)
keepout = picture.layer(6, 0)
clock = picture.layer(7, 0)
picture_top = picture.create_cell("top")
picture_slice = picture.create_cell("slice")

# Slice contents
slice_layout = pya.Layout()
slice_layout.read(slice_def, reader_options(False))
slice_top = slice_layout.top_cell()
slice_count = {"cells": 0, "macros": 0}
for inst in slice_top.each_inst():
    name = master(inst)
    if inst.cell.bbox().empty() or hidden.match(name):
        continue
    if sram.match(name):
        picture_slice.shapes(macros).insert(inst.bbox())
        slice_count["macros"] += 1
    else:
        picture_slice.shapes(slice_cells).insert(inst.bbox())
        slice_count["cells"] += 1
picture_slice.shapes(frame).insert(slice_top.bbox())

# Top cells, slice placements and the PLL
top_layout = pya.Layout()
top_layout.read(top_def, reader_options(True))
top = top_layout.top_cell()
die = top.dbbox()
plls = []
slices = 0
spine = 0
for inst in top.each_inst():
    name = master(inst)
    if inst.cell.bbox().empty() or hidden.match(name):
        continue
    if name == "l2p_slice":
        picture_top.insert(pya.CellInstArray(picture_slice.cell_index(), inst.trans))
        slices += 1
    elif name == "clk_pll":
        plls.append(inst.bbox())
    else:
        picture_top.shapes(spine_cells).insert(inst.bbox())
        spine += 1
picture_top.shapes(frame).insert(top.bbox())
if slices != 4 or len(plls) != 1:
    raise RuntimeError("expected four slices and one PLL in %s, found %d and %d" % (top_def, slices, len(plls)))

# Keep-out ring, clipped to the die
pll_box = plls[0]
picture_top.shapes(pll).insert(pll_box)
ring_width = int(round(float(ring) / picture.dbu))
ring_region = pya.Region(pll_box.enlarged(ring_width, ring_width)) - pya.Region(pll_box)
picture_top.shapes(keepout).insert(ring_region & pya.Region(top.bbox()))

# Connections of the top's nets
text = open(top_def).read()
nets_text = text[text.index("\nNETS "):text.index("\nEND NETS")]
components_text = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
masters = dict(re.findall(r"^\s*- (\S+) (\S+)", components_text, re.M))
net_of = {}
pins_on = {}
for statement in nets_text.split(";")[1:]:
    header = statement.split("+", 1)[0]
    words = header.split(None, 2)
    if len(words) < 2 or words[0] != "-":
        continue
    net = words[1]
    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", header)
    pins_on[net] = pins
    for inst, pin in pins:
        net_of[(inst, pin)] = net
del text

# Clock tree from u_pll/CLKOUT through buffers and inverters
# Only nets that drive a further buffer or a slice clock pin are drawn. The leaf nets into the spine's
# registers would cover the spine cells.
root = net_of[("u_pll", "CLKOUT")]
tree = {root}
trunk = set()
pending = [root]
while pending:
    net = pending.pop()
    for inst, pin in pins_on[net]:
        name = masters.get(inst, "")
        if name == "l2p_slice":
            trunk.add(net)
        elif buffer.match(name) and pin == "A" and (inst, "Y") in net_of:
            trunk.add(net)
            output = net_of[(inst, "Y")]
            if output not in tree:
                tree.add(output)
                pending.append(output)

# Routed shapes of the trunk nets
trunk_region = pya.Region()
property_nets = {}
for layer in top_layout.layer_indexes():
    for shape in top.shapes(layer).each():
        if not shape.prop_id:
            continue
        if shape.prop_id not in property_nets:
            property_nets[shape.prop_id] = dict(top_layout.properties(shape.prop_id)).get("net")
        if property_nets[shape.prop_id] in trunk:
            trunk_region.insert(shape.polygon)

# Wires are widened to about three pixels of the picture, so that they still show at half its size
pixel = max(die.width(), die.height()) / float(width)
picture_top.shapes(clock).insert(trunk_region.merged().sized(int(1.5 * pixel / picture.dbu)))

# Drawing
view = pya.LayoutView()
view.show_layout(picture, False)
view.clear_layers()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
styles = [
    (clock, "#00994d", "#00994d", 0, 1),
    (pll, "#5b1a1a", "#5b1a1a", 0, 1),
    (keepout, "#d62728", "#d62728", 5, 2),
    (macros, "#1d3f8c", "#ffffff", 0, 2),
    (spine_cells, "#f29b1d", "#f29b1d", 0, 1),
    (slice_cells, "#c5d3e2", "#c5d3e2", 0, 1),
    (frame, "#ffffff", "#404040", 1, 1),
]
for layer, fill, edge, dither, line_width in styles:
    info = picture.get_info(layer)
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/%d@1" % (info.layer, info.datatype)
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(edge[1:], 16)
    properties.dither_pattern = dither
    properties.width = line_width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
margin = die.width() / 100
view.zoom_box(die.enlarged(margin, margin))
size = int(width)
view.save_image(png, size, int(round(size * (die.height() + 2 * margin) / (die.width() + 2 * margin))))
print("layout picture: %d spine cells, %d slices of %d cells and %d SRAMs, %d clock trunk nets of %d in the tree"
      % (spine, slices, slice_count["cells"], slice_count["macros"], len(trunk), len(tree)))
