"""Render a routed DEF to a small PNG for the README, with KLayout's LEF/DEF reader."""
import os
import sys

import klayout.db as db
import klayout.lay as lay

def main():
    definition, picture = sys.argv[1], sys.argv[2]
    kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    options = db.LoadLayoutOptions()
    options.lefdef_config.lef_files = [
        os.path.join(kit, "asap7_tech_1x_201209.lef"),
        os.path.join(kit, "asap7sc7p5t_28_L_1x_220121a.lef"),
        os.path.join(kit, "asap7sc7p5t_28_R_1x_220121a.lef"),
        os.path.join(kit, "asap7sc7p5t_28_SL_1x_220121a.lef"),
        *sys.argv[3:],
    ]
    options.lefdef_config.produce_cell_outlines = True
    view = lay.LayoutView()
    view.load_layout(definition, options, True)
    view.max_hier()
    view.zoom_fit()
    box = view.active_cellview().layout().top_cell().dbbox()
    scale = 800 / max(box.width(), box.height())
    view.save_image(picture, round(box.width() * scale), round(box.height() * scale))

main()
