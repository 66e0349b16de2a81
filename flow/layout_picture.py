#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# layout_picture.py  Layout picture colored by unit from a DEF
# ----------------------------------------------------------------------------
import argparse
import math
import re
import struct
import sys
import zlib

import numpy as np
import klayout.db as db

# ----------------------------------------------------------------------------
# Colors
# ----------------------------------------------------------------------------
PAGE = (255, 255, 255)
INK = (20, 20, 20)
MARK = (255, 0, 255)
CORE = (58, 58, 58)
SRAM_FILL = (72, 84, 96)
SRAM_EDGE = (200, 208, 216)
SRAM_TEXT = (255, 255, 255)
LANES = 10

# Legend order; the SAD lanes take one row of their own
UNITS = [
    ("window_store",      "WINDOW STORE",            (40, 110, 190)),
    ("window_fill",       "WINDOW FILL",             (150, 200, 235)),
    ("current_loader",    "CURRENT LOADER",          (150, 100, 200)),
    ("sad_lane",          "SAD LANES 0-9 (NUMBERED)", None),
    ("sad_array",         "SAD ARRAY, SHARED",       (245, 200, 0)),
    ("pruning_array",     "PRUNING ARRAY",           (140, 86, 75)),
    ("slot_sums",         "BOX SUMS: SLOTS",         (215, 30, 40)),
    ("ready_rows",        "BOX SUMS: READY ROWS",    (250, 130, 20)),
    ("vertical_rows",     "BOX SUMS: VERTICAL ROWS", (140, 10, 20)),
    ("bound_unit",        "BOUND UNIT, OTHER",       (215, 195, 150)),
    ("bound_store",       "BOUND STORE",             (230, 120, 195)),
    ("engine_control",    "ENGINE CONTROL",          (20, 190, 205)),
    ("control_registers", "CONTROL REGISTERS",       (125, 65, 115)),
    ("result_output",     "RESULT OUTPUT",           (100, 120, 55)),
    ("reset",             "RESET SYNCHRONIZERS",     (255, 255, 255)),
    ("other",             "BUFFERS, CLOCK TREE, TIES", (135, 135, 135)),
    ("sram",              "SRAM MACRO",              SRAM_FILL),
]

# Lane greens run dark to light in lane order
LANE_COLORS = [tuple(int(round(dark + (light - dark) * lane / (LANES - 1)))
                     for dark, light in zip((0, 90, 40), (170, 235, 150)))
               for lane in range(LANES)]

# Signal layers of the routed picture, each with its hue
WIRE_LAYERS = {
    "Metal2": (255, 70, 70),
    "Metal3": (60, 220, 60),
    "Metal4": (70, 120, 255),
    "Metal5": (250, 220, 40),
}

# Cells with no logic of their own are left out of the picture
FILLER = re.compile(r"^sg13g2_(fill|decap)_")

LANE_NAME = re.compile(r"^u_sad_array/(?:with_lane_\d+\.)?lane_(\d+)/")
VERTICAL_ROW = re.compile(r"^g_row\[\d+\]\.sums\[")


# ----------------------------------------------------------------------------
# Grouping
# ----------------------------------------------------------------------------
def group_of(name):
    name = name.replace("\\", "")
    unit, _, rest = name.partition("/")
    if not rest or not unit.startswith("u_"):
        return "other"
    unit = unit[2:]
    if unit == "sad_array":
        lane = LANE_NAME.match(name)
        return f"lane_{lane.group(1)}" if lane else "sad_array"
    if unit == "bound_unit":
        if ".four_rows[" in rest:
            return "slot_sums"
        if rest.startswith("ready_rows["):
            return "ready_rows"
        if VERTICAL_ROW.match(rest):
            return "vertical_rows"
        return "bound_unit"
    if unit in ("core_reset", "cfg_reset"):
        return "reset"
    return unit


