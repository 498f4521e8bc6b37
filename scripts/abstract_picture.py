#!/usr/bin/env python3
# ----------------------------------------------------------------------
# abstract_picture.py
# Picture of the abstract's M6 and M7 tracks
# ----------------------------------------------------------------------

import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_abstract  # noqa: E402

# Layer, datatype and colour of each drawn group
GROUPS = {
    "OBS":      (1, 0, 0x8c8c8c),
    "PIN":      (2, 0, 0xd62728),
    "reserved": (3, 0, 0x1f77b4),
    "frame":    (4, 0, 0x000000),
    "label":    (5, 0, 0x000000),
}

# Panels stand side by side with this gap, in um
PANEL_GAP = 4.0


def add_layer(layout, group):
    number, datatype, _ = GROUPS[group]
    return layout.layer(db.LayerInfo(number, datatype, group))


# One panel: the window of one layer, its shapes clipped to it, magnified
# and moved so that the window's lower left corner lands at offset
def draw_panel(layout, cell, shapes, reserved, horizontal, window, offset, magnification, title):
    x0, y0, x1, y1 = window
    move = db.DCplxTrans(magnification, 0, False, offset[0] - magnification * x0, offset[1] - magnification * y0)
    box = db.DBox(x0, y0, x1, y1)
    for left, bottom, right, top, kind in shapes:
        clipped = db.DBox(left, bottom, right, top) & box
        if clipped.empty() or clipped.width() == 0 or clipped.height() == 0:
            continue
        group = "OBS" if kind == "OBS" else "PIN"
        cell.shapes(add_layer(layout, group)).insert(move * clipped)

    # A thin line on each reserved track centre, which must run in an opening
    for track in reserved:
        if horizontal and y0 <= track <= y1:
            line = db.DBox(x0, track - 0.002, x1, track + 0.002)
        elif not horizontal and x0 <= track <= x1:
            line = db.DBox(track - 0.002, y0, track + 0.002, y1)
        else:
            continue
        cell.shapes(add_layer(layout, "reserved")).insert(move * line)

    corners = [db.DPoint(x0, y0), db.DPoint(x0, y1), db.DPoint(x1, y1), db.DPoint(x1, y0), db.DPoint(x0, y0)]
    cell.shapes(add_layer(layout, "frame")).insert(move * db.DPath(corners, 0.05 / magnification))
    label = db.DText(title, db.DTrans(offset[0], offset[1] + magnification * (y1 - y0) + 0.6))
    label.size = 0.7
    cell.shapes(add_layer(layout, "label")).insert(label)


def main():
    parser = argparse.ArgumentParser(description="Picture of the abstract's M6 and M7 tracks")
    check_abstract.add_input_arguments(parser)
    parser.add_argument("--window", type=float, nargs=4, default=[0.0, 181.42, 30.0, 201.42],
                        metavar=("X0", "Y0", "X1", "Y1"), help="window in um")
    parser.add_argument("--width", type=int, default=4000, help="picture width in pixels")
    parser.add_argument("--output", required=True, help="PNG file")
    arguments = parser.parse_args()

    names, period = check_abstract.read_settings(arguments.settings)
    technology = check_abstract.read_technology(arguments.tech_lef, names)
    units, _, tracks = check_abstract.read_tracks(arguments.def_path)
    _, size, _, shapes = check_abstract.read_abstract(arguments.lef, names)

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("dsmem_abstract_m6m7")

    # Zoomed panels of each reserved layer, and below them a tenth of the
    # window's upper left corner at ten times the scale
    x0, y0, x1, y1 = arguments.window
    detail = (x0, y1 - (y1 - y0) / 10, x0 + (x1 - x0) / 10, y1)
    row = (y1 - y0) + PANEL_GAP
    offset_x = 0.0
    for name in names:
        horizontal = technology[name]["direction"] == "HORIZONTAL"
        axis = "Y" if horizontal else "X"
        centres = sorted({start + index * step for layer, pattern_axis, start, count, step in tracks
                          if layer == name and pattern_axis == axis for index in range(count)})
        reserved = [centre / units for centre in centres[::period]]
        title = f"{name}, x {x0:g} to {x1:g} um, y {y0:g} to {y1:g} um"
        draw_panel(layout, top, shapes[name], reserved, horizontal, (x0, y0, x1, y1), (offset_x, row), 1.0,
                   title)
        title = f"{name}, x {detail[0]:g} to {detail[2]:g} um, y {detail[1]:g} to {detail[3]:g} um"
        draw_panel(layout, top, shapes[name], reserved, horizontal, detail, (offset_x, 0.0), 10.0, title)
        offset_x += (x1 - x0) + PANEL_GAP

    # Whole die at the window's height, with the window marked
    scale = (y1 - y0) / size[1]
    thumbnail = layout.create_cell("whole_die")
    for name in names:
        for left, bottom, right, top_edge, kind in shapes[name]:
            group = "OBS" if kind == "OBS" else "PIN"
            thumbnail.shapes(add_layer(layout, group)).insert(db.DBox(left, bottom, right, top_edge))
    corners = [db.DPoint(x0, y0), db.DPoint(x0, y1), db.DPoint(x1, y1), db.DPoint(x1, y0), db.DPoint(x0, y0)]
    thumbnail.shapes(add_layer(layout, "frame")).insert(db.DPath(corners, 1.5))
    outline = [db.DPoint(0, 0), db.DPoint(0, size[1]), db.DPoint(size[0], size[1]), db.DPoint(size[0], 0),
               db.DPoint(0, 0)]
    thumbnail.shapes(add_layer(layout, "frame")).insert(db.DPath(outline, 0.5))
    place = db.DCplxTrans(scale, 0, False, offset_x, row)
    top.insert(db.DCellInstArray(thumbnail.cell_index(), place))
    label = db.DText(f"die {size[0]:g} x {size[1]:g} um, M6 and M7", db.DTrans(offset_x, row + (y1 - y0) + 0.6))
    label.size = 0.7
    top.shapes(add_layer(layout, "label")).insert(label)
    for line, words in enumerate(("grey: obstruction, red: pin,", "blue: reserved track centre,", "white: open")):
        legend = db.DText(words, db.DTrans(offset_x, (y1 - y0) - 1.0 - 1.2 * line))
        legend.size = 0.7
        top.shapes(add_layer(layout, "label")).insert(legend)

    # Rendering
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "2")
    view.set_config("default-text-size", "0.7")
    index = view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for group, (number, datatype, colour) in GROUPS.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/{datatype}@{index + 1}"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        properties.width = 1
        properties.name = group
        view.insert_layer(view.end_layers(), properties)

    extent = top.dbbox()
    extent = db.DBox(extent.left - 0.5, extent.bottom - 0.5, extent.right + 0.5, extent.top + 1.5)
    height = round(arguments.width * extent.height() / extent.width())
    view.zoom_box(extent)
    view.save_image(arguments.output, arguments.width, height)
    print(f"abstract_picture: wrote {arguments.output}, {arguments.width} x {height} pixels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
