#!/usr/bin/env python3
# ==========================================================================
# def_layers.py  Routing layers that differ between two DEFs
# ==========================================================================

"""Compares the routing of every net in two DEFs of one design and lists
the metal and cut layers on which any wire or via differs, a via counting
on its cut and on both its metal layers, with the nets whose routing
changed. A metal-only change costs one mask for each layer listed.

    def_layers.py TECH_LEF BEFORE.def AFTER.def [NETS.txt]

NETS.txt, if given, receives the names of the nets whose routing changed.
"""

import collections
import re
import sys


def via_cuts(lef_path, def_text):
    cuts = {}
    with open(lef_path) as handle:
        lef = handle.read()
    for match in re.finditer(r'^\s*VIA\s+(\S+)(.*?)^\s*END\s+\1', lef, re.S | re.M):
        layers = re.findall(r'^\s*LAYER\s+(\S+)\s*;', match.group(2), re.M)
        if any(layer.startswith('V') for layer in layers):
            cuts[match.group(1)] = sorted(set(layers))
    section = re.search(r'^VIAS\s+\d+\s*;(.*?)^END VIAS', def_text, re.S | re.M)
    if section:
        for match in re.finditer(r'-\s+(\S+)(.*?);', section.group(1), re.S):
            layers = re.search(r'\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)', match.group(2))
            if layers:
                cuts[match.group(1)] = sorted(set(layers.groups()))
            else:
                rects = sorted(set(re.findall(r'\+\s*RECT\s+(\S+)', match.group(2))))
                if any(layer.startswith('V') for layer in rects):
                    cuts[match.group(1)] = rects
    return cuts


def routes(def_text, cuts):
    section = re.search(r'^NETS\s+\d+\s*;(.*?)^END NETS', def_text, re.S | re.M).group(1)
    nets = {}
    for match in re.finditer(r'^\s*-\s+(\S+)(.*?);\s*$', section, re.S | re.M):
        name, body = match.groups()
        shapes = collections.Counter()
        for statement in re.split(r'\+\s*ROUTED|\bNEW\b', body)[1:]:
            statement = statement.split('+')[0].strip()
            tokens = statement.split()
            if not tokens:
                continue
            layer = tokens[0]
            rest = ' '.join(tokens[1:])
            vias = [token for token in tokens[1:] if token in cuts]
            wire = re.sub(r'\s+\S+$', '', rest) if vias and rest.endswith(vias[-1]) else rest
            if '(' in wire and wire.count('(') >= 2:
                shapes[(layer, wire)] += 1
            for via in vias:
                for via_layer in cuts[via]:
                    shapes[(via_layer, rest)] += 1
        nets[name] = shapes
    return nets


def main():
    lef, before_path, after_path = sys.argv[1:4]
    with open(before_path) as handle:
        before_text = handle.read()
    with open(after_path) as handle:
        after_text = handle.read()
    cuts = via_cuts(lef, before_text)
    cuts.update(via_cuts(lef, after_text))
    before = routes(before_text, cuts)
    after = routes(after_text, cuts)
    changed = collections.defaultdict(set)
    for name in sorted(set(before) | set(after)):
        old = before.get(name, collections.Counter())
        new = after.get(name, collections.Counter())
        if old == new:
            continue
        for layer, _ in (old - new) + (new - old):
            changed[layer].add(name)
    metals = sorted(layer for layer in changed if layer.startswith('M'))
    vias = sorted(layer for layer in changed if layer.startswith('V'))
    nets = sorted(set().union(*changed.values())) if changed else []
    print(f'nets_rerouted {len(nets)}')
    print(f'metal_layers_changed {len(metals)} {" ".join(metals)}')
    print(f'via_layers_changed {len(vias)} {" ".join(vias)}')
    print(f'masks_changed {len(metals) + len(vias)}')
    for layer in metals + vias:
        print(f'layer {layer} {len(changed[layer])} nets')
    if len(sys.argv) > 4:
        with open(sys.argv[4], 'w') as handle:
            handle.write(''.join(name + '\n' for name in nets))
    unknown = [layer for layer in changed if not layer.startswith(('M', 'V'))]
    if unknown:
        print(f'FAIL def_layers: unknown layers {" ".join(unknown)}')
        sys.exit(1)


if __name__ == '__main__':
    main()
