import klayout.lay as lay

# The routed GDS with the kit's layer colours.
view = lay.LayoutView()
view.load_layout(gds, properties, True)  # noqa: F821
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(image, 1400, 800)  # noqa: F821
