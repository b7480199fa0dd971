"""IR-drop and electromigration maps of each supply net as PNG pictures, at 1.25 times the workload's power.

Each map names the commit and the power of the sign-off run whose currents and voltages it draws."""

import argparse
import csv
import json
import struct
import sys
import zlib
from pathlib import Path

import klayout.db as kdb
import numpy

LOAD = 1.25
MICRONS_PER_PIXEL = 4.0
BACKGROUND = (24, 24, 32)
# Dark blue through green and yellow to red; shares above 1 of a limit are magenta
COLOURS = numpy.array([(40, 40, 150), (30, 140, 200), (60, 190, 90), (240, 220, 40), (230, 60, 30)], float)
OVER = (255, 0, 255)


def colour(values):
    position = numpy.clip(values, 0, 1) * (len(COLOURS) - 1)
    low = numpy.floor(position).astype(int).clip(0, len(COLOURS) - 2)
    blend = (position - low)[..., None]
    return ((1 - blend) * COLOURS[low] + blend * COLOURS[low + 1]).astype(numpy.uint8)


def text(image, words, x, y, height=14):
    """Writes words in white with KLayout's own font, top left corner at x, y."""
    region = kdb.TextGenerator.default_generator().text(words, 0.01, 1.0)
    region = region.transformed(kdb.ICplxTrans(10.0 * height / region.bbox().height()))
    box = region.bbox()
    columns, rows = box.width() // 10 + 2, box.height() // 10 + 2
    cover = region.rasterize(kdb.Point(box.left, box.bottom), kdb.Vector(10, 10), kdb.Vector(10, 10), columns, rows)
    for row in range(rows):
        for column in range(columns):
            target_y = y + rows - 1 - row
            target_x = x + column
            if cover[row][column] > 30 and 0 <= target_y < image.shape[0] and 0 <= target_x < image.shape[1]:
                image[target_y, target_x] = (255, 255, 255)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 6)))
        stream.write(chunk(b"IEND", b""))


def canvas(extent):
    width = int(extent[2] / MICRONS_PER_PIXEL) + 1
    height = int(extent[3] / MICRONS_PER_PIXEL) + 1
    picture = numpy.empty((height, width, 3), numpy.uint8)
    picture[:] = BACKGROUND
    return picture


def framed(picture, titles, low, high, unit):
    """The picture under a header with three lines of title and a colour scale from low to high."""
    header = numpy.empty((110, picture.shape[1], 3), numpy.uint8)
    header[:] = BACKGROUND
    for line, title in enumerate(titles):
        text(header, title, 8, 6 + 20 * line, 12)
    scale_width = min(300, picture.shape[1] - 16)
    header[72:84, 8:8 + scale_width] = colour(numpy.linspace(0, 1, scale_width))[None, :, :]
    text(header, f"{low:g}", 8, 90, 11)
    high_label = f"{high:.3g} {unit}"
    text(header, high_label, max(8, 8 + scale_width - 9 * len(high_label)), 90, 11)
    # Rows run from the top in a picture and from the bottom on the die
    return numpy.concatenate([header, picture[::-1]])


def ir_map(path, net, volts, extent, run):
    """Drop at each cell and macro supply pin, scaled to 1.25 times the workload, worst pin in each pixel."""
    picture = canvas(extent)
    drop = numpy.full(picture.shape[:2], -1.0)
    nominal = volts if net.upper().startswith("VDD") else 0.0
    with open(path) as stream:
        rows = list(csv.DictReader(stream))
    if not rows:
        raise ValueError(f"{path} has no rows")
    for row in rows:
        column = min(int(float(row["X location"]) / MICRONS_PER_PIXEL), drop.shape[1] - 1)
        line = min(int(float(row["Y location"]) / MICRONS_PER_PIXEL), drop.shape[0] - 1)
        value = LOAD * abs(float(row["Voltage"]) - nominal) * 1e3
        drop[line, column] = max(drop[line, column], value)
    # Cells cover about half of the core, so each empty pixel takes the worst of its neighbours, twice over
    for _ in range(2):
        grown = drop.copy()
        for shift_y, shift_x in ((0, 1), (0, -1), (1, 0), (-1, 0)):
            grown = numpy.maximum(grown, numpy.roll(numpy.roll(drop, shift_y, 0), shift_x, 1))
        drop = numpy.where(drop >= 0, drop, grown)
    worst = drop.max()
    painted = drop >= 0
    picture[painted] = colour(drop[painted] / max(worst, 1e-9))
    return framed(picture, [f"{net} IR DROP, {LOAD} X WORKLOAD", run, f"WORST {worst:.3g} MV"], 0, worst, "MV"), worst


def em_map(shapes, net, extent, run):
    """Each grid wire and via in its share of the derated limit, the worst drawn last."""
    picture = canvas(extent)
    worst = 0.0
    for _, kind, layer, x0, y0, x1, y1, ratio in sorted(shapes, key=lambda shape: shape[-1]):
        worst = max(worst, ratio)
        left, bottom = int(x0 / MICRONS_PER_PIXEL), int(y0 / MICRONS_PER_PIXEL)
        right, top = int(x1 / MICRONS_PER_PIXEL) + 1, int(y1 / MICRONS_PER_PIXEL) + 1
        picture[bottom:top, left:right] = OVER if ratio > 1 else colour(numpy.array(ratio))
    return framed(picture, [f"{net} EM, {LOAD} X WORKLOAD", run, f"WORST {100 * worst:.1f} PCT OF HALF LEF LIMIT"], 0, 100,
                  "PCT"), worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir", required=True, help="the sign-off run's ir folder")
    parser.add_argument("--ratios", required=True, help="check_em.py's shares of the limits")
    parser.add_argument("--volts", type=float, default=1.2, help="supply of the corner that the power run used")
    parser.add_argument("--out", required=True, help="folder for the pictures")
    parser.add_argument("--run", required=True, help="the commit that the sign-off run judged")
    arguments = parser.parse_args()

    # The workload's power from the same sign-off run's report, which lies beside its ir folder
    report = json.loads((Path(arguments.ir).parent / "report.json").read_text())
    power = report["figures"]["power_mw"]
    run = f"RUN {arguments.run.upper()}, {power:.1f} MW AT 1 X"

    shapes = {}
    with open(arguments.ratios) as stream:
        for line in stream:
            net, kind, layer, *numbers = line.rstrip("\n").split("\t")
            shapes.setdefault(net, []).append((net, kind, layer, *map(float, numbers)))
    if not shapes:
        print(f"Supply maps: FAIL ({arguments.ratios} holds no shapes)")
        return 1
    extent = [0, 0, max(shape[5] for net in shapes.values() for shape in net) + 20,
              max(shape[6] for net in shapes.values() for shape in net) + 20]

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for net in sorted(shapes):
        picture, worst = ir_map(Path(arguments.ir) / f"{net}.voltage.csv", net, arguments.volts, extent, run)
        write_png(out / f"{net}_ir.png", picture)
        print(f"{out / f'{net}_ir.png'}: worst drop {worst:.3g} mV at {LOAD} times the workload")
        picture, worst = em_map(shapes[net], net, extent, run)
        write_png(out / f"{net}_em.png", picture)
        print(f"{out / f'{net}_em.png'}: worst {100 * worst:.1f}% of half the LEF limit")
    return 0


try:
    sys.exit(main())
except Exception as problem:
    print(f"Supply maps: FAIL ({type(problem).__name__}: {problem})")
    sys.exit(1)
