#!/usr/bin/env python3
# Rendering of a drawn layout to a picture

import klayout.db as db
import klayout.lay as lay


def save_picture(layout, cell, style, box, png, width, layer_widths=None, texts=True):
    """Draw the layers of style (fill, frame, dither; layer n+1 for entry n) on a white ground, zoomed to
    box (x1, y1, x2, y2 in um), into png, and return the picture's height in pixels."""
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    if not texts:
        view.set_config("text-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).set_cell_name(cell)
    view.clear_layers()
    for name, (fill, frame, dither) in style.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{list(style).index(name) + 1}/0@{index + 1}"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = dither
        if layer_widths and name in layer_widths:
            properties.width = layer_widths[name]
        properties.name = name
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    x1, y1, x2, y2 = box
    view.zoom_box(db.DBox(x1, y1, x2, y2))
    height = int(round(width * (y2 - y1) / (x2 - x1)))
    view.save_image(png, width, height)
    return height
