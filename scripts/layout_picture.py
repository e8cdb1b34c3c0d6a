#!/usr/bin/env python3
"""Pictures of a routed level from its DEF: placed cells by group, or a map of the static IR drop."""

import argparse
import csv
import math
import re
import struct
import sys
import zlib

FONT_CHARS = "0123456789ABCDEFGHIJKLMNOPQRSTUVWXYZabcdefghijklmnopqrstuvwxyz.,:_-+=/()[]%<>*"
FONT_ROWS = (
    "ehjlphe 4c4444e eh1248v v2421he 26aiv22 vgu11he 68guhhe v124888 ehhehhe ehhf12c ehhvhhh uhhuhhu ehggghe "
    "sihhhis vgguggv vgguggg ehgnhhf hhhvhhh e44444e 72222ic hikokih ggggggv hrllhhh hhpljhh ehhhhhe uhhuggg "
    "ehhhlid uhhukih fgge11u v444444 hhhhhhe hhhhha4 hhhllla hha4ahh hha4444 v1248gv 00e1fhf ggmphhu 00egghe "
    "11djhhf 00ehvge 698s888 00fhhhf1e ggmphhh 40c444e 2062222ic ggikoki c44444e 00qllhh 00mphhh 00ehhhe "
    "00uhhhugg 00fhhhf11 00mpggg 00ege1u 88s8896 00hhhjd 00hhha4 00hhlla 00ha4ah 00hhhhf1e 00v248v 00000cc "
    "00000cc48 0cc0cc0 000000v 000v000 044v440 00v0v00 01248g0 2488842 8422248 e88888e e22222e op248j3 "
    "248g842 8421248 04lel40"
).split()
FONT = {char: [int(digit, 32) for digit in rows.ljust(9, "0")] for char, rows in zip(FONT_CHARS, FONT_ROWS)}
TEXT_SCALE = 2
TEXT_ADVANCE = 6 * TEXT_SCALE
TEXT_LINE = 11 * TEXT_SCALE

PHYSICAL = ("FILLER", "TAP", "DECAP")
GROUPS = [
    ("landing entries", (31, 119, 180), ("u_tx_arb.g_landing",)),
    ("arbiter, output register", (214, 39, 40), ("u_tx_arb.",)),
    ("receive broadcast", (44, 160, 44), ("u_rx_bcast.",)),
    ("ring node, register bus", (148, 103, 189), ("u_ring", "u_cfg")),
    ("reset control", (255, 127, 14), ("u_reset",)),
    ("hold cells", (188, 189, 34), ("hold",)),
    ("clock tree buffers", (23, 190, 207), ("clkbuf", "clkpad")),
    ("port buffers", (140, 86, 75), ("input", "output")),
    ("other cells", (150, 150, 150), ("",)),
]

WHITE = (255, 255, 255)
BLACK = (0, 0, 0)
OUTSIDE = (226, 226, 226)
SLICE_FILL = (244, 244, 244)
SLICE_EDGE = (70, 70, 70)
HEAT = [(0.0, (15, 15, 90)), (0.2, (30, 70, 200)), (0.4, (40, 160, 220)), (0.5, (130, 225, 200)),
        (0.5, (250, 225, 50)), (0.7, (250, 140, 30)), (0.85, (220, 40, 30)), (1.0, (110, 0, 20))]


