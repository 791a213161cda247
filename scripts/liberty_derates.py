#!/usr/bin/env python3
# ==========================================================================
# liberty_derates.py  SDC derates on a block model's delay arcs
# ==========================================================================

import argparse
import re
import sys

DELAY_TYPES = {"rising_edge", "falling_edge", "combinational"}
DELAY_TABLES = re.compile(r"(cell_rise|cell_fall)\s*\(\w*\)\s*\{\s*values\((.*?)\);", re.S)
NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")


def sdc_derates(path):
    """Early and late factors of the SDC, which must be the same for cells and nets."""
    factors = {}
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words or words[0] != "set_timing_derate":
                continue
            sides = [word[1:] for word in words if word in ("-early", "-late")]
            kinds = [word for word in words if word in ("-cell_delay", "-net_delay", "-cell_check", "-data",
                                                         "-clock")]
            if len(sides) != 1 or any(kind in ("-cell_check", "-data", "-clock") for kind in kinds):
                sys.exit("%s: derate that this script does not apply: %s" % (path, line.strip()))
            value = float(words[-1])
            if factors.setdefault(sides[0], value) != value:
                sys.exit("%s: cell and net derates differ, so one factor cannot stand for a path" % path)
    return factors.get("early", 1.0), factors.get("late", 1.0)


def timing_groups(text):
    """Start and end of every timing() group."""
    for match in re.finditer(r"timing\(\)\s*\{", text):
        depth = 0
        for position in range(match.end() - 1, len(text)):
            if text[position] == "{":
                depth += 1
            elif text[position] == "}":
                depth -= 1
                if depth == 0:
                    yield match.start(), position + 1
                    break


def derated(text, early, late):
    pieces = []
    last = 0
    counts = {"early": 0, "late": 0}
    for start, end in timing_groups(text):
        group = text[start:end]
        kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", group)
        if (kind.group(1) if kind else "combinational") not in DELAY_TYPES:
            continue
        # The writer marks the early arc of a pair with sdf_cond and leaves
        # the late one without it.
        side = "early" if "sdf_cond" in group else "late"
        factor = early if side == "early" else late

        def scale(table):
            values = NUMBER.sub(lambda number: "%.2f" % (float(number.group(0)) * factor), table.group(2))
            return table.group(0).replace(table.group(2), values)

        group, found = DELAY_TABLES.subn(scale, group)
        if not found:
            sys.exit("a delay arc without cell_rise or cell_fall tables")
        counts[side] += 1
        pieces.append(text[last:start])
        pieces.append(group)
        last = end
    pieces.append(text[last:])
    return "".join(pieces), counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdc", help="SDC that the model was written from")
    parser.add_argument("model", help="Liberty model, rewritten in place")
    arguments = parser.parse_args()

    early, late = sdc_derates(arguments.sdc)
    with open(arguments.model) as source:
        text = source.read()
    if "derates applied by scripts/liberty_derates.py" in text[:4000]:
        sys.exit("%s already has its derates" % arguments.model)
    text, counts = derated(text, early, late)
    if not counts["late"]:
        sys.exit("no clock-to-output or combinational arc in %s" % arguments.model)
    note = ("/* Clock-to-output and combinational delays: derates applied by scripts/liberty_derates.py,\n"
            "   %d late arcs times %.2f and %d early arcs times %.2f, as in %s. */\n"
            % (counts["late"], late, counts["early"], early, arguments.sdc))
    with open(arguments.model, "w") as target:
        target.write(note + text)
    print("liberty_derates: %s: %d late arcs times %.2f, %d early arcs times %.2f" % (
        arguments.model, counts["late"], late, counts["early"], early))
    return 0


if __name__ == "__main__":
    sys.exit(main())
