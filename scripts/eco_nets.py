#!/usr/bin/env python3
# ==========================================================================
# eco_nets.py  Finds the nets of a metal-only change by function
# ==========================================================================

"""Simulates a gate netlist over random register states and lists the
nets whose value equals each function that the CLEAR_DONE change needs.

Registers and macro outputs are free variables; every other net is
computed from the cells' Liberty functions. The address register takes
every one of its 4,096 values twice in the first half of the patterns, so
that no decode of another register's offset can pass for a function that
only meets it there, and the two interrupt registers' offsets in the
second half, so that their writes are exercised. The
reset and HWDATA[1] are taken only from the buffer and inverter chains of
their source nets, where a net equal on the samples is equal by
construction. A net whose value equals a function on every pattern is
listed as a candidate for it; the layout script picks among candidates by
place. A function without a candidate stops the run.

    eco_nets.py NETLIST OUT.tcl LIBERTY...
"""

import collections
import gzip
import random
import re
import sys

PATTERNS = 16384
ALL = (1 << PATTERNS) - 1

REG_STATUS = 0x008
REG_IRQ_STATUS = 0x00C
REG_IRQ_ENABLE = 0x010


# --------------------------------------------------------------------------
# Liberty functions
# --------------------------------------------------------------------------

def read_functions(paths):
    functions = {}
    cell_re = re.compile(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{')
    pin_re = re.compile(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{')
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            text = handle.read()
        starts = [(match.start(), match.group(1)) for match in cell_re.finditer(text)]
        for index, (start, cell) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            outputs = {}
            pins = list(pin_re.finditer(body))
            for pin_index, pin in enumerate(pins):
                pin_end = pins[pin_index + 1].start() if pin_index + 1 < len(pins) else len(body)
                function = re.search(r'\bfunction\s*:\s*"([^"]+)"', body[pin.end():pin_end])
                if function:
                    outputs[pin.group(1)] = function.group(1)
            if outputs:
                functions.setdefault(cell, outputs)
    return functions


# --------------------------------------------------------------------------
# Netlist
# --------------------------------------------------------------------------

def read_netlist(path, functions):
    with open(path) as handle:
        text = handle.read()
    module = re.search(r'\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule', text, re.S)
    body = module.group(3)
    instance_re = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.S | re.M)
    connection_re = re.compile(r'\.(\w+)\(([^()]*)\)')
    instances = {}
    drivers = {}
    loads = collections.defaultdict(list)
    unknown = {}
    for match in instance_re.finditer(body):
        cell, name, connections = match.groups()
        if cell in ('input', 'output', 'inout', 'wire', 'assign'):
            continue
        pins = {pin: net.strip() for pin, net in connection_re.findall(connections)}
        instances[name] = (cell, pins)
        outputs = functions.get(cell, {})
        for pin, net in pins.items():
            if not net:
                continue
            if pin in outputs or pin.startswith('Q') or pin == 'GCLK':
                drivers[net] = (name, pin)
            elif cell not in functions:
                unknown.setdefault(net, (name, pin))
            else:
                loads[net].append((name, pin))

    # A macro's pins have no function here: a net that no cell drives is
    # taken as driven by the macro, and its value is free.
    for net, driver in unknown.items():
        drivers.setdefault(net, driver)
    for match in re.finditer(r'^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;', body, re.M):
        drivers[match.group(1)] = ('assign', match.group(2))
    return instances, drivers, loads


def register_name(instance):
    return instance.lstrip('\\').split('$')[0]


class Simulator:
    def __init__(self, instances, drivers, functions, seed=1):
        self.instances = instances
        self.drivers = drivers
        self.functions = functions
        self.random = random.Random(seed)
        self.registers = {}
        self.values = {}
        self.compiled = {}

    def free(self):
        return self.random.getrandbits(PATTERNS)

    def register(self, name):
        if name not in self.registers:
            self.registers[name] = self.free()
        return self.registers[name]

    def set_address(self, name, width, favoured):
        bits = [0] * width
        for pattern in range(PATTERNS):
            if pattern < PATTERNS // 2:
                value = pattern % (1 << width)
            else:
                value = favoured[pattern % len(favoured)]
            for bit in range(width):
                if value >> bit & 1:
                    bits[bit] |= 1 << pattern
        for bit in range(width):
            self.registers[f'{name}[{bit}]'] = bits[bit]
        return bits

    def expression(self, cell, pin):
        key = (cell, pin)
        if key not in self.compiled:
            function = self.functions[cell][pin]
            python = function.replace('!', '~').replace('*', '&').replace('+', '|')
            names = sorted(set(re.findall(r'[A-Za-z_]\w*', function)))
            self.compiled[key] = (compile(python, f'{cell}.{pin}', 'eval'), names)
        return self.compiled[key]

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in ("1'b0", "1'h0"):
                self.values[current] = 0
                stack.pop()
                continue
            if current in ("1'b1", "1'h1"):
                self.values[current] = ALL
                stack.pop()
                continue
            driver = self.drivers.get(current)
            if driver is None:
                self.values[current] = self.free()
                stack.pop()
                continue
            name, pin = driver
            if name == 'assign':
                if pin in self.values:
                    self.values[current] = self.values[pin]
                    stack.pop()
                else:
                    stack.append(pin)
                continue
            cell, pins = self.instances[name]
            if cell.startswith(('SDF', 'DFF')):
                state = self.register(register_name(name))
                self.values[current] = (~state & ALL) if pin == 'QN' else state
                stack.pop()
                continue
            if cell not in self.functions or pin not in self.functions[cell]:
                self.values[current] = self.free()
                stack.pop()
                continue
            code, names = self.expression(cell, pin)
            missing = [pins[n] for n in names if n in pins and pins[n] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            scope = {n: self.values[pins[n]] if n in pins else 0 for n in names}
            self.values[current] = eval(code, {}, scope) & ALL
            stack.pop()
        return self.values[net]


# --------------------------------------------------------------------------
# Functions of the change
# --------------------------------------------------------------------------

def main():
    netlist, output, liberty = sys.argv[1], sys.argv[2], sys.argv[3:]
    functions = read_functions(liberty)
    instances, drivers, loads = read_netlist(netlist, functions)
    simulator = Simulator(instances, drivers, functions)

    address = simulator.set_address('u_regs.data_address', 12, [REG_IRQ_STATUS, REG_IRQ_ENABLE])

    def decode(offset):
        value = ALL
        for bit in range(12):
            value &= address[bit] if offset >> bit & 1 else ~address[bit] & ALL
        return value

    def register(name):
        return simulator.register('u_regs.' + name)

    # The register file's reset is the OR gate of the synchronizer and the
    # scan-mode port, named by synthesis after the synchronizer's output.
    reset_net = None
    for net, (name, pin) in drivers.items():
        if name != 'assign' and instances[name][0].startswith('OR2') and \
                any(n == r'\u_fabric_reset_sync.synchronized_reset_n' or
                    n == 'u_fabric_reset_sync.synchronized_reset_n'
                    for n in instances[name][1].values()):
            reset_net = net
    if reset_net is None:
        sys.exit('eco_nets: no register file reset (OR of the fabric reset synchronizer)')
    reset_n = simulator.value(reset_net)
    not_reset = ~reset_n & ALL

    clear_busy = (register('clear_requested') | register('clear_in_flight') | register('clear_wait[0]')
                  | register('clear_wait[1]') | register('core_clear_busy'))
    decode_status = decode(REG_IRQ_STATUS)
    decode_enable = decode(REG_IRQ_ENABLE)
    write_base = (register('data_phase') & simulator.value('fabric_rst_n') & reset_n
                  & register('data_size_ok') & register('data_write'))
    hwdata1 = simulator.value('ahb_hwdata[1]')
    wanted = {
        'reset_n': (reset_n, ALL),
        'reset': (not_reset, ALL),
        'clear_busy_n': (~clear_busy & ALL, ALL),
        'decode_irq_status': (decode_status, ALL),
        'decode_irq_enable': (decode_enable, ALL),
        # Equal to the write enable wherever the two offsets are decoded
        'write_enable': (write_base, decode_status | decode_enable),
        'load_irq_enable': ((write_base & decode_enable) | not_reset, ALL),
        'load_irq_enable_n': (~((write_base & decode_enable) | not_reset) & ALL, ALL),
        'hwdata1': (hwdata1, ALL),
        'irq_status': (register('irq_status'), ALL),
        'irq_enable': (register('irq_enable'), ALL),
    }

    # Nets reached from a source through buffers and inverters alone
    def chain(source):
        reached = {source}
        frontier = [source]
        while frontier:
            net = frontier.pop()
            for instance, pin in loads.get(net, []):
                cell, pins = instances[instance]
                if cell.startswith(('BUF', 'INV', 'HB')) and 'Y' in pins and pins['Y'] not in reached:
                    reached.add(pins['Y'])
                    frontier.append(pins['Y'])
        return reached

    hwdata_source = next(net for net, (name, pin) in drivers.items()
                         if name != 'assign' and instances[name][1].get('A') == 'ahb_hwdata[1]')
    allowed = {'reset_n': chain(reset_net), 'reset': chain(reset_net),
               'hwdata1': chain(hwdata_source) | {hwdata_source}}

    for net in list(drivers):
        simulator.value(net)
    candidates = {name: [] for name in wanted}
    for net, value in simulator.values.items():
        if net not in drivers or drivers[net][0] == 'assign':
            continue
        for name, (function, care) in wanted.items():
            if name in allowed and net not in allowed[name]:
                continue
            if (value ^ function) & care == 0:
                candidates[name].append(net)

    # The irq register's D input and the buffer ahead of ahb_hrdata[1]
    irq_register = [name for name in instances if register_name(name) == 'u_regs.irq']
    if len(irq_register) != 1:
        sys.exit('eco_nets: no single irq register')
    irq_d = instances[irq_register[0]][1]['D']
    irq_function = reset_n & register('irq_status') & register('irq_enable')
    if simulator.value(irq_d) != irq_function:
        sys.exit(f'eco_nets: irq register D ({irq_d}) is not reset & irq_status & irq_enable')
    # Read data bit 1 is tapped at the input of the first buffer of the
    # chain that carries it to the port, where its wire is still local.
    port_driver = drivers.get('ahb_hrdata[1]')
    if port_driver is None or not instances[port_driver[0]][0].startswith('BUF'):
        sys.exit('eco_nets: ahb_hrdata[1] is not driven by a buffer')
    while True:
        net = instances[port_driver[0]][1]['A']
        before = drivers.get(net)
        if before is None or before[0] == 'assign' or not instances[before[0]][0].startswith('BUF') \
                or len(loads.get(net, [])) != 1:
            break
        port_driver = before
    if simulator.value(instances[port_driver[0]][1]['A']) != simulator.value('ahb_hrdata[1]'):
        sys.exit('eco_nets: the buffer chain of ahb_hrdata[1] does not carry its value')

    missing = [name for name, nets in candidates.items() if not nets]
    with open(output, 'w') as handle:
        handle.write('# Nets of the CLEAR_DONE change, written by scripts/eco_nets.py\n')
        handle.write(f'# from {netlist} over {PATTERNS} random register states\n')
        handle.write('set ::eco_candidates [dict create]\n')
        for name, nets in candidates.items():
            names = ' '.join('{' + net.lstrip('\\') + '}' for net in nets)
            handle.write(f'dict set ::eco_candidates {name} [list {names}]\n')
        handle.write(f'set ::eco_irq_register {{{irq_register[0].lstrip(chr(92))}}}\n')
        handle.write(f'set ::eco_irq_d {{{irq_d.lstrip(chr(92))}}}\n')
        handle.write(f'set ::eco_hrdata1_buffer {{{port_driver[0].lstrip(chr(92))}}}\n')
    for name, nets in candidates.items():
        print(f'{name:20s} {len(nets):3d}  {" ".join(nets[:6])}')
    if missing:
        sys.exit('eco_nets: no net for ' + ', '.join(missing))


if __name__ == '__main__':
    main()
