#!/usr/bin/env python3
import argparse
import struct
import sys
import zlib
from array import array
from pathlib import Path

LAYERS = {
    "M2": (0.039, "h"),
    "M3": (0.036, "v"),
    "M4": (0.048, "h"),
    "M5": (0.048, "v"),
    "M6": (0.064, "h"),
    "M7": (0.064, "v"),
}

GLYPHS = {
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11110", "00001", "00001", "01110", "00001", "00001", "11110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "6": ["00110", "01000", "10000", "11110", "10001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
    "8": ["01110", "10001", "10001", "01110", "10001", "10001", "01110"],
    "9": ["01110", "10001", "10001", "01111", "00001", "00010", "01100"],
    "M": ["10001", "11011", "10101", "10101", "10001", "10001", "10001"],
    "%": ["11001", "11010", "00010", "00100", "01000", "01011", "10011"],
    ">": ["01000", "00100", "00010", "00001", "00010", "00100", "01000"],
    "=": ["00000", "00000", "11111", "00000", "11111", "00000", "00000"],
    " ": ["00000"] * 7,
}

COLOURS = [(0.0, (255, 255, 255)), (0.35, (80, 130, 230)), (0.7, (250, 210, 60)), (1.0, (200, 20, 20))]


class UsageError(Exception):
    pass


class Grid:
    def __init__(self, width, height, gcell):
        self.width = width
        self.height = height
        self.gcell = gcell
        self.columns = width // gcell
        self.rows = height // gcell
        if self.columns == 0 or self.rows == 0:
            raise UsageError(f"die {width} x {height} is smaller than one gcell of {gcell}")

        # the last column and row take up the remainder of the die
        self.widths = [gcell] * (self.columns - 1) + [width - gcell * (self.columns - 1)]
        self.heights = [gcell] * (self.rows - 1) + [height - gcell * (self.rows - 1)]

    def span(self, low, high, size, count, line):
        if low >= high:
            raise UsageError(f"line {line}: box {low}..{high} is empty")
        if low < 0 or high > size:
            raise UsageError(f"line {line}: box {low}..{high} lies outside the die 0..{size}")
        first = low // self.gcell
        if low % self.gcell or first >= count:
            raise UsageError(f"line {line}: box edge {low} is off the gcell grid")
        last = count if high == size else high // self.gcell
        if high != size and (high % self.gcell or last >= count):
            raise UsageError(f"line {line}: box edge {high} is off the gcell grid")
        return first, last

    def inside(self, low, high, size, sizes):
        if low < 0 or high > size:
            raise UsageError(f"window {low}..{high} reaches outside the die 0..{size} (database units)")
        indices = [index for index, extent in enumerate(sizes) if low <= self.gcell * index + extent // 2 <= high]
        if not indices:
            raise UsageError(f"window {low}..{high} (database units) contains no gcell centre")
        return indices


def read_guide(path, grid, layers, ignored):
    counts = {layer: array("I", bytes(4 * grid.columns * grid.rows)) for layer in layers}
    totals = {"nets": 0, "boxes": 0, "ignored": 0}
    state = "name"
    try:
        handle = open(path)
    except OSError as error:
        raise UsageError(f"cannot read {path}: {error.strerror}")

    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if state == "name":
                if len(fields) != 1 or fields[0] in ("(", ")"):
                    raise UsageError(f"line {number}: expected a net name, found {line.strip()!r}")
                covered = {}
                state = "open"
            elif state == "open":
                if fields != ["("]:
                    raise UsageError(f"line {number}: expected '(', found {line.strip()!r}")
                state = "boxes"
            elif fields == [")"]:
                for layer, cells in covered.items():
                    usage = counts[layer]
                    for cell in cells:
                        usage[cell] += 1
                totals["nets"] += 1
                state = "name"
            else:
                if len(fields) != 5:
                    raise UsageError(f"line {number}: expected 'xmin ymin xmax ymax layer', found {line.strip()!r}")
                try:
                    xmin, ymin, xmax, ymax = (int(field) for field in fields[:4])
                except ValueError:
                    raise UsageError(f"line {number}: coordinates are not integers in {line.strip()!r}")
                layer = fields[4]
                if layer in ignored:
                    totals["ignored"] += 1
                    continue
                if layer not in layers:
                    raise UsageError(f"line {number}: layer {layer} is not known to the options")
                first_column, last_column = grid.span(xmin, xmax, grid.width, grid.columns, number)
                first_row, last_row = grid.span(ymin, ymax, grid.height, grid.rows, number)
                cells = covered.setdefault(layer, set())
                for row in range(first_row, last_row):
                    base = row * grid.columns
                    cells.update(range(base + first_column, base + last_column))
                totals["boxes"] += 1

    if state != "name":
        raise UsageError(f"{path} ends inside a net")
    if totals["boxes"] == 0:
        raise UsageError(f"{path} has no guide boxes on {', '.join(layers)}")
    return counts, totals


def percentages(grid, counts, layers, adjustment):
    result = {}
    for layer, (pitch, direction) in layers.items():
        usage = counts[layer]
        share = array("d", bytes(8 * len(usage)))
        for row in range(grid.rows):
            base = row * grid.columns
            for column in range(grid.columns):
                across = grid.heights[row] if direction == "h" else grid.widths[column]
                share[base + column] = 100.0 * usage[base + column] * pitch / (across * (1 - adjustment))
        result[layer] = share
    return result


def summary(grid, share, columns, rows):
    values = [share[row * grid.columns + column] for row in rows for column in columns]
    return sum(values) / len(values), max(values)


def colour(percent):
    fraction = min(max(percent / 100.0, 0.0), 1.0)
    for (low, low_colour), (high, high_colour) in zip(COLOURS, COLOURS[1:]):
        if fraction <= high:
            weight = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * weight) for a, b in zip(low_colour, high_colour))
    return COLOURS[-1][1]


