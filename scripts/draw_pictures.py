#!/usr/bin/env python3
# Layout pictures of one run

import argparse
import collections
import os
import struct
import time
import zlib

import klayout.db as db
import klayout.lay as lay
import numpy as np

DBU = 0.01
SCALE = 0.5
LEGEND_WIDTH = 760.0
MARGIN = 40.0
TITLE_HEIGHT = 110.0
FONT = db.TextGenerator.default_generator()

# Units by instance name prefix, in data flow order
UNITS = [
    ("stream", "Stream and AXI", 0x4E79A7, ("u_stream", "u_axi")),
    ("fetch", "Fetch and window cache", 0xF28E2B, ("u_fetch", "u_wcache")),
    ("align", "Aligner", 0xE15759, ("u_datapath.u_align",)),
    ("lane0", "Lane 0", 0x2CA7A0, ("u_datapath.u_lane_0",)),
    ("lane1", "Lane 1", 0x59A14F, ("u_datapath.u_lane_1",)),
    ("blend", "Blender", 0xD4B21F, ("u_datapath.u_blend",)),
    ("strip", "Strip buffer", 0xB07AA1, ("u_strip",)),
    ("video", "Pixel FIFO and video", 0xFF9DA7, ("u_pixfifo", "u_video")),
    ("control", "Control", 0x9C755F,
     ("u_parser", "u_regs", "u_cadence", "u_sched", "u_frame_event_sync", "u_scan_out")),
    ("clocks", "Clocks", 0x202020,
     ("u_clocks", "clkbuf_", "clock_root_", "delaybuf_")),
]
UNTRACED = 0xC8C8C8
TRUNK_LEVELS = 4

ROUTE_LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]

TREES = [
    ("proc", "proc tree", 0x1F5FBF, 0x9DB8E8),
    ("pix", "pix tree", 0xD9480F, 0xF2A07A),
    ("fab", "fab tree", 0x2B8A3E, 0x8FD19E),
]

# Usage over capacity, in steps of 10%
CONGESTION_COLORS = [
    0x313695, 0x4575B4, 0x74ADD1, 0xABD9E9, 0xE0F3F8,
    0xFFFFBF, 0xFEE090, 0xFDAE61, 0xF46D43, 0xD73027,
]
OVERFLOW_COLOR = 0xA0007A
BLOCKED_COLOR = 0x808080


def read_lines(path):
    with open(path) as stream:
        for line in stream:
            yield line.split()


def box(x0, y0, x1, y1):
    return db.Box(round(x0 / DBU), round(y0 / DBU), round(x1 / DBU), round(y1 / DBU))


class Drawing:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = DBU
        self.top = self.layout.create_cell("picture")
        self.styles = []

    def layer(self, fill, frame=None, line=1, filled=True):
        number = len(self.styles) + 1
        index = self.layout.layer(number, 0)
        self.styles.append((number, fill, fill if frame is None else frame, line, filled))
        return index

    def add(self, layer, shape):
        self.top.shapes(layer).insert(shape)

    # Capitals of the KLayout font fill 0.7 of its nominal size
    def text(self, layer, string, x, y, height, anchor="left"):
        region = FONT.text(string, DBU, height / 0.7)
        width = region.bbox().width() * DBU
        shift = {"left": 0.0, "centre": -width / 2, "right": -width}[anchor]
        region.move(round((x + shift) / DBU), round(y / DBU))
        self.add(layer, region)
        return region.bbox().to_dtype(DBU)

    def render(self, world, pixels_per_micron):
        view = lay.LayoutView()
        view.show_layout(self.layout, False)
        view.max_hier()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "false")
        view.set_config("cell-box-visible", "false")
        view.clear_layers()
        for number, fill, frame, line, filled in self.styles:
            node = lay.LayerPropertiesNode()
            node.source = f"{number}/0@1"
            node.fill_color = fill
            node.frame_color = frame
            node.width = line
            node.dither_pattern = 0 if filled else 1
            view.insert_layer(view.end_layers(), node)
        width = round(world.width() * pixels_per_micron)
        height = round(world.height() * pixels_per_micron)
        pixels = view.get_pixels_with_options(width, height, 1, 1, 0.0, world)
        return to_array(pixels)


