# Layout picture of a DEF for judging a floorplan or a placement (run with klayout -b -r)
import klayout.db as db
import klayout.lay as lay

options = db.LoadLayoutOptions()
config = db.LEFDEFReaderConfiguration()
config.lef_files = lefs.split()
config.read_lef_with_def = False
options.lefdef_config = config

view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
size = int(width)
view.save_image(out, size, size)
