#!/usr/bin/env python3
# ==========================================================================
# handoff_faults.py  Faulty copies of the hand-off views
# ==========================================================================

import argparse
import re
import sys


def lef_without_pin(text):
    """The LEF without its first signal pin."""
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        if "USE SIGNAL" in match.group(2):
            return text[:match.start()] + text[match.end():], "signal pin %s dropped" % match.group(1)
    sys.exit("no signal pin in the LEF")


def closing_brace(text, start):
    """Position after the brace that closes the group opened at or after start."""
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position + 1
    sys.exit("unbalanced braces in the Liberty file")


def liberty_without_arc(text):
    """The Liberty file without the first setup arc of an input."""
    found = text.find("timing_type : setup_rising;")
    if found < 0:
        sys.exit("no setup arc in the Liberty file")
    start = text.rfind("timing()", 0, found)
    pin = re.findall(r'pin\("([^"]+)"\)', text[:start])[-1]
    end = closing_brace(text, start)
    line_start = text.rfind("\n", 0, start) + 1
    return text[:line_start] + text[end:].lstrip(" ").lstrip("\n"), "setup arc of %s dropped" % pin


def liberty_of_other_corner(text, corner):
    """The model renamed to another corner, as if one session had written both."""
    changed, count = re.subn(r"^library \((\w+)_[A-Z]+\)", r"library (\1_%s)" % corner, text, count=1, flags=re.M)
    if count != 1:
        sys.exit("no library group in the Liberty file")
    return changed, "library renamed to corner %s" % corner


def liberty_renamed(text, library):
    """The model under another library name, as if written from the wrong mode."""
    changed, count = re.subn(r"^library \(\w+\)", "library (%s)" % library, text, count=1, flags=re.M)
    if count != 1:
        sys.exit("no library group in the Liberty file")
    return changed, "library renamed to %s" % library


def liberty_hold_moved(text, pin, offset):
    """The model with every hold arc value of one pin moved by offset ps."""
    start = text.find('pin("%s")' % pin)
    if start < 0:
        start = text.find("pin(%s)" % pin)
    if start < 0:
        sys.exit("no pin %s in the Liberty file" % pin)
    end = closing_brace(text, start)
    block = text[start:end]
    moved = 0
    for match in reversed(list(re.finditer(r"timing_type : hold_(rising|falling);", block))):
        group_start = block.rfind("timing()", 0, match.start())
        group_end = closing_brace(block, group_start)
        group = block[group_start:group_end]
        group = re.sub(r"values\(([^;]*)\);",
                       lambda values: "values(%s);" % re.sub(
                           r"-?\d+(?:\.\d+)?(?:e-?\d+)?",
                           lambda number: "%.2f" % (float(number.group(0)) + offset), values.group(1)),
                       group)
        block = block[:group_start] + group + block[group_end:]
        moved += 1
    if not moved:
        sys.exit("no hold arc at %s" % pin)
    return text[:start] + block + text[end:], "%d hold arcs of %s moved by %+g ps" % (moved, pin, offset)


def gds_without_slice(source, output, cell_name):
    import klayout.db as db

    layout = db.Layout()
    layout.read(source)
    cell = layout.cell(cell_name)
    if cell is None:
        sys.exit("no cell %s in %s" % (cell_name, source))
    cell.prune_subcells()
    cell.clear()
    layout.write(output)
    return "cell %s emptied" % cell_name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["lef-pin", "liberty-arc", "liberty-corner", "liberty-mode",
                                         "gds-slice", "liberty-hold"])
    parser.add_argument("view")
    parser.add_argument("output")
    parser.add_argument("--slice-cell", default="pmap_slice")
    parser.add_argument("--corner", default="FF", help="corner that liberty-corner names")
    parser.add_argument("--library", default="pmap_shift_SS", help="library name that liberty-mode gives")
    parser.add_argument("--pin", default="scan_en", help="pin whose hold arcs liberty-hold moves")
    parser.add_argument("--offset", type=float, default=-10.0, help="ps that liberty-hold adds")
    arguments = parser.parse_args()

    if arguments.kind == "gds-slice":
        note = gds_without_slice(arguments.view, arguments.output, arguments.slice_cell)
    else:
        with open(arguments.view) as source:
            text = source.read()
        if arguments.kind == "lef-pin":
            text, note = lef_without_pin(text)
            header = "# Faulty copy by scripts/handoff_faults.py: %s\n" % note
        elif arguments.kind == "liberty-arc":
            text, note = liberty_without_arc(text)
            header = "/* Faulty copy by scripts/handoff_faults.py: %s */\n" % note
        elif arguments.kind == "liberty-corner":
            text, note = liberty_of_other_corner(text, arguments.corner)
            header = "/* Faulty copy by scripts/handoff_faults.py: %s */\n" % note
        elif arguments.kind == "liberty-hold":
            text, note = liberty_hold_moved(text, arguments.pin, arguments.offset)
            header = "/* Faulty copy by scripts/handoff_faults.py: %s */\n" % note
        else:
            text, note = liberty_renamed(text, arguments.library)
            header = "/* Faulty copy by scripts/handoff_faults.py: %s */\n" % note
        with open(arguments.output, "w") as target:
            target.write(header + text)
    print("faulty %s: %s" % (arguments.kind, note))
    return 0


if __name__ == "__main__":
    sys.exit(main())
