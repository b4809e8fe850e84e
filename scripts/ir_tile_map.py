#!/usr/bin/env python3
import argparse
import csv
import math
import os
import re
import struct
import sys
import zlib

rails = {"VDD": "power", "VSS": "ground"}
windows = ["ring fill", "steady state"]


class InputError(Exception):
    pass


def read_def(path):
    # die area and the placed partitions, in um
    if not os.path.exists(path):
        raise InputError("%s is missing" % path)
    with open(path) as source:
        text = source.read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not units or not die:
        raise InputError("%s has no UNITS or DIEAREA line" % path)
    scale = float(units.group(1))
    box = [int(value) / scale for value in die.groups()]
    placed = {}
    pattern = r"^\s*-\s+(\S+)\s+sfe_partition\s+\+\s+(?:FIXED|PLACED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)"
    for name, x, y, orient in re.findall(pattern, text, re.M):
        placed[name.replace("\\", "")] = (int(x) / scale, int(y) / scale, orient)
    return box, placed


def read_voltages(path, rail, supply):
    if not os.path.exists(path):
        raise InputError("%s is missing" % path)
    drops = {}
    with open(path) as source:
        reader = csv.DictReader(source)
        needed = {"Instance", "Terminal", "X location", "Y location", "Voltage"}
        if not reader.fieldnames or not needed <= set(reader.fieldnames):
            raise InputError("%s lacks the columns %s" % (path, ", ".join(sorted(needed))))
        for number, row in enumerate(reader, start=2):
            if not row["Instance"]:
                continue
            try:
                x = float(row["X location"])
                y = float(row["Y location"])
                volts = float(row["Voltage"])
            except (TypeError, ValueError):
                raise InputError("%s line %d is unparsed: %s" % (path, number, row))
            if not all(math.isfinite(value) for value in (x, y, volts)):
                raise InputError("%s line %d is not finite" % (path, number))
            drop = supply - volts if rails[rail] == "power" else volts
            drops[(row["Instance"].replace("\\", ""), row["Terminal"])] = (x, y, drop)
    if not drops:
        raise InputError("%s holds no instance voltages" % path)
    return drops


def higher_drops(folders, rail, supply):
    # each instance at the higher drop of the two windows, which must come from one layout
    paths = [os.path.join(folder, rail + ".voltage.csv") for folder in folders]
    first, second = (read_voltages(path, rail, supply) for path in paths)
    unmatched = sorted(set(first) ^ set(second))
    if unmatched:
        raise InputError("%s and %s hold different instances (%d, first %s), so they come from different layouts" % (
            paths[0], paths[1], len(unmatched), "/".join(unmatched[0])))
    drops = []
    higher = 0
    for key, (x, y, drop) in first.items():
        other = second[key]
        if abs(other[0] - x) > 0.001 or abs(other[1] - y) > 0.001:
            raise InputError("%s and %s place %s apart, so they come from different layouts" % (
                paths[0], paths[1], "/".join(key)))
        window = 0 if drop >= other[2] else 1
        higher += window
        drops.append((x, y, max(drop, other[2]), key[0], window))
    return drops, higher


