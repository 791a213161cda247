#!/usr/bin/env python3
# ==========================================================================
# change_picture.py  Picture of a metal-only change's area
# ==========================================================================

"""Draws the area of a metal-only change from the changed DEF: the cells
in grey, the spare cells that the change uses in colour, and the wires of
every net whose routing changed, by layer.

    change_picture.py CHANGED.def NETS.txt OUT.svg [--title TEXT]
"""

import argparse
import re

COLOURS = {'M1': '#4060c0', 'M2': '#40a040', 'M3': '#c08040', 'M4': '#a040a0',
           'M5': '#40a0a0', 'M6': '#b0b020', 'M7': '#d04040'}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('definition')
    parser.add_argument('nets')
    parser.add_argument('output')
    parser.add_argument('--title', default='')
    options = parser.parse_args()
    text = open(options.definition).read()
    dbu = int(re.search(r'^UNITS DISTANCE MICRONS (\d+)', text, re.M).group(1))
    changed = set(open(options.nets).read().split())

    # Cell sizes from the DEF's own component lines are not given, so the
    # cells are drawn as their row height by a fixed width.
    section = re.search(r'^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS', text, re.S | re.M).group(1)
    cells = []
    for match in re.finditer(r'-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)', section):
        name, master, x, y = match.group(1), match.group(2), int(match.group(3)), int(match.group(4))
        if master.startswith(('FILLER', 'TAPCELL')):
            continue
        cells.append((name, master, x / dbu, y / dbu))

    # Wires of the changed nets
    nets = re.search(r'^NETS\s+\d+\s*;(.*?)^END NETS', text, re.S | re.M).group(1)
    wires = []
    pins = set()
    for match in re.finditer(r'^\s*-\s+(\S+)(.*?);\s*$', nets, re.S | re.M):
        if match.group(1) not in changed:
            continue
        if not re.match(r'spare_g\d+_low_', match.group(1)):
            for instance in re.findall(r'\(\s*(\S+)\s+\S+\s*\)', match.group(2).split('+')[0]):
                pins.add(instance)
        for statement in re.split(r'\+\s*ROUTED|\bNEW\b', match.group(2))[1:]:
            tokens = statement.split('+')[0].split()
            if not tokens or tokens[0] not in COLOURS:
                continue
            points = []
            for x, y in re.findall(r'\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)', statement.split('+')[0]):
                last = points[-1] if points else (0, 0)
                px = last[0] if x == '*' else int(x) / dbu
                py = last[1] if y == '*' else int(y) / dbu
                points.append((px, py))
            if len(points) >= 2:
                wires.append((tokens[0], points))

    used = [cell for cell in cells if cell[0].startswith('spare_') and cell[0] in pins]
    xs = [p[0] for _, pts in wires for p in pts] + [c[2] for c in used]
    ys = [p[1] for _, pts in wires for p in pts] + [c[3] for c in used]
    # The change's own area: around the used spares, wires clipped to it
    ux = [c[2] for c in used]
    uy = [c[3] for c in used]
    bottom, top = min(uy) - 15, max(uy) + 30
    middle = (min(ux) + max(ux)) / 2
    half = max((max(ux) - min(ux)) / 2 + 20, 0.6 * (top - bottom))
    left, right = middle - half, middle + half
    scale = 900 / (right - left)
    height = (top - bottom) * scale

    def sx(x):
        return (x - left) * scale

    def sy(y):
        return height - (y - bottom) * scale

    out = [f'<svg xmlns="http://www.w3.org/2000/svg" width="900" height="{height + 60:.0f}" '
           f'font-family="DejaVu Sans" font-size="13">',
           '<rect width="100%" height="100%" fill="white"/>']
    for name, master, x, y in cells:
        if left <= x <= right and bottom <= y <= top:
            colour = '#f0a030' if (name, master, x, y) in used else '#dddddd'
            width = 0.9 if 'DFF' in master else 0.4
            out.append(f'<rect x="{sx(x):.1f}" y="{sy(y + 0.27):.1f}" width="{width * scale:.1f}" '
                       f'height="{0.27 * scale:.1f}" fill="{colour}" stroke="#999999" stroke-width="0.3"/>')
    for layer, points in wires:
        path = ' '.join(f'{sx(x):.1f},{sy(y):.1f}' for x, y in points)
        out.append(f'<polyline points="{path}" fill="none" stroke="{COLOURS[layer]}" stroke-width="1.6" '
                   f'stroke-opacity="0.8"/>')
    legend = 10
    for layer, colour in COLOURS.items():
        out.append(f'<rect x="{legend}" y="{height + 20:.0f}" width="14" height="14" fill="{colour}"/>')
        out.append(f'<text x="{legend + 18}" y="{height + 32:.0f}">{layer}</text>')
        legend += 60
    out.append(f'<rect x="{legend}" y="{height + 20:.0f}" width="14" height="14" fill="#f0a030"/>')
    out.append(f'<text x="{legend + 18}" y="{height + 32:.0f}">spare cells used</text>')
    out.append(f'<text x="10" y="{height + 54:.0f}">{options.title} '
               f'({left:.0f} to {right:.0f} um by {bottom:.0f} to {top:.0f} um; wires clipped by the view)</text>')
    out.append('</svg>')
    with open(options.output, 'w') as handle:
        handle.write('\n'.join(out) + '\n')
    print(f'{len(used)} spare cells, {len(wires)} wire segments of {len(changed)} nets')


if __name__ == '__main__':
    main()
