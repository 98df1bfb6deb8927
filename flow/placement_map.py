import klayout.db as db
import klayout.lay as lay

COLOURS = {
    "macro": 0x808080, "arbiter": 0xe41a1c, "lane_issue": 0x377eb8, "reorder": 0x4daf4a,
    "write_queue": 0x984ea3, "fill": 0xff7f00, "read_crossbar": 0xa65628, "command": 0xf781bf,
    "pass_sequencer": 0x00ced1, "top": 0xb0b000, "die": 0x000000, "trunk": 0x000000,
    "lane0": 0x1f77b4, "lane1": 0xff7f0e, "lane2": 0x2ca02c, "lane3": 0xd62728,
    "lane4": 0x9467bd, "lane5": 0x8c564b, "lane6": 0xe377c2, "lane7": 0x17becf,
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("vgu")
layers = {}
# table and image come from klayout -zz -rd.
with open(table) as rows:  # noqa: F821
    for line in rows:
        unit, *box = line.split("\t")
        box = db.Box(*map(int, box))
        if unit == "die":
            top.shapes(layout.layer(0, 0)).insert(box)
            continue
        unit = unit if unit in COLOURS else "top"
        if unit not in layers:
            layers[unit] = layout.layer(len(layers) + 1, 0, unit)
        top.shapes(layers[unit]).insert(box)

view = lay.LayoutView()
view.show_layout(layout, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
names = {index: unit for unit, index in layers.items()}
def is_lane(unit):
    return unit.startswith("lane") and unit[4:].isdigit()


by_lane = any(map(is_lane, layers))
names[layout.layer(0, 0)] = "die"
properties = view.begin_layers()
while not properties.at_end():
    node = properties.current()
    unit = names.get(node.layer_index(), "top")
    colour = COLOURS.get(unit, 0x000000)
    if by_lane and not is_lane(unit) and unit not in ("macro", "die"):
        colour = 0xd8d8d8
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 1 if unit == "die" else 0
    view.set_layer_properties(properties, node)
    properties.next()
view.max_hier()
view.zoom_fit()
view.save_image(image, 1800, 1000)  # noqa: F821
