#!/usr/bin/env python3
# ==========================================================================
# pin_table.py  Signal pin placement table from a DEF
# ==========================================================================

import argparse
import re
import sys

COLUMNS = ["name", "edge", "layer", "x", "y", "width", "height"]
EDGE_ORDER = {"west": 0, "south": 1, "east": 2, "north": 3}

DIEAREA = re.compile(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;")
UNITS = re.compile(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;")
LAYER = re.compile(r"\+\s*LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACEMENT = re.compile(r"\+\s*(FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
DIRECTION = re.compile(r"\+\s*DIRECTION\s+(\w+)")
USE = re.compile(r"\+\s*USE\s+(\w+)")


class DefError(Exception):
    pass


def transform(box, origin, orientation):
    """Pin shape in die coordinates, for the orientations a pin can take."""
    x0, y0, x1, y1 = box
    turns = {
        "N": lambda x, y: (x, y),
        "S": lambda x, y: (-x, -y),
        "E": lambda x, y: (y, -x),
        "W": lambda x, y: (-y, x),
        "FN": lambda x, y: (-x, y),
        "FS": lambda x, y: (x, -y),
        "FE": lambda x, y: (y, x),
        "FW": lambda x, y: (-y, -x),
    }
    if orientation not in turns:
        raise DefError("unknown orientation %s" % orientation)
    corners = [turns[orientation](x, y) for x, y in ((x0, y0), (x1, y1))]
    xs = sorted(point[0] + origin[0] for point in corners)
    ys = sorted(point[1] + origin[1] for point in corners)
    return xs[0], ys[0], xs[1], ys[1]


def read_def_pins(path):
    """Die box, database units and pins of a DEF, with every shape in die coordinates."""
    die = None
    units = None
    statements = []
    inside = False
    with open(path) as source:
        for line in source:
            text = line.strip()
            if not inside:
                if units is None and UNITS.match(text):
                    units = int(UNITS.match(text).group(1))
                elif die is None and DIEAREA.match(text):
                    die = tuple(int(value) for value in DIEAREA.match(text).groups())
                elif re.match(r"^PINS\s+\d+\s*;", text):
                    inside = True
                    current = ""
                continue
            if text == "END PINS":
                break
            current += " " + text
            if text.endswith(";"):
                statements.append(current.strip())
                current = ""
        else:
            raise DefError("%s: no complete PINS section" % path)
    if die is None or units is None:
        raise DefError("%s: no DIEAREA or UNITS line ahead of the pins" % path)

    pins = []
    for statement in statements:
        name_match = re.match(r"^-\s+(\S+)", statement)
        if not name_match:
            raise DefError("unparsed pin statement: %s" % statement[:80])
        name = name_match.group(1)
        direction = DIRECTION.search(statement)
        use = USE.search(statement)
        # A pin may carry several ports, each with its own shapes and
        # placement, so the statement is cut at every PORT.
        parts = re.split(r"\+\s*PORT\b", statement)
        shapes = []
        for part in parts[1:] if len(parts) > 1 else parts:
            layers = LAYER.findall(part)
            placement = PLACEMENT.search(part)
            if not layers or not placement:
                raise DefError("pin %s has a port without a shape or placement" % name)
            origin = (int(placement.group(2)), int(placement.group(3)))
            for layer, *corners in layers:
                box = transform(tuple(int(value) for value in corners), origin, placement.group(4))
                shapes.append((layer, box))
        pins.append({
            "name": name,
            "direction": direction.group(1) if direction else "",
            "use": use.group(1) if use else "SIGNAL",
            "shapes": shapes,
        })
    return die, units, pins


def pin_edge(box, die):
    """The die edge that a pin shape touches, or None."""
    x0, y0, x1, y1 = box
    touched = []
    if x0 <= die[0]:
        touched.append("west")
    if x1 >= die[2]:
        touched.append("east")
    if y0 <= die[1]:
        touched.append("south")
    if y1 >= die[3]:
        touched.append("north")
    return touched[0] if len(touched) == 1 else None


def signal_rows(path):
    """Rows of the table for the DEF's signal pins, in um."""
    die, units, pins = read_def_pins(path)
    rows = []
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            raise DefError("signal pin %s has %d shapes, the table takes one" % (pin["name"], len(pin["shapes"])))
        layer, box = pin["shapes"][0]
        edge = pin_edge(box, die)
        if edge is None:
            raise DefError("signal pin %s at %s touches no single die edge" % (pin["name"], box))
        rows.append({
            "name": pin["name"],
            "edge": edge,
            "layer": layer,
            "x": box[0] / units,
            "y": box[1] / units,
            "width": (box[2] - box[0]) / units,
            "height": (box[3] - box[1]) / units,
        })
    rows.sort(key=lambda row: (EDGE_ORDER[row["edge"]],
                               row["y"] if row["edge"] in ("west", "east") else row["x"], row["name"]))
    die_um = tuple(value / units for value in die)
    return die_um, rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("output")
    arguments = parser.parse_args()

    try:
        die, rows = signal_rows(arguments.def_file)
    except (DefError, OSError) as error:
        print("FAIL pin_table: %s" % error)
        return 1
    if not rows:
        print("FAIL pin_table: no signal pins in %s" % arguments.def_file)
        return 1

    with open(arguments.output, "w") as table:
        table.write("# Generated by scripts/pin_table.py from %s\n" % arguments.def_file)
        table.write("# die %.3f %.3f %.3f %.3f um\n" % die)
        table.write(",".join(COLUMNS) + "\n")
        for row in rows:
            table.write("%s,%s,%s,%.3f,%.3f,%.3f,%.3f\n" % tuple(row[column] for column in COLUMNS))

    counts = {}
    for row in rows:
        counts[row["edge"]] = counts.get(row["edge"], 0) + 1
    print("pin_table: %d signal pins, %s" % (len(rows), ", ".join(
        "%s %d" % (edge, counts.get(edge, 0)) for edge in EDGE_ORDER)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