class Picture:
    def __init__(self, width, height, colour=WHITE):
        self.width, self.height = width, height
        self.pixels = bytearray(bytes(colour) * (width * height))

    def fill(self, x0, y0, x1, y1, colour):
        x0, y0 = max(0, int(x0)), max(0, int(y0))
        x1, y1 = min(self.width, int(x1)), min(self.height, int(y1))
        if x1 <= x0 or y1 <= y0:
            return
        row = bytes(colour) * (x1 - x0)
        for y in range(y0, y1):
            start = 3 * (y * self.width + x0)
            self.pixels[start:start + len(row)] = row

    def frame(self, x0, y0, x1, y1, colour, thickness=2):
        self.fill(x0, y0, x1, y0 + thickness, colour)
        self.fill(x0, y1 - thickness, x1, y1, colour)
        self.fill(x0, y0, x0 + thickness, y1, colour)
        self.fill(x1 - thickness, y0, x1, y1, colour)

    def text(self, x, y, string, colour=BLACK):
        for char in string:
            for row, bits in enumerate(FONT.get(char, [0] * 9)):
                for column in range(5):
                    if bits >> (4 - column) & 1:
                        self.fill(x + column * TEXT_SCALE, y + row * TEXT_SCALE,
                                  x + (column + 1) * TEXT_SCALE, y + (row + 1) * TEXT_SCALE, colour)
            x += TEXT_ADVANCE

    def paste(self, other, x, y):
        for row in range(other.height):
            start = 3 * ((y + row) * self.width + x)
            self.pixels[start:start + 3 * other.width] = other.pixels[3 * row * other.width:3 * (row + 1) * other.width]

    def save(self, path):
        stride = 3 * self.width
        raw = b"".join(b"\0" + self.pixels[row * stride:(row + 1) * stride] for row in range(self.height))

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        with open(path, "wb") as png:
            png.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 6))
                      + chunk(b"IEND", b""))


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3]))
                    macro = None
    return sizes


def read_def(path, keep):
    """Design name, die outline, hard placement blockages, and the placed components that keep(name, master) takes."""
    design, units, die, blockages, components = "", 1000.0, None, [], []
    section, words = None, []
    with open(path) as layout:
        for line in layout:
            if section is None:
                head = line.split(None, 1)[0] if line.strip() else ""
                if head == "DESIGN":
                    design = line.split()[1]
                elif head == "UNITS":
                    units = float(line.split()[3])
                elif head == "DIEAREA":
                    numbers = [float(n) / units for n in re.findall(r"-?\d+", line)]
                    die = list(zip(numbers[0::2], numbers[1::2]))
                elif head in ("COMPONENTS", "BLOCKAGES"):
                    section = head
                continue
            if line.startswith("END " + section):
                section = None
                continue
            words += line.split()
            if not words or words[-1] != ";":
                continue
            statement, words = words, []
            if section == "BLOCKAGES":
                if statement[:2] == ["-", "PLACEMENT"] and "+" not in statement and "RECT" in statement:
                    at = statement.index("RECT")
                    box = [float(statement[at + i]) / units for i in (2, 3, 6, 7)]
                    blockages.append(box)
                continue
            for place in ("PLACED", "FIXED", "COVER"):
                if place in statement:
                    name = re.sub(r"\\(.)", r"\1", statement[1])
                    if keep(name, statement[2]):
                        at = statement.index(place)
                        components.append((name, statement[2], float(statement[at + 2]) / units,
                                           float(statement[at + 3]) / units, statement[at + 5]))
                    break
    if die is None:
        sys.exit(f"{path}: no DIEAREA")
    return design, die, blockages, components


def outline(die, blockages):
    """The die polygon; a rectangular die loses each hard placement blockage that fills one of its corners."""
    if len(die) != 2:
        return die
    (x0, y0), (x1, y1) = die
    points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    for bx0, by0, bx1, by1 in blockages:
        for k, (cx, cy) in enumerate(points):
            if (cx, cy) in [(bx, by) for bx in (bx0, bx1) for by in (by0, by1)] and (bx1 - bx0) < (x1 - x0) \
                    and (by1 - by0) < (y1 - y0):
                inner_x = bx0 if cx == bx1 else bx1
                inner_y = by0 if cy == by1 else by1
                before = points[k - 1]
                if before[1] == cy:
                    cut = [(inner_x, cy), (inner_x, inner_y), (cx, inner_y)]
                else:
                    cut = [(cx, inner_y), (inner_x, inner_y), (inner_x, cy)]
                points[k:k + 1] = cut
                break
    return points


def placed_box(component, sizes):
    _, master, x, y, orient = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


class View:
    def __init__(self, window, scale, left=0, top=0):
        self.x0, self.y0, self.x1, self.y1 = window
        self.scale, self.left, self.top = scale, left, top

    def x(self, um):
        return self.left + (um - self.x0) * self.scale

    def y(self, um):
        return self.top + (self.y1 - um) * self.scale

    def box(self, x0, y0, x1, y1):
        return self.x(x0), self.y(y1), self.x(x1), self.y(y0)


