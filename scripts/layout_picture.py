"""Layout picture of a placed or routed level."""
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

# Show cell outlines, macros and the upper supply straps
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(definition, options, True)
view.max_hier()
shown = ("M5", "M6", "M7", "M8", "M9")
for layer in view.each_layer():
    name = layer.source.split("@")[0].split(" ")[0]
    base = name.split(".")[0]
    layer.visible = (base in shown and not name.endswith((".OBS", ".LABEL", ".PIN"))) or base == "OUTLINE"
view.zoom_fit()
layout = view.cellview(0).layout()
box = layout.top_cell().dbbox()
height = max(200, int(width * box.height() / max(box.width(), 1e-9)))
view.save_image(picture, width, height)
print(f"picture: wrote {picture}, {width} x {height} pixels, die {box.width():.1f} x {box.height():.1f} um")
