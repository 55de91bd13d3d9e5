#!/usr/bin/env python3
# ============================================================================
# cell_moved.py  One standard cell of the top moved by three sites
# ============================================================================

import argparse
import sys

import klayout.db as db

SITE_UM = 0.46
SITES = 3

# Fill, tap, decap and diode cells are passed over, so that the moved cell
# holds logic.
PASSIVE = ('fill_', 'tapvpwrvgnd_', 'decap_', 'diode_')

parser = argparse.ArgumentParser(description='Move one standard cell of the top')
parser.add_argument('--top', required=True)
parser.add_argument('source')
parser.add_argument('edited')
args = parser.parse_args()

layout = db.Layout()
layout.read(args.source)
top = layout.cell(args.top)
if top is None:
    sys.exit(f'{args.source} holds no cell {args.top}')

# Logic cell nearest the centre
centre = top.bbox().center()
chosen = None
for instance in top.each_inst():
    name = instance.cell.name
    if not name.startswith('sky130_fd_sc_hd__') or any(part in name for part in PASSIVE):
        continue
    distance = instance.bbox().center().distance(centre)
    if chosen is None or distance < chosen[0]:
        chosen = (distance, instance)
if chosen is None:
    sys.exit(f'{args.top} places no logic cell of the kit')

instance = chosen[1]
before = instance.dbbox()
instance.transform(db.DTrans(SITES * SITE_UM, 0.0))
print(f'moved {instance.cell.name} from ({before.left:.3f}, {before.bottom:.3f}) '
      f'to ({instance.dbbox().left:.3f}, {instance.dbbox().bottom:.3f})')

layout.write(args.edited)