def fill(image, left, top, width, height, rgb):
    for y in range(max(top, 0), min(top + height, len(image))):
        row = image[y]
        for x in range(max(left, 0), min(left + width, len(row) // 3)):
            row[3 * x:3 * x + 3] = bytes(rgb)


def outline(image, left, top, width, height, rgb, thickness):
    fill(image, left, top, width, thickness, rgb)
    fill(image, left, top + height - thickness, width, thickness, rgb)
    fill(image, left, top, thickness, height, rgb)
    fill(image, left + width - thickness, top, thickness, height, rgb)


def text(image, left, top, string, scale):
    for character in string:
        for y, bits in enumerate(GLYPHS[character]):
            for x, bit in enumerate(bits):
                if bit == "1":
                    fill(image, left + x * scale, top + y * scale, scale, scale, (0, 0, 0))
        left += 6 * scale


def write_png(path, image):
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    header = struct.pack(">IIBBBBB", len(image[0]) // 3, len(image), 8, 2, 0, 0, 0)
    raw = b"".join(b"\x00" + bytes(row) for row in image)
    data = chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    try:
        Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + data)
    except OSError as error:
        raise UsageError(f"cannot write {path}: {error.strerror}")


def heatmap(path, grid, shares, columns, rows, boxes):
    scale = max(2, 420 // max(len(columns), len(rows)))
    panel_width = len(columns) * scale
    panel_height = len(rows) * scale
    margin = 24
    label = 7 * 2 + 8
    across = 3
    down = (len(shares) + across - 1) // across
    width = margin + across * (panel_width + margin)
    height = margin + down * (label + panel_height + margin) + 60
    image = [bytearray(b"\xff" * (3 * width)) for _ in range(height)]

    def pixel_x(position):
        return round((position - columns[0] * grid.gcell) * scale / grid.gcell)

    def pixel_y(position):
        return panel_height - round((position - rows[0] * grid.gcell) * scale / grid.gcell)

    # panels, north up
    for index, (layer, share) in enumerate(shares.items()):
        left = margin + (index % across) * (panel_width + margin)
        top = margin + (index // across) * (label + panel_height + margin)
        text(image, left, top, layer, 2)
        top += label
        for y, row in enumerate(reversed(rows)):
            for x, column in enumerate(columns):
                rgb = colour(share[row * grid.columns + column])
                fill(image, left + x * scale, top + y * scale, scale, scale, rgb)
        outline(image, left - 1, top - 1, panel_width + 2, panel_height + 2, (90, 90, 90), 1)
        for (west, south, east, north), rgb in boxes:
            outline(image, left + pixel_x(west), top + pixel_y(north), pixel_x(east) - pixel_x(west),
                    pixel_y(south) - pixel_y(north), rgb, 2)

    # colour bar
    top = height - 44
    for x in range(300):
        fill(image, margin + x, top, 1, 14, colour(x / 3))
    outline(image, margin - 1, top - 1, 302, 16, (90, 90, 90), 1)
    text(image, margin, top + 20, "0", 2)
    text(image, margin + 150 - 12, top + 20, "50", 2)
    text(image, margin + 300 - 30, top + 20, ">=100%", 2)
    write_png(path, image)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("guide", type=Path)
    parser.add_argument("--die", type=float, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--keepout", type=float, nargs=3, required=True, metavar=("XFRACTION", "YFRACTION", "SIZE"))
    parser.add_argument("--window", type=float, default=60.0)
    parser.add_argument("--png", type=Path)
    parser.add_argument("--png-window", type=float)
    parser.add_argument("--gcell", type=float, default=0.57)
    parser.add_argument("--units", type=int, default=1000)
    parser.add_argument("--adjustment", type=float, default=0.25)
    parser.add_argument("--layer", nargs=3, action="append", metavar=("NAME", "PITCH", "DIRECTION"))
    parser.add_argument("--ignore", nargs="*", default=["M1"])
    args = parser.parse_args()

    try:
        layers = {}
        for name, pitch, direction in args.layer or [(name, *setting) for name, setting in LAYERS.items()]:
            try:
                pitch = round(float(pitch) * args.units)
            except ValueError:
                raise UsageError(f"layer {name} pitch {pitch} is not a number")
            if pitch <= 0 or direction not in ("h", "v"):
                raise UsageError(f"layer {name} needs a positive pitch and a direction of h or v")
            if name in args.ignore:
                raise UsageError(f"layer {name} is both counted and ignored")
            layers[name] = (pitch, direction)
        if not 0 <= args.adjustment < 1:
            raise UsageError(f"adjustment {args.adjustment} must lie in 0..1")

        # grid and windows
        micron = args.units
        gcell = round(args.gcell * micron)
        grid = Grid(round(args.die[0] * micron), round(args.die[1] * micron), gcell)
        centre_x = args.keepout[0] * args.die[0]
        centre_y = args.keepout[1] * args.die[1]

        def square(size):
            return [round(value * micron) for value in (centre_x - size / 2, centre_y - size / 2,
                                                        centre_x + size / 2, centre_y + size / 2)]

        regions = {}
        for name, size in (("keep-out", args.keepout[2]), ("window", args.window)):
            west, south, east, north = square(size)
            regions[name] = (grid.inside(west, east, grid.width, grid.widths),
                             grid.inside(south, north, grid.height, grid.heights))
        regions["die"] = (range(grid.columns), range(grid.rows))
        png_window = args.png_window or args.window
        if args.png:
            west, south, east, north = square(png_window)
            picture = (grid.inside(west, east, grid.width, grid.widths),
                       grid.inside(south, north, grid.height, grid.heights))

        counts, totals = read_guide(args.guide, grid, layers, set(args.ignore))
    except UsageError as error:
        print(f"route_usage: FAIL {error}", file=sys.stderr)
        return 1

    shares = percentages(grid, counts, layers, args.adjustment)

    # table
    keepout = square(args.keepout[2])
    print(f"route usage of {args.guide.name}, nets per gcell over {1 - args.adjustment:.2f} of the tracks. "
          "Guide boxes include vias and pin access and no tracks are set aside for power straps, "
          "so usage reads high where straps run.")
    west, south, east, north = (value / micron for value in keepout)
    print(f"die {args.die[0]:.3f} x {args.die[1]:.3f} um, gcell {args.gcell:.3f} um ({grid.columns} x {grid.rows}), "
          f"keep-out x {west:.3f}..{east:.3f} y {south:.3f}..{north:.3f} um, "
          f"window {args.window:g} um, gcells counted by centre")
    ignored = "/".join(sorted(args.ignore)) or "no layer"
    print(f"nets {totals['nets']}, boxes {totals['boxes']}, boxes on {ignored} ignored {totals['ignored']}")
    print()
    print(f"{'layer':5} {'dir':>3} {'tracks':>6} {'capacity':>8}   {'keep-out mean':>13} {'max':>7}   "
          f"{'window mean':>11} {'max':>7} {'>=100%':>6}   {'die mean':>8} {'max':>7}")
    for layer, (pitch, direction) in layers.items():
        tracks = gcell / pitch
        line = f"{layer:5} {direction:>3} {tracks:6.2f} {tracks * (1 - args.adjustment):8.2f}"
        for name, width in (("keep-out", 13), ("window", 11), ("die", 8)):
            columns, rows = regions[name]
            mean, peak = summary(grid, shares[layer], columns, rows)
            line += f"   {mean:{width - 1}.1f}% {peak:6.1f}%"
            if name == "window":
                over = sum(1 for row in rows for column in columns
                           if shares[layer][row * grid.columns + column] >= 100.0)
                line += f" {over:6d}"
        print(line)
    if args.png:
        boxes = [(keepout, (0, 0, 0))]
        if png_window > args.window:
            boxes.insert(0, (square(args.window), (110, 110, 110)))
        try:
            heatmap(args.png, grid, shares, *picture, boxes)
        except UsageError as error:
            print(f"route_usage: FAIL {error}", file=sys.stderr)
            return 1
        print(f"\nheatmap {args.png} ({png_window:g} um window, keep-out outlined)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
