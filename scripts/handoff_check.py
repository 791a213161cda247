#!/usr/bin/env python3
# ==========================================================================
# handoff_check.py  Read-back of the hand-off views against the DEF
# ==========================================================================

import argparse
import re
import sys

from pin_table import DefError, pin_edge, read_def_pins, signal_rows

SUPPLY_LAYER = "M7"
OBSTRUCTION_LAYERS = ["M%d" % number for number in range(1, 8)]
CHIP_LAYERS = ["M8", "M9", "Pad"]
ESTIMATE_NOTE = re.compile(r"typical timing view only.*estimate", re.S)
DERATE_NOTE = "derates applied by scripts/liberty_derates.py"

# Ports timed by the fabric clock. Every other port but the clocks is timed
# by the core clock.
FABRIC_PORTS = re.compile(r"^(ahb_\w+|irq|fabric_rst_n|scan_in\[13\]|scan_out\[13\])(\[\d+\])?$")
CLOCKS = {"core_clk", "fabric_clk"}

# Ports whose arcs differ from a setup and hold arc to their clock (inputs)
# or a clock-to-output arc (outputs), with the arcs that they have instead,
# in each mode
EXCEPTIONS = {"func": {
    "core_rst_n": ({"setup"}, "asynchronous reset, bounded to one core period into its synchronizer; "
                              "hold is false-pathed"),
    "scan_en": (set(), "held at 0 in the functional mode; the shift mode SDC times it"),
    "scan_mode": (set(), "held at 0 in the functional mode; the shift mode SDC times it"),
    "plot_tlast": (set(), "tied high, because every plot is one beat"),
    "ahb_htrans[0]": (set(), "not read, because SEQ and NONSEQ transfers are taken alike"),
}}
for chain in range(8, 14):
    EXCEPTIONS["func"]["scan_out[%d]" % chain] = (set(), "gated by scan_mode, so constant 0 in the functional mode")

# In shift mode every chain output is clocked and scan_en is timed. Both
# resets are held inactive while shifting, so neither has an arc.
EXCEPTIONS["shift"] = {
    "core_rst_n": (set(), "held inactive at 1 while shifting"),
    "fabric_rst_n": (set(), "held inactive at 1 while shifting"),
    "scan_en": ({"setup", "hold"}, "timed on the core clock into the core scan flops and clock gates, "
                                   "and against the fabric clock into the fabric ones"),
    "scan_mode": (set(), "held at 1 in the shift mode"),
    "plot_tlast": EXCEPTIONS["func"]["plot_tlast"],
    "ahb_htrans[0]": EXCEPTIONS["func"]["ahb_htrans[0]"],
}

# Clocks of a port's arcs where it has more than its own. The SDC bounds
# scan_en into the fabric domain by one shift period with -to, which the
# model leaves out, so its arcs to fabric_clk are timed at the shift period.
EXTRA_CLOCKS = {"func": {}, "shift": {"scan_en": {"fabric_clk"}}}

# Outputs with combinational arcs, and the inputs that they come from. In
# shift mode the resets are held, so no output has one.
COMBINATIONAL = {"func": {"ahb_hreadyout": {"fabric_rst_n"}, "ahb_hresp": {"fabric_rst_n"}}, "shift": {}}

MODE_NAMES = {"func": "functional", "shift": "shift"}
LIBRARY_SUFFIXES = {"func": "", "shift": "_shift"}

ARC_KINDS = {
    "setup_rising": "setup", "setup_falling": "setup",
    "hold_rising": "hold", "hold_falling": "hold",
    "rising_edge": "clock_to_output", "falling_edge": "clock_to_output",
    "combinational": "combinational",
}


class Failures:
    def __init__(self):
        self.lines = []
        self.counts = {}

    def add(self, view, text):
        self.counts[view] = self.counts.get(view, 0) + 1
        self.lines.append((view, "FAIL handoff_check: %s: %s" % (view, text)))

    def report(self, shown=20):
        """The first failures of each view, and how many more there are"""
        printed = {}
        for view, line in self.lines:
            printed[view] = printed.get(view, 0) + 1
            if printed[view] <= shown:
                print(line)
            elif printed[view] == shown + 1:
                print("FAIL handoff_check: %s: %d failures in all" % (view, self.counts[view]))


def nanometres(value):
    """A LEF value in um as whole nanometres."""
    return int(round(float(value) * 1000))


# --------------------------------------------------------------------------
# LEF
# --------------------------------------------------------------------------

