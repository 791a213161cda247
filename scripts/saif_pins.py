#!/usr/bin/env python3
# ==========================================================================
# saif_pins.py  Net activity of a netlist simulation onto cell pins
# ==========================================================================

"""Cell pin activity from the net SAIF of a gate-level simulation."""

import argparse
import re
import sys

# The timer's reader takes '.' and '$' as they stand and cannot read '/'.
SPECIAL = re.compile(r"([\[\]])")


# --------------------------------------------------------------------------
# SAIF
# --------------------------------------------------------------------------

def saif_escape(name):
    if "/" in name:
        sys.exit(f"saif_pins: name with '/' cannot be read back: {name}")
    return SPECIAL.sub(r"\\\1", name)


def saif_unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


class Scope:
    def __init__(self, name):
        self.name = name
        self.nets = {}
        self.children = {}


def read_saif(path):
    """Header lines, duration and the scope tree of a SAIF file."""
    header = []
    duration = None
    root = Scope("")
    stack = [root]
    net_entry = re.compile(r"^\((\S+) (\(T0 .*\))\)$")
    with open(path) as saif:
        for line in saif:
            line = line.strip()
            if not line or line == "(SAIFILE":
                continue
            if line.startswith("(INSTANCE "):
                name = saif_unescape(line[len("(INSTANCE "):].strip())
                scope = Scope(name)
                stack[-1].children[name] = scope
                stack.append(scope)
            elif line == "(NET":
                stack.append(None)
            elif line == ")":
                if len(stack) > 1:
                    stack.pop()
            elif stack[-1] is None:
                match = net_entry.match(line)
                if not match:
                    sys.exit(f"saif_pins: unread net entry: {line}")
                stack[-2].nets[saif_unescape(match.group(1))] = match.group(2)
            elif len(stack) == 1:
                header.append(line)
                if line.startswith("(DURATION "):
                    duration = int(line.split()[1].rstrip(")"))
    if duration is None:
        sys.exit(f"saif_pins: {path} has no DURATION")
    return header, duration, root


def write_scope(out, scope, depth):
    indent = " " * depth
    out.write(f"{indent}(INSTANCE {saif_escape(scope.name)}\n")
    if scope.nets:
        out.write(f"{indent} (NET\n")
        for net, states in scope.nets.items():
            out.write(f"{indent}  ({saif_escape(net)} {states})\n")
        out.write(f"{indent} )\n")
    for child in scope.children.values():
        write_scope(out, child, depth + 1)
    out.write(f"{indent})\n")


# --------------------------------------------------------------------------
# Netlist
# --------------------------------------------------------------------------

# Instance statements: cell, name, connections
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s|[^()])*?)\s*\)", re.S)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


def net_name(expression):
    """Bit name of a scalar connection, a constant as '0' or '1', or None."""
    expression = expression.strip()
    if not expression:
        return None
    if expression.startswith("\\"):
        return expression[1:].strip()
    constant = re.fullmatch(r"1'b([01])", expression)
    if constant:
        return constant.group(1)
    if "{" in expression or "," in expression:
        return None
    return expression.replace(" ", "")


def read_netlists(paths):
    """Instances of each module: name -> (cell, [(pin, net bit)])."""
    modules = {}
    for path in paths:
        with open(path) as netlist:
            text = netlist.read()
        for body in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            instances = {}
            for statement in body.group(2).split(";"):
                match = INSTANCE.match(statement)
                if not match or match.group(1) in KEYWORDS:
                    continue
                cell, name, connections = match.groups()
                name = name[1:] if name.startswith("\\") else name
                pins = [(pin, net_name(expression))
                        for pin, expression in CONNECTION.findall(connections + " ")]
                instances[name] = (cell, pins)
            modules[body.group(1)] = instances
    return modules


# --------------------------------------------------------------------------
# Expansion
# --------------------------------------------------------------------------

# Each pin takes the activity of its net, which is exact for a run without
# delays. A block instance is expanded from its own netlist, and a macro
# keeps the scope that the simulator wrote, whose port nets are its pins.
def expand(scope, module, modules, duration, counts):
    """Add a scope for each cell of the module, with the activity of its nets."""
    constant = {
        "0": f"(T0 {duration}) (T1 0) (TX 0) (TC 0)",
        "1": f"(T0 0) (T1 {duration}) (TX 0) (TC 0)",
    }
    for name, (cell, pins) in modules[module].items():
        if name in scope.children:
            if cell in modules:
                expand(scope.children[name], cell, modules, duration, counts)
            else:
                counts["macro_scopes"] += 1
            continue
        if cell in modules:
            counts["missing_blocks"] += 1
            continue
        child = Scope(name)
        for pin, net in pins:
            if net is None:
                counts["pins_open"] += 1
            elif net in constant:
                child.nets[pin] = constant[net]
                counts["pins_constant"] += 1
            elif net in scope.nets:
                child.nets[pin] = scope.nets[net]
                counts["pins_annotated"] += 1
            else:
                counts["pins_missing"] += 1
                if len(counts["missing_examples"]) < 10:
                    counts["missing_examples"].append(f"{name}/{pin} ({net})")
        scope.children[name] = child
        counts["cells"] += 1


def find_scope(root, path):
    scope = root
    for name in path.split("/"):
        if name not in scope.children:
            sys.exit(f"saif_pins: no scope {name} in the SAIF (path {path})")
        scope = scope.children[name]
    return scope


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", action="append", required=True, help="structural Verilog, repeatable")
    parser.add_argument("--top", required=True, help="module of the scope")
    parser.add_argument("--scope", required=True, help="instance path of the top in the SAIF, e.g. tb/dut")
    parser.add_argument("saif_in")
    parser.add_argument("saif_out")
    arguments = parser.parse_args()

    header, duration, root = read_saif(arguments.saif_in)
    modules = read_netlists(arguments.netlist)
    if arguments.top not in modules:
        sys.exit(f"saif_pins: no module {arguments.top} in the netlists")

    counts = {"cells": 0, "pins_annotated": 0, "pins_constant": 0, "pins_missing": 0, "pins_open": 0,
              "macro_scopes": 0, "missing_blocks": 0, "missing_examples": []}
    expand(find_scope(root, arguments.scope), arguments.top, modules, duration, counts)

    with open(arguments.saif_out, "w") as out:
        out.write("(SAIFILE\n")
        for line in header:
            out.write(line + "\n")
        for child in root.children.values():
            write_scope(out, child, 0)
        out.write(")\n")

    pins = counts["pins_annotated"] + counts["pins_constant"] + counts["pins_missing"]
    print(f"saif_pins: {counts['cells']} cells, {counts['macro_scopes']} macro scopes, "
          f"{pins} connected pins: {counts['pins_annotated']} from nets, "
          f"{counts['pins_constant']} constant, {counts['pins_missing']} without activity, "
          f"{counts['pins_open']} open or bus")
    for example in counts["missing_examples"]:
        print(f"saif_pins: no activity for {example}")
    if counts["missing_blocks"]:
        sys.exit(f"saif_pins: {counts['missing_blocks']} block instances have no scope in the SAIF")


if __name__ == "__main__":
    main()
