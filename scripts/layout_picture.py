"""Layout picture of a placed or routed level"""
import glob
import os
import sys

import klayout.db as db
import klayout.lay as lay

definition, picture = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1200
extra_lefs = [os.path.abspath(path) for path in sys.argv[4:]]

# Read the kit's LEFs by absolute path, since KLayout takes relative ones from the DEF's folder
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "asap7_tech_1x_201209.lef")] + sorted(
    glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef"))
) + sorted(glob.glob(os.path.join(platform, "fake*.lef"))) + extra_lefs
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.instance_property_name = 1
config.special_routing_suffix, config.special_routing_datatype = ".SUPPLY", 5
layout = db.Layout()
layout.read(definition, options)
top = layout.top_cell()
die = top.bbox()
dbu = layout.dbu
pixel = die.width() / width
print(f"picture: read {definition}, die {die.width() * dbu:.1f} x {die.height() * dbu:.1f} um")

# Picture layers in drawing order, with fill, frame, stipple and frame width in
# subpixels. The density layers have no frame and a sparse stipple, so they tint
# the cells below them.
levels = (0.06, 0.09, 0.12, 0.15)
styles = {
    "spare": (0xebe5d8, 0xebe5d8, 0, 0),
    "logic": (0xd6c08e, 0xd6c08e, 0, 0),
    "density1": (0xb8cce4, 0xb8cce4, "tint", 0),
    "density2": (0x88a4cc, 0x88a4cc, "tint", 0),
    "density3": (0x7090c0, 0x7090c0, "shade", 0),
    "density4": (0x4068a8, 0x4068a8, "shade", 0),
    "mesh": (0x999999, 0x999999, 1, 1),
    "partition": (0xcfe0c8, 0x5f8a55, 0, 3),
    "sram": (0xe5a04f, 0x8a5219, 0, 3),
    "label": (0x202020, 0x202020, 0, 3),
    "die": (0x404040, 0x404040, 1, 3),
}
sketch = db.Layout()
sketch.dbu = dbu
canvas = sketch.create_cell(top.name)
layers = {name: sketch.layer(number, 0, name) for number, name in enumerate(styles, 1)}
canvas.shapes(layers["die"]).insert(die)

# Sort the instances into spare cells, logic and macros
spare, logic, macros = db.Region(), db.Region(), []
for instance in top.each_inst():
    cell_name = instance.cell.name
    box = instance.bbox()
    if "_ASAP7_75t_" in cell_name:
        (spare if cell_name.startswith(("FILLER", "DECAP", "TAPCELL")) else logic).insert(box)
    elif instance.property(1) is not None and min(box.width(), box.height()) > 2 / dbu:
        macros.append((instance.property(1), cell_name, box))
canvas.shapes(layers["spare"]).insert(spare.merged())
print(f"picture: {logic.count()} logic cells, {spare.count()} filler, decap and tap cells, {len(macros)} macros")

# Close the gaps of a few pixels between logic cells, so that the logic reads as areas
canvas.shapes(layers["logic"]).insert(logic.merged().sized(2 * pixel).sized(-2 * pixel))

# Sum the signal wire area on M2 to M7 in tiles of four pixels, and draw each supply
# strap on M8 and M9 as a hairline
step = int(4 * pixel)
columns, rows = die.width() // step + 1, die.height() // step + 1
density = [[0.0] * columns for row in range(rows)]
for index in layout.layer_indexes():
    name = layout.get_info(index).name
    if name in ("M2", "M3", "M4", "M5", "M6", "M7"):
        areas = db.Region(top.shapes(index)).rasterize(die.p1, db.Vector(step, step), columns, rows)
        for row in range(rows):
            for column in range(columns):
                density[row][column] += areas[row][column] / (6 * step * step)
    elif name in ("M8.SUPPLY", "M9.SUPPLY"):
        for strap in db.Region(top.shapes(index)).each_merged():
            box = strap.bbox()
            center = box.center()
            if box.width() > box.height():
                canvas.shapes(layers["mesh"]).insert(db.Box(box.left, center.y, box.right, center.y + 1))
            else:
                canvas.shapes(layers["mesh"]).insert(db.Box(center.x, box.bottom, center.x + 1, box.top))

# Shade each tile by the mean density of its three by three neighbourhood, which keeps
# single busy tiles from speckling the map
tiles = [db.Region() for level in levels]
for row in range(rows):
    for column in range(columns):
        nearby = [density[near][column + offset] for near in range(max(row - 1, 0), min(row + 2, rows))
                  for offset in (-1, 0, 1) if 0 <= column + offset < columns]
        level = sum(sum(nearby) / len(nearby) >= threshold for threshold in levels)
        if level:
            corner = die.p1 + db.Vector(column * step, row * step)
            tiles[level - 1].insert(db.Box(corner, corner + db.Vector(step, step)))
for level, region in enumerate(tiles, 1):
    canvas.shapes(layers[f"density{level}"]).insert(region.merged() & db.Region(die))

# Fill the macros and label them with their instance names, across or along the macro
# and broken after the hierarchy dots, whichever gives the largest text. Each label is
# drawn nine times a third of a pixel apart to make the strokes bold.
bold = [db.Vector(x * pixel / 3, y * pixel / 3) for x in (-1, 0, 1) for y in (-1, 0, 1)]
for name, cell_name, box in macros:
    canvas.shapes(layers["partition" if cell_name == "dematch_partition" else "sram"]).insert(box)
    size, lines, turned = 0, [], False
    for candidate in ([name], name.replace(".", ".\n").split("\n")):
        for along, across, rotated in ((box.width(), box.height(), False), (box.height(), box.width(), True)):
            fit = min(along / (0.9 * max(map(len, candidate))), across / (1.5 * len(candidate)), 16 * pixel)
            if fit > size:
                size, lines, turned = fit, candidate, rotated
    if size < 7 * pixel:
        continue
    for row, line in enumerate(lines):
        offset = int((row - (len(lines) - 1) / 2) * 1.25 * size)
        origin = box.center() + (db.Vector(offset, 0) if turned else db.Vector(0, -offset))
        for shift in bold:
            text = db.Text(line, db.Trans(db.Trans.R90 if turned else db.Trans.R0, origin + shift))
            text.size, text.font = int(size), 2
            text.halign, text.valign = db.HAlign.HAlignCenter, db.VAlign.VAlignCenter
            canvas.shapes(layers["label"]).insert(text)

# Draw with three by three subpixels, so that the stipples blend into tints
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "2")
view.show_layout(sketch, False)
view.clear_layers()
stipples = {"tint": view.add_stipple("tint", "*..\n.*.\n..*"), "shade": view.add_stipple("shade", "**.\n*.*\n.**")}
for number, (name, (fill_colour, frame_colour, pattern, line_width)) in enumerate(styles.items(), 1):
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0"
    node.name = name
    node.fill_color, node.frame_color, node.width = fill_colour, frame_colour, line_width
    node.dither_pattern = stipples.get(pattern, pattern)
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
height = round(width * die.height() / die.width())
view.save_image_with_options(picture, width, height, 1, 3, 1, db.DBox(), False)
print(f"picture: wrote {picture}, {width} x {height} pixels")
