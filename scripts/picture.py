# Picture of the routed design for the documents
#
# Run as: klayout -zz -r scripts/picture.py -rd platform=DIR -rd def=FILE -rd png=FILE
# Draws each placed cell as a box coloured by kind, the SRAMs, and the pins
# with a label for each group, and frames the spare islands. Wires, fill and taps are left out, so that the
# placement stays readable.

import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# SRAM masters, the derivative's where make names them
sram_macros = os.environ.get("SRAM_MACROS", "fakeram_256x128 fakeram_256x64").split()

options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.paths_relative_to_cwd = True
lefdef.read_lef_with_def = False
lefdef.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + \
    sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))) + \
    [os.path.join(platform, "lef", name + ".lef") for name in sram_macros]
lefdef.produce_routing = False
lefdef.produce_special_routing = False
lefdef.produce_via_geometry = False
lefdef.produce_obstructions = False
lefdef.produce_blockages = False
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False
lefdef.produce_pins = True
lefdef.produce_lef_pins = False
lefdef.pins_suffix = ".PIN"
lefdef.produce_labels = False
lefdef.produce_net_names = True
lefdef.produce_inst_names = True

design = db.Layout()
design.read(getattr(sys.modules[__name__], "def"), options)
top = design.top_cell()

# Cell sizes from the LEF, since the cells themselves are read empty
sizes = {}
for path in lefdef.lef_files:
    with open(path) as lef:
        for name, width, height in re.findall(r"^MACRO\s+(\S+)\s*$.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read(), re.S | re.M):
            sizes[name] = db.Box(0, 0, int(round(float(width) / design.dbu)), int(round(float(height) / design.dbu)))

# Kinds of cells, by master name; None leaves the cell out
def kind(name):
    if name in sram_macros:
        return "sram"
    if re.match(r"(DECAP|FILLER|TAPCELL|VIA)", name):
        return None
    if re.match(r"(SDF|DFF|ICG)", name):
        return "register"
    if re.match(r"(BUFx12f|BUFx16f|BUFx6f_ASAP7_75t_SL|BUFx4f_ASAP7_75t_SL|BUFx8_ASAP7_75t_SL)", name):
        return "buffer"
    return "logic"

picture = db.Layout()
picture.dbu = design.dbu
canvas = picture.create_cell(top.name)
layers = {name: picture.layer(number, 0, name) for number, name in
          enumerate(["die", "logic", "buffer", "register", "sram", "spare", "pin", "label"], 1)}

# Spare islands are framed a little larger than the cells they hold.
islands = {}
for instance in top.each_inst():
    cell = design.cell(instance.cell_index)
    which = kind(cell.name)
    if which:
        box = sizes[cell.name].transformed(instance.trans)
        canvas.shapes(layers[which]).insert(box)
        match = re.match(r"spare_([a-z0-9]+)_", str(instance.property(1) or ""))
        if match:
            islands[match.group(1)] = islands.get(match.group(1), db.Box()) + box
for box in islands.values():
    canvas.shapes(layers["spare"]).insert(box.enlarged(int(2.5 / design.dbu)))

# Pins, grown to be seen, and one label for each group of ports
def port_group(name):
    for prefix, group in (("pix_in", "pix_in"), ("pix_out", "pix_out"), ("eye", "eye"), ("clk", "clk"),
                          ("scan_in[15]", "APB, resets, test"), ("scan_out[15]", "APB, resets, test"),
                          ("scan_", "scan chains")):
        if name.startswith(prefix):
            return group
    return "APB, resets, test"

die = db.Box(*[int(round(float(value) / 1000 / design.dbu)) for value in
               re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                         open(getattr(sys.modules[__name__], "def")).read(200000)).groups()])
canvas.shapes(layers["die"]).insert(die)

groups = {}
for layer_index in design.layer_indexes():
    if not design.get_info(layer_index).name.endswith(".PIN"):
        continue
    for shape in top.shapes(layer_index).each():
        net = shape.property(1)
        if not net or net in ("VDD", "VSS"):
            continue
        box = shape.bbox()
        canvas.shapes(layers["pin"]).insert(box.enlarged(int(0.8 / design.dbu)))
        group = port_group(net)
        groups[group] = groups.get(group, db.Box()) + box

def label(text, x, y):
    item = db.Text(text, db.Trans(db.Trans.R0, x, y))
    item.size = int(4 / design.dbu)
    canvas.shapes(layers["label"]).insert(item)

um = int(1 / design.dbu)
for group, box in groups.items():
    centre = box.center()
    if box.left <= die.left:
        label(group, die.left - 24 * um, centre.y + 3 * um)
    elif box.right >= die.right:
        label(group, die.right + 3 * um, centre.y + 3 * um)
    elif box.top >= die.top:
        label(group, centre.x - 4 * um, die.top + 3 * um)
    elif group == "scan chains":
        label(group, centre.x, die.bottom - 7 * um)
    else:
        label(group, box.left, die.bottom - 7 * um)
label("registers and clock gates green, logic blue, clock buffers orange, SRAMs outlined, spare islands magenta, pins red",
      die.left, die.bottom - 14 * um)

# Drawing
colours = {"die": 0x808080, "logic": 0x4a90d9, "buffer": 0xe8a33d, "register": 0x2e8b57,
           "sram": 0xb0b0b0, "spare": 0xd01fd0, "pin": 0xd62728, "label": 0x000000}
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("text-color", "#000000")
view.set_config("text-font", "0")
view.set_config("apply-text-trans", "true")
view.set_config("grid-visible", "false")
index = view.show_layout(picture, False)
view.max_hier()
view.clear_layers()
for name, layer in layers.items():
    node = lay.LayerPropertiesNode()
    node.source = "%d/0@%d" % (picture.get_info(layer).layer, index + 1)
    node.fill_color = colours[name]
    node.frame_color = colours[name]
    node.dither_pattern = 1 if name in ("die", "sram", "spare") else 0
    node.width = 2 if name == "spare" else 1
    view.insert_layer(view.end_layers(), node)
frame = db.Box(die.left - 28 * um, die.bottom - 18 * um, die.right + 28 * um, die.top + 12 * um)
view.zoom_box(db.DBox(frame.left * design.dbu, frame.bottom * design.dbu, frame.right * design.dbu, frame.top * design.dbu))
width = 1600
height = int(width * frame.height() / frame.width())
view.save_image(png, width, height)
print("Picture %s, %d x %d pixels" % (png, width, height))
