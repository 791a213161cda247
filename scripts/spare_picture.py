#!/usr/bin/env python3
# ==========================================================================
# spare_picture.py  Map of the spare groups of both levels
# ==========================================================================

import argparse
import csv
import re
import sys
from pathlib import Path

SLICE_FILL = "#dde6f0"
TOP_COLOUR = "#c0392b"
SLICE_COLOUR = "#1f5fa8"


def die_and_slices(def_path):
    die = None
    slices = []
    component = re.compile(r"^\s*- (\S+) pmap_slice \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)")
    with open(def_path) as lines:
        for line in lines:
            if line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2] - numbers[0], numbers[3] - numbers[1])
            match = component.match(line)
            if match:
                slices.append((int(match.group(2)), int(match.group(3)), match.group(4)))
            if line.startswith("END COMPONENTS"):
                break
    if die is None:
        raise ValueError(f"{def_path} has no DIEAREA")
    return die, slices


def groups(csv_path):
    points = {}
    with open(csv_path) as rows:
        for row in csv.DictReader(line for line in rows if not line.startswith("#")):
            group = row["instance"].split("_")[1]
            x, y = float(row["x_um"]), float(row["y_um"])
            points.setdefault(group, []).append((x, y))
    if not points:
        raise ValueError(f"{csv_path} lists no spare cells")
    return [(sum(p[0] for p in cells) / len(cells), sum(p[1] for p in cells) / len(cells))
            for cells in points.values()]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-def", type=Path, required=True)
    parser.add_argument("--slice-def", type=Path, required=True)
    parser.add_argument("--top-spares", type=Path, required=True)
    parser.add_argument("--slice-spares", type=Path, required=True)
    parser.add_argument("--title", required=True)
    parser.add_argument("--output", type=Path, required=True)
    args = parser.parse_args()

    try:
        (die_width, die_height), slices = die_and_slices(args.top_def)
        (slice_width, slice_height), _ = die_and_slices(args.slice_def)
        top_groups = groups(args.top_spares)
        slice_groups = groups(args.slice_spares)
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL spare_picture: {error}")
        return 1
    if len(slices) != 8:
        print(f"FAIL spare_picture: {len(slices)} slices in {args.top_def}, expected 8")
        return 1

    scale = 2.0
    width = die_width / 1000 * scale
    height = die_height / 1000 * scale
    shapes = [f'<rect x="0" y="0" width="{width:.1f}" height="{height:.1f}" fill="white" stroke="black"/>']

    # Slices with their own groups, mirrored as the instance is
    for x, y, orientation in slices:
        left = x / 1000 * scale
        bottom = y / 1000 * scale
        box_width = slice_width / 1000 * scale
        box_height = slice_height / 1000 * scale
        shapes.append(f'<rect x="{left:.1f}" y="{height - bottom - box_height:.1f}" width="{box_width:.1f}" '
                      f'height="{box_height:.1f}" fill="{SLICE_FILL}" stroke="#7f8c8d"/>')
        for gx, gy in slice_groups:
            if orientation in ("FS", "S"):
                gy = slice_height / 1000 - gy
            if orientation in ("FN", "S"):
                gx = slice_width / 1000 - gx
            cx = left + gx * scale
            cy = height - (bottom + gy * scale)
            shapes.append(f'<circle cx="{cx:.1f}" cy="{cy:.1f}" r="2.5" fill="{SLICE_COLOUR}"/>')

    for gx, gy in top_groups:
        shapes.append(f'<rect x="{gx * scale - 3:.1f}" y="{height - gy * scale - 3:.1f}" width="6" height="6" '
                      f'fill="{TOP_COLOUR}"/>')

    legend_y = height + 18
    shapes.append(f'<text x="0" y="{legend_y:.1f}" font-family="sans-serif" font-size="12">{args.title}: '
                  f'top groups (squares) {len(top_groups)}, slice groups (dots) {len(slice_groups)} in each of 8 '
                  f'slices. Written by scripts/spare_picture.py.</text>')
    svg = (f'<svg xmlns="http://www.w3.org/2000/svg" width="{width:.0f}" height="{legend_y + 8:.0f}" '
           f'viewBox="0 0 {width:.1f} {legend_y + 8:.1f}">\n' + "\n".join(shapes) + "\n</svg>\n")
    args.output.write_text(svg)
    print(f"spare picture {args.output}: {len(top_groups)} top and {len(slice_groups)} slice groups")
    return 0


if __name__ == "__main__":
    sys.exit(main())
