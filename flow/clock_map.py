import klayout.db as db
import klayout.lay as lay

# Sinks coloured by their clock arrival, early blue to late red, SRAMs outlined.
COLOURS = [0x313695, 0x4575b4, 0x74add1, 0xabd9e9, 0xfee090, 0xfdae61, 0xf46d43, 0xd73027, 0xa50026]

rows = []
with open(table) as lines:  # noqa: F821
    for line in lines:
        if line.startswith("#"):
            continue
        arrival, name, *box = line.rstrip("\n").split("\t")
        rows.append((float(arrival), name, db.Box(*map(int, box))))
low = min(row[0] for row in rows)
high = max(row[0] for row in rows)
step = (high - low) / len(COLOURS) or 1.0

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("vgu")
bins = [layout.layer(index + 1, 0) for index in range(len(COLOURS))]
srams = layout.layer(100, 0)
for arrival, name, box in rows:
    index = min(int((arrival - low) / step), len(COLOURS) - 1)
    top.shapes(srams if name.endswith("/clk") else bins[index]).insert(box)

view = lay.LayoutView()
view.show_layout(layout, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
properties = view.begin_layers()
while not properties.at_end():
    node = properties.current()
    if node.layer_index() == srams:
        node.fill_color = 0x808080
        node.frame_color = 0x000000
        node.dither_pattern = 1
    else:
        colour = COLOURS[bins.index(node.layer_index())]
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0
    view.set_layer_properties(properties, node)
    properties.next()
view.max_hier()
view.zoom_fit()
view.save_image(image, 1400, 800)  # noqa: F821
print(f"arrivals {low:.1f} to {high:.1f} ps in {len(COLOURS)} bins of {step:.1f} ps")
