#!/usr/bin/env python3
# ==========================================================================
# scan_fault.py  Netlist copy with one flop cut out of its chain
# ==========================================================================

import argparse
import re
import sys

INSTANCE = re.compile(r"^(\s*)(SDFH\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        text = source.read()

    flops = []
    for match in INSTANCE.finditer(text):
        pins = {name: net.strip() for name, net in PIN.findall(match.group(4))}
        flops.append((match, pins))
    by_output = {pins["QN"]: (match, pins) for match, pins in flops if pins.get("QN")}

    # The first flop whose scan input comes straight from another flop's
    # output takes that flop's scan input instead, which drops one flop from
    # the chain and turns its polarity.
    for match, pins in flops:
        before = by_output.get(pins.get("SI"))
        if before is None or before[0] is match:
            continue
        skipped = before[0].group(3).strip().lstrip("\\")
        statement = match.group(0)
        changed = statement.replace(".SI(%s)" % pins["SI"], ".SI(%s)" % before[1]["SI"], 1)
        text = text[:match.start()] + changed + text[match.end():]
        with open(arguments.output, "w") as target:
            target.write(text)
        print("%s skipped: %s takes its scan input %s" % (skipped, match.group(3).strip().lstrip("\\"), before[1]["SI"]))
        return 0

    print("no flop drives another's scan input directly")
    return 1


if __name__ == "__main__":
    sys.exit(main())
