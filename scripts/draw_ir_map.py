#!/usr/bin/env python3
"""Draw the static drop map of one level from the solver's voltage files."""

import argparse
import csv
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Colour scale from no drop to the worst drop of the picture
SCALE = [(0.0, (48, 18, 160)), (0.25, (30, 120, 230)), (0.5, (40, 200, 120)),
         (0.75, (240, 200, 30)), (1.0, (210, 30, 30))]
STEPS = 24
BLOCK_LAYER = 200
FRAME_LAYER = 201
TEXT_LAYER = 202


def colour(fraction):
    for (low, low_rgb), (high, high_rgb) in zip(SCALE, SCALE[1:]):
        if fraction <= high:
            weight = (fraction - low) / (high - low)
            rgb = [round(a + weight * (b - a)) for a, b in zip(low_rgb, high_rgb)]
            return (rgb[0] << 16) | (rgb[1] << 8) | rgb[2]
    return colour(1.0)


# Read the die and the placed blocks of the layout
def read_def(path, lefs):
    sizes = {}
    for lef in lefs:
        with open(lef) as handle:
            text = handle.read()
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([0-9.]+) BY ([0-9.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die:
        sys.exit(f"map: no units or die area in {path}")
    scale = float(units.group(1))
    die_box = [int(value) / scale for value in die.groups()]
    blocks = []
    start = text.find("\nCOMPONENTS")
    end = text.find("END COMPONENTS", start)
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", text[start:end], re.M):
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        left = int(x) / scale
        bottom = int(y) / scale
        blocks.append((name.replace("\\", ""), left, bottom, left + width, bottom + height))
    return die_box, blocks


# Return the ring that outlines a box
def frame(box, width):
    ring = db.DPolygon(box)
    inner = box.enlarged(-width, -width)
    ring.insert_hole([db.DPoint(inner.left, inner.bottom), db.DPoint(inner.left, inner.top),
                      db.DPoint(inner.right, inner.top), db.DPoint(inner.right, inner.bottom)])
    return ring


# Read one rail's voltage file as points with their drop
def read_drops(path, rail, supply):
    nominal = supply if rail == "VDD" else 0.0
    points = []
    with open(path) as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if not header or header[-1].strip() != "Voltage" or header[3].strip() != "X location":
            sys.exit(f"map: {path} is not a voltage file by instance")
        for row in rows:
            points.append((row[0].replace("\\", ""), float(row[3]), float(row[4]), abs(float(row[5]) - nominal)))
    if not points:
        sys.exit(f"map: {path} holds no instance")
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="views of the blocks to outline")
    parser.add_argument("--rail", action="append", required=True, help="RAIL=VOLTAGE_FILE")
    parser.add_argument("--supply", type=float, required=True)
    parser.add_argument("--title", required=True)
    parser.add_argument("--tile", type=float, default=1.0, help="tile edge in um")
    parser.add_argument("--width", type=int, default=1600, help="picture width in pixels")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    die, blocks = read_def(args.def_file, args.lef)
    rails = []
    for entry in args.rail:
        rail, path = entry.split("=", 1)
        rails.append((rail, read_drops(path, rail, args.supply)))
    worst = max(drop for _, points in rails for *_, drop in points)
    if worst <= 0.0:
        sys.exit("map: no drop to draw")

    # Lay the rails' panels out along the die's short side
    # Text and bar sizes are given in pixels of the picture.
    die_width = die[2] - die[0]
    die_height = die[3] - die[1]
    stacked = die_width > 1.5 * die_height
    if stacked:
        pixel = 1.1 * die_width / args.width
        gap = 60 * pixel
    else:
        gap = 0.25 * die_width
        pixel = 1.1 * (len(rails) * die_width + (len(rails) - 1) * gap) / args.width
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("ir_map")
    step_layers = [layout.layer(index + 1, 0) for index in range(STEPS)]
    block_layer = layout.layer(BLOCK_LAYER, 0)
    frame_layer = layout.layer(FRAME_LAYER, 0)
    text_layer = layout.layer(TEXT_LAYER, 0)

    def text(label, x, y):
        cell.shapes(text_layer).insert(db.DText(label, db.DTrans(db.DVector(x, y))))

    # Paint each tile with the worst drop of the instances in it
    for index, (rail, points) in enumerate(rails):
        if stacked:
            offset = db.DVector(-die[0], -die[1] - index * (die_height + gap))
        else:
            offset = db.DVector(-die[0] + index * (die_width + gap), -die[1])
        tiles = {}
        for _, x, y, drop in points:
            key = (int((x - die[0]) // args.tile), int((y - die[1]) // args.tile))
            tiles[key] = max(tiles.get(key, 0.0), drop)
        for (column, row), drop in tiles.items():
            step = min(STEPS - 1, int(STEPS * drop / worst))
            left = die[0] + column * args.tile
            bottom = die[1] + row * args.tile
            box = db.DBox(left, bottom, min(left + args.tile, die[2]), min(bottom + args.tile, die[3]))
            cell.shapes(step_layers[step]).insert(box.moved(offset))
        cell.shapes(frame_layer).insert(frame(db.DBox(*die).moved(offset), 1.5 * pixel))
        for name, left, bottom, right, top in blocks:
            box = db.DBox(left, bottom, right, top).moved(offset)
            cell.shapes(block_layer).insert(box)
            cell.shapes(frame_layer).insert(frame(box, 1.5 * pixel))
            if len(name) <= 12:
                text(name, box.left + 6 * pixel, box.top - 18 * pixel)
        name, x, y, drop = max(points, key=lambda point: point[3])
        text(f"{rail}: worst {1e3 * drop:.2f} mV ({100 * drop / args.supply:.3f}%) at {name} ({x:.1f}, {y:.1f})",
             offset.x + die[0], offset.y + die[3] + 8 * pixel)

    # Add the title over the panels and the colour bar under them
    text(args.title, 0, die_height + 34 * pixel)
    if stacked:
        bar_top = -(len(rails) - 1) * (die_height + gap) - 30 * pixel
        bar_width = die_width
    else:
        bar_top = -30 * pixel
        bar_width = len(rails) * die_width + (len(rails) - 1) * gap
    for step in range(STEPS):
        left = step * bar_width / STEPS
        cell.shapes(step_layers[step]).insert(db.DBox(left, bar_top - 20 * pixel, left + bar_width / STEPS, bar_top))
    for fraction in (0.0, 0.5, 1.0):
        text(f"{1e3 * fraction * worst:.2f} mV", fraction * (bar_width - 80 * pixel), bar_top - 40 * pixel)

    # Render the picture
    # A layer later in the list is drawn over the earlier ones, so the blocks
    # go first and the tiles over them.
    view = lay.LayoutView()
    view.show_layout(layout, False)
    sources = [(BLOCK_LAYER, 0xe4e4e4)]
    sources += [(step + 1, colour((step + 0.5) / STEPS)) for step in range(STEPS)]
    sources += [(FRAME_LAYER, 0x303030), (TEXT_LAYER, 0x000000)]
    for number, rgb in sources:
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@1"
        node.fill_color = node.frame_color = rgb
        node.dither_pattern = 0
        node.width = 0
        view.insert_layer(view.end_layers(), node)
    for key, value in (("background-color", "#ffffff"), ("text-visible", "true"), ("grid-visible", "false"),
                       ("text-color", "#000000")):
        view.set_config(key, value)
    view.max_hier()
    bounds = cell.dbbox().enlarged(40 * pixel, 40 * pixel)
    height = max(200, int(args.width * bounds.height() / bounds.width()))
    view.save_image_with_options(args.output, args.width, height, 1, 1, 0, bounds, False)
    print(f"map: {args.output}, {len(rails)} rails, worst {1e3 * worst:.2f} mV, {len(blocks)} blocks outlined")


if __name__ == "__main__":
    main()
