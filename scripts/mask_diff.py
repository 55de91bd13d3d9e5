#!/usr/bin/env python3
# ============================================================================
# mask_diff.py  Layer-by-layer XOR of two GDS files of the block
# ============================================================================

import argparse
import collections
import math
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db
import klayout.tl as tl

# ----------------------------------------------------------------------------
# Layer groups
# ----------------------------------------------------------------------------

# Front-end layers by the kit's names, with the mask data layers made from
# them. A metal-only change must leave every one of them as it was.
BASE_LAYERS = {
    'nwell', 'pwell', 'dnwell', 'pwelliso', 'diff', 'tap', 'fom', 'poly', 'licon1', 'npc',
    'nsdm', 'psdm', 'hvtp', 'hvtr', 'lvtn', 'ldntm', 'hvi', 'vhvi', 'tunm', 'hvntm', 'rpm', 'urpm',
    'cfom', 'cp1m', 'cnwm', 'cdnm', 'cntm', 'cnsdm', 'cpsdm', 'chvtpm', 'chvtrm', 'chvntm',
    'clvtnm', 'cldntm', 'cnpc', 'clicm1', 'crpm', 'ctunm', 'conom',
}

METAL_LAYERS = {
    'li1', 'mcon', 'met1', 'via', 'met2', 'via2', 'met3', 'via3', 'met4', 'via4', 'met5',
    'capm', 'capm2', 'pad', 'cli1m', 'cctm1', 'cmm1', 'cviam', 'cmm2', 'cviam2', 'cmm3',
    'cviam3', 'cmm4', 'cviam4', 'cmm5',
}

LABEL_PURPOSES = {'pin', 'label'}
LABEL_LAYERS = {'text'}

GROUPS = [
    ('base', 'base layers'),
    ('metal', 'metal and via layers'),
    ('label', 'pin and label layers'),
    ('other', 'other layers'),
]

# Windows around the changed shapes are widened by this much (um), so that
# a text, whose box is a single point, still lies inside one.
WINDOW_MARGIN = 0.01


def fail(message):
    print(f'Error: {message}', file=sys.stderr)
    sys.exit(2)


def arguments():
    environment = os.environ.get
    parser = argparse.ArgumentParser(description='Layer-by-layer XOR of two GDS files')
    parser.add_argument('--from', dest='before', default=environment('MASK_DIFF_FROM'))
    parser.add_argument('--to', dest='after', default=environment('MASK_DIFF_TO'))
    parser.add_argument('--top', default=environment('MASK_DIFF_TOP', environment('DESIGN_NAME')))
    parser.add_argument('--layer-map', default=environment('KIT_LAYER_MAP'))
    parser.add_argument('--layer-properties', default=environment('MASK_DIFF_LAYER_PROPERTIES'))
    parser.add_argument('--report', default=environment('MASK_DIFF_REPORT'))
    parser.add_argument('--threads', type=int, default=int(environment('MASK_DIFF_THREADS', '4')))
    parser.add_argument('--tile', type=float, default=float(environment('MASK_DIFF_TILE', '100')))
    parser.add_argument('--metal-only', action='store_true',
                        default=environment('MASK_DIFF_METAL_ONLY', '0') not in ('', '0'))
    args = parser.parse_args()
    required = {'before': '--from', 'after': '--to', 'top': '--top', 'layer_map': '--layer-map', 'report': '--report'}
    for name, option in required.items():
        if not getattr(args, name):
            fail(f'{option} is not given')
    if not args.layer_properties:
        args.layer_properties = os.path.splitext(args.layer_map)[0] + '.lyp'
    return args


# ----------------------------------------------------------------------------
# Layer names
# ----------------------------------------------------------------------------