def read_lef(path):
    """Macro name, size and pins, with obstruction layers, in nm."""
    macro = None
    size = None
    pins = {}
    obstructions = {}
    pin = None
    layer = None
    in_obstructions = False
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.replace(";", " ; ").split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if keyword == "MACRO":
                macro = words[1]
            elif keyword == "SIZE" and pin is None:
                size = (nanometres(words[1]), nanometres(words[3]))
            elif keyword == "PIN":
                pin = {"name": words[1], "direction": "", "use": "SIGNAL", "shapes": []}
                pins[words[1]] = pin
            elif keyword == "OBS":
                in_obstructions = True
            elif keyword == "END" and len(words) > 1 and pin is not None and words[1] == pin["name"]:
                pin = None
                layer = None
            elif keyword == "END" and len(words) == 1 and in_obstructions:
                in_obstructions = False
                layer = None
            elif keyword == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif keyword == "USE" and pin is not None:
                pin["use"] = words[1]
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                if layer is None:
                    raise ValueError("%s:%d: RECT without a layer" % (path, number))
                box = tuple(nanometres(value) for value in words[1:5])
                if pin is not None:
                    pin["shapes"].append((layer, box))
                elif in_obstructions:
                    obstructions.setdefault(layer, []).append(box)
                else:
                    raise ValueError("%s:%d: RECT outside a pin or OBS" % (path, number))
    if macro is None or size is None:
        raise ValueError("%s: no MACRO with a SIZE" % path)
    return macro, size, pins, obstructions


def check_lef(path, design, die, def_pins, failures):
    macro, size, lef_pins, obstructions = read_lef(path)
    view = "LEF"
    if macro != design:
        failures.add(view, "macro %s, the DEF's design is %s" % (macro, design))
    if size != (die[2] - die[0], die[3] - die[1]):
        failures.add(view, "size %s nm against the die %s" % (size, die))

    signals = 0
    for pin in def_pins:
        lef_pin = lef_pins.get(pin["name"])
        if lef_pin is None:
            failures.add(view, "%s is missing from the LEF" % pin["name"])
            continue
        if pin["use"] in ("POWER", "GROUND"):
            continue
        signals += 1
        if lef_pin["direction"] != pin["direction"]:
            failures.add(view, "%s is %s in the LEF and %s in the DEF" % (
                pin["name"], lef_pin["direction"], pin["direction"]))
        if sorted(lef_pin["shapes"]) != sorted(pin["shapes"]):
            failures.add(view, "%s has %s in the LEF and %s in the DEF" % (
                pin["name"], lef_pin["shapes"], pin["shapes"]))
    for name in sorted(set(lef_pins) - {pin["name"] for pin in def_pins}):
        failures.add(view, "%s is in the LEF but not in the DEF" % name)

    # Supply pins: every shape on the supply layer and equal to the DEF's
    supplies = [pin for pin in def_pins if pin["use"] in ("POWER", "GROUND")]
    if not supplies:
        failures.add(view, "the DEF has no supply pins")
    notes = []
    for pin in supplies:
        lef_pin = lef_pins.get(pin["name"])
        if lef_pin is None:
            continue
        if lef_pin["use"] != pin["use"]:
            failures.add(view, "%s is USE %s in the LEF and %s in the DEF" % (pin["name"], lef_pin["use"], pin["use"]))
        layers = sorted({layer for layer, _ in lef_pin["shapes"]})
        if layers != [SUPPLY_LAYER]:
            failures.add(view, "%s has shapes on %s, not on %s alone" % (pin["name"], ",".join(layers), SUPPLY_LAYER))
        if sorted(lef_pin["shapes"]) != sorted(pin["shapes"]):
            failures.add(view, "%s has %d shapes in the LEF and %d in the DEF, or they differ" % (
                pin["name"], len(lef_pin["shapes"]), len(pin["shapes"])))
        outside = [box for _, box in lef_pin["shapes"]
                   if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]]
        notes.append("%s %d straps on %s%s" % (pin["name"], len(lef_pin["shapes"]), ",".join(layers),
                                              ", %d reaching past the die edge" % len(outside) if outside else ""))

    # Obstructions over the block's own routing layers and none above
    for layer in OBSTRUCTION_LAYERS:
        if layer not in obstructions:
            failures.add(view, "no obstruction on %s" % layer)
    for layer in CHIP_LAYERS:
        if layer in obstructions:
            failures.add(view, "obstruction on %s, which belongs to the chip" % layer)
    return "%d signal pins, %s, obstructions on %s" % (
        signals, "; ".join(notes), ",".join(layer for layer in OBSTRUCTION_LAYERS if layer in obstructions))


# --------------------------------------------------------------------------
# Liberty
# --------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def liberty_tokens(text):
    for match in LIBERTY_TOKEN.finditer(text):
        token = match.group(0)
        if token[0].isspace() or token.startswith("/*") or token.startswith("//") or token == "\\\n":
            continue
        yield token


