#!/usr/bin/env python3
# ==========================================================================
# pins_moved.py  Pin placement of the strip revision against the base
# ==========================================================================

import argparse
import re
import sys

COLUMNS = ["name", "edge", "layer", "x", "y", "width", "height"]
EDGES = ["west", "south", "east", "north"]


class TableError(Exception):
    pass


def nanometres(text):
    """A table value in um as whole nanometres, so that equal positions compare exactly."""
    if not re.fullmatch(r"-?\d+\.\d{3}", text):
        raise TableError("value %r is not in um with three decimals" % text)
    return int(round(float(text) * 1000))


def read_table(path):
    """Die box and pins of a table written by pin_table.py, positions in nm."""
    die = None
    header = None
    pins = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            text = line.rstrip("\n")
            if text.startswith("#"):
                match = re.fullmatch(r"# die (\S+) (\S+) (\S+) (\S+) um", text)
                if match:
                    die = tuple(nanometres(value) for value in match.groups())
                continue
            fields = text.split(",")
            if header is None:
                if fields != COLUMNS:
                    raise TableError("%s:%d: header is not %s" % (path, number, ",".join(COLUMNS)))
                header = fields
                continue
            if len(fields) != len(COLUMNS):
                raise TableError("%s:%d: unparsed line %r" % (path, number, text))
            row = dict(zip(COLUMNS, fields))
            if row["edge"] not in EDGES:
                raise TableError("%s:%d: unknown edge %r" % (path, number, row["edge"]))
            for column in ("x", "y", "width", "height"):
                row[column] = nanometres(row[column])
            if row["name"] in pins:
                raise TableError("%s:%d: pin %s listed twice" % (path, number, row["name"]))
            pins[row["name"]] = row
    if die is None:
        raise TableError("%s: no die line" % path)
    if header is None or not pins:
        raise TableError("%s: no pins" % path)
    return die, pins


def compare(base_path, strip_path):
    """Failures and counts per edge of the strip table against the base."""
    base_die, base = read_table(base_path)
    strip_die, strip = read_table(strip_path)
    failures = []

    for name in sorted(set(base) - set(strip)):
        failures.append("%s is missing from the strip revision" % name)
    for name in sorted(set(strip) - set(base)):
        failures.append("%s is new in the strip revision" % name)
    common = sorted(set(base) & set(strip))

    # The strip is taken from the north edge, so only the top of the die may
    # move, and by the strip's height.
    if base_die[:3] != strip_die[:3]:
        failures.append("die moved on the west, south or east edge: %s against %s" % (strip_die, base_die))
    shift = base_die[3] - strip_die[3]
    if shift <= 0:
        failures.append("the strip revision's die is not lower than the base's (%.3f against %.3f um)" % (
            strip_die[3] / 1000, base_die[3] / 1000))

    counts = {edge: {"pins": 0, "moved": 0, "along": 0} for edge in EDGES}
    for name in common:
        old = base[name]
        new = strip[name]
        if old["edge"] != new["edge"]:
            failures.append("%s moved from the %s to the %s edge" % (name, old["edge"], new["edge"]))
            continue
        edge = old["edge"]
        counts[edge]["pins"] += 1
        if old["layer"] != new["layer"] or old["width"] != new["width"] or old["height"] != new["height"]:
            failures.append("%s (%s) changed layer or size: %s %.3f x %.3f against %s %.3f x %.3f um" % (
                name, edge, new["layer"], new["width"] / 1000, new["height"] / 1000,
                old["layer"], old["width"] / 1000, old["height"] / 1000))
        if edge != "north":
            if (old["x"], old["y"]) != (new["x"], new["y"]):
                counts[edge]["moved"] += 1
                failures.append("%s (%s) moved from (%.3f, %.3f) to (%.3f, %.3f) um" % (
                    name, edge, old["x"] / 1000, old["y"] / 1000, new["x"] / 1000, new["y"] / 1000))
            continue
        if old["y"] != new["y"]:
            counts[edge]["moved"] += 1
        if old["y"] - new["y"] != shift:
            failures.append("%s (north) moved down by %.3f um, the die by %.3f um" % (
                name, (old["y"] - new["y"]) / 1000, shift / 1000))
        if old["x"] != new["x"]:
            counts[edge]["along"] += 1

    # North pins must keep their order from west to east.
    north = [name for name in common if base[name]["edge"] == "north" and strip[name]["edge"] == "north"]
    base_order = sorted(north, key=lambda name: (base[name]["x"], name))
    strip_order = sorted(north, key=lambda name: (strip[name]["x"], name))
    out_of_order = [(old, new) for old, new in zip(base_order, strip_order) if old != new]
    for old, new in out_of_order[:10]:
        failures.append("north order changed: %s stands where %s stood" % (new, old))
    if len(out_of_order) > 10:
        failures.append("north order changed at %d places in all" % len(out_of_order))
    return failures, counts, shift


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("strip")
    arguments = parser.parse_args()

    try:
        failures, counts, shift = compare(arguments.base, arguments.strip)
    except (TableError, OSError) as error:
        print("FAIL pins_moved: %s" % error)
        return 1

    print("pins_moved: die height %.3f um lower in %s" % (shift / 1000, arguments.strip))
    for edge in EDGES:
        line = "pins_moved: %-5s %4d pins, %4d moved" % (edge, counts[edge]["pins"], counts[edge]["moved"])
        if edge == "north":
            line += ", %d of them along the edge" % counts[edge]["along"]
        print(line)
    for failure in failures:
        print("FAIL pins_moved: %s" % failure)
    if failures:
        return 1
    print("PASS pins_moved: west, south and east pins in place, north pins down by %.3f um in order" % (shift / 1000))
    return 0


if __name__ == "__main__":
    sys.exit(main())
