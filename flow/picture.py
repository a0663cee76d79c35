import os
import sys
import klayout.db as db
import klayout.lay as lay

out = os.environ["FLOW_DIR"]
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split()
config.produce_cell_outlines = True
config.read_lef_with_def = False

view = lay.LayoutView()
view.load_layout(f"{out}/3_place.def", options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# outlines and pins only, so that memories, channels and cell density read at a glance
for layer in view.each_layer():
    source = layer.source.lower()
    wanted = "outline" in source or "pin" in source or "blockage" in source
    layer.visible = wanted
    if "outline" in source:
        layer.frame_color = 0x4060a0
        layer.fill_color = 0x90a8d0
        layer.dither_pattern = 2
view.zoom_fit()
view.save_image(sys.argv[1] if len(sys.argv) > 1 else f"{out}/place.png", 1800, 500)