# ----------------------------------------------------------------------------
# LEF and DEF
# ----------------------------------------------------------------------------
def read_lefs(paths):
    sizes = {}
    layers = {}
    for path in paths:
        macro = None
        layer = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "LAYER" and macro is None and len(words) == 2:
                layer = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "WIDTH" and layer and "width" not in layers.setdefault(layer, {}):
                layers[layer]["width"] = float(words[1])
            elif words[0] == "DIRECTION" and layer:
                layers.setdefault(layer, {})["direction"] = words[1].rstrip(";")
            elif words[0] == "END" and len(words) > 1 and words[1] == layer:
                layer = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    for name in WIRE_LAYERS:
        if not {"width", "direction"} <= set(layers.get(name, {})):
            sys.exit(f"no width or direction for {name} in the LEF views")
    return sizes, layers


COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)")
SEGMENT = re.compile(r"(Metal\d) (?:\d+ )?\( (\d+) (\d+)(?: \d+)? \) \( (\S+) (\S+)(?: \d+)? \)")


def read_def(path, with_wires):
    units = 1000.0
    die = None
    components = []
    declared = None
    wires = {layer: [] for layer in WIRE_LAYERS}
    section = None
    with open(path) as stream:
        for line in stream:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    die = [value / units for value in numbers[:4]]
                elif line.startswith("COMPONENTS"):
                    declared = int(line.split()[1])
                    section = "components"
                elif line.startswith("NETS") and with_wires:
                    section = "nets"
                continue
            if line.startswith("END "):
                if section == "nets":
                    break
                section = None
                continue
            if section == "components":
                if not line.lstrip().startswith("-"):
                    continue
                match = COMPONENT.match(line)
                if not match:
                    sys.exit(f"{path}: component not placed or not read: {line.strip()}")
                name, master, x, y, orientation = match.groups()
                components.append((name, master, int(x) / units, int(y) / units, orientation))
            else:
                for layer, x1, y1, x2, y2 in SEGMENT.findall(line):
                    if layer in wires:
                        x2 = x1 if x2 == "*" else x2
                        y2 = y1 if y2 == "*" else y2
                        wires[layer].append((int(x1), int(y1), int(x2), int(y2)))
    if die is None or declared is None:
        sys.exit(f"{path}: no DIEAREA or COMPONENTS section")
    if len(components) != declared:
        sys.exit(f"{path}: {declared} components declared, {len(components)} read")
    if with_wires and not any(wires.values()):
        sys.exit(f"{path}: no routed signal wires")
    wires = {layer: np.array(segments, dtype=np.float64).reshape(-1, 4) / units
             for layer, segments in wires.items()}
    return die, components, wires


# ----------------------------------------------------------------------------
# Text
# ----------------------------------------------------------------------------
FONT = db.TextGenerator.default_generator()
FONT_CAP = 700      # capital height of the font in its own units (nm)


def line_mask(string, cap):
    region = FONT.text(string, 0.001)
    box = region.bbox()
    pixel = FONT_CAP / cap
    columns = int(math.ceil(box.width() / pixel)) + 1
    rows = int(math.ceil(box.height() / pixel)) + 1
    coverage = region.rasterize(db.Point(box.left, box.bottom), db.Vector(pixel, pixel),
                                columns, rows)
    return np.array(coverage)[::-1] > 0.45 * pixel * pixel


# The font draws one line, so lines are stacked here, centered
def text_mask(string, cap):
    lines = [line_mask(line, cap) for line in string.split("\n")]
    gap = cap // 2
    width = max(line.shape[1] for line in lines)
    mask = np.zeros((sum(line.shape[0] for line in lines) + gap * (len(lines) - 1), width),
                    dtype=bool)
    top = 0
    for line in lines:
        left = (width - line.shape[1]) // 2
        mask[top:top + line.shape[0], left:left + line.shape[1]] = line
        top += line.shape[0] + gap
    return mask


def grow(mask):
    mask = np.pad(mask, 1)
    grown = mask.copy()
    grown[1:] |= mask[:-1]
    grown[:-1] |= mask[1:]
    grown[:, 1:] |= mask[:, :-1]
    grown[:, :-1] |= mask[:, 1:]
    return grown