# The kit's LEF/DEF map names only the layers from li1 up and the well pins,
# so the layer properties file beside it names the front-end layers. Where
# both name a layer, the properties file's name is used.
def layer_names(map_path, properties_path):
    names = {}
    try:
        tree = ElementTree.parse(properties_path)
    except (OSError, ElementTree.ParseError) as error:
        fail(f'cannot read the layer properties {properties_path}: {error}')
    for entry in tree.iter('properties'):
        source = re.fullmatch(r'\s*(\d+)/(\d+)(@\d+)?\s*', entry.findtext('source') or '')
        name = (entry.findtext('name') or '').split(' - ')[0].strip()
        if source and name:
            names.setdefault((int(source.group(1)), int(source.group(2))), name)

    try:
        with open(map_path) as lines:
            for line in lines:
                fields = line.split()
                if len(fields) != 4 or not (fields[2].isdigit() and fields[3].isdigit()):
                    continue
                name, purposes = fields[0], fields[1]
                if name == 'NAME':
                    name, purpose = purposes.split(',')[0].split('/')
                elif 'NET' in purposes or 'VIA' in purposes or 'LEFOBS' in purposes:
                    purpose = 'drawing'
                else:
                    purpose = purposes.split(',')[0]
                names.setdefault((int(fields[2]), int(fields[3])), f'{name}.{purpose.lower()}')
    except OSError as error:
        fail(f'cannot read the layer map {map_path}: {error}')
    return names


def group_of(name):
    layer, _, purpose = name.partition('.')
    if purpose in LABEL_PURPOSES or layer in LABEL_LAYERS:
        return 'label'
    if layer in BASE_LAYERS:
        return 'base'
    if layer in METAL_LAYERS:
        return 'metal'
    return 'other'


# ----------------------------------------------------------------------------
# Hierarchy
# ----------------------------------------------------------------------------

def read_layout(path, top_name):
    if not os.path.isfile(path):
        fail(f'no file {path}')
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f'cannot read {path}: {error}')
    top = layout.cell(top_name)
    if top is None or top.bbox().empty():
        tops = ' '.join(cell.name for cell in layout.top_cells()) or 'none'
        fail(f'{path} holds no drawn cell {top_name} (top cells: {tops})')
    return layout, top


# The tops are compared shape by shape and instance by instance. What
# differs in a cell below the top makes that cell, and every cell above it,
# a changed cell. Cells are matched by name.
def difference_windows(top_a, top_b):
    layouts = {'a': top_a.layout(), 'b': top_b.layout()}
    boxes, changed = [], set()
    unmatched = collections.Counter()
    current = {}

    def begin_cell(cell_a, cell_b):
        current['name'] = cell_a.name

    def recorder(kind, side):
        def record(item, prop_id):
            if current['name'] != top_a.name:
                changed.add(current['name'])
                return
            unmatched[kind] += 1
            boxes.append(item.bbox(layouts[side]) if kind == 'instances' else item.bbox())
        return record

    diff = db.LayoutDiff()
    diff.on_begin_cell = begin_cell
    for kind in ('polygon', 'box', 'path', 'text', 'edge', 'edge_pair', 'instance'):
        for side in ('a', 'b'):
            setattr(diff, f'on_{kind}_in_{side}_only', recorder('instances' if kind == 'instance' else 'shapes', side))
    diff.on_cell_in_a_only = lambda cell: changed.add(cell.name)
    diff.on_cell_in_b_only = lambda cell: changed.add(cell.name)
    flags = (db.LayoutDiff.Verbose | db.LayoutDiff.NoLayerNames | db.LayoutDiff.NoProperties
             | db.LayoutDiff.DontSummarizeMissingLayers)
    diff.compare(top_a, top_b, flags)

    # Placements of changed cells
    for layout in layouts.values():
        for index in layout.each_cell_bottom_up():
            cell = layout.cell(index)
            if any(layout.cell(child).name in changed for child in cell.each_child_cell()):
                changed.add(cell.name)
    changed.discard(top_a.name)
    for top in (top_a, top_b):
        for name in changed:
            cell = top.layout().cell(name)
            if cell is None:
                continue
            for parent in cell.each_parent_inst():
                if parent.parent_cell_index() == top.cell_index():
                    boxes.append(parent.child_inst().bbox())
    return [box for box in boxes if not box.empty()], changed, unmatched


# ----------------------------------------------------------------------------
# Flat comparison
# ----------------------------------------------------------------------------

def window_texts(layout, top, index, region, scale):
    iterator = db.RecursiveShapeIterator(layout, top, index, region, True)
    iterator.shape_flags = db.Shapes.STexts
    texts = db.Texts(iterator).transformed(db.ICplxTrans(scale))
    return collections.Counter((text.string, text.x, text.y) for text in texts.each())