def parse_liberty(text):
    """Groups of a Liberty file as (kind, arguments, attributes, children)."""
    tokens = list(liberty_tokens(text))
    position = 0

    def unquote(token):
        return token[1:-1] if token.startswith('"') else token

    def statement():
        nonlocal position
        name = tokens[position]
        position += 1
        if tokens[position] == ":":
            value = []
            position += 1
            while tokens[position] != ";":
                value.append(unquote(tokens[position]))
                position += 1
            position += 1
            return ("attribute", name, " ".join(value))
        if tokens[position] != "(":
            raise ValueError("unparsed Liberty near %r %r" % (name, tokens[position]))
        position += 1
        arguments = []
        while tokens[position] != ")":
            if tokens[position] != ",":
                arguments.append(unquote(tokens[position]))
            position += 1
        position += 1
        if position < len(tokens) and tokens[position] == "{":
            position += 1
            attributes = {}
            children = []
            while tokens[position] != "}":
                item = statement()
                if item[0] == "attribute":
                    attributes[item[1]] = item[2]
                elif item[0] == "group":
                    children.append(item[1])
                else:
                    attributes[item[1]] = item[2]
            position += 1
            return ("group", (name, arguments, attributes, children))
        if position < len(tokens) and tokens[position] == ";":
            position += 1
        return ("complex", name, arguments)

    item = statement()
    if item[0] != "group" or item[1][0] != "library":
        raise ValueError("the file holds no library group")
    if position != len(tokens):
        raise ValueError("text after the library group")
    return item[1]


def liberty_pins(cell):
    """Pins of a cell, bus members included, as name to group."""
    pins = {}
    for kind, arguments, attributes, children in cell[3]:
        if kind == "pin":
            pins[arguments[0]] = (kind, arguments, attributes, children)
        elif kind == "bus":
            direction = attributes.get("direction")
            for member in children:
                if member[0] == "pin":
                    if "direction" not in member[2] and direction:
                        member[2]["direction"] = direction
                    pins[member[1][0]] = member
    return pins


def port_clock(name):
    return "fabric_clk" if FABRIC_PORTS.match(name) else "core_clk"


def late_clock_to_output(timing):
    """Late rising delay of a clock-to-output arc at the smallest slew and load, in the model's unit"""
    if "sdf_cond" in timing[2]:
        return None
    for table in timing[3]:
        if table[0] == "cell_rise" and "values" in table[2]:
            return float(table[2]["values"][0].split(",")[0])
    return None


def liberty_view(mode, corner):
    return "Liberty %s" % corner if mode == "func" else "Liberty %s %s" % (mode, corner)