def paint(image, mask, left, top, color):
    height, width = mask.shape
    target = image[top:top + height, left:left + width]
    target[mask[:target.shape[0], :target.shape[1]]] = color


def write_text(image, string, x, y, cap, color, halo=None, anchor="left"):
    mask = text_mask(string, cap)
    height, width = mask.shape
    left = int(round(x - (width / 2 if anchor == "center" else 0)))
    left = min(max(left, MARGIN), image.shape[1] - MARGIN - width)
    top = int(round(y - height / 2))
    if halo is not None:
        paint(image, grow(mask), left - 1, top - 1, halo)
    paint(image, mask, left, top, color)


# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
SUPERSAMPLE = 3


def place_cells(die, components, sizes, scale):
    keys = ["empty"] + [f"lane_{lane}" for lane in range(LANES)] + \
           [key for key, _, _ in UNITS if key not in ("sad_lane", "sram")]
    index = {key: number for number, key in enumerate(keys)}
    width = int(round((die[2] - die[0]) * scale))
    height = int(round((die[3] - die[1]) * scale))
    fine = scale * SUPERSAMPLE
    labels = np.zeros((height * SUPERSAMPLE, width * SUPERSAMPLE), dtype=np.uint8)
    srams = []
    positions = {key: [] for key in keys}
    missing = set()
    for name, master, x, y, orientation in components:
        if FILLER.match(master):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        cell_width, cell_height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        x -= die[0]
        y -= die[1]
        if master.startswith("RM_IHPSG13"):
            srams.append((name, x, y, cell_width, cell_height))
            continue
        group = group_of(name)
        column0 = int(round(x * fine))
        column1 = max(column0 + 1, int(round((x + cell_width) * fine)))
        row1 = labels.shape[0] - int(round(y * fine))
        row0 = min(row1 - 1, labels.shape[0] - int(round((y + cell_height) * fine)))
        labels[row0:row1, column0:column1] = index[group]
        positions[group].append((x + cell_width / 2, y + cell_height / 2))
    if missing:
        sys.exit(f"no LEF size for {', '.join(sorted(missing))}")

    # A pixel shows the unit with the most cell area in it, and stays empty
    # only when no cell reaches it. A pixel left empty at a smaller share
    # would speckle every unit and hide its outline.
    blocks = labels.reshape(height, SUPERSAMPLE, width, SUPERSAMPLE)
    counts = np.stack([(blocks == number).sum(axis=(1, 3)) for number in range(len(keys))])
    chosen = counts[1:].argmax(axis=0) + 1
    chosen[counts[0] == SUPERSAMPLE * SUPERSAMPLE] = 0
    return keys, chosen, srams, positions


def group_color(key):
    if key == "empty":
        return CORE
    if key.startswith("lane_"):
        return LANE_COLORS[int(key[5:])]
    return next(color for unit, _, color in UNITS if unit == key)


# A label goes where its cells are densest, found on a coarse grid smoothed
# over its neighbors, so that it sits on the main cluster rather than on a
# centroid between clusters. Labels are kept apart by the spacing, at the
# cost of a less dense spot for the later ones.
def dense_spots(positions, die, bin_um=40.0, spacing_um=100.0):
    columns = int(math.ceil((die[2] - die[0]) / bin_um))
    rows = int(math.ceil((die[3] - die[1]) / bin_um))
    spots = {}
    for key, points in positions.items():
        if not points:
            continue
        points = np.array(points)
        histogram, _, _ = np.histogram2d(points[:, 0], points[:, 1], bins=[columns, rows],
                                         range=[[0, columns * bin_um], [0, rows * bin_um]])
        padded = np.pad(histogram, 1)
        smooth = sum(padded[1 + dx:1 + dx + columns, 1 + dy:1 + dy + rows]
                     for dx in (-1, 0, 1) for dy in (-1, 0, 1))
        for x, y in spots.values():
            near_x = np.abs((np.arange(columns) + 0.5) * bin_um - x) < spacing_um
            near_y = np.abs((np.arange(rows) + 0.5) * bin_um - y) < spacing_um
            smooth[np.ix_(near_x, near_y)] = -1
        column, row = np.unravel_index(smooth.argmax(), smooth.shape)
        spots[key] = ((column + 0.5) * bin_um, (row + 0.5) * bin_um)
    return spots