def to_array(pixels):
    data = np.frombuffer(pixels.to_bytes()[8:], dtype=np.uint8)
    return data.reshape(pixels.height(), pixels.width(), 4)[:, :, 2::-1].copy()


def write_palette_png(path, image, colors=48):
    flat = image.reshape(-1, 3)
    codes = (flat[:, 0].astype(np.uint32) << 16) | (flat[:, 1].astype(np.uint32) << 8) | flat[:, 2]
    unique, index = np.unique(codes, return_inverse=True)
    if len(unique) <= 256:
        palette = np.stack([(unique >> 16) & 255, (unique >> 8) & 255, unique & 255], axis=1).astype(np.uint8)
    else:
        palette, index = quantize(flat, colors)
    height, width = image.shape[:2]
    rows = index.reshape(height, width).astype(np.uint8)
    raw = b"".join(b"\x00" + rows[row].tobytes() for row in range(height))

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))

    header = struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"PLTE", palette.tobytes())
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
    print(f"draw_pictures: wrote {path}, {width} x {height} px, {len(palette)} colours, {os.path.getsize(path)} bytes")


def quantize(flat, colors):
    # Cluster a sample of the pixels, then give every pixel its nearest centre
    generator = np.random.default_rng(1)
    sample = flat[generator.choice(len(flat), size=min(len(flat), 200000), replace=False)].astype(np.float32)
    centres = sample[generator.choice(len(sample), size=colors, replace=False)]
    for _ in range(12):
        nearest = nearest_centre(sample, centres)
        for number in range(colors):
            members = sample[nearest == number]
            if len(members):
                centres[number] = members.mean(axis=0)
    index = np.concatenate([nearest_centre(flat[start:start + 200000].astype(np.float32), centres)
                            for start in range(0, len(flat), 200000)])
    return np.clip(np.rint(centres), 0, 255).astype(np.uint8), index


def nearest_centre(points, centres):
    distances = (points * points).sum(axis=1)[:, None] - 2 * points @ centres.T + (centres * centres).sum(axis=1)[None, :]
    return distances.argmin(axis=1)


def frame(drawing, die, source, title, run):
    x0, y0, x1, y1 = die
    outline = drawing.layer(0x000000, line=1, filled=False)
    drawing.add(outline, box(x0, y0, x1, y1))
    ink = drawing.layer(0x000000)
    drawing.text(ink, title, x0, y1 + MARGIN + 20, 44)
    drawing.text(ink, f"{run}, {source}", x0, y1 + MARGIN - 30, 26)
    return db.DBox(x0 - MARGIN, y0 - MARGIN, x1 + LEGEND_WIDTH, y1 + MARGIN + TITLE_HEIGHT), ink


def draw_macros(drawing, macros, color=0x505050):
    edge = drawing.layer(color, line=2, filled=False)
    ink = drawing.layer(color)
    for name, (x0, y0, x1, y1) in macros.items():
        drawing.add(edge, box(x0, y0, x1, y1))
        drawing.text(ink, name.removesuffix(".u_mem"), (x0 + x1) / 2, (y0 + y1) / 2 - 10, 20, "centre")


def legend(drawing, die, entries, ink, heading, notes=()):
    x = die[2] + 50
    y = die[3] - 40
    drawing.text(ink, heading, x, y, 26)
    y -= 55
    for color, label in entries:
        swatch = drawing.layer(color)
        drawing.add(swatch, box(x, y, x + 40, y + 26))
        drawing.text(ink, label, x + 60, y + 3, 20)
        y -= 44
    y -= 20
    for note in notes:
        drawing.text(ink, note, x, y, 18)
        y -= 34


def unit_of(name):
    for key, _, _, prefixes in UNITS:
        if name.startswith(prefixes):
            return key
    return None