def check_liberty(path, mode, corner, design, def_pins, failures, delays):
    view = liberty_view(mode, corner)
    exceptions = EXCEPTIONS[mode]
    combinational = COMBINATIONAL[mode]
    with open(path) as source:
        text = source.read()
    if not ESTIMATE_NOTE.search(text[:2000]):
        failures.add(view, "no note that the register file's typical view makes the figures estimates")
    if DERATE_NOTE not in text[:2000]:
        failures.add(view, "no note that the SDC's derates were applied to the delay arcs")
    library = parse_liberty(text)
    expected_library = "%s%s_%s" % (design, LIBRARY_SUFFIXES[mode], corner)
    if library[1][0] != expected_library:
        failures.add(view, "library %s, expected %s" % (library[1][0], expected_library))
    cells = [group for group in library[3] if group[0] == "cell"]
    if len(cells) != 1 or cells[0][1][0] != design:
        failures.add(view, "cells %s, expected %s alone" % ([cell[1][0] for cell in cells], design))
        return "no cell"
    pins = liberty_pins(cells[0])

    counts = {"setup": 0, "hold": 0, "clock_to_output": 0, "combinational": 0, "excepted": 0}
    for pin in def_pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        name = pin["name"]
        group = pins.get(name)
        if group is None:
            failures.add(view, "%s is missing from the model" % name)
            continue
        direction = group[2].get("direction", "")
        if direction != pin["direction"].lower():
            failures.add(view, "%s is %s in the model and %s in the DEF" % (name, direction, pin["direction"]))
            continue
        if name in CLOCKS:
            if group[2].get("clock") != "true":
                failures.add(view, "%s is not a clock in the model" % name)
            continue

        clocks = [port_clock(name)] + sorted(EXTRA_CLOCKS[mode].get(name, ()))
        arcs = set()
        sources = set()
        for timing in group[3]:
            if timing[0] != "timing":
                continue
            kind = ARC_KINDS.get(timing[2].get("timing_type", "combinational"))
            related = timing[2].get("related_pin")
            if kind is None:
                failures.add(view, "%s has an arc of type %s, which the check does not know" % (
                    name, timing[2].get("timing_type")))
                continue
            if kind in ("setup", "hold", "clock_to_output"):
                if related not in clocks:
                    failures.add(view, "%s has a %s arc to %s, its clock is %s" % (
                        name, kind, related, " or ".join(clocks)))
                    continue
                arcs.add((kind, related))
            elif kind == "combinational":
                sources.add(related)
            if kind == "clock_to_output":
                delay = late_clock_to_output(timing)
                if delay is not None:
                    delays[name] = max(delay, delays.get(name, delay))

        expected_sources = combinational.get(name, set())
        for source_pin in sorted(sources - expected_sources):
            failures.add(view, "%s has a combinational arc from %s, which the %s mode does not expect" % (
                name, source_pin, MODE_NAMES[mode]))
        for source_pin in sorted(expected_sources - sources):
            failures.add(view, "%s lacks its combinational arc from %s" % (name, source_pin))
        counts["combinational"] += len(sources & expected_sources)

        if name in exceptions:
            expected = {(kind, clock) for kind in exceptions[name][0] for clock in clocks}
            if arcs != expected:
                failures.add(view, "%s has arcs %s, its written reason expects %s" % (
                    name, arc_list(arcs), arc_list(expected)))
            counts["excepted"] += 1
            continue
        expected = {"setup", "hold"} if direction == "input" else {"clock_to_output"}
        kinds = {kind for kind, _ in arcs}
        for kind in sorted(expected - kinds):
            failures.add(view, "%s lacks a %s arc to %s" % (name, kind, clocks[0]))
        for kind in expected & kinds:
            counts[kind] += 1

    extra = sorted(set(pins) - {pin["name"] for pin in def_pins})
    for name in extra:
        failures.add(view, "%s is in the model but not in the DEF" % name)
    return ("%d setup, %d hold, %d clock-to-output and %d combinational arcs, "
            "%d ports with a written reason" % (counts["setup"], counts["hold"], counts["clock_to_output"],
                                                counts["combinational"], counts["excepted"]))


def arc_list(arcs):
    return " and ".join("%s to %s" % arc for arc in sorted(arcs)) or "none"


def check_corner_order(mode, slow, fast, failures):
    """Every clock-to-output arc faster at FF than at SS. A model written with
    both corners loaded would carry the slow corner's delays in both."""
    view = "%s against FF" % liberty_view(mode, "SS")
    common = sorted(set(slow) & set(fast))
    if not common:
        failures.add(view, "no clock-to-output arc in both models")
    for name in common:
        if fast[name] >= slow[name]:
            failures.add(view, "%s has %.1f at FF, not below %.1f at SS" % (name, fast[name], slow[name]))
    ratios = [fast[name] / slow[name] for name in common if slow[name] > 0]
    return "%d clock-to-output arcs, FF at %.2f to %.2f of SS" % (
        len(common), min(ratios, default=0), max(ratios, default=0))


# --------------------------------------------------------------------------
# Arcs against the timer
# --------------------------------------------------------------------------

# Largest difference allowed between a model arc, read at the port's slews,
# and the timer's figure for the same port, in ps (Integration Notes,
# section 2)
ARC_TOLERANCE = 3.0

# Arcs of a model that the hand-off SDC does not time as a check, with the
# reason. The model leaves out exceptions with -to, so these arcs stand in it.
MODEL_ONLY = {"func": {}, "shift": {
    ("scan_en", "setup", "fabric_clk"): "bounded by one shift period with set_max_delay -to fabric_clk",
    ("scan_en", "hold", "fabric_clk"): "false-pathed for hold from core_clk to fabric_clk",
}}
MODEL_ONLY["func"][("core_rst_n", "setup", "core_clk")] = "bounded with set_max_delay -from core_rst_n"

CHECK_KINDS = {"setup_rising": "setup", "setup_falling": "setup", "hold_rising": "hold", "hold_falling": "hold"}


def table_axes(table, templates):
    """Variables and indices of a table, its own indices first."""
    template = templates.get(table[1][0] if table[1] else "", {})
    axes = []
    for number in ("1", "2"):
        variable = template.get("variable_" + number)
        index = table[2].get("index_" + number, template.get("index_" + number))
        if variable is None:
            break
        if index is None:
            raise ValueError("table %s has no index_%s" % (table[0], number))
        axes.append((variable, [float(value) for value in ",".join(index).split(",")]))
    return axes


