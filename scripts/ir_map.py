#!/usr/bin/env python3
"""Draw the static IR drop that signoff's ir check found as a PNG map, VDD on the left and VSS on the right.

usage: ir_map.py IR_DIR OUT.png [--supply VOLTS] [--pixel UM] [--width UM --height UM]
IR_DIR is a signoff run's ir folder, with VDD.voltage.csv and VSS.voltage.csv. The die size
comes from the run's layout/final.def unless it is given.
"""

import argparse
import csv
import os
import re
import struct
import zlib

import numpy


def read_drops(path, supply):
    xs, ys, drops = [], [], []
    with open(path, newline="") as file:
        for row in csv.DictReader(file):
            volts = float(row["Voltage"])
            xs.append(float(row["X location"]))
            ys.append(float(row["Y location"]))
            drops.append(supply - volts if supply else volts)
    return numpy.array(xs), numpy.array(ys), numpy.array(drops) * 1e3


def die_size(ir_dir):
    path = os.path.join(ir_dir, os.pardir, "layout", "final.def")
    units = None
    with open(path) as file:
        for line in file:
            found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = int(found.group(1))
            found = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if found and units:
                left, bottom, right, top = (int(value) for value in found.groups())
                return (right - left) / units, (top - bottom) / units
    raise SystemExit(f"{path}: no UNITS or DIEAREA")


def raster(xs, ys, drops, width, height, pixel):
    # each pixel shows the worst pin in it; pixels without pins stay empty (NaN)
    columns = int(numpy.ceil(width / pixel))
    rows = int(numpy.ceil(height / pixel))
    image = numpy.full((rows, columns), numpy.nan)
    column = numpy.clip((xs / pixel).astype(int), 0, columns - 1)
    row = numpy.clip(((height - ys) / pixel).astype(int), 0, rows - 1)
    for r, c, drop in zip(row, column, drops):
        if not drop <= image[r, c]:
            image[r, c] = drop
    return image


def colour(values, top):
    # dark blue at no drop, through green and yellow, to red at the top of the scale
    stops = numpy.array([[20, 30, 110], [30, 130, 200], [60, 190, 90], [240, 220, 40], [220, 40, 30]], float)
    position = numpy.clip(numpy.nan_to_num(values, nan=0.0) / top, 0, 1) * (len(stops) - 1)
    low = numpy.floor(position).astype(int).clip(0, len(stops) - 2)
    fraction = (position - low)[..., None]
    rgb = stops[low] * (1 - fraction) + stops[low + 1] * fraction
    rgb[numpy.isnan(values)] = [235, 235, 235]
    return rgb.astype(numpy.uint8)


def write_png(path, rgb):
    height, width, _ = rgb.shape
    raw = b"".join(b"\x00" + rgb[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        file.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("ir_dir")
    parser.add_argument("out")
    parser.add_argument("--supply", type=float, default=0.7, help="VDD at the ir check's corner")
    parser.add_argument("--pixel", type=float, default=0.5, help="pixel size in um")
    parser.add_argument("--width", type=float, help="die width in um")
    parser.add_argument("--height", type=float, help="die height in um")
    args = parser.parse_args()
    if args.width is None or args.height is None:
        args.width, args.height = die_size(args.ir_dir)

    panels = {}
    for net, supply in (("VDD", args.supply), ("VSS", 0.0)):
        xs, ys, drops = read_drops(f"{args.ir_dir}/{net}.voltage.csv", supply)
        panels[net] = raster(xs, ys, drops, args.width, args.height, args.pixel)
        worst = drops.argmax()
        print(f"{net}: worst {drops[worst]:.2f} mV ({100 * drops[worst] / 1e3 / args.supply:.3f}% of "
              f"{args.supply} V) at ({xs[worst]:.1f}, {ys[worst]:.1f}) um, mean {drops.mean():.2f} mV")

    # both panels share one scale, whose top is the worst drop of either net; the bar on the right runs
    # from no drop at the bottom to that figure at the top
    top = max(numpy.nanmax(panel) for panel in panels.values())
    rows = panels["VDD"].shape[0]
    gap = numpy.full((rows, 8), numpy.nan)
    bar = numpy.repeat(numpy.linspace(top, 0, rows)[:, None], 12, axis=1)
    image = numpy.hstack([panels["VDD"], gap, panels["VSS"], gap, bar])
    write_png(args.out, colour(image, top))
    print(f"scale 0 to {top:.2f} mV, written to {args.out}")


if __name__ == "__main__":
    main()