# ----------------------------------------------------------------------------
# Wires
# ----------------------------------------------------------------------------
# Wire area per pixel as a share of the pixel, layer by layer. A segment is
# cut at pixel edges along its length and its width is spread evenly.
def wire_density(wires, layers, die, scale, shape):
    height, width = shape
    density = {}
    for layer, segments in wires.items():
        total = np.zeros(height * width)
        if len(segments):
            wire_width = layers[layer]["width"] * scale
            for along, across in ((0, 1), (1, 0)):
                lines = segments[segments[:, 1 - along] == segments[:, 3 - along]]
                lines = lines[lines[:, along] != lines[:, along + 2]]
                offset = die[along]
                start = (np.minimum(lines[:, along], lines[:, along + 2]) - offset) * scale
                end = (np.maximum(lines[:, along], lines[:, along + 2]) - offset) * scale
                fixed = (lines[:, across] - die[across]) * scale
                first = np.floor(start).astype(np.int64)
                count = np.floor(end).astype(np.int64) - first + 1
                which = np.repeat(np.arange(len(lines)), count)
                step = np.arange(len(which)) - np.repeat(np.cumsum(count) - count, count)
                cell = first[which] + step
                length = np.minimum(end[which], cell + 1) - np.maximum(start[which], cell)
                other = np.floor(fixed[which]).astype(np.int64)
                if along == 0:
                    column, row = cell, height - 1 - other
                else:
                    column, row = other, height - 1 - cell
                keep = (column >= 0) & (column < width) & (row >= 0) & (row < height)
                total += np.bincount(row[keep] * width + column[keep],
                                     weights=length[keep] * wire_width,
                                     minlength=height * width)
        density[layer] = total.reshape(height, width)
    return density


# ----------------------------------------------------------------------------
# PNG
# ----------------------------------------------------------------------------
def chunk(kind, body):
    return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))


def write_png(path, image, note):
    height, width, _ = image.shape
    keys = (image[:, :, 0].astype(np.int32) << 16) | (image[:, :, 1].astype(np.int32) << 8) \
        | image[:, :, 2]
    colors, index = np.unique(keys, return_inverse=True)
    if len(colors) > 256:
        sys.exit(f"{path}: {len(colors)} colors, more than a palette holds")
    palette = np.stack([colors >> 16, (colors >> 8) & 255, colors & 255], axis=1)
    index = index.reshape(height, width).astype(np.uint8)
    raw = b"".join(b"\x00" + index[row].tobytes() for row in range(height))
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        out.write(chunk(b"PLTE", palette.astype(np.uint8).tobytes()))
        if note:
            out.write(chunk(b"tEXt", b"Comment\x00" + note.encode("latin-1")))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
MARGIN = 10
TITLE_CAP = 14
LEGEND_CAP = 12
LEGEND_ROW = 22
LEGEND_COLUMNS = 3
SRAM_CAP = 13
LANE_CAP = 15
WIRE_LEVELS = 4
OUTLINE_BLOCK = 8

# Units named on the routed picture, by their groups in the placed one
ROUTED_UNITS = {
    "WINDOW STORE": ["window_store"],
    "WINDOW FILL": ["window_fill"],
    "CURRENT LOADER": ["current_loader"],
    "SAD ARRAY": ["sad_array"] + [f"lane_{lane}" for lane in range(LANES)],
    "PRUNING": ["pruning_array"],
    "BOUND UNIT": ["bound_unit", "slot_sums", "ready_rows", "vertical_rows"],
    "BOUND STORE": ["bound_store"],
    "ENGINE CONTROL": ["engine_control"],
}


