import os
import sys

import pya

platform = os.environ["FLOW_HOME"] + "/platforms/asap7/"
build_dir = os.environ["LANE_BUILD_DIR"]
stem = build_dir + "/7_final"

technology = pya.Technology()
technology.load(platform + "KLayout/asap7.lyt")
options = technology.load_layout_options

# The technology's LEF paths count from the DEF's folder, so they are given in full here.
options.lefdef_config.lef_files = [
    platform + "lef/asap7_tech_1x_201209.lef",
    platform + "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    platform + "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    platform + "lef/fakeram_256x64.lef",
]
options.lefdef_config.read_lef_with_def = False
# Cells come in empty and take their layout from the kit's GDS below.
options.lefdef_config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(stem + ".def", options)
top = layout.top_cell()
for gds in ["asap7sc7p5t_28_L_220121a.gds", "asap7sc7p5t_28_SL_220121a.gds"]:
    layout.read(platform + "gds/" + gds)

# The SRAM has no layout in the kit and stays a black box, written as an empty cell.
black_boxes = {"fakeram_256x64"}
used = set()
for index in top.called_cells():
    cell = layout.cell(index)
    used.add(cell.name)
    if cell.name in black_boxes:
        cell.ghost_cell = False
    elif cell.is_empty():
        print("Error: cell %s has no layout" % cell.name)
        sys.exit(1)

# Without timestamps the same layout gives the same file, so the content stamps downstream hold.
save = pya.SaveLayoutOptions()
save.select_cell(top.cell_index())
save.gds2_write_timestamps = False
layout.write(stem + ".gds", save)
print("GDS: %s with %d cells, %s left as black boxes" % (top.name, len(used), ", ".join(sorted(black_boxes & used))))
