# Layout picture for the run records: instances coloured by unit
# usage: klayout -zz -r scripts/layout_picture.py -rd boxes=FILE -rd png=FILE
import pya

colours = {
    "macro": 0x505050, "port_slice": 0x1f77b4, "u_req_xbar": 0x17becf, "bank_slice": 0x2ca02c,
    "u_rsp_xbar": 0x9467bd, "u_miss": 0xd62728, "u_event_queue": 0xff7f0e, "u_bitmap": 0xbcbd22,
    "u_axi": 0x8c564b, "u_slot_table": 0xe377c2, "u_control": 0x7f7f7f, "u_ring_node": 0x000000,
    "other": 0xdddddd, "die": 0xffffff, "strap": 0x3050ff, "eco": 0xffee00,
    "heat1": 0xffe680, "heat2": 0xffa040, "heat3": 0xff3020, "heat4": 0x800000,
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("iotlb")
layers = {}
for line in open(boxes):
    unit, x0, y0, x1, y1 = line.split()
    if unit not in layers:
        layers[unit] = layout.layer(len(layers) + 1, 0, unit)
    box = pya.DBox(float(x0), float(y0), float(x1), float(y1))
    # a cell of the ECO is a few pixels wide at this scale: it is marked by a
    # square of 3 um around it
    if unit == "eco":
        box = box.enlarged(1.5, 1.5)
    top.shapes(layers[unit]).insert(box)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, True)
view.max_hier()
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    unit = layout.get_info(properties.layer_index()).name
    properties.fill_color = colours.get(unit, 0xc7c7c7)
    properties.frame_color = 0x000000 if unit in ("macro", "die") else colours.get(unit, 0xc7c7c7)
    properties.dither_pattern = 0
    properties.width = 1
    # macros and the die as outlines, straps hatched over the cells
    if unit in ("macro", "die"):
        properties.dither_pattern = 1
        properties.width = 2
    if unit == "eco":
        properties.width = 2
        properties.frame_color = 0x000000
    if unit == "strap":
        properties.dither_pattern = 5
        properties.transparent = True
    view.set_layer_properties(iterator, properties)
    iterator.next()
box = top.dbbox()
view.zoom_box(box)
width = 900
view.save_image(png, width, int(width * box.height() / box.width()))
