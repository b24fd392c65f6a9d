import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1], sys.argv[2]
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")

# technology and macro abstracts for the DEF reader
options = db.LoadLayoutOptions()
lefdef = db.LEFDEFReaderConfiguration()
lefs = [os.path.join(platform, "lef", name) for name in (
    "sg13g2_tech.lef", "sg13g2_stdcell.lef",
    "RM_IHPSG13_1P_512x64_c2_bm_bist.lef", "RM_IHPSG13_1P_64x64_c2_bm_bist.lef")]
lefdef.lef_files = lefs
lefdef.macro_resolution_mode = 1
options.lefdef_config = lefdef

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(def_file, options, True)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1600, 480)
