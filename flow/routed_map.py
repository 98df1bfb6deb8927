import klayout.lay as lay

# The routed GDS, signal metals M2 to M7 only, with the kit's layer colours. The cell layers below
# them would cover the whole core.
shown = {"20/0", "30/0", "40/0", "50/0", "60/0", "70/0"}

view = lay.LayoutView()
view.load_layout(gds, properties, True)  # noqa: F821
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    node.visible = node.source.split("@")[0] in shown
    layer.next()
view.max_hier()
view.zoom_fit()
view.save_image(image, 1400, 800)  # noqa: F821
