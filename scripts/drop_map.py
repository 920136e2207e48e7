#!/usr/bin/env python3
"""Draws signoff's static drop map of one rail as a PNG, the worst drop near each square micron in colour."""
import argparse
import csv
import struct
import sys
import zlib

import numpy


def colour(fraction):
    # dark blue through green and yellow to red at the limit, white above it; grey where no cell draws current
    stops = [(0.0, (20, 30, 120)), (0.35, (30, 150, 60)), (0.7, (240, 220, 40)), (1.0, (220, 30, 30))]
    if fraction > 1.0:
        return (255, 255, 255)
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as output:
        output.write(b"\x89PNG\r\n\x1a\n")
        output.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        output.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        output.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("voltages", help="signoff's ir/NET.voltage.csv")
    parser.add_argument("output", help="PNG to write")
    parser.add_argument("--supply", type=float, default=0.7, help="VDD in volts; 0 for a ground net")
    parser.add_argument("--limit-mv", type=float, required=True, help="drop drawn in red")
    parser.add_argument("--scale", type=int, default=3, help="pixels a micron")
    arguments = parser.parse_args()

    points = []
    with open(arguments.voltages) as source:
        rows = csv.reader(source)
        header = next(rows, None)
        if header is None or header[3:6] != ["X location", "Y location", "Voltage"]:
            print(f"FAIL {arguments.voltages}: unexpected header {header}")
            return 1
        for row in rows:
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except (IndexError, ValueError):
                print(f"FAIL {arguments.voltages}: unparsed line {row}")
                return 1
            drop = (arguments.supply - volts) if arguments.supply > 0 else volts
            points.append((x, y, drop * 1000.0))
    if not points:
        print(f"FAIL {arguments.voltages}: no nodes")
        return 1

    data = numpy.array(points)
    width = int(numpy.ceil(data[:, 0].max())) + 1
    height = int(numpy.ceil(data[:, 1].max())) + 1
    worst = numpy.full((height, width), -1.0)
    # each node marks the 3 x 3 um around it, so that a block's single node stays visible
    for x, y, drop in data:
        column, row = int(x), height - 1 - int(y)
        area = worst[max(row - 1, 0):row + 2, max(column - 1, 0):column + 2]
        numpy.maximum(area, drop, out=area)
    image = numpy.zeros((height, width, 3))
    image[:, :] = (150, 150, 150)
    for row, column in zip(*numpy.nonzero(worst >= 0)):
        image[row, column] = colour(worst[row, column] / arguments.limit_mv)
    image = image.repeat(arguments.scale, axis=0).repeat(arguments.scale, axis=1)
    write_png(arguments.output, image)
    peak = data[data[:, 2].argmax()]
    print(f"drop map: {len(points)} nodes, worst {peak[2]:.2f} mV at ({peak[0]:.3f}, {peak[1]:.3f}), "
          f"red at {arguments.limit_mv} mV, white above")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except OSError as error:
        print(f"FAIL {error}")
        sys.exit(1)