def draw_placement(source_dir, output, run):
    # Read cells and their nets
    die = None
    macros = {}
    cells = []
    for fields in read_lines(os.path.join(source_dir, "place.txt")):
        if fields[0] == "source":
            source = os.path.basename(fields[1])
        elif fields[0] == "die":
            die = tuple(map(float, fields[1:5]))
        elif fields[0] == "macro":
            macros[fields[1]] = tuple(map(float, fields[2:6]))
        elif fields[0] == "cell":
            cells.append((fields[1], tuple(map(float, fields[3:7])), [int(net) for net in fields[7:]]))
    print(f"draw_pictures: {len(cells)} cells, {len(macros)} macros from {source}")

    # Give each unnamed cell the unit that most of its neighbours have
    unit = [unit_of(name) for name, _, _ in cells]
    named = sum(key is not None for key in unit)
    members = collections.defaultdict(list)
    for number, (_, _, nets) in enumerate(cells):
        for net in nets:
            members[net].append(number)
    for round_number in range(1, 31):
        changes = {}
        for number, (_, _, nets) in enumerate(cells):
            if unit[number] is not None:
                continue
            votes = collections.Counter(unit[other] for net in nets for other in members[net]
                                        if other != number and unit[other] is not None)
            if votes:
                changes[number] = max(sorted(votes), key=votes.get)
        for number, key in changes.items():
            unit[number] = key
        if not changes:
            break
    untraced = sum(key is None for key in unit)
    print(f"draw_pictures: {named} cells named by unit, {len(cells) - named - untraced} traced "
          f"through nets in {round_number} rounds, {untraced} left untraced")

    # Draw cells by unit, then macros and labels
    drawing = Drawing()
    world, ink = frame(drawing, die, source, "Placement by unit", run)
    layers = {key: drawing.layer(color) for key, _, color, _ in UNITS}
    layers[None] = drawing.layer(UNTRACED)
    counts = collections.Counter(unit)
    for (name, (x0, y0, x1, y1), _), key in zip(cells, unit):
        drawing.add(layers[key], box(x0, y0, x1, y1))
    draw_macros(drawing, macros)

    # Label each unit where its cells are densest
    backing = drawing.layer(0xFFFFFF, frame=0x000000)
    label_ink = drawing.layer(0x000000)
    for key, label, _, _ in UNITS:
        points = np.array([((x0 + x1) / 2, (y0 + y1) / 2)
                           for (_, (x0, y0, x1, y1), _), owner in zip(cells, unit) if owner == key])
        if key == "clocks" or not len(points):
            continue
        bins = [np.arange(die[0], die[2] + 150, 150), np.arange(die[1], die[3] + 150, 150)]
        histogram, xs, ys = np.histogram2d(points[:, 0], points[:, 1], bins=bins)
        column, row = np.unravel_index(histogram.argmax(), histogram.shape)
        x, y = xs[column] + 75, ys[row] + 75
        bounds = drawing.text(label_ink, label, x, y, 22, "centre")
        drawing.add(backing, box(bounds.left - 8, bounds.bottom - 8, bounds.right + 8, bounds.top + 8))

    # Mark the data flow along the south edge
    arrow = drawing.layer(0x000000)
    y = die[1] - 22
    shaft = [(die[0] + 340, y), (die[2] - 360, y)]
    head = [(die[2] - 360, y + 14), (die[2] - 320, y), (die[2] - 360, y - 14)]
    drawing.add(arrow, db.Path([db.Point(round(px / DBU), round(py / DBU)) for px, py in shaft], round(4 / DBU)))
    drawing.add(arrow, db.Polygon([db.Point(round(px / DBU), round(py / DBU)) for px, py in head]))
    drawing.text(ink, "Stream and AXI", die[0] + 20, y - 8, 18)
    drawing.text(ink, "Pixel bus", die[2] - 20, y - 8, 18, "right")
    entries = [(color, f"{label} ({counts[key]})") for key, label, color, _ in UNITS]
    entries.append((UNTRACED, f"Not traced ({counts[None]})"))
    notes = [
        f"{named} cells carry their unit in their name.",
        "Cells that synthesis left without one take",
        "the unit of most of their neighbours on",
        "nets of up to 40 pins.",
        "Control is the parser, registers, cadence",
        "detector and scheduler. Clocks are the",
        "muxes, reset synchronizers and any clock",
        "tree cells.",
        "Stream and AXI pins on the west edge,",
        "pixel bus pins on the east edge.",
    ]
    legend(drawing, die, entries, ink, "Unit (cells)", notes)
    write_palette_png(output, drawing.render(world, SCALE))