def tile_map(drops, box, tile):
    tiles = {}
    for x, y, drop, instance, window in drops:
        key = (int((x - box[0]) // tile), int((y - box[1]) // tile))
        if key not in tiles or drop > tiles[key][0]:
            tiles[key] = (drop, instance, window)
    return tiles


def footprints(placed, size):
    width, height = size
    boxes = {}
    for name, (x, y, orient) in placed.items():
        turned = orient in ("E", "W", "FE", "FW")
        dx, dy = (height, width) if turned else (width, height)
        boxes[name] = (x, y, x + dx, y + dy)
    return boxes


def overlaps(first, second):
    return min(first[2], second[2]) > max(first[0], second[0]) and min(first[3], second[3]) > max(first[1], second[1])


def colour(value, limit):
    if value is None:
        return (225, 225, 225)
    if value > limit:
        return (200, 0, 200)
    share = max(0.0, value / limit)
    if share < 0.5:
        return (int(510 * share), 170, 0)
    return (255, int(170 * (2 - 2 * share)), 0)


def write_png(path, pixels):
    height = len(pixels)
    width = len(pixels[0]) // 3
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as output:
        output.write(b"\x89PNG\r\n\x1a\n")
        output.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        output.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        output.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition-ir", required=True, nargs=2, metavar=("FILL", "STEADY"),
                        help="folders with VDD.voltage.csv and VSS.voltage.csv from the ring-fill and steady-state windows")
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--top-ir", required=True, nargs=2, metavar=("FILL", "STEADY"))
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--limit-pct", type=float, default=3.0)
    parser.add_argument("--tile", type=float, default=20.0)
    arguments = parser.parse_args()
    os.makedirs(arguments.output, exist_ok=True)
    limit = arguments.limit_pct / 100 * arguments.supply
    tile = arguments.tile

    partition_box, _ = read_def(arguments.partition_def)
    top_box, placed = read_def(arguments.top_def)
    expected = ["partition%d" % copy for copy in range(8)]
    if sorted(placed) != expected:
        raise InputError("%s places partitions %s, not partition0 to partition7" % (arguments.top_def, sorted(placed)))
    size = (partition_box[2] - partition_box[0], partition_box[3] - partition_box[1])
    boxes = footprints(placed, size)
    columns = int(math.ceil((top_box[2] - top_box[0]) / tile))
    rows = int(math.ceil((top_box[3] - top_box[1]) / tile))

    rows_out = []
    worst = {}
    maps = {}
    for rail in rails:
        partition_drops, partition_steady = higher_drops(arguments.partition_ir, rail, arguments.supply)
        partition = tile_map(partition_drops, partition_box, tile)
        top_drops, top_steady = higher_drops(arguments.top_ir, rail, arguments.supply)
        top = tile_map(top_drops, top_box, tile)
        partition_worst = max(partition.values())
        top_worst = max(top.values())
        for (i, j), (drop, instance, window) in sorted(partition.items()):
            x0, y0 = partition_box[0] + i * tile, partition_box[1] + j * tile
            rows_out.append(["sfe_partition", rail, x0, y0, x0 + tile, y0 + tile, drop, None, None, instance,
                             windows[window]])

        # the top's worst drop over each partition, for its tiles that hold no node of the top's grid
        under = {}
        for name, box in boxes.items():
            inside = [drop for x, y, drop, instance, window in top_drops if box[0] <= x <= box[2] and box[1] <= y <= box[3]]
            under[name] = max(inside) if inside else None
        combined = {}
        for i in range(columns):
            for j in range(rows):
                x0, y0 = top_box[0] + i * tile, top_box[1] + j * tile
                cell = (x0, y0, x0 + tile, y0 + tile)
                here = top.get((i, j))
                covering = [name for name, box in boxes.items() if overlaps(cell, box)]
                top_drop = here[0] if here else None
                if covering:
                    known = [under[name] for name in covering if under[name] is not None]
                    if top_drop is None and known:
                        top_drop = max(known)
                    if top_drop is None:
                        raise InputError("no top voltage over %s" % ", ".join(covering))
                    total = top_drop + partition_worst[0]
                    region = " ".join(covering)
                elif top_drop is None:
                    continue
                else:
                    total = top_drop
                    region = "spine"
                scaled = total * arguments.scale
                combined[(i, j)] = scaled
                rows_out.append(["combined", rail, x0, y0, x0 + tile, y0 + tile, total, top_drop,
                                 partition_worst[0] if covering else 0.0, region, ""])
                if rail not in worst or scaled > worst[rail][0]:
                    worst[rail] = (scaled, cell, region, top_drop, partition_worst[0] if covering else 0.0)
        for (i, j), (drop, instance, window) in sorted(top.items()):
            x0, y0 = top_box[0] + i * tile, top_box[1] + j * tile
            rows_out.append(["sfe", rail, x0, y0, x0 + tile, y0 + tile, drop, None, None, instance, windows[window]])
        maps[rail] = combined
        print("%s: partition's worst tile %.2f mV at %s (%s), top's worst tile %.2f mV at %s (%s)" % (
            rail, 1e3 * partition_worst[0], partition_worst[1], windows[partition_worst[2]],
            1e3 * top_worst[0], top_worst[1], windows[top_worst[2]]))
        print("%s: the steady state drops more at %d of %d partition instances and %d of %d top instances" % (
            rail, partition_steady, len(partition_drops), top_steady, len(top_drops)))

    # map
    with open(os.path.join(arguments.output, "ir_tile_map.csv"), "w", newline="") as output:
        writer = csv.writer(output)
        writer.writerow(["level", "rail", "x0_um", "y0_um", "x1_um", "y1_um", "drop_mv", "scaled_mv",
                         "top_mv", "partition_mv", "where", "window"])
        for row in rows_out:
            level, rail, x0, y0, x1, y1, drop, top_drop, partition_drop, where, window = row
            writer.writerow([level, rail] + ["%.2f" % value for value in (x0, y0, x1, y1)] +
                            ["%.3f" % (1e3 * drop), "%.3f" % (1e3 * drop * arguments.scale)] +
                            ["" if value is None else "%.3f" % (1e3 * value) for value in (top_drop, partition_drop)] +
                            [where, window])

    # picture, one panel a rail, north up
    pixel = 2
    gap = 10
    width = int(math.ceil((top_box[2] - top_box[0]) * pixel))
    height = int(math.ceil((top_box[3] - top_box[1]) * pixel))
    pixels = [bytearray(b"\xff" * 3 * width) for _ in range(2 * height + gap)]
    for panel, rail in enumerate(rails):
        offset = panel * (height + gap)
        for y in range(height):
            j = int(y / pixel // tile)
            line = pixels[offset + height - 1 - y]
            for x in range(width):
                line[3 * x:3 * x + 3] = bytes(colour(maps[rail].get((int(x / pixel // tile), j)), limit))
        for box in boxes.values():
            x0, y0, x1, y1 = (int((value - origin) * pixel) for value, origin in
                              zip(box, (top_box[0], top_box[1], top_box[0], top_box[1])))
            for x in range(max(x0, 0), min(x1, width - 1) + 1):
                for y in (y0, y1):
                    if 0 <= y < height:
                        pixels[offset + height - 1 - y][3 * x:3 * x + 3] = b"\x30\x30\x30"
            for y in range(max(y0, 0), min(y1, height - 1) + 1):
                for x in (x0, x1):
                    if 0 <= x < width:
                        pixels[offset + height - 1 - y][3 * x:3 * x + 3] = b"\x30\x30\x30"
    write_png(os.path.join(arguments.output, "ir_tile_map.png"), pixels)

    print("drop at %.2f times the workload's power, against %.1f mV (%.1f%% of %.2f V)" % (
        arguments.scale, 1e3 * limit, arguments.limit_pct, arguments.supply))
    print("%-5s %10s %8s  %-24s %10s %14s  %s" % ("rail", "worst (mV)", "share", "tile (um)", "top (mV)",
                                                 "partition (mV)", "where"))
    failures = []
    for rail, (scaled, cell, region, top_drop, partition_drop) in worst.items():
        share = 100 * scaled / arguments.supply
        print("%-5s %10.2f %7.2f%%  %-24s %10.2f %14.2f  %s" % (
            rail, 1e3 * scaled, share, "(%.0f, %.0f)-(%.0f, %.0f)" % cell, 1e3 * top_drop, 1e3 * partition_drop, region))
        if scaled > limit:
            failures.append("FAIL: %s drops %.2f mV, over %.1f mV" % (rail, 1e3 * scaled, 1e3 * limit))
    for failure in failures:
        print(failure)
    print("map written to %s and %s (green at no drop, red at the limit, magenta over it)" % (
        os.path.join(arguments.output, "ir_tile_map.csv"), os.path.join(arguments.output, "ir_tile_map.png")))
    print("IR TILE MAP %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (InputError, OSError, csv.Error) as error:
        print("FAIL: %s" % error)
        print("IR TILE MAP FAIL")
        sys.exit(1)
