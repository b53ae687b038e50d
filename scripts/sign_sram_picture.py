"""Picture of a sign SRAM's pin edge."""
import glob
import os
import sys

import klayout.db as db
import klayout.lay as lay

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
definition = sys.argv[1] if len(sys.argv) > 1 else "build/firn_ddm/sign_sram_access.def"
picture = sys.argv[2] if len(sys.argv) > 2 else "build/firn_ddm/sign_sram_access.png"

# Read the layout with the kit's LEFs and the partition's abstract, by absolute paths because KLayout
# takes relative LEF paths from the DEF's folder
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "asap7_tech_1x_201209.lef")] + sorted(
    glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef"))
) + [os.path.join(platform, "fakeram_256x64.lef"), os.path.abspath("build/dematch_partition/dematch_partition.lef")]
config.read_lef_with_def = False
config.macro_resolution_mode = 1
layout = db.Layout()
layout.read(definition, options)
print(f"picture: read {definition}")

# Find the west sign SRAM's lower west corner, where rd_out[0] leaves the pin edge toward the merge
top = layout.top_cell()
corner = None
for instance in top.each_inst():
    if instance.cell.name == "fakeram_256x64":
        box = instance.dbbox()
        if corner is None or box.left < corner.left:
            corner = box
if corner is None:
    sys.exit("picture: no fakeram_256x64 in the layout")
window = db.DBox(corner.left - 1.2, corner.bottom - 0.3, corner.left + 2.8, corner.bottom + 2.5)

# Show M4 to M7 with their vias, and the SRAM's M4 obstruction in red
view = lay.LayoutView()
view.load_layout(definition, options, True)
view.max_hier()
shown = ("M4", "V4", "M5", "V5", "M6", "V6", "M7", "M4.OBS")
for layer in view.each_layer():
    name = layer.source.split("@")[0].split(" ")[0]
    layer.visible = name in shown or (name.split(".")[0] in shown and name.endswith(".PIN"))
    if name == "M4.OBS":
        layer.fill_color = 0xB04040
        layer.frame_color = 0xFF8080
        layer.dither_pattern = 2
view.zoom_box(window)
view.save_image(picture, 1400, 1000)
print(f"picture: wrote {picture} for the window {window}")