def micron_box(box, dbu):
    if box.empty():
        return '-'
    box = box.to_dtype(dbu)
    return f'({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f})'


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def write_report(args, rows, windows, dbu):
    order = [group for group, _ in GROUPS]
    rows = sorted(rows, key=lambda row: (order.index(row['group']), row['key']))
    lines = [
        f'Mask difference of {args.top}',
        '',
        f'from    {os.path.abspath(args.before)}',
        f'to      {os.path.abspath(args.after)}',
        f'names   {args.layer_map}, {args.layer_properties}',
        f'windows {windows.count()} around the changed shapes and instances, {windows.area() * dbu * dbu:.3f} um2',
        '',
        f'{"Layer":<22} {"GDS":>7}  {"Group":<6} {"From um2":>14} {"To um2":>14} {"XOR um2":>14} {"XOR texts":>9}  Differences (um)',
    ]
    lines.append('-' * (len(lines[-1]) + 36))
    for row in rows:
        gds = f'{row["key"][0]}/{row["key"][1]}'
        lines.append(f'{row["name"]:<22} {gds:>7}  {row["group"]:<6} {row["area_a"]:>14.3f} {row["area_b"]:>14.3f} '
                     f'{row["xor"]:>14.6f} {row["texts"]:>9}  {micron_box(row["box"], dbu)}')
    lines.append('')

    for group, title in GROUPS:
        members = [row for row in rows if row['group'] == group]
        differ = [f'{row["name"]} ({row["key"][0]}/{row["key"][1]})' for row in members if row['differs']]
        equal = [f'{row["name"]} ({row["key"][0]}/{row["key"][1]})' for row in members if not row['differs']]
        lines.append(f'{title + ":":<22} {len(differ)} differ, {len(equal)} equal')
        lines.append(f'    differ: {", ".join(differ) or "none"}')
        lines.append(f'    equal:  {", ".join(equal) or "none"}')
    lines.append('')

    base = [row for row in rows if row['group'] == 'base' and row['differs']]
    if args.metal_only:
        for row in base:
            texts = f' and {row["texts"]} texts' if row['texts'] else ''
            lines.append(f'FAIL  base layer {row["name"]} ({row["key"][0]}/{row["key"][1]}) differs by '
                         f'{row["xor"]:.6f} um2{texts} within {micron_box(row["box"], dbu)}')
        if not base:
            lines.append('PASS  no base layer differs, as a metal-only change requires')
    differing = [row for row in rows if row['differs']]
    lines.append(f'mask_diff: {len(differing)} layers differ (base layers: {len(base)})')

    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report + '.tmp', 'w') as report:
        report.write('\n'.join(lines) + '\n')
    os.replace(args.report + '.tmp', args.report)


# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

