# ----------------------------------------------------------------------------
# layout_picture.py
# Layout picture of a placed or routed DEF
# ----------------------------------------------------------------------------
# klayout -zz -r scripts/layout_picture.py -rd source=IN.def -rd image=OUT.png

import os

import pya

platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2"
sram = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref/sg13g2_sram/lef"

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [
    platform + "/lef/sg13g2_tech.lef",
    platform + "/lef/sg13g2_stdcell.lef",
    sram + "/RM_IHPSG13_1P_512x64_c2_bm_bist.lef",
    sram + "/RM_IHPSG13_2P_256x32_c2_bm_bist.lef",
]
options.lefdef_config = lefdef

view = pya.LayoutView()
view.load_layout(source, options, True)
view.load_layer_props(platform + "/sg13g2.lyp")
view.max_hier()
view.zoom_fit()
view.save_image(image, 900, 620)
