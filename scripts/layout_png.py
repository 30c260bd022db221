# ==============================================================================
# layout_png.py  Picture of a GDS for the README
# ==============================================================================

# Run as: klayout -zz -rd gds=FILE -rd layers=FILE.lyp -rd png=FILE -r layout_png.py
import pya

WIDTH = 1600

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, 0)  # noqa: F821 - given by klayout -rd
view.load_layer_props(layers)  # noqa: F821
view.max_hier()

box = view.active_cellview().cell.dbbox()
height = max(200, int(WIDTH * box.height() / box.width()))
view.zoom_box(box)
view.save_image(png, WIDTH, height)  # noqa: F821
print(f"layout_png: {png} {WIDTH} x {height}")  # noqa: F821
