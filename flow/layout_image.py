import os
import sys

import klayout.db as db
import klayout.lay as lay

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
definition, image = sys.argv[1], sys.argv[2]

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = [
    os.path.join(platform, "lef", name)
    for name in (
        "asap7_tech_1x_201209.lef",
        "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeram_256x64.lef",
        "fakeram7_128x64.lef",
    )
]
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"

view = lay.LayoutView()
view.load_layout(definition, options, True)
view.max_hier()

# Cell outlines, the macros' M4 and the M8 and M9 mesh, unless layers are named
shown = tuple(sys.argv[3].split(",")) if len(sys.argv) > 3 else ("OUTLINE", "M4.OBS", "M8", "M9")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = properties.source.split(" ")[0].split("@")[0] in shown
    layer.next()

view.zoom_fit()
view.save_image(image, 1600, 380)