def interpolate(points, values, x):
    """Linear interpolation, extrapolated from the end segments"""
    if len(points) == 1:
        return values[0]
    for position in range(len(points) - 1):
        if x <= points[position + 1] or position == len(points) - 2:
            low, high = points[position], points[position + 1]
            weight = (x - low) / (high - low)
            return values[position] + weight * (values[position + 1] - values[position])


def table_value(table, templates, variables):
    """A table of a model read at the given value of each of its variables."""
    axes = table_axes(table, templates)
    rows = [[float(value) for value in row.split(",")] for row in table[2]["values"]]
    if len(axes) == 1:
        return interpolate(axes[0][1], rows[0], variables[axes[0][0]])
    if len(axes) != 2:
        raise ValueError("table %s with %d axes" % (table[0], len(axes)))
    (first, first_index), (second, second_index) = axes
    column = [interpolate(second_index, row, variables[second]) for row in rows]
    return interpolate(first_index, column, variables[first])


def liberty_templates(library):
    templates = {}
    for kind, arguments, attributes, _ in library[3]:
        if kind == "lu_table_template":
            templates[arguments[0]] = attributes
    return templates


def read_timer_figures(path):
    """Figures of the read-back timer session, worst of the two transitions"""
    figures = {"check": {}, "output": {}, "combinational": {}, "bounded": set(), "helper": None}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            try:
                if kind == "helper" and len(fields) == 2:
                    figures["helper"] = fields[1]
                elif kind == "bounded" and len(fields) == 4:
                    figures["bounded"].add((fields[1], fields[2]))
                elif kind == "check" and len(fields) == 8:
                    port, check, clock, transition = fields[1:5]
                    arc, data_slew, clock_slew = (float(value) for value in fields[5:8])
                    figures["check"].setdefault((port, check, clock), []).append(
                        (arc, transition, {"constrained_pin_transition": data_slew,
                                           "related_pin_transition": clock_slew}))
                elif kind == "output" and len(fields) == 7:
                    port, side, clock, transition = fields[1:5]
                    figures["output"].setdefault((port, side, clock), []).append(
                        (float(fields[5]), transition, {"input_net_transition": float(fields[6])}))
                elif kind == "combinational" and len(fields) == 7:
                    source_port, port, side, transition = fields[1:5]
                    figures["combinational"].setdefault((port, side, source_port), []).append(
                        (float(fields[5]), transition, {"input_net_transition": float(fields[6])}))
                else:
                    raise ValueError
            except ValueError:
                raise ValueError("%s:%d: unparsed line %r" % (path, number, line.rstrip()))
    return figures


def model_arcs(library):
    """Timing groups of the model as {(port, kind, related): [(side, group)]}."""
    cells = [group for group in library[3] if group[0] == "cell"]
    arcs = {}
    for name, group in liberty_pins(cells[0]).items():
        for timing in group[3]:
            if timing[0] != "timing":
                continue
            timing_type = timing[2].get("timing_type", "combinational")
            related = timing[2].get("related_pin")
            early = "sdf_cond" in timing[2]
            if timing_type in CHECK_KINDS:
                arcs.setdefault((name, CHECK_KINDS[timing_type], related), []).append(("check", timing))
            elif timing_type in ("rising_edge", "falling_edge"):
                arcs.setdefault((name, "early" if early else "late", related), []).append(("output", timing))
            elif timing_type == "combinational":
                arcs.setdefault((name, "early" if early else "late", related), []).append(("combinational", timing))
    return arcs


def pin_capacitances(library):
    """Capacitance of each pin of the model, which an output's load axis includes."""
    cells = [group for group in library[3] if group[0] == "cell"]
    return {name: float(group[2].get("capacitance", 0.0)) for name, group in liberty_pins(cells[0]).items()}


def model_figure(timings, templates, transition, variables, loads, port):
    """The model's arc for one data transition, read at the timer's slews and load. The
    load axis is the output's whole net, its own pin capacitance included."""
    found = []
    for kind, timing in timings:
        if kind == "check":
            names = ["%s_constraint" % transition]
        else:
            names = ["cell_%s" % transition]
        for table in timing[3]:
            if table[0] in names:
                if kind != "check" and port not in loads:
                    raise ValueError("the SDC sets no load on %s" % port)
                values = dict(variables, total_output_net_capacitance=loads.get(port, 0.0))
                found.append(table_value(table, templates, values))
    return found


