#!/usr/bin/env python3
"""Static IR drop map of one rail as a PNG, from sign-off's voltage report.

usage: ir_map.py VOLTAGE_CSV RAIL SUPPLY_V OUT_PNG

VOLTAGE_CSV is build/signoff/NAME/ir/RAIL.voltage.csv (instance, terminal,
layer, x, y, voltage). The drop of a VSS node is its voltage, of a VDD node
the supply less its voltage. Each 1 um square of the die takes the largest
drop of its nodes, drawn from blue (no drop) through green and yellow to red
(the rail's worst drop); squares with no node are black. A scale bar runs
along the bottom. Written with the standard library only (zlib, struct).
"""
import csv
import struct
import sys
import zlib


def colour(fraction):
    """Blue, cyan, green, yellow, red for 0 to 1."""
    stops = [(0, 0, 160), (0, 200, 255), (0, 200, 0), (255, 230, 0), (230, 0, 0)]
    fraction = min(max(fraction, 0.0), 1.0) * (len(stops) - 1)
    index = min(int(fraction), len(stops) - 2)
    part = fraction - index
    low, high = stops[index], stops[index + 1]
    return tuple(int(low[k] + (high[k] - low[k]) * part) for k in range(3))


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    path, rail, supply, out = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4]
    drops = {}
    with open(path) as handle:
        reader = csv.reader(handle)
        header = next(reader)
        if header[3:6] != ["X location", "Y location", "Voltage"]:
            sys.exit(f"unexpected header in {path}: {header}")
        for row in reader:
            x, y, volts = float(row[3]), float(row[4]), float(row[5])
            drop = volts if rail == "VSS" else supply - volts
            key = (int(x), int(y))
            if drop > drops.get(key, -1.0):
                drops[key] = drop
    if not drops:
        sys.exit(f"no nodes in {path}")
    worst = max(drops.values())
    width = max(x for x, _ in drops) + 1
    height = max(y for _, y in drops) + 1
    scale = 3
    bar = 12
    rows = []
    for pixel_y in range(height * scale):
        y = height - 1 - pixel_y // scale
        row = []
        for pixel_x in range(width * scale):
            key = (pixel_x // scale, y)
            row.extend(colour(drops[key] / worst) if key in drops else (0, 0, 0))
        rows.append(row)
    for _ in range(bar):
        row = []
        for pixel_x in range(width * scale):
            row.extend(colour(pixel_x / (width * scale - 1)))
        rows.append(row)
    write_png(out, width * scale, height * scale + bar, rows)
    print(f"{rail}: worst drop {worst * 1000:.1f} mV ({100 * worst / supply:.2f}% of {supply} V), "
          f"{len(drops)} squares, map {out}")


if __name__ == "__main__":
    main()