def short_name(name):
    return name.replace("\\", "").split("/")[-2]


# Each pixel takes the hue of the layer with the most wire in it, at a
# brightness set by the wire of every layer together.
def wires_by_layer(density):
    layers = list(density)
    stack = np.stack([density[layer] for layer in layers])
    total = stack.sum(axis=0)
    share = np.clip(total / np.percentile(total[total > 0], 95), 0, 1)
    step = np.round(share * (WIRE_LEVELS - 1)) / (WIRE_LEVELS - 1)
    hues = np.array([WIRE_LAYERS[layer] for layer in layers], dtype=np.float64)
    return (hues[stack.argmax(axis=0)] * step[:, :, None]).astype(np.uint8)


# Unit outlines and names come from a coarse map of the majority unit in
# each block, smoothed twice over its neighbors, since the pixel map is too
# ragged to draw a boundary through. Buffers and empty space take no part.
def unit_map(keys, chosen):
    unit_of = np.zeros(len(keys), dtype=np.int32)
    for number, members in enumerate(ROUTED_UNITS.values(), start=1):
        for member in members:
            unit_of[keys.index(member)] = number
    units = unit_of[chosen]
    rows = units.shape[0] // OUTLINE_BLOCK
    columns = units.shape[1] // OUTLINE_BLOCK
    blocks = units[:rows * OUTLINE_BLOCK, :columns * OUTLINE_BLOCK]
    blocks = blocks.reshape(rows, OUTLINE_BLOCK, columns, OUTLINE_BLOCK)
    counts = np.stack([(blocks == number).sum(axis=(1, 3))
                       for number in range(1, len(ROUTED_UNITS) + 1)])
    for _ in range(2):
        padded = np.pad(counts, ((0, 0), (1, 1), (1, 1)))
        counts = sum(padded[:, 1 + dy:1 + dy + rows, 1 + dx:1 + dx + columns]
                     for dy in (-1, 0, 1) for dx in (-1, 0, 1))
    coarse = counts.argmax(axis=0) + 1
    coarse[counts.max(axis=0) == 0] = 0
    return coarse


def outline(coarse, shape):
    full = np.zeros(shape, dtype=np.int32)
    spread = np.repeat(np.repeat(coarse, OUTLINE_BLOCK, axis=0), OUTLINE_BLOCK, axis=1)
    full[:spread.shape[0], :spread.shape[1]] = spread
    edge = np.zeros(shape, dtype=bool)
    edge[:, 1:] |= full[:, 1:] != full[:, :-1]
    edge[1:, :] |= full[1:, :] != full[:-1, :]
    return edge


# A unit's name goes where its whole box lies inside the unit, at the
# block farthest from the outline, the most central one on a tie. A name
# that does not fit on one line is split, and a unit too thin even for
# that takes its farthest block alone.
def unit_spots(coarse, cap):
    spots = {}
    rows, columns = coarse.shape
    row = np.arange(rows)[:, None]
    column = np.arange(columns)[None, :]
    central = -np.hypot(row - rows / 2, column - columns / 2) / (rows + columns)
    for number, label in enumerate(ROUTED_UNITS, start=1):
        inside = coarse == number
        if not inside.any():
            continue
        distance = np.where(inside, rows + columns, 0)
        while True:
            padded = np.pad(distance, 1)
            nearest = np.minimum.reduce([padded[:-2, 1:-1], padded[2:, 1:-1],
                                         padded[1:-1, :-2], padded[1:-1, 2:]]) + 1
            updated = np.minimum(distance, nearest)
            if (updated == distance).all():
                break
            distance = updated

        total = np.pad(inside.astype(np.int64), ((1, 0), (1, 0))).cumsum(axis=0).cumsum(axis=1)
        score = distance + central
        for text in (label, label.replace(" ", "\n")):
            mask = text_mask(text, cap)
            half_height = math.ceil(mask.shape[0] / OUTLINE_BLOCK / 2)
            half_width = math.ceil(mask.shape[1] / OUTLINE_BLOCK / 2)
            low_row = np.clip(row - half_height, 0, rows)
            high_row = np.clip(row + half_height + 1, 0, rows)
            low_column = np.clip(column - half_width, 0, columns)
            high_column = np.clip(column + half_width + 1, 0, columns)
            filled = (total[high_row, high_column] - total[low_row, high_column]
                      - total[high_row, low_column] + total[low_row, low_column])
            fits = filled == (2 * half_height + 1) * (2 * half_width + 1)
            if fits.any():
                break
        if fits.any():
            score = np.where(fits, score, -1)
        best_row, best_column = np.unravel_index(score.argmax(), score.shape)
        spots[text] = ((best_column + 0.5) * OUTLINE_BLOCK, (best_row + 0.5) * OUTLINE_BLOCK)
    return spots