def check_against_timer(path, timing_path, mode, corner, loads, failures, differences):
    view = "%s against the timer" % liberty_view(mode, corner)
    with open(path) as source:
        library = parse_liberty(source.read())
    templates = liberty_templates(library)
    arcs = model_arcs(library)
    capacitances = pin_capacitances(library)
    loads = {port: load + capacitances.get(port, 0.0) for port, load in loads.items()}
    figures = read_timer_figures(timing_path)
    if figures["helper"] != "absent":
        failures.add(view, "the timer session had the sign-off helper (%s)" % figures["helper"])

    compared = {"check": 0, "output": 0, "combinational": 0}
    worst = (0.0, "")
    timer_keys = set()
    for group in ("check", "output", "combinational"):
        for key, entries in sorted(figures[group].items()):
            port, kind, related = key
            timer_keys.add(key)
            timings = arcs.get(key)
            if not timings:
                failures.add(view, "%s has a %s %s figure from %s in the timer and no such arc in the model" % (
                    port, kind, group, related))
                continue
            late = kind in ("setup", "hold", "late")
            pick = max if late else min
            timer_worst = None
            model_worst = None
            for arc, transition, variables in entries:
                values = model_figure(timings, templates, transition, variables, loads, port)
                if not values:
                    failures.add(view, "%s %s to %s has no %s table in the model" % (port, kind, related, transition))
                    continue
                timer_worst = arc if timer_worst is None else pick(timer_worst, arc)
                model_worst = pick(values) if model_worst is None else pick(model_worst, pick(values))
            if timer_worst is None:
                continue
            compared[group] += 1
            difference = model_worst - timer_worst
            differences.append((mode, corner, group, kind, port, related, model_worst, timer_worst))
            if abs(difference) > abs(worst[0]):
                worst = (difference, "%s %s from %s" % (port, kind, related))
            if abs(difference) > ARC_TOLERANCE:
                failures.add(view, "%s %s arc %s %s is %.2f in the model and %.2f in the timer, %+.2f ps "
                             "beyond the tolerance of %.1f" % (
                                 port, kind, "from" if group == "combinational" else "to", related,
                                 model_worst, timer_worst, difference, ARC_TOLERANCE))

    model_only = 0
    for key in sorted(set(arcs) - timer_keys):
        port, kind, related = key
        reason = MODEL_ONLY[mode].get(key)
        if reason is None and (port, kind) in figures["bounded"]:
            reason = "bounded by set_max_delay in the SDC"
        if reason is None:
            failures.add(view, "%s has a %s arc with %s in the model that the timer does not time" % (
                port, kind, related))
        model_only += 1
    return ("%d setup and hold, %d clock-to-output and %d combinational arcs within %.1f ps, "
            "largest difference %+.2f ps (%s), %d model arcs with a written reason" % (
                compared["check"], compared["output"], compared["combinational"], ARC_TOLERANCE,
                worst[0], worst[1] or "none", model_only))


# --------------------------------------------------------------------------
# SDC
# --------------------------------------------------------------------------

# Commands that a plain hand-off SDC may hold
SDC_COMMANDS = {
    "current_design", "set_units", "create_clock", "create_generated_clock", "set_clock_uncertainty",
    "set_clock_latency", "set_clock_transition", "set_propagated_clock", "set_clock_groups",
    "set_input_delay", "set_output_delay", "set_max_delay", "set_min_delay", "set_false_path",
    "set_multicycle_path", "set_case_analysis", "set_timing_derate", "set_driving_cell",
    "set_input_transition", "set_load", "set_max_transition", "set_max_capacitance", "set_max_fanout",
    "set_disable_timing", "set_clock_sense", "set_sense", "set_logic_zero", "set_logic_one",
    "group_path", "set_ideal_network",
}


def sdc_commands(path):
    """Commands of an SDC file as (line number, words), continuation lines joined."""
    commands = []
    pending = ""
    first = 0
    with open(path) as source:
        for number, line in enumerate(source, 1):
            text = line.rstrip("\n")
            if not pending and (not text.strip() or text.lstrip().startswith("#")):
                continue
            if not pending:
                first = number
            if text.endswith("\\"):
                pending += text[:-1] + " "
                continue
            pending += text
            # A braced or bracketed list may run over several lines
            if pending.count("{") > pending.count("}") or pending.count("[") > pending.count("]"):
                pending += " "
                continue
            for command in pending.split(";"):
                if command.strip():
                    commands.append((first, command.split()))
            pending = ""
    if pending:
        raise ValueError("%s ends inside a continued line" % path)
    return commands


