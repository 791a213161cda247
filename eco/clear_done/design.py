#!/usr/bin/env python3
# ==========================================================================
# design.py  Design file of the changed top
# ==========================================================================

"""Writes the sign-off design file of the release 1.2 top: the sources,
bench and model from the patched copy, and the new clear_done test in the
bench's register run.

    design.py design.json PATCHED_FOLDER OUT.json
"""

import json
import os
import sys

REGISTER_RUN = '+test=registers,map_clear,fabric_first_write,clear_drain'

source, patched, output = sys.argv[1:4]
with open(source) as handle:
    design = json.load(handle)


def copy(path):
    if path.split('/')[0] in ('rtl', 'tb', 'model'):
        moved = os.path.join(patched, path)
        if not os.path.exists(moved):
            sys.exit(f'design.py: {moved} is missing')
        return moved
    return path


design['files'] = [copy(path) for path in design['files']]
design['bench']['files'] = [copy(path) for path in design['bench']['files']]
design['model'] = copy(design['model'])
runs = design['bench']['plusargs']
if REGISTER_RUN not in runs:
    sys.exit('design.py: the register run is not in the bench list')
runs[runs.index(REGISTER_RUN)] = REGISTER_RUN + ',clear_done'
with open(output, 'w') as handle:
    json.dump(design, handle, indent=2)
    handle.write('\n')
