# ==========================================================================
# ir_map.py  Picture of a rail's static drop over the die
# ==========================================================================

import argparse
import csv
import re
import struct
import sys
import zlib

# Colour stops from no drop (dark blue) to the scale's end (dark red)
STOPS = [
    (0.00, (20, 30, 120)),
    (0.25, (30, 120, 200)),
    (0.50, (60, 190, 90)),
    (0.75, (240, 200, 40)),
    (1.00, (180, 20, 20)),
]


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(STOPS, STOPS[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return STOPS[-1][1]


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
    parser = argparse.ArgumentParser()
    parser.add_argument("voltages", help="NET.voltage.csv of a sign-off run")
    parser.add_argument("png")
    parser.add_argument("--net", required=True, choices=["VDD", "VSS"])
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--die", type=float, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--block", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"),
                        help="size of the hardened blocks, painted around their one node")
    parser.add_argument("--block-pattern", default=r"u_slice$")
    parser.add_argument("--scale-pct", type=float, default=2.0, help="drop at the top of the colour scale")
    parser.add_argument("--um-per-pixel", type=float, default=1.0)
    args = parser.parse_args()

    width = int(args.die[0] / args.um_per_pixel) + 1
    height = int(args.die[1] / args.um_per_pixel) + 1
    drops = [[None] * width for _ in range(height)]
    blocks = []
    worst = (0.0, "", 0.0, 0.0)
    count = 0

    with open(args.voltages) as handle:
        reader = csv.reader(handle)
        header = next(reader)
        if header[:6] != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            sys.exit(f"FAIL ir_map: unexpected header {header}")
        for line, row in enumerate(reader, start=2):
            if len(row) != 6:
                sys.exit(f"FAIL ir_map: line {line} has {len(row)} fields")
            name = row[0].replace("\\", "")
            x, y, volts = float(row[3]), float(row[4]), float(row[5])
            drop = args.supply - volts if args.net == "VDD" else volts
            count += 1
            if drop > worst[0]:
                worst = (drop, name, x, y)
            if args.block and re.search(args.block_pattern, name):
                blocks.append((x, y, drop))
                continue
            column, row_index = int(x / args.um_per_pixel), int(y / args.um_per_pixel)
            if 0 <= column < width and 0 <= row_index < height:
                current = drops[row_index][column]
                drops[row_index][column] = drop if current is None else max(current, drop)

    if not count:
        sys.exit("FAIL ir_map: no pin in the file")

    # A block is one node in the analysis, so its whole outline takes that
    # node's drop.
    for x, y, drop in blocks:
        x0 = int((x - args.block[0] / 2) / args.um_per_pixel)
        y0 = int((y - args.block[1] / 2) / args.um_per_pixel)
        x1 = int((x + args.block[0] / 2) / args.um_per_pixel)
        y1 = int((y + args.block[1] / 2) / args.um_per_pixel)
        for row_index in range(max(y0, 0), min(y1, height)):
            for column in range(max(x0, 0), min(x1, width)):
                drops[row_index][column] = drop

    scale = args.scale_pct / 100.0 * args.supply
    rows = []
    for row_index in reversed(range(height)):
        row = []
        for drop in drops[row_index]:
            row.extend((235, 235, 235) if drop is None else colour(drop / scale))
        rows.append(row)
    write_png(args.png, width, height, rows)
    print(f"{args.net}: {count} pins, worst {1000 * worst[0]:.2f} mV "
          f"({100 * worst[0] / args.supply:.2f}%) at {worst[1]} ({worst[2]:.1f}, {worst[3]:.1f}), "
          f"scale 0 to {args.scale_pct}%")


if __name__ == "__main__":
    main()
