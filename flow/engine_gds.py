import os
import sys

import pya

platform = os.environ["FLOW_HOME"] + "/platforms/asap7/"
build_dir = os.environ["ENGINE_BUILD"]
lane_lef = os.path.abspath(os.environ["LANE_LEF"])
lane_gds = os.environ["LANE_GDS"]
stem = build_dir + "/7_final"

technology = pya.Technology()
technology.load(platform + "KLayout/asap7.lyt")
options = technology.load_layout_options

# The technology's LEF paths count from the DEF's folder, so they are given in full here.
options.lefdef_config.lef_files = [
    platform + "lef/asap7_tech_1x_201209.lef",
    platform + "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    lane_lef,
]
options.lefdef_config.read_lef_with_def = False
# Cells and the lanes come in empty and take their layout from the GDS files below.
options.lefdef_config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(stem + ".def", options)
top = layout.top_cell()

# The lane's GDS comes first and fills the lane and the kit cells inside it. The kit's GDS then fills the cells that
# only the top uses. A cell that is there already is not read again, so no shape is doubled.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.SkipNewCell
layout.read(lane_gds, merge)
layout.read(platform + "gds/asap7sc7p5t_28_L_220121a.gds", merge)

# The SRAMs have no layout in the kit and stay black boxes inside the lane, as in the lane's own GDS.
black_boxes = {"fakeram_256x64"}
used = set()
for index in top.called_cells():
    cell = layout.cell(index)
    used.add(cell.name)
    if cell.name in black_boxes:
        cell.ghost_cell = False
    elif cell.is_empty() or cell.is_ghost_cell():
        print("Error: cell %s has no layout" % cell.name)
        sys.exit(1)

# The lane's layout must be the one that its abstract describes.
lane = layout.cell("smj_lane")
macro = [line.split() for line in open(lane_lef) if line.strip().startswith("SIZE")][0]
width, height = float(macro[1]), float(macro[3])
box = lane.dbbox()
if abs(box.width() - width) > 0.001 or abs(box.height() - height) > 0.001:
    print("Error: the lane's GDS is %.3f x %.3f um, its abstract %.3f x %.3f um" % (box.width(), box.height(), width, height))
    sys.exit(1)

lanes = [inst for inst in top.each_inst() if inst.cell.name == "smj_lane"]
mirrored = [inst for inst in lanes if inst.dcplx_trans.is_mirror()]
save = pya.SaveLayoutOptions()
save.select_cell(top.cell_index())
layout.write(stem + ".gds", save)
print("GDS: %s with %d cells, %d lanes (%d mirrored), %s left as black boxes"
      % (top.name, len(used), len(lanes), len(mirrored), ", ".join(sorted(black_boxes & used))))
