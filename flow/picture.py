# ============================================================================
# picture.py
# Layout picture of a database, for run records
# ============================================================================
import glob
import os
import subprocess
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

database, picture = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1200
height = int(sys.argv[4]) if len(sys.argv) > 4 else 500
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")

# ============================================================================
# DEF from the database
# ============================================================================

scratch = tempfile.mkdtemp(prefix="picture_")
def_file = os.path.join(scratch, "layout.def")
script = os.path.join(scratch, "write_def.tcl")
with open(script, "w") as handle:
    handle.write(f"read_db {database}\nwrite_def {def_file}\nexit\n")
subprocess.run(["openroad", "-no_init", "-exit", script], check=True, stdout=subprocess.DEVNULL)

# ============================================================================
# Render
# ============================================================================

options = db.LoadLayoutOptions()
config = options.lefdef_config
lef_files = [os.path.join(platform, "lef/asap7_tech_1x_201209.lef")]
lef_files += sorted(glob.glob(os.path.join(platform, "lef/asap7sc7p5t_28_*_1x_220121a.lef")))
lef_files += sorted(glob.glob(os.path.join(platform, "lef/fake*.lef")))
lef_files += sys.argv[5:]
config.lef_files = lef_files
config.macro_resolution_mode = 1
options.lefdef_config = config

view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.zoom_fit()
view.save_image(picture, width, height)
