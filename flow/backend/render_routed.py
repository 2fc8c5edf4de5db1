# Picture of a routed DEF with the TopMetal grid hidden, so that cells and signal routing show
# (run with klayout -b -r, with def_file, lefs, out and width given by -rd)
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

hidden = ("TopMetal1", "TopMetal2", "TopVia1", "TopVia2")
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    if any(name in node.source for name in hidden) or "VIA" in node.source.upper():
        node.visible = False
    layers.next()

view.zoom_fit()
size = int(width)
view.save_image(out, size, size)
