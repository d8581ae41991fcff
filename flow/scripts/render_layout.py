# Renders the full die of a routed GDS to a PNG for the README, with every
# hierarchy level shown, M1 to M7 and their vias in their own colours and the
# front-end layers hidden. The tile-render and top-render targets in the
# Makefile call it as
#   klayout -b -r flow/scripts/render_layout.py -rd gds=IN.gds -rd out=OUT.png -rd width=PIXELS
#     [-rd top=CELL] [-rd lyp=FILE] [-rd lef="MACRO.lef ..."] [-rd title=TEXT]

import os
import re
import sys

import pya


def fail(message):
    sys.stderr.write("render_layout: ERROR: %s\n" % message)
    sys.exit(1)


def option(name, default=None):
    value = globals().get(name)
    return default if value in (None, "") else value


# OPTIONS
gds_file = option("gds")
image_file = option("out")
if gds_file is None or image_file is None:
    fail("-rd gds=FILE and -rd out=FILE are both required")

try:
    image_width = int(option("width", "1000"))
except ValueError:
    fail("width must be a number of pixels, not '%s'" % option("width"))
if image_width < 64:
    fail("width %d is below 64 pixels" % image_width)

platform_dir = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
properties_file = option("lyp", os.path.join(platform_dir, "KLayout", "asap7.lyp"))
if not os.path.isfile(properties_file):
    fail("layer properties file %s not found" % properties_file)

# LAYOUT
if not os.path.isfile(gds_file):
    fail("GDS %s not found" % gds_file)
if os.path.getsize(gds_file) == 0:
    fail("GDS %s is empty" % gds_file)

layout = pya.Layout()
try:
    layout.read(gds_file)
except RuntimeError as error:
    fail("cannot read %s: %s" % (gds_file, error))

top_name = option("top")
if top_name is None:
    tops = layout.top_cells()
    if len(tops) != 1:
        fail("%s has %d top cells, name one with -rd top=CELL" % (gds_file, len(tops)))
    top_cell = tops[0]
else:
    top_cell = layout.cell(top_name)
    if top_cell is None:
        fail("%s has no cell %s" % (gds_file, top_name))

die = top_cell.dbbox()
if die.empty() or die.width() == 0 or die.height() == 0:
    fail("top cell %s in %s has no shapes" % (top_cell.name, gds_file))

# MACRO OUTLINES
# The fakeram SRAMs are abstracts and stay empty in the GDS, so the SIZE from
# their LEF is drawn into a layer of their own to make them visible.
macro_boxes = {}
for lef_file in option("lef", "").replace(",", " ").split():
    if not os.path.isfile(lef_file):
        fail("LEF %s not found" % lef_file)
    with open(lef_file) as lef:
        text = lef.read()
    for macro in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro.group(2), re.M)
        origin = re.search(r"^\s*ORIGIN\s+([-\d.]+)\s+([-\d.]+)", macro.group(2), re.M)
        if size is None:
            continue
        x, y = (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0)
        macro_boxes[macro.group(1)] = pya.DBox(-x, -y, float(size.group(1)) - x, float(size.group(2)) - y)

outline_layer = layout.layer(1000, 0)
unknown_macros = []
for cell in layout.each_cell():
    if cell.cell_index() == top_cell.cell_index() or not cell.bbox().empty() or cell.parent_cells() == 0:
        continue
    if cell.name in macro_boxes:
        cell.shapes(outline_layer).insert(macro_boxes[cell.name])
    else:
        unknown_macros.append(cell.name)
if unknown_macros:
    sys.stderr.write("render_layout: WARNING: empty cells drawn without an outline (no LEF given): %s\n"
                     % " ".join(sorted(unknown_macros)))

# VIEW
view = pya.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("drawing-workers", "2")
view.show_layout(layout, False)
view.load_layer_props(properties_file)
view.max_hier()

# LAYER STYLE
# The kit's colours are pastels that cannot be told apart on a full die, so
# every layer is restyled and only the gates, routing and die outlines are kept.
# Power straps on M6 and M7 are hatched to leave the routing beneath them
# visible. The cell boundary layer stays hidden because at die scale it paints
# every pixel of the core grey.
routing = {
    "M1": (0x36506a, 0), "M2": (0x3f6fff, 0), "M3": (0x2fbf4f, 0), "M4": (0xe8c020, 0),
    "M5": (0xe05cd0, 0), "M6": (0x30d8e0, 5), "M7": (0xff4040, 5),
}
vias = ("V0", "V1", "V2", "V3", "V4", "V5", "V6", "V7")
dimmed = {"7/0": (0x282828, 1, 1), "235/0": (0xd0d0d0, 1, 2), "235/5": (0xd0d0d0, 1, 2)}


def style(node, color, pattern, width=1):
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = pattern
    node.width = width
    node.visible = True


iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    words = node.name.split()
    layer_name = words[-2] if len(words) >= 2 else ""
    purpose = words[-1].lower() if words else ""
    source = "%d/%d" % (node.source_layer, node.source_datatype)
    node.visible = False
    if layer_name in routing and purpose in ("drawing", "pin"):
        style(node, *routing[layer_name])
    elif layer_name in vias and purpose == "drawing":
        style(node, 0xffffff, 0)
    elif source in dimmed:
        style(node, *dimmed[source])
    iterator.next()

macro_outline = pya.LayerPropertiesNode()
macro_outline.source = "1000/0"
macro_outline.name = "macro outline"
style(macro_outline, 0xffffff, 1, 2)
view.insert_layer(view.end_layers(), macro_outline)

# TITLE
margin = 0.01 * max(die.width(), die.height())
target = die.enlarged(margin, margin)
title = option("title")
if title is not None:
    pixel = target.width() / image_width
    target = pya.DBox(target.left, target.bottom, target.right, target.top + 24 * pixel)
    label = pya.Annotation()
    label.p1 = pya.DPoint(die.left, die.top + margin + 6 * pixel)
    label.p2 = label.p1
    label.fmt = title
    label.fmt_x = ""
    label.fmt_y = ""
    label.style = pya.Annotation.StyleLine
    label.outline = pya.Annotation.OutlineDiag
    label.main_position = pya.Annotation.PositionP1
    label.main_xalign = pya.Annotation.AlignLeft
    label.color = 0xffffff
    view.insert_annotation(label)

# IMAGE
image_height = int(round(image_width * target.height() / target.width()))
if os.path.exists(image_file):
    os.remove(image_file)
view.zoom_box(target)
try:
    view.save_image_with_options(image_file, image_width, image_height, 0, 3, 0, target, False)
except RuntimeError as error:
    fail("image %s was not written: %s" % (image_file, error))

if not os.path.isfile(image_file) or os.path.getsize(image_file) == 0:
    fail("image %s was not written" % image_file)
image = pya.PixelBuffer.read_png(image_file)
if image.width() != image_width or image.height() != image_height:
    fail("image %s is %dx%d, not %dx%d" % (image_file, image.width(), image.height(), image_width, image_height))

# A sample of the pixels must hold more than a few colours, to catch a view
# in which every layer was hidden or one layer covers the die.
colors = set()
for row in range(64):
    for column in range(64):
        colors.add(image.pixel(column * image_width // 64, row * image_height // 64))
if len(colors) < 8:
    fail("image %s has only %d colours in a 64x64 sample" % (image_file, len(colors)))

print("render_layout: %s (%s) written to %s, %dx%d pixels"
      % (gds_file, top_cell.name, image_file, image_width, image_height))
