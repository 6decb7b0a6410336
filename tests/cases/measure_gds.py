# Stand-in GDS for the TopMetal2 measurement
#
# The flow writes no GDS yet, so this streams a DEF from the database through KLayout's LEF/DEF reader with
# the platform's layer map. Cells carry only their LEF views, which is enough for the supply grid and the
# pad pins on TopMetal2.
import glob
import os
import sys

import klayout.db as db

def_file, gds_file = sys.argv[1:3]
platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2"))
print(f"measure_gds: streaming {def_file}")

# read the DEF with the platform's LEFs and layer map
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.path.join(platform, "sg13g2.map")
config.lef_files = [os.path.join(platform, "lef/sg13g2_tech.lef")] + sorted(
    path for path in glob.glob(os.path.join(platform, "lef/*.lef")) if not path.endswith("sg13g2_tech.lef"))
config.read_lef_with_def = False
layout = db.Layout()
layout.read(def_file, options)

layout.write(gds_file)
print(f"measure_gds: wrote {gds_file} with top cell {layout.top_cell().name}")