def to_pixel(x, y, scale, top, height):
    return MARGIN + x * scale, top + height - y * scale


def draw(arguments):
    sizes, layers = read_lefs(arguments.lef)
    routed = arguments.wires
    die, components, wires = read_def(arguments.def_file, routed)
    scale = (arguments.width - 2 * MARGIN) / (die[2] - die[0])
    keys, chosen, srams, positions = place_cells(die, components, sizes, scale)
    height, width = chosen.shape
    if routed:
        density = wire_density(wires, layers, die, scale, (height, width))
        layout = wires_by_layer(density)
        coarse = unit_map(keys, chosen)
        layout[outline(coarse, chosen.shape)] = (255, 255, 255)
        legend = [(layer, f"{layer} ({layers[layer]['direction']})", color)
                  for layer, color in WIRE_LAYERS.items()]
        legend.append(("outline", "UNIT OUTLINE", (255, 255, 255)))
        legend.append(("sram", "SRAM MACRO", SRAM_FILL))
    else:
        lookup = np.array([group_color(key) for key in keys], dtype=np.uint8)
        layout = lookup[chosen]
        legend = UNITS

    marked = set()
    if arguments.mark:
        with open(arguments.mark) as names:
            marked = {line.strip() for line in names if line.strip()}
        legend = list(legend) + [("mark", f"{arguments.mark_label} ({len(marked)})", MARK)]

    title_height = 2 * TITLE_CAP + 6
    rows = math.ceil(len(legend) / LEGEND_COLUMNS)
    legend_top = MARGIN + title_height + height + 12
    legend_rows = rows + (1 if routed else 0)
    page = np.full((legend_top + legend_rows * LEGEND_ROW + MARGIN, arguments.width, 3), PAGE,
                   dtype=np.uint8)
    top = MARGIN + title_height
    page[top:top + height, MARGIN:MARGIN + width] = layout

    # SRAMs with their names
    for name, x, y, sram_width, sram_height in srams:
        left, bottom = (int(round(value)) for value in to_pixel(x, y, scale, top, height))
        right, upper = (int(round(value)) for value in
                        to_pixel(x + sram_width, y + sram_height, scale, top, height))
        page[upper:bottom, left:right] = SRAM_EDGE
        page[upper + 1:bottom - 1, left + 1:right - 1] = SRAM_FILL
        write_text(page, short_name(name).upper(), (left + right) / 2, (upper + bottom) / 2,
                   SRAM_CAP, SRAM_TEXT, anchor="center")

    # lane numbers, or unit names on the routed picture
    if routed:
        for label, (x, y) in unit_spots(coarse, SRAM_CAP).items():
            write_text(page, label, MARGIN + x, top + y, SRAM_CAP, (255, 255, 255),
                       halo=INK, anchor="center")
    else:
        lanes = {key[5:]: points for key, points in positions.items() if key.startswith("lane_")}
        for label, (x, y) in dense_spots(lanes, die).items():
            write_text(page, label, *to_pixel(x, y, scale, top, height), LANE_CAP,
                       (255, 255, 255), halo=INK, anchor="center")

    # cells named in the mark file, such as an ECO's, as squares over the rest
    if marked:
        found = 0
        for name, master, x, y, orientation in components:
            if name not in marked:
                continue
            column, row = (int(round(value)) for value in to_pixel(x - die[0], y - die[1], scale, top, height))
            page[row - 3:row + 4, column - 3:column + 4] = INK
            page[row - 2:row + 3, column - 2:column + 3] = MARK
            found += 1
        if found != len(marked):
            sys.exit(f"{len(marked) - found} marked cells are not in the DEF")

    # die outline
    page[top - 1, MARGIN - 1:MARGIN + width + 1] = INK
    page[top + height, MARGIN - 1:MARGIN + width + 1] = INK
    page[top - 1:top + height + 1, MARGIN - 1] = INK
    page[top - 1:top + height + 1, MARGIN + width] = INK

    # title and scale bar
    title = f"{arguments.title}   {die[2] - die[0]:.0f} X {die[3] - die[1]:.0f} UM"
    write_text(page, title.upper(), MARGIN, MARGIN + TITLE_CAP, TITLE_CAP, INK)
    bar = int(round(500 * scale))
    bar_right = MARGIN + width
    bar_y = MARGIN + TITLE_CAP
    page[bar_y - 1:bar_y + 2, bar_right - bar:bar_right] = INK
    page[bar_y - 5:bar_y + 6, bar_right - bar:bar_right - bar + 2] = INK
    page[bar_y - 5:bar_y + 6, bar_right - 2:bar_right] = INK
    write_text(page, "500 UM", bar_right - bar - 8 - 6 * LEGEND_CAP, bar_y, LEGEND_CAP, INK)

    # legend
    column_width = (arguments.width - 2 * MARGIN) // LEGEND_COLUMNS
    for number, (key, label, color) in enumerate(legend):
        left = MARGIN + (number // rows) * column_width
        middle = legend_top + (number % rows) * LEGEND_ROW + LEGEND_ROW // 2
        swatch = page[middle - 7:middle + 7, left:left + 28]
        swatch[:] = INK
        if key == "sad_lane":
            for lane in range(LANES):
                swatch[1:-1, 1 + lane * 26 // LANES:1 + (lane + 1) * 26 // LANES] = \
                    LANE_COLORS[lane]
        elif key == "outline":
            swatch[1:-1, 1:-1] = (40, 40, 40)
            swatch[6:8, 1:-1] = color
        else:
            swatch[1:-1, 1:-1] = color
        write_text(page, label, left + 36, middle, LEGEND_CAP, INK)
    if routed:
        note = "HUE: LAYER WITH THE MOST WIRE IN THE PIXEL.  BRIGHTNESS: WIRE OF ALL LAYERS"
        write_text(page, note, MARGIN, legend_top + rows * LEGEND_ROW + LEGEND_ROW // 2,
                   LEGEND_CAP, INK)

    write_png(arguments.out, page, arguments.note)
    segments = sum(len(layer_segments) for layer_segments in wires.values())
    print(f"picture: {arguments.out} {page.shape[1]}x{page.shape[0]}, "
          f"{len(components)} components, {len(srams)} SRAMs"
          + (f", {segments} wire segments" if routed else ""))


def main():
    parser = argparse.ArgumentParser(description="Layout picture colored by unit")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="LEF with cell sizes")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--width", type=int, default=1000, help="picture width in pixels")
    parser.add_argument("--wires", action="store_true",
                        help="draw the signal wires by layer in place of the cells")
    parser.add_argument("--title", default="motion_estimator", help="title line")
    parser.add_argument("--note", default="", help="comment stored in the PNG")
    parser.add_argument("--mark", help="file of instance names to mark")
    parser.add_argument("--mark-label", default="ECO CELL", help="legend entry of the marked cells")
    draw(parser.parse_args())


if __name__ == "__main__":
    main()
