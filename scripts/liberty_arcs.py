#!/usr/bin/env python3
# ==========================================================================
# liberty_arcs.py  Timing arcs that differ between two Liberty views
# ==========================================================================

"""Lists the arcs of one cell's Liberty view that differ between two
releases: arcs added or removed, and arcs whose tables differ by more
than the tolerance, with the largest difference.

    liberty_arcs.py BEFORE.lib AFTER.lib [--name NAME] [--tolerance PS]
"""

import argparse
import re


def arcs(path):
    with open(path) as handle:
        text = handle.read()
    unit = 1000.0 if re.search(r'time_unit\s*:\s*"1ns"', text) else 1.0
    found = {}
    for pin in re.finditer(r'\bpin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text):
        start = pin.end()
        depth = 1
        index = start
        while depth and index < len(text):
            if text[index] == '{':
                depth += 1
            elif text[index] == '}':
                depth -= 1
            index += 1
        body = text[start:index]
        for timing in re.finditer(r'\btiming\s*\(\s*\)\s*\{', body):
            block_start = timing.end()
            depth = 1
            position = block_start
            while depth and position < len(body):
                if body[position] == '{':
                    depth += 1
                elif body[position] == '}':
                    depth -= 1
                position += 1
            block = body[block_start:position]
            related = re.search(r'related_pin\s*:\s*"?([^";]+)"?\s*;', block)
            kind = re.search(r'timing_type\s*:\s*"?([^";]+)"?\s*;', block)
            sense = re.search(r'timing_sense\s*:\s*"?([^";]+)"?\s*;', block)
            values = []
            for table in re.finditer(r'values\s*\((.*?)\)\s*;', block, re.S):
                values += [float(v) * unit for v in re.findall(r'-?\d+\.?\d*(?:[eE]-?\d+)?', table.group(1))]
            key = (pin.group(1), related.group(1).strip() if related else '',
                   kind.group(1).strip() if kind else 'combinational', sense.group(1).strip() if sense else '')
            found[key] = values
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('before')
    parser.add_argument('after')
    parser.add_argument('--name', default='')
    parser.add_argument('--tolerance', type=float, default=0.1)
    options = parser.parse_args()
    before = arcs(options.before)
    after = arcs(options.after)
    if not before or not after:
        print(f'FAIL {options.name}: no arcs read')
        raise SystemExit(1)
    changed = 0
    for key in sorted(set(before) | set(after)):
        pin, related, kind, _ = key
        if key not in before:
            print(f'{options.name} added {related} -> {pin} {kind}')
            changed += 1
        elif key not in after:
            print(f'{options.name} removed {related} -> {pin} {kind}')
            changed += 1
        elif len(before[key]) != len(after[key]):
            print(f'{options.name} changed {related} -> {pin} {kind}: table size')
            changed += 1
        else:
            largest = max((abs(a - b) for a, b in zip(before[key], after[key])), default=0.0)
            if largest > options.tolerance:
                print(f'{options.name} changed {related} -> {pin} {kind}: up to {largest:.2f} ps')
                changed += 1
    print(f'{options.name}: {len(after)} arcs, {changed} changed')


if __name__ == '__main__':
    main()