def draw_clock_trees(source_dir, output, run):
    die = None
    macros = {}
    wires = []
    cells = []
    muxes = []
    totals = {}
    for fields in read_lines(os.path.join(source_dir, "clock.txt")):
        if fields[0] == "source":
            source = os.path.basename(fields[1])
        elif fields[0] == "die":
            die = tuple(map(float, fields[1:5]))
        elif fields[0] == "macro":
            macros[fields[1]] = tuple(map(float, fields[2:6]))
        elif fields[0] == "mux":
            muxes.append((fields[1], tuple(map(float, fields[3:7]))))
        elif fields[0] == "cell":
            cells.append((fields[1], fields[2], tuple(map(float, fields[5:9]))))
        elif fields[0] == "wire":
            wires.append((fields[1], int(fields[2]), fields[3] == "1", tuple(map(float, fields[4:8]))))
        elif fields[0] == "tree":
            totals[fields[1]] = tuple(map(int, fields[2:5]))
    print(f"draw_pictures: {len(cells)} tree cells, {len(wires)} connections from {source}")

    drawing = Drawing()
    world, ink = frame(drawing, die, source, "Clock trees", run)
    draw_macros(drawing, macros, 0x909090)

    # Draw leaf nets first and thin, the first levels last and thick
    leaf_layers = {tree: drawing.layer(light, line=1, filled=False) for tree, _, _, light in TREES}
    branch_layers = {tree: drawing.layer(color, line=1, filled=False) for tree, _, color, _ in TREES}
    cell_layers = {tree: drawing.layer(color) for tree, _, color, _ in TREES}
    gate_layers = {tree: drawing.layer(0xFFFFFF, frame=color, line=1) for tree, _, color, _ in TREES}
    trunk_layers = {tree: drawing.layer(color, line=3, filled=False) for tree, _, color, _ in TREES}
    for tree, depth, leaf, (x0, y0, x1, y1) in wires:
        layer = leaf_layers[tree] if leaf else trunk_layers[tree] if depth < TRUNK_LEVELS else branch_layers[tree]
        drawing.add(layer, db.Edge(round(x0 / DBU), round(y0 / DBU), round(x1 / DBU), round(y1 / DBU)))
    for tree, kind, (x0, y0, x1, y1) in cells:
        layer = gate_layers[tree] if kind == "gate" else cell_layers[tree]
        drawing.add(layer, box(x0, y0, x1, y1))

    # Mark the muxes that root the trees
    mux_layer = drawing.layer(0x000000)
    for tree, (x0, y0, x1, y1) in muxes:
        drawing.add(mux_layer, box(x0 - 2, y0 - 2, x1 + 2, y1 + 2))
    west = min(x0 for _, (x0, _, _, _) in muxes)
    south = min(y0 for _, (_, y0, _, _) in muxes)
    backing = drawing.layer(0xFFFFFF, frame=0x000000)
    label_ink = drawing.layer(0x000000)
    bounds = drawing.text(label_ink, "Clock muxes", west - 40, south + 10, 20, "right")
    drawing.add(backing, box(bounds.left - 6, bounds.bottom - 6, bounds.right + 6, bounds.top + 6))

    entries = []
    for tree, label, color, _ in TREES:
        cells_in_tree, sinks, nets = totals[tree]
        entries.append((color, f"{label}: {cells_in_tree} cells, {sinks} sinks"))
    notes = [
        "Filled cells are buffers and inverters,",
        "open cells clock gates, black the muxes.",
        "Each net is drawn as straight lines from",
        "its driver to every load: thick for the",
        f"first {TRUNK_LEVELS} levels below the mux, thin between",
        "tree cells below them and pale to sinks.",
        "Sinks are flip-flops and macro clock pins.",
    ]
    legend(drawing, die, entries, ink, "Tree from its mux output", notes)
    write_palette_png(output, drawing.render(world, SCALE))