def draw_outline(picture, view, polygon, colour=BLACK):
    for (ax, ay), (bx, by) in zip(polygon, polygon[1:] + polygon[:1]):
        px0, px1 = sorted((view.x(ax), view.x(bx)))
        py0, py1 = sorted((view.y(ay), view.y(by)))
        picture.fill(px0 - 1, py0 - 1, px1 + 1, py1 + 1, colour)


def shade_outside(picture, view, polygon, colour):
    xs = sorted({x for x, _ in polygon})
    ys = sorted({y for _, y in polygon})
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            if not inside(polygon, (left + right) / 2, (bottom + top) / 2):
                picture.fill(*view.box(left, bottom, right, top), colour)


def inside(polygon, x, y):
    crossings = 0
    for (ax, ay), (bx, by) in zip(polygon, polygon[1:] + polygon[:1]):
        if (ay > y) != (by > y) and x < ax + (y - ay) * (bx - ax) / (by - ay):
            crossings += 1
    return crossings % 2 == 1


def check_slices(slices, sizes, polygon):
    # a slice LEF from another build can give boxes that stick out of the die
    xs, ys = [x for x, _ in polygon], [y for _, y in polygon]
    for component in slices:
        x0, y0, x1, y1 = placed_box(component, sizes)
        if x0 < min(xs) or y0 < min(ys) or x1 > max(xs) or y1 > max(ys):
            sys.exit(f"{component[0]} ({x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f}) lies partly outside the die: "
                     f"is the LEF of {component[1]} the one this layout was built with?")


def draw_slices(picture, view, slices, sizes):
    for component in slices:
        box = view.box(*placed_box(component, sizes))
        picture.fill(*box, SLICE_FILL)
        picture.frame(*box, SLICE_EDGE)
        picture.text(box[0] + 8, box[1] + 8, component[0], SLICE_EDGE)


def group_of(name):
    for index, (_, _, prefixes) in enumerate(GROUPS):
        if name.startswith(prefixes):
            return index


def cell_groups(args):
    sizes = read_lef_sizes(args.lef)
    physical = [0]

    def keep(name, master):
        if name.startswith(PHYSICAL) or master.startswith(PHYSICAL):
            physical[0] += 1
            return False
        return True

    design, die, blockages, components = read_def(args.def_file, keep)
    missing = sorted({master for _, master, *_ in components} - set(sizes))
    if missing:
        sys.exit(f"no LEF size for {len(missing)} masters: {' '.join(missing[:10])}")
    polygon = outline(die, blockages)
    slices = [component for component in components if component[1] == args.slice_master]
    cells = [component for component in components if component[1] != args.slice_master]
    check_slices(slices, sizes, polygon)

    xs, ys = [x for x, _ in polygon], [y for _, y in polygon]
    window = (min(xs), min(ys), max(xs), max(ys))
    margin = 20
    scale = (args.height - 2 * margin) / (window[3] - window[1])
    view = View(window, scale, margin, margin)
    map_width = round((window[2] - window[0]) * scale)
    legend_x = 2 * margin + map_width + 10
    legend_width = 36 + TEXT_ADVANCE * (max(len(label) for label, _, _ in GROUPS) + 8)
    picture = Picture(legend_x + legend_width + margin, args.height)

    shade_outside(picture, view, polygon, OUTSIDE)
    draw_slices(picture, view, slices, sizes)

    grouped = [[] for _ in GROUPS]
    for component in cells:
        grouped[group_of(component[0])].append(component)

    # a pixel holds several cells, so it takes the colour of the group that covers most of it
    coverage = {}
    for index, members in enumerate(grouped):
        for component in members:
            x0, y0, x1, y1 = view.box(*placed_box(component, sizes))
            for px in range(int(x0), math.ceil(x1)):
                width = min(x1, px + 1) - max(x0, px)
                for py in range(int(y0), math.ceil(y1)):
                    shares = coverage.setdefault((px, py), [0.0] * len(GROUPS))
                    shares[index] += width * (min(y1, py + 1) - max(y0, py))
    for (px, py), shares in coverage.items():
        picture.fill(px, py, px + 1, py + 1, GROUPS[shares.index(max(shares))][1])
    draw_outline(picture, view, polygon)

    picture.text(legend_x, margin, f"{design}, placed cells by group")
    y = margin + 2 * TEXT_LINE
    rows = [(label, colour, len(members)) for (label, colour, _), members in zip(GROUPS, grouped)]
    for label, colour, count in rows + [("total", None, len(cells)), ("fill, tap, decap", None, physical[0])]:
        if label == "total":
            y += TEXT_LINE // 2
        if colour:
            picture.fill(legend_x, y - 2, legend_x + 26, y + 16, colour)
        picture.text(legend_x + 36, y, label)
        picture.text(legend_x + legend_width - TEXT_ADVANCE * len(str(count)), y, str(count))
        y += TEXT_LINE + 6
        print(f"{label:28s} {count:7d}")
    picture.save(args.out)


