# Picture of a GDS with its metal layers M2 to M7 and the cell outlines
# usage: klayout -zz -r scripts/gds_picture.py -rd gds=FILE -rd png=FILE [-rd width=PIXELS]
import klayout.lay as lay

width = int(globals().get("width", 1200))
shown = {20, 30, 40, 50, 60, 70, 235}

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, True)
view.max_hier()
for layer in view.each_layer():
    layer.visible = layer.source_layer in shown
box = view.active_cellview().cell.dbbox()
view.zoom_box(box)
view.save_image(png, width, int(width * box.height() / box.width()))
