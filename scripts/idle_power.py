#!/usr/bin/env python3
# ==========================================================================
# idle_power.py  Workload windows and the idle power check
# ==========================================================================

import argparse
import re
import sys

WINDOW_FIGURES = ("full_start_ns", "full_end_ns", "idle_start_ns", "idle_end_ns")


def fail(message):
    print(f"FAIL idle_power: {message}")
    sys.exit(1)


# --------------------------------------------------------------------------
# Windows
# --------------------------------------------------------------------------

def windows(arguments):
    """Window file from the workload run's log: name, start and end in ps."""
    figures = {}
    verdicts = []
    with open(arguments.log) as log:
        for line in log:
            match = re.match(r"^FIGURE (\w+) (\S+)$", line.strip())
            if match:
                figures[match.group(1)] = float(match.group(2))
            if re.match(r"^BENCH (PASS|FAIL)$", line.strip()):
                verdicts.append(line.strip())
    if not verdicts or verdicts[-1] != "BENCH PASS":
        fail(f"the workload run of {arguments.log} did not end with BENCH PASS")
    missing = [name for name in WINDOW_FIGURES if name not in figures]
    if missing:
        fail(f"the workload run printed no {', '.join(missing)}")

    full = (figures["full_start_ns"], figures["full_end_ns"])
    idle = (figures["idle_start_ns"], figures["idle_end_ns"])
    if not full[0] < full[1]:
        fail(f"full-load window {full[0]} to {full[1]} ns is empty")
    if not idle[0] < idle[1]:
        fail(f"idle window {idle[0]} to {idle[1]} ns is empty")
    if idle[0] < full[1]:
        fail(f"idle window {idle[0]} to {idle[1]} ns starts before the full-load window "
             f"{full[0]} to {full[1]} ns ends")

    # A window of the idle length that ends with the traffic, for the
    # check's faulty input
    traffic = (full[1] - (idle[1] - idle[0]), full[1])

    with open(arguments.out, "w") as out:
        for name, (start, end) in (("full", full), ("idle", idle), ("traffic", traffic)):
            out.write(f"{name} {round(start * 1000)} {round(end * 1000)}\n")
    print(f"windows: full {full[0]} to {full[1]} ns, idle {idle[0]} to {idle[1]} ns")


# --------------------------------------------------------------------------
# Check
# --------------------------------------------------------------------------

def read_windows(path):
    result = {}
    with open(path) as window_file:
        for line in window_file:
            name, start, end = line.split()
            result[name] = (int(start), int(end))
    return result


def read_figures(path):
    figures = {}
    with open(path) as figure_file:
        for line in figure_file:
            name, value = line.split()
            figures[name] = float(value)
    return figures


def saif_duration_ps(path):
    scale = None
    with open(path) as saif:
        for line in saif:
            match = re.match(r"^\(TIMESCALE (\d+) ?(\w+)\)", line.strip())
            if match:
                scale = int(match.group(1)) * {"fs": 1e-3, "ps": 1.0, "ns": 1e3}[match.group(2)]
            match = re.match(r"^\(DURATION (\d+)\)", line.strip())
            if match and scale is not None:
                return int(match.group(1)) * scale
            if line.startswith("(INSTANCE"):
                break
    fail(f"{path} gives no TIMESCALE and DURATION")


def window_power(folder, name, window, min_annotated_pct):
    figures = read_figures(f"{folder}/{name}.figures")
    for key in ("total_total_mw", "macro_total_mw", "pad_total_mw", "top_total_mw", "pins_annotated",
                "pins_unannotated"):
        if key not in figures:
            fail(f"{folder}/{name}.figures has no {key}")
    if figures.get("slices", 0) != 8:
        fail(f"{name} window: {figures.get('slices', 0):.0f} slice instances read, not 8")

    length = window[1] - window[0]
    duration = saif_duration_ps(f"{folder}/{name}.pins.saif")
    if abs(duration - length) > 0.01 * length:
        fail(f"{name} window: activity covers {duration:.0f} ps of {length} ps")

    pins = figures["pins_annotated"] + figures["pins_unannotated"]
    annotated_pct = 100.0 * figures["pins_annotated"] / pins if pins else 0.0
    if annotated_pct < min_annotated_pct:
        fail(f"{name} window: activity for {annotated_pct:.1f}% of {pins:.0f} pins, "
             f"below {min_annotated_pct:.0f}%")

    cells = figures["total_total_mw"] - figures["macro_total_mw"] - figures["pad_total_mw"]
    return {
        "start": window[0] / 1000.0,
        "end": window[1] / 1000.0,
        "cells": cells,
        "top": figures["top_total_mw"],
        "slices": cells - figures["top_total_mw"],
        "macros": figures["macro_total_mw"],
        "annotated": annotated_pct,
    }


def check(arguments):
    window_list = read_windows(arguments.windows)
    results = {}
    for role, name in (("full", arguments.full), ("idle", arguments.idle)):
        if name not in window_list:
            fail(f"no window {name} in {arguments.windows}")
        results[role] = window_power(arguments.folder, name, window_list[name], arguments.min_annotated_pct)

    # Standard cells in all, of the top and of the slices, and the register
    # files apart
    print(f"{'window':<10} {'start_ns':>10} {'end_ns':>10} {'cells_mw':>10} {'top_mw':>10} "
          f"{'slices_mw':>10} {'macros_mw':>10} {'annotated':>10}")
    for role, name in (("full", arguments.full), ("idle", arguments.idle)):
        row = results[role]
        print(f"{name:<10} {row['start']:>10.1f} {row['end']:>10.1f} {row['cells']:>10.3f} {row['top']:>10.3f} "
              f"{row['slices']:>10.3f} {row['macros']:>10.3f} {row['annotated']:>9.1f}%")

    full = results["full"]["cells"]
    idle = results["idle"]["cells"]
    if full <= 0:
        fail(f"full-load standard-cell power is {full:.3f} mW")
    ratio = 100.0 * idle / full
    verdict = "PASS" if ratio <= arguments.limit_pct else "FAIL"
    print(f"{verdict} idle_power: idle {idle:.3f} mW is {ratio:.1f}% of full load {full:.3f} mW, "
          f"limit {arguments.limit_pct:.0f}%")
    if verdict == "FAIL":
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    parser_windows = commands.add_parser("windows", help="window file from the workload log")
    parser_windows.add_argument("log")
    parser_windows.add_argument("out")
    parser_windows.set_defaults(run=windows)

    parser_check = commands.add_parser("check", help="idle against full-load standard-cell power")
    parser_check.add_argument("--windows", required=True)
    parser_check.add_argument("--folder", required=True, help="holds NAME.figures and NAME.pins.saif")
    parser_check.add_argument("--full", default="full")
    parser_check.add_argument("--idle", default="idle")
    parser_check.add_argument("--limit-pct", type=float, required=True)
    parser_check.add_argument("--min-annotated-pct", type=float, required=True)
    parser_check.set_defaults(run=check)

    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
