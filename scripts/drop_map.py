#!/usr/bin/env python3
"""Static drop map"""

import argparse
import csv
import os
import struct
import sys
import zlib

NETS = ("VDD", "VSS")
SUPPLY_VOLTS = 0.7
PIXELS_PER_UM = 3
BIN_UM = 2.0
MARK = 4
GAP = 12
SCALE_HEIGHT = 16
BLANK = (225, 225, 225)


class MapError(Exception):
    pass


def progress(text):
    print(f"drop_map: {text}", flush=True)


def read_drops(path, net):
    """Return the drop in volts at every reported point, with the worst instance"""
    if not os.path.isfile(path):
        raise MapError(f"missing voltage file {path}")
    points = []
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        needed = {"Instance", "X location", "Y location", "Voltage"}
        if reader.fieldnames is None or not needed <= set(reader.fieldnames):
            raise MapError(f"{path} lacks the columns {', '.join(sorted(needed))}")
        for number, row in enumerate(reader, start=2):
            try:
                x = float(row["X location"])
                y = float(row["Y location"])
                volts = float(row["Voltage"])
            except (TypeError, ValueError):
                raise MapError(f"{path}:{number}: unparsed line") from None
            drop = SUPPLY_VOLTS - volts if net == "VDD" else volts
            points.append((x, y, drop, row["Instance"]))
    if not points:
        raise MapError(f"{path} holds no point")
    return points


def colour(fraction):
    """Blue through green and yellow to red"""
    fraction = min(max(fraction, 0.0), 1.0)
    stops = [(0.0, (20, 40, 160)), (0.35, (30, 170, 90)), (0.7, (240, 220, 40)), (1.0, (210, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            weight = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * weight) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="sign-off run folder with ir/VDD.voltage.csv and ir/VSS.voltage.csv")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--full-scale", type=float, default=2.6, help="drop in percent at the top of the scale")
    parser.add_argument("--output", required=True, help="PNG with VDD on the left and VSS on the right")
    arguments = parser.parse_args()

    width = round(arguments.die[0] * PIXELS_PER_UM)
    height = round(arguments.die[1] * PIXELS_PER_UM)
    image_width = 2 * width + GAP
    image_height = height + GAP + SCALE_HEIGHT
    pixels = bytearray([255]) * (image_width * image_height * 3)
    full_scale = arguments.full_scale / 100 * SUPPLY_VOLTS

    for panel, net in enumerate(NETS):
        points = read_drops(os.path.join(arguments.run, "ir", f"{net}.voltage.csv"), net)
        # Fill each bin with its worst drop, and mark every SRAM, which reports one point
        bins = {}
        for x, y, drop, instance in points:
            if not (0 <= x <= arguments.die[0] and 0 <= y <= arguments.die[1]):
                raise MapError(f"{net} point ({x}, {y}) lies outside the {arguments.die[0]} x {arguments.die[1]} um die")
            key = (int(x / BIN_UM), int(y / BIN_UM))
            bins[key] = max(bins.get(key, 0.0), drop)
        side = round(BIN_UM * PIXELS_PER_UM)
        left = panel * (width + GAP)
        for row in range(height):
            for column in range(width):
                offset = (row * image_width + left + column) * 3
                pixels[offset:offset + 3] = bytes(BLANK)
        for (bin_x, bin_y), drop in bins.items():
            rgb = bytes(colour(drop / full_scale))
            for row in range(height - (bin_y + 1) * side, height - bin_y * side):
                for column in range(bin_x * side, (bin_x + 1) * side):
                    if 0 <= row < height and 0 <= column < width:
                        offset = (row * image_width + left + column) * 3
                        pixels[offset:offset + 3] = rgb
        for x, y, drop, instance in points:
            if not instance.endswith("u_macro"):
                continue
            rgb = bytes(colour(drop / full_scale))
            centre_x = int(x * PIXELS_PER_UM)
            centre_y = height - 1 - int(y * PIXELS_PER_UM)
            for row in range(centre_y - MARK, centre_y + MARK + 1):
                for column in range(centre_x - MARK, centre_x + MARK + 1):
                    if 0 <= row < height and 0 <= column < width:
                        edge = abs(row - centre_y) == MARK or abs(column - centre_x) == MARK
                        offset = (row * image_width + left + column) * 3
                        pixels[offset:offset + 3] = b"\x00\x00\x00" if edge else rgb
        ranked = sorted(points, key=lambda point: point[2], reverse=True)
        seen = []
        for x, y, drop, instance in ranked:
            if instance not in seen:
                seen.append(instance)
                progress(f"{net} {drop * 1000:.2f} mV {drop / SUPPLY_VOLTS * 100:.3f}% at {instance} ({x:.1f}, {y:.1f})")
            if len(seen) == 3:
                break

    # Draw the scale under both panels, from no drop to the full scale
    for column in range(image_width):
        rgb = bytes(colour(column / (image_width - 1)))
        for row in range(height + GAP, image_height):
            offset = (row * image_width + column) * 3
            pixels[offset:offset + 3] = rgb

    write_png(arguments.output, image_width, image_height, pixels)
    progress(f"{arguments.output} written, full scale {arguments.full_scale}% ({full_scale * 1000:.1f} mV)")


if __name__ == "__main__":
    try:
        main()
    except MapError as error:
        print(f"drop_map: FAIL {error}", file=sys.stderr)
        sys.exit(1)
