import os
import re
import sys
import time

import pya


def fail(message):
    print(f"render_layout: {message}", file=sys.stderr)
    sys.exit(1)


# INPUTS
started = time.time()
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
gds_path = globals().get("gds")
png_path = globals().get("png")
properties = globals().get("lyp") or os.path.join(platform, "KLayout", "asap7.lyp")
if not gds_path or not png_path:
    fail("usage: klayout -zz -r flow/render_layout.py -rd gds=LAYOUT.gds -rd png=PICTURE.png [-rd lyp=LAYERS.lyp]")
for path in (gds_path, properties):
    if not os.path.isfile(path):
        fail(f"{path} not found")

# LAYOUT
view = pya.LayoutView()
view.set_config("drawing-workers", os.environ.get("FLOW_THREADS", "1"))
try:
    view.load_layout(gds_path, False)
except RuntimeError as error:
    fail(f"cannot read {gds_path}: {error}")
layout = view.cellview(0).layout()
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{gds_path} has {len(tops)} top cells, expected one")
top = tops[0]

metals = {  # GDS layer: colour
    19: 0x4a6fa5,  # M1
    20: 0xb03a3a,  # M2
    30: 0x3f8f3f,  # M3
    40: 0xc8a020,  # M4
    50: 0x2a9fb0,  # M5
    60: 0x8a5fbf,  # M6
    70: 0xf08030,  # M7
}
for number in metals:
    index = layout.find_layer(number, 0)
    if index is None or top.bbox_per_layer(index).empty():
        fail(f"{gds_path} has no shapes on layer {number}/0, so it is not a routed layout")

# MACRO OUTLINES
# The fakeram macros are empty cells in the GDS, so they would not show. Each gets its LEF
# outline on a layer of its own, in memory only.
outline = layout.layer(pya.LayerInfo("MACRO"))
for cell in layout.each_cell():
    if not cell.is_empty():
        continue
    lef = os.path.join(platform, "lef", f"{cell.name}.lef")
    if not os.path.isfile(lef):
        fail(f"cell {cell.name} is empty and has no platform LEF {lef}")
    with open(lef) as stream:
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", stream.read(), re.MULTILINE)
    if size is None:
        fail(f"no SIZE in {lef}")
    cell.shapes(outline).insert(pya.DBox(0, 0, float(size.group(1)), float(size.group(2))))

# LAYER PROPERTIES
# The kit's colours are near-white and hollow, which draws the routed block as a pale wash
# where no layer can be told apart. The metals get their own colours here and everything
# else keeps the kit's style. M8 and M9 carry only the power straps and are left out.
try:
    view.load_layer_props(properties)
except RuntimeError as error:
    fail(f"cannot read {properties}: {error}")
shown = set()
node = view.begin_layers()
while not node.at_end():
    style = node.current().dup()
    key = (style.source_layer, style.source_datatype)
    style.visible = False
    if key[1] == 0 and key[0] in metals:
        style.visible = True
        style.fill_color = style.frame_color = metals[key[0]]
        style.dither_pattern = 0
        style.transparent = False
        style.width = 1
        shown.add(key[0])
    elif key == (235, 0):
        style.visible = True
        style.dither_pattern = 1
        style.width = 3
    view.set_layer_properties(node, style)
    node.next()
missing = sorted(set(metals) - shown)
if missing:
    fail(f"{properties} has no entry for layers {', '.join(f'{number}/0' for number in missing)}")

# Layers further down the list are drawn on top, so the macro fill goes first and the
# outline last.
block = pya.LayerPropertiesNode()
block.source = "MACRO@1"
block.fill_color = block.frame_color = 0x26262e
block.dither_pattern = 0
view.insert_layer(view.begin_layers(), block)
frame = pya.LayerPropertiesNode()
frame.source = "MACRO@1"
frame.frame_color = 0xffffff
frame.dither_pattern = 1
frame.width = 5
view.insert_layer(view.end_layers(), frame)

# PICTURE
view.max_hier()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")

# Oversampling 3 with line width and resolution 1 draws a wire a third of a pixel wide,
# so dense routing blends instead of the top layer hiding all below it.
width, height = 1000, 700
area = top.dbbox().enlarged(top.dbbox().width() * 0.01, top.dbbox().height() * 0.01)
pixels = view.get_pixels_with_options(width, height, 1, 3, 1, area)
background = pixels.pixel(0, 0)
drawn = sum(1 for y in range(0, height, 4) for x in range(0, width, 4) if pixels.pixel(x, y) != background)
if drawn < width * height / 16 * 0.2:
    fail(f"only {drawn} of {width * height // 16} sampled pixels are drawn, the picture would be empty")

partial = png_path + ".part"
pixels.write_png(partial)
os.replace(partial, png_path)
print(f"render_layout: {png_path}, {width} x {height}, {os.path.getsize(png_path) / 1000:.0f} kB, {time.time() - started:.1f} s")
