#!/usr/bin/env python3
# ==========================================================================
# drop_ports.py  Outputs of a netlist turned into internal wires
# ==========================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        text = source.read()

    start = re.search(r"^module\s+%s\s*\(" % re.escape(arguments.top), text, re.M)
    if not start:
        sys.exit("module %s not found" % arguments.top)
    header_end = text.index(");", start.end())
    body_end = text.index("endmodule", header_end)
    header = text[start.end():header_end]
    body = text[header_end:body_end]

    # Port list
    names = [name.strip() for name in header.split(",")]
    for port in arguments.port:
        if port not in names:
            sys.exit("port %s not found in %s" % (port, arguments.top))
    header = ",".join("\n    " + name for name in names if name not in arguments.port)

    # Declarations
    for port in arguments.port:
        declaration = re.compile(r"^(\s*)output(\s+(\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port), re.M)
        body, count = declaration.subn(r"\1wire\2%s;" % port, body)
        if count != 1:
            sys.exit("port %s is not a single output declaration" % port)

    with open(arguments.output, "w") as target:
        target.write(text[:start.end()] + header + body + text[body_end:])


if __name__ == "__main__":
    main()