def check_sdc(path, mode, corner, failures):
    view = "SDC %s %s" % (mode, corner)
    counts = {}
    for number, words in sdc_commands(path):
        command = words[0]
        if command == "source":
            failures.add(view, "line %d sources %s, which the hand-off does not hold" % (
                number, words[-1] if len(words) > 1 else "a file"))
        elif command not in SDC_COMMANDS:
            failures.add(view, "line %d uses %s, which is not an SDC command" % (number, command))
        elif "-reference_pin" in words:
            failures.add(view, "line %d counts from a reference pin inside the block" % number)
        counts[command] = counts.get(command, 0) + 1
    for needed in ("create_clock", "set_input_delay", "set_output_delay"):
        if needed not in counts:
            failures.add(view, "no %s" % needed)
    loads = {}
    for number, words in sdc_commands(path):
        if words[0] == "set_load":
            match = re.search(r"set_load(?: -pin_load)? (\S+) \[get_ports (?:\{([^}]+)\}|([^\s{}]+))\]$", " ".join(words))
            if not match:
                failures.add(view, "line %d: unparsed set_load" % number)
                continue
            for port in (match.group(2) or match.group(3)).split():
                loads[port] = float(match.group(1))
    summary = "%d commands, %d input and %d output delays, no source or reference pin" % (
        sum(counts.values()), counts.get("set_input_delay", 0), counts.get("set_output_delay", 0))
    return summary, loads


# --------------------------------------------------------------------------
# Pin table
# --------------------------------------------------------------------------

def check_pin_table(path, def_file, failures):
    view = "pin table"
    die, expected = signal_rows(def_file)
    rows = {}
    with open(path) as table:
        lines = [line.rstrip("\n") for line in table if not line.startswith("#")]
    if not lines or lines[0] != "name,edge,layer,x,y,width,height":
        failures.add(view, "no header line")
        return "unread"
    for line in lines[1:]:
        fields = line.split(",")
        if len(fields) != 7:
            failures.add(view, "unparsed line %r" % line)
            continue
        rows[fields[0]] = fields
    for row in expected:
        fields = rows.pop(row["name"], None)
        if fields is None:
            failures.add(view, "%s is missing from the table" % row["name"])
            continue
        wanted = [row["name"], row["edge"], row["layer"]] + ["%.3f" % row[column]
                                                            for column in ("x", "y", "width", "height")]
        if fields != wanted:
            failures.add(view, "%s reads %s, the DEF gives %s" % (row["name"], ",".join(fields[1:]),
                                                                  ",".join(wanted[1:])))
    for name in sorted(rows):
        failures.add(view, "%s is in the table but not in the DEF" % name)
    return "%d pins" % len(expected)


# --------------------------------------------------------------------------
# GDS
# --------------------------------------------------------------------------

def def_components(path, master):
    count = 0
    inside = False
    with open(path) as source:
        for line in source:
            if not inside:
                inside = line.startswith("COMPONENTS ")
                continue
            if line.startswith("END COMPONENTS"):
                return count
            words = line.split()
            if len(words) >= 3 and words[0] == "-" and words[2] == master:
                count += 1
    raise ValueError("%s: no complete COMPONENTS section" % path)


def check_gds(path, design, slice_cell, def_file, failures):
    import klayout.db as db

    view = "GDS"
    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [design]:
        failures.add(view, "top cells %s, expected %s alone" % (tops, design))
        return "unread"
    top = layout.cell(design)
    expected = def_components(def_file, slice_cell)
    placed = sum(1 for instance in top.each_inst() if instance.cell.name == slice_cell)
    if placed != expected or expected == 0:
        failures.add(view, "%d instances of %s in the GDS, %d in the DEF" % (placed, slice_cell, expected))
    block = layout.cell(slice_cell)
    if block is None or block.is_empty() or block.child_instances() == 0:
        failures.add(view, "slice cell %s is empty, so the slice layout was not merged" % slice_cell)
        return "no slice layout"
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    box = top.dbbox()
    return "%d instances of %s, which holds %d cell instances; empty cells %s; extent %.3f to %.3f by %.3f to %.3f um" % (
        placed, slice_cell, block.child_instances(), ",".join(empty) or "none",
        box.left, box.right, box.bottom, box.top)


# --------------------------------------------------------------------------
# SPEF
# --------------------------------------------------------------------------