def heat(fraction):
    fraction = min(1.0, max(0.0, fraction))
    for (low, low_colour), (high, high_colour) in zip(HEAT, HEAT[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * t) for a, b in zip(low_colour, high_colour))


def read_drops(path, supply, window):
    x0, y0, x1, y1 = window
    points = []
    with open(path, newline="") as table:
        rows = csv.reader(table)
        header = next(rows)
        columns = [header.index(name) for name in ("Instance", "X location", "Y location", "Voltage")]
        for row in rows:
            instance, x, y, voltage = (row[column] for column in columns)
            x, y = float(x), float(y)
            if x0 <= x <= x1 and y0 <= y <= y1:
                points.append((abs(float(voltage) - supply) * 1000.0, instance, x, y))
    if not points:
        sys.exit(f"{path}: no points inside the window")
    return points


def ir_map(args):
    sizes = read_lef_sizes(args.lef)
    _, die, blockages, slices = read_def(args.def_file, lambda name, master: master == args.slice_master)
    polygon = outline(die, blockages)
    check_slices(slices, sizes, polygon)
    xs, ys = [x for x, _ in polygon], [y for _, y in polygon]
    window = tuple(args.window) if args.window else (min(xs), min(ys), max(xs), max(ys))

    # the limit sits halfway up the colour scale, with cool colours below it and warm ones above
    rails = [(path, float(supply), read_drops(path, float(supply), window)) for path, supply in args.rail]
    worst = [max(points) for _, _, points in rails]
    limit = args.limit
    highest = max(1.5 * limit, max(point[0] for point in worst))
    step = nice_step(highest - limit, 5)
    top = step * math.ceil(highest / step)

    def fraction(value):
        return 0.5 * value / limit if value <= limit else 0.5 + 0.5 * (value - limit) / (top - limit)

    margin = 20
    scale = (args.height - 2 * margin - 2 * TEXT_LINE) / (window[3] - window[1])
    cell = max(args.grid, 1.0 / scale)
    panel_width = round((window[2] - window[0]) * scale)
    panel_height = round((window[3] - window[1]) * scale)
    slice_names = {component[0] for component in slices}
    panels = []
    for (path, supply, points), (drop, instance, wx, wy) in zip(rails, worst):
        grid, macros = {}, {}
        for value, name, x, y in points:
            key = (int((x - window[0]) / cell), int((y - window[1]) / cell))
            if value > grid.get(key, -1.0):
                grid[key] = value
            if name in slice_names and value > macros.get(name, (-1.0,))[0]:
                macros[name] = (value, x, y)
        panel = Picture(panel_width, panel_height)
        view = View(window, scale)
        shade_outside(panel, view, polygon, OUTSIDE)
        draw_slices(panel, view, slices, sizes)
        for (i, j), value in grid.items():
            panel.fill(view.x(window[0] + i * cell), view.y(window[1] + (j + 1) * cell),
                       math.ceil(view.x(window[0] + (i + 1) * cell)), math.ceil(view.y(window[1] + j * cell)),
                       heat(fraction(value)))

        # a slice has one node, at its centre, which a single grid cell would hide
        for component in slices:
            if component[0] in macros:
                value, x, y = macros[component[0]]
                px, py = round(view.x(x)), round(view.y(y))
                panel.fill(px - 5, py - 5, px + 6, py + 6, BLACK)
                panel.fill(px - 4, py - 4, px + 5, py + 5, heat(fraction(value)))
                box = view.box(*placed_box(component, sizes))
                panel.text(box[0] + 8, box[1] + 8 + TEXT_LINE, f"{value:.1f} mV", SLICE_EDGE)
        draw_outline(panel, view, polygon)

        px, py = round(view.x(wx)), round(view.y(wy))
        panel.frame(px - 10, py - 10, px + 11, py + 11, BLACK)
        panel.frame(px - 12, py - 12, px + 13, py + 13, WHITE)
        name = re.sub(r"\.voltage$", "", path.rsplit("/", 1)[-1].rsplit(".csv", 1)[0])
        title = [f"{name} at {supply:g} V, worst {drop:.1f} mV", f"at {instance} ({wx:.2f}, {wy:.2f})"]
        panels.append((panel, [line[:panel_width // TEXT_ADVANCE] for line in title]))
        print(f"{name}: worst drop {drop:.2f} mV at {instance} ({wx:.3f}, {wy:.3f}), limit {limit:g} mV, "
              f"{sum(1 for point in points if point[0] > limit)} of {len(points)} points above it")

    bar_x = margin + len(panels) * (panel_width + margin) + 10
    picture = Picture(bar_x + 40 + TEXT_ADVANCE * 9 + margin, args.height)
    for index, (panel, title) in enumerate(panels):
        left = margin + index * (panel_width + margin)
        picture.paste(panel, left, margin + 2 * TEXT_LINE)
        picture.frame(left - 1, margin + 2 * TEXT_LINE - 1, left + panel_width + 1,
                      margin + 2 * TEXT_LINE + panel_height + 1, (160, 160, 160), 1)
        picture.text(left, margin - 8, title[0])
        picture.text(left, margin - 8 + TEXT_LINE, title[1])

    bar_top, bar_bottom = margin + 2 * TEXT_LINE + 10, margin + 2 * TEXT_LINE + min(panel_height, 600)

    def bar_y(value):
        return round(bar_bottom - 1 - fraction(value) * (bar_bottom - 1 - bar_top))

    for y in range(bar_top, bar_bottom):
        picture.fill(bar_x, y, bar_x + 24, y + 1, heat((bar_bottom - 1 - y) / (bar_bottom - 1 - bar_top)))
    picture.frame(bar_x - 1, bar_top - 1, bar_x + 25, bar_bottom + 1, BLACK, 1)
    picture.text(bar_x, bar_top - TEXT_LINE - 4, "mV")
    low_step = nice_step(limit, 3)
    ticks = [low_step * k for k in range(math.ceil(limit / low_step)) if limit - low_step * k >= low_step / 2]
    ticks += [step * k for k in range(1, round(top / step) + 1) if step * k > limit + step / 3]
    for value in ticks:
        y = bar_y(value)
        picture.fill(bar_x + 24, y, bar_x + 30, y + 1, BLACK)
        picture.text(bar_x + 34, y - 7, f"{value:g}")
    y = bar_y(limit)
    picture.fill(bar_x - 6, y - 1, bar_x + 30, y + 1, BLACK)
    picture.text(bar_x + 34, y - 7, f"{limit:g} limit")
    picture.save(args.out)


def nice_step(span, most):
    return next(step for step in (0.5, 1, 2, 5, 10, 20, 50, 100, 200, 500, 1000) if span / step <= most)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    cells = commands.add_parser("cells", help="placed standard cells coloured by group")
    ir = commands.add_parser("ir", help="worst IR drop on a grid, one panel a rail")
    for command in (cells, ir):
        command.add_argument("--def", dest="def_file", required=True)
        command.add_argument("--lef", nargs="+", required=True, help="LEF files with the masters' sizes")
        command.add_argument("--slice-master", default="mel_slice")
        command.add_argument("--height", type=int, default=900, help="picture height in pixels")
        command.add_argument("--out", required=True)
    ir.add_argument("--rail", nargs=2, action="append", required=True, metavar=("VOLTAGE_CSV", "SUPPLY_V"))
    ir.add_argument("--window", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"), help="in um")
    ir.add_argument("--limit", type=float, default=14.0, help="drop limit in mV")
    ir.add_argument("--grid", type=float, default=1.0, help="grid pitch in um")
    args = parser.parse_args()
    if args.command == "cells":
        cell_groups(args)
    else:
        ir_map(args)


if __name__ == "__main__":
    main()
