#!/usr/bin/env python3
# ==========================================================================
# eco_modes.py  Every mode's slack before and after an ECO pass
# ==========================================================================

import argparse
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("SS", "FF")
FIGURES = ("setup_wns_ps", "hold_wns_ps")


def read_figures(path):
    if not path.is_file():
        raise ValueError(f"{path} is missing")
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 2:
            raise ValueError(f"{path}:{number}: cannot read '{line}'")
        try:
            figures[fields[0]] = float(fields[1])
        except ValueError:
            raise ValueError(f"{path}:{number}: '{fields[1]}' is not a number")
    for name in FIGURES:
        if name not in figures:
            raise ValueError(f"{path} has no {name}")
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path, help="level's build folder with the timing figures")
    parser.add_argument("--pass", dest="pass_stage", required=True, help="the ECO pass's stage")
    parser.add_argument("--input", required=True, help="the stage that the pass reads")
    parser.add_argument("--mode", required=True, choices=MODES, help="the mode the pass repairs")
    parser.add_argument("--last", action="store_true", help="the last pass: every mode is judged")
    parser.add_argument("--output", type=Path, required=True)
    args = parser.parse_args()

    rows = []
    failures = []
    notes = []
    try:
        for mode in MODES:
            for corner in CORNERS:
                before = read_figures(args.folder / f"timing_{args.input}_{mode}_{corner}.figures")
                after = read_figures(args.folder / f"timing_{args.pass_stage}_{mode}_{corner}.figures")
                rows.append((mode, corner, before, after))
                for name in FIGURES:
                    check = name.split("_")[0]
                    if after[name] >= 0:
                        continue
                    where = f"{mode} {check} at {corner} {after[name]:+.1f} ps (before {before[name]:+.1f} ps)"
                    # A miss in another mode before the last pass goes on
                    # to that mode's pass, which is judged in every mode.
                    if args.last or mode == args.mode:
                        failures.append(f"{where} left by the pass")
                    else:
                        notes.append(f"{where} left for the {mode} pass")
    except ValueError as error:
        failures.append(str(error))

    lines = [f"{'mode':<6} {'corner':<6} {'setup before':>12} {'setup after':>12} "
             f"{'hold before':>12} {'hold after':>12}"]
    for mode, corner, before, after in rows:
        lines.append(f"{mode:<6} {corner:<6} {before['setup_wns_ps']:12.1f} {after['setup_wns_ps']:12.1f} "
                     f"{before['hold_wns_ps']:12.1f} {after['hold_wns_ps']:12.1f}")
    lines += [f"NOTE {args.pass_stage} modes: {note}" for note in notes]
    lines += [f"FAIL {args.pass_stage} modes: {failure}" for failure in failures]
    if not failures:
        lines.append(f"PASS {args.pass_stage} modes: no violation left in "
                     f"{'any mode' if args.last else args.mode + ' mode'}")
    args.output.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