def check_spef(path, design, failures):
    view = "SPEF %s" % design
    found = None
    nets = 0
    with open(path) as source:
        for line in source:
            if found is None:
                match = re.match(r'^\*DESIGN\s+"([^"]*)"', line)
                if match:
                    found = match.group(1)
            elif line.startswith("*D_NET "):
                nets += 1
    if found != design:
        failures.add(view, "%s holds the SPEF of %s instead of %s" % (path, found, design))
    if nets == 0:
        failures.add(view, "%s holds no nets" % path)
    return "%d nets" % nets


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef")
    parser.add_argument("--liberty", action="append", default=[], metavar="CORNER=FILE",
                        help="functional model")
    parser.add_argument("--liberty-shift", action="append", default=[], metavar="CORNER=FILE",
                        help="shift mode model")
    parser.add_argument("--pins")
    parser.add_argument("--gds")
    parser.add_argument("--spef", action="append", default=[], metavar="DESIGN=FILE")
    parser.add_argument("--slice-cell", default="pmap_slice")
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE:CORNER=FILE",
                        help="hand-off SDC")
    parser.add_argument("--timing", action="append", default=[], metavar="MODE:CORNER=FILE",
                        help="port timing of the hand-off SDC, against the model of that mode and corner")
    parser.add_argument("--differences", help="table of every arc compared with the timer")
    arguments = parser.parse_args()

    failures = Failures()
    results = []
    models = {"func": arguments.liberty, "shift": arguments.liberty_shift}
    try:
        die, units, def_pins = read_def_pins(arguments.def_file)
        with open(arguments.def_file) as source:
            design = next(line.split()[1] for line in source if line.startswith("DESIGN "))
        # Everything in nm from here on
        die = tuple(int(value * 1000 / units) for value in die)
        for pin in def_pins:
            pin["shapes"] = [(layer, tuple(int(value * 1000 / units) for value in box)) for layer, box in pin["shapes"]]
            if pin["use"] not in ("POWER", "GROUND") and pin_edge(pin["shapes"][0][1], die) is None:
                failures.add("DEF", "%s touches no single die edge" % pin["name"])

        if arguments.lef:
            results.append(("LEF", check_lef(arguments.lef, design, die, def_pins, failures)))
        for mode, items in models.items():
            delays = {}
            for item in items:
                corner, _, path = item.partition("=")
                delays[corner] = {}
                results.append((liberty_view(mode, corner),
                                check_liberty(path, mode, corner, design, def_pins, failures, delays[corner])))
            if "SS" in delays and "FF" in delays:
                results.append(("%s against FF" % liberty_view(mode, "SS"),
                                check_corner_order(mode, delays["SS"], delays["FF"], failures)))
        if arguments.pins:
            results.append(("pin table", check_pin_table(arguments.pins, arguments.def_file, failures)))
        if arguments.gds:
            results.append(("GDS", check_gds(arguments.gds, design, arguments.slice_cell, arguments.def_file,
                                             failures)))
        for item in arguments.spef:
            level, _, path = item.partition("=")
            results.append(("SPEF %s" % level, check_spef(path, level, failures)))
        loads = {}
        for item in arguments.sdc:
            case, _, path = item.partition("=")
            mode, _, corner = case.partition(":")
            summary, loads[case] = check_sdc(path, mode, corner, failures)
            results.append(("SDC %s %s" % (mode, corner), summary))
        differences = []
        for item in arguments.timing:
            case, _, path = item.partition("=")
            mode, _, corner = case.partition(":")
            model = dict(entry.partition("=")[::2] for entry in models[mode]).get(corner)
            if model is None:
                failures.add("read", "timing of %s %s given without its model" % (mode, corner))
                continue
            if case not in loads:
                failures.add("read", "timing of %s %s given without its SDC" % (mode, corner))
                continue
            results.append(("%s against the timer" % liberty_view(mode, corner),
                            check_against_timer(model, path, mode, corner, loads[case], failures, differences)))
        if arguments.differences:
            with open(arguments.differences, "w") as table:
                table.write("mode\tcorner\tgroup\tkind\tport\trelated\tmodel\ttimer\tdifference\n")
                for mode, corner, group, kind, port, related, model_value, timer_value in differences:
                    table.write("%s\t%s\t%s\t%s\t%s\t%s\t%.3f\t%.3f\t%+.3f\n" % (
                        mode, corner, group, kind, port, related, model_value, timer_value,
                        model_value - timer_value))
    except (DefError, ValueError, OSError, IndexError, StopIteration, KeyError) as error:
        failures.add("read", "%s: %s" % (type(error).__name__, error))

    if not results and not failures.lines:
        failures.add("read", "no view given")
    for view, summary in results:
        print("handoff_check: %s: %s" % (view, summary))
    for mode, items in models.items():
        if not items:
            continue
        for name, (kinds, reason) in EXCEPTIONS[mode].items():
            print("handoff_check: reason, %s mode: %s has %s: %s" % (
                MODE_NAMES[mode], name, " and ".join(sorted(kinds)) or "no arcs", reason))
    for mode in sorted({item.partition(":")[0] for item in arguments.timing}):
        for (port, kind, related), reason in sorted(MODEL_ONLY[mode].items()):
            print("handoff_check: reason, %s mode: %s %s arc with %s is not compared: %s" % (
                MODE_NAMES[mode], port, kind, related, reason))
    failures.report()
    if failures.lines:
        return 1
    print("PASS handoff_check: %s" % ", ".join(view for view, _ in results))
    return 0


if __name__ == "__main__":
    sys.exit(main())
