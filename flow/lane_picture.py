import os
import pya

platform = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"
build_dir = os.environ["LANE_BUILD_DIR"]
stage = os.environ.get("LANE_PICTURE_STAGE", "4_place")

options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = [
    platform + "asap7_tech_1x_201209.lef",
    platform + "asap7sc7p5t_28_L_1x_220121a.lef",
    platform + "asap7sc7p5t_28_SL_1x_220121a.lef",
    platform + "fakeram_256x64.lef",
]
options.lefdef_config.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(build_dir + "/" + stage + ".def", options, True)
if stage == "4_place":
    view.max_hier()
else:
    # Fillers would cover the wires, so a routed lane shows its own shapes and no cell below it.
    view.max_hier_levels = 1
    view.set_config("cell-box-visible", "false")
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.save_image(build_dir + "/" + stage + ".png", 1000, 500)