def main():
    args = arguments()
    if os.path.exists(args.report):
        os.remove(args.report)
    started = time.time()

    def step(message):
        print(f'mask_diff {time.time() - started:7.1f} s  {message}', flush=True)

    names = layer_names(args.layer_map, args.layer_properties)
    layout_a, top_a = read_layout(args.before, args.top)
    layout_b, top_b = read_layout(args.after, args.top)
    step(f'read {args.before} and {args.after}')

    # Layers and names
    present_a = {(layout_a.get_info(index).layer, layout_a.get_info(index).datatype): index for index in layout_a.layer_indexes()}
    present_b = {(layout_b.get_info(index).layer, layout_b.get_info(index).datatype): index for index in layout_b.layer_indexes()}
    keys = sorted(set(present_a) | set(present_b))
    unnamed = [f'{layer}/{datatype}' for layer, datatype in keys if (layer, datatype) not in names]
    if unnamed:
        fail(f'the kit names no layer {" ".join(unnamed)}')
    for layout, present in ((layout_a, present_a), (layout_b, present_b)):
        for key in keys:
            if key not in present:
                present[key] = layout.layer(*key)

    # Changed windows
    dbu = layout_a.dbu
    scale = layout_b.dbu / dbu
    if abs(scale - 1.0) > 1e-9:
        boxes = [top_a.bbox() + top_b.bbox().transformed(db.ICplxTrans(scale))]
        step('the database units differ, so the whole block is compared flat')
    else:
        boxes, changed, unmatched = difference_windows(top_a, top_b)
        step(f'hierarchy: {len(changed)} cells below the top differ, {unmatched["shapes"]} shapes and '
             f'{unmatched["instances"]} instances of the top are unmatched')
    margin = round(WINDOW_MARGIN / dbu)
    windows_a = db.Region()
    for box in boxes:
        windows_a.insert(box.enlarged(margin, margin))
    windows_a.merge()
    windows_b = windows_a.transformed(db.ICplxTrans(1.0 / scale))
    step(f'{windows_a.count()} windows, {windows_a.area() * dbu * dbu:.3f} um2')

    # Tiled areas and XOR
    processor = db.TilingProcessor()
    processor.threads = args.threads
    processor.dbu = dbu
    # The tile count is given as well, so that even a small layout is tiled
    # and every script has a tile to clip to.
    frame = top_a.dbbox() + top_b.dbbox()
    processor.frame = frame
    processor.tile_size(args.tile, args.tile)
    processor.tiles(max(1, math.ceil(frame.width() / args.tile)), max(1, math.ceil(frame.height() / args.tile)))
    processor.tile_origin(frame.left, frame.bottom)
    processor.input('w', windows_a)
    iterators = []
    results = {}
    for number, key in enumerate(keys):
        sums = {part: tl.Value(0.0) for part in ('area', 'window_a', 'window_b', 'xor')}
        boxes_out = db.Region()
        results[key] = (sums, boxes_out)
        for part, value in sums.items():
            processor.output(f'{part}{number}', value)
        processor.output(f'boxes{number}', boxes_out)
        processor.input(f'a{number}', layout_a, top_a.cell_index(), present_a[key])
        script = f'_output(area{number}, a{number}.area(_tile.bbox))'
        if not windows_a.is_empty():
            iterators += [db.RecursiveShapeIterator(layout_a, top_a, present_a[key], windows_a, True),
                          db.RecursiveShapeIterator(layout_b, top_b, present_b[key], windows_b, True)]
            processor.input(f'wa{number}', iterators[-2])
            processor.input(f'wb{number}', iterators[-1])
            script += (f'; var inside = w & _tile; var xa = wa{number} & inside; var xb = wb{number} & inside'
                       f'; _output(window_a{number}, xa.area); _output(window_b{number}, xb.area)'
                       f'; var x = xa ^ xb; _output(xor{number}, x.area)'
                       f'; x.is_empty || _output(boxes{number}, x.bbox, false)')
        processor.queue(script)
    processor.execute('mask_diff')
    step(f'areas and XOR of {len(keys)} layers in tiles of {args.tile:g} um on {args.threads} threads')

    # Texts and table rows
    rows = []
    for key in keys:
        sums, boxes_out = results[key]
        area_a = sums['area'].value
        area_b = area_a - sums['window_a'].value + sums['window_b'].value
        text_count, text_box = 0, db.Box()
        if not windows_a.is_empty():
            texts_a = window_texts(layout_a, top_a, present_a[key], windows_a, 1.0)
            texts_b = window_texts(layout_b, top_b, present_b[key], windows_b, scale)
            for string, x, y in (texts_a - texts_b) + (texts_b - texts_a):
                text_count += 1
                text_box += db.Point(x, y)
        name = names[key]
        rows.append({
            'name': name, 'key': key, 'group': group_of(name),
            'area_a': area_a * dbu * dbu, 'area_b': area_b * dbu * dbu, 'xor': sums['xor'].value * dbu * dbu,
            'texts': text_count, 'box': boxes_out.bbox() + text_box,
            'differs': sums['xor'].value > 0 or text_count > 0,
        })
    step('texts compared in the windows')

    write_report(args, rows, windows_a, dbu)
    differing = [row for row in rows if row['differs']]
    base = [row for row in differing if row['group'] == 'base']
    print(f'mask_diff: {len(differing)} layers differ (base layers: {len(base)})')
    step(f'report {args.report}')
    if args.metal_only and base:
        sys.exit(1)


if __name__ == '__main__':
    main()
