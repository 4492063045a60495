# ----------------------------------------------------------------------
# place_image.py : picture of the placed block
# ----------------------------------------------------------------------

import klayout.db as db
import klayout.lay as lay

options = db.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"

view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")

# Cell outlines, macro bodies, blockages and pins; the supply grid
# would hide the placement.
shown = {"OUTLINE": 0x3060c0, "Metal4": 0x806040, "PLACEMENT_BLK": 0xe08020,
         "Metal2.PIN": 0xd02020, "Metal3.PIN": 0xd02020}
for layer in view.each_layer():
    name = layer.source.split(" ")[0]
    layer.visible = name in shown
    if name in shown:
        layer.fill_color = shown[name]
        layer.frame_color = shown[name]
        layer.dither_pattern = 1 if name == "OUTLINE" else 5

view.zoom_fit()
view.save_image(out, int(width), int(int(width) / 3.6))