def draw_congestion(source_dir, output, run):
    die = None
    macros = {}
    usage = []
    for fields in read_lines(os.path.join(source_dir, "congestion.txt")):
        if fields[0] == "source":
            source = os.path.basename(fields[1])
        elif fields[0] == "die":
            die = tuple(map(float, fields[1:5]))
        elif fields[0] == "macro":
            macros[fields[1]] = tuple(map(float, fields[2:6]))
        elif fields[0] == "layers":
            layers = fields[1:]
        elif fields[0] == "gcell":
            usage.append((tuple(map(float, fields[1:5])), float(fields[5]), float(fields[6])))
    print(f"draw_pictures: {len(usage)} gcells from {source}")

    drawing = Drawing()
    world, ink = frame(drawing, die, source, "Global route congestion", run)
    steps = [drawing.layer(color) for color in CONGESTION_COLORS]
    overflow = drawing.layer(OVERFLOW_COLOR)
    blocked = drawing.layer(BLOCKED_COLOR)
    cover = drawing.layer(0xB0B0B0, frame=0x000000)
    counts = collections.Counter()
    inside = 0
    full = 0
    for bounds, used, capacity in usage:
        x0, y0, x1, y1 = bounds
        if any(x0 >= mx0 and x1 <= mx1 and y0 >= my0 and y1 <= my1 for mx0, my0, mx1, my1 in macros.values()):
            inside += 1
            full += used >= capacity
            continue
        if capacity <= 0:
            layer = blocked
            counts["blocked"] += 1
        elif used > capacity:
            layer = overflow
            counts["overflow"] += 1
        else:
            step = min(int(10 * used / capacity), 9)
            layer = steps[step]
            counts[step] += 1
        drawing.add(layer, box(*bounds))

    # Cover the macros, whose gcells the router counts as full
    for bounds in macros.values():
        drawing.add(cover, box(*bounds))
    draw_macros(drawing, macros, 0x000000)
    entries = [(color, f"{10 * step}% to {10 * step + 10}% ({counts[step]})") for step, color in enumerate(CONGESTION_COLORS)]
    entries.append((OVERFLOW_COLOR, f"Over capacity ({counts['overflow']})"))
    entries.append((BLOCKED_COLOR, f"No capacity ({counts['blocked']})"))
    notes = [
        "Usage over capacity per gcell, summed",
        f"over {', '.join(layers)}.",
        "The count of gcells follows each step.",
        f"{full} of the {inside} gcells inside macros",
        "are recorded as full. The macros are drawn",
        "over them in grey and left out of the counts.",
    ]
    legend(drawing, die, entries, ink, "Usage (gcells)", notes)
    write_palette_png(output, drawing.render(world, SCALE))


def draw_route(source_dir, output, run):
    # Put a title and the layer colours over the picture that the GUI saved
    source = next(os.path.basename(fields[1]) for fields in read_lines(os.path.join(source_dir, "clock.txt")) if fields[0] == "source")
    screen = to_array(lay.PixelBuffer.read_png(os.path.join(source_dir, "route_screen.png")))
    height, width = screen.shape[:2]
    drawing = Drawing()
    ink = drawing.layer(0x000000)
    drawing.text(ink, "Final route", 8, 30, 22)
    drawing.text(ink, f"{run}, {source}, power grid and fill not shown", 8, 6, 13)

    # Read each layer's colour from its own small picture
    x = width - 10
    for layer in reversed(ROUTE_LAYERS):
        sample = to_array(lay.PixelBuffer.read_png(os.path.join(source_dir, f"route_layer_{layer}.png"))).reshape(-1, 3)
        colored = sample[(sample.max(axis=1) - sample.min(axis=1)) > 40]
        colors, counts = np.unique(colored, axis=0, return_counts=True)
        red, green, blue = (int(value) for value in colors[counts.argmax()])
        bounds = drawing.text(ink, layer, x, 20, 10, "right")
        swatch = drawing.layer((red << 16) | (green << 8) | blue)
        drawing.add(swatch, box(bounds.left - 20, 19, bounds.left - 5, 32))
        x = bounds.left - 35
    title = drawing.render(db.DBox(0, 0, width, 62), 1.0)
    write_palette_png(output, np.concatenate([title, screen], axis=0))


parser = argparse.ArgumentParser()
parser.add_argument("--data", required=True)
parser.add_argument("--prefix", required=True)
parser.add_argument("--run", required=True)
arguments = parser.parse_args()
pictures = [
    ("placement", lambda path: draw_placement(arguments.data, path, arguments.run)),
    ("clock_trees", lambda path: draw_clock_trees(arguments.data, path, arguments.run)),
    ("congestion", lambda path: draw_congestion(arguments.data, path, arguments.run)),
    ("route", lambda path: draw_route(arguments.data, path, arguments.run)),
]
for name, draw in pictures:
    start = time.time()
    print(f"draw_pictures: drawing {name}")
    draw(f"{arguments.prefix}_{name}.png")
    print(f"draw_pictures: {name} took {time.time() - start:.1f} s")
