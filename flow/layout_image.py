import os
import sys

import klayout.db as db
import klayout.lay as lay

flow_dir = os.environ["FLOW_DIR"]
stage = sys.argv[1]

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.environ[name] for name in
                    ("TECH_LEF", "STDCELL_LEF", "IO_LEF", "BONDPAD_LEF", "SRAM_LEF")]
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.produce_placement_blockages = False

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
# Cells from LEF alone have no drawing, and their name boxes would cover the picture
view.set_config("ghost-cells-visible", "false")
view.load_layout(f"{flow_dir}/{stage}.def", options, True)
view.max_hier()
view.zoom_fit()
# An optional second argument names the picture, a third its size in pixels
picture = sys.argv[2] if len(sys.argv) > 2 else f"{flow_dir}/{stage}.png"
size = int(sys.argv[3]) if len(sys.argv) > 3 else 1400
view.save_image(picture, size, size)
