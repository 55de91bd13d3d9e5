#!/usr/bin/env python3
# ============================================================================
# clock_budget.py  Core clock latency budget from the slow Liberty
# ============================================================================

import argparse
import bisect
import math
import re

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------

DERATE = 1.05

# Wire capacitance in fF per um and resistance in ohm per um. The tree's
# wires take the platform's clock layer model and 8% more, the difference
# between its estimate and extraction on a trial's tree nets. The trunk's
# met5 runs between two straps and over the met4 straps, which give it 0.25
# to 0.29 fF/um once extracted at the slow corner.
WIRE = {'trunk': (0.27, 0.018), 'tree': (0.215 * 1.08, 0.157)}

PIN_X, PIN_Y = 2103.0, 1023.0
TRUNK_Y = 767.0

# Arms from the foot of the drop: met5 to the farthest tap, and the taps.
ARMS = {
    'far_west': (PIN_X - 390.0, ['sdlclkp_4:CLK', 'clkbuf_4:A']),
    'west':     (PIN_X - 1528.0, ['sdlclkp_4:CLK', 'sdlclkp_4:CLK', 'clkbuf_4:A']),
    'east':     (3245.0 - PIN_X, ['sdlclkp_4:CLK', 'clkbuf_4:A']),
}

# Regions: arm, sinks, width and height of the sinks' spread in um, SRAM
# write clock chains on the gate's output, and the fanout of each inverting
# level of clkinv_16 below the region's driver, as the tree builder made
# them in the trial builds. The last level drives clkinv_8 leaves, which
# share the region's flop clock pins.
REGIONS = {
    'iw':  ('far_west', 676, 500.0, 580.0, 1, (3, 3, 4)),
    'sg':  ('west', 884, 1930.0, 350.0, 4, (2, 4, 6)),
    'fft': ('west', 3703, 1610.0, 320.0, 0, (3, 5, 12)),
    'pi':  ('east', 2236, 1110.0, 690.0, 2, (3, 5, 10)),
}

LEAF_WIRE_UM = 12.0
SINK_PIN_FF = 1.8

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

def block(text, start):
    depth = 0
    for index in range(text.index('{', start), len(text)):
        if text[index] == '{':
            depth += 1
        elif text[index] == '}':
            depth -= 1
            if depth == 0:
                return text[start:index]
    raise ValueError('unbalanced braces')


def cell_text(library, name):
    return block(library, library.index('cell ("sky130_fd_sc_hd__%s")' % name))


def table(text, kind):
    body = block(text, text.index(kind + ' ("'))
    first = [float(value) for value in re.search(r'index_1\s*\("([^"]*)"\)', body).group(1).split(',')]
    second = [float(value) for value in re.search(r'index_2\s*\("([^"]*)"\)', body).group(1).split(',')]
    rows = re.search(r'values\s*\((.*?)\);', body, re.S).group(1)
    values = [[float(value) for value in row.split(',')] for row in re.findall(r'"([^"]*)"', rows)]
    return first, second, values


def lookup(grid, slew, load):
    first, second, values = grid

    def bracket(axis, value):
        upper = min(max(bisect.bisect_left(axis, value), 1), len(axis) - 1)
        return upper - 1, upper, (value - axis[upper - 1]) / (axis[upper] - axis[upper - 1])

    low_i, high_i, share_i = bracket(first, slew)
    low_j, high_j, share_j = bracket(second, load)
    return (values[low_i][low_j] * (1 - share_i) * (1 - share_j) + values[low_i][high_j] * (1 - share_i) * share_j
            + values[high_i][low_j] * share_i * (1 - share_j) + values[high_i][high_j] * share_i * share_j)


class Cells:
    def __init__(self, path):
        with open(path) as source:
            self.library = source.read()
        self.arcs = {}

    def pin_ff(self, cell_pin):
        cell, pin = cell_pin.split(':')
        text = block(cell_text(self.library, cell), cell_text(self.library, cell).index('pin ("%s")' % pin))
        return 1000.0 * float(re.search(r'\bcapacitance : ([0-9.e-]+)', text).group(1))

    def stage(self, cell, output, related, slew, load_ff, edge='rise'):
        """Delay and output slew for the given edge at the output."""
        key = (cell, output, related)
        if key not in self.arcs:
            text = cell_text(self.library, cell)
            pin = block(text, text.index('pin ("%s")' % output))
            for found in re.finditer(r'timing \(\) \{', pin):
                arc = block(pin, found.start())
                if 'related_pin : "%s"' % related in arc and 'cell_rise' in arc:
                    self.arcs[key] = {side: (table(arc, 'cell_' + side), table(arc, side + '_transition'))
                                      for side in ('rise', 'fall')}
                    break
        delay, transition = self.arcs[key][edge]
        load = load_ff / 1000.0
        return lookup(delay, slew, load), lookup(transition, slew, load)

# ----------------------------------------------------------------------------
# Sections
# ----------------------------------------------------------------------------

def wire(kind, length_um, pins_ff):
    capacitance, resistance = WIRE[kind]
    wire_ff = capacitance * length_um
    elmore = resistance * length_um * (wire_ff / 2 + pins_ff) * 1e-6
    return wire_ff + pins_ff, elmore


def region_tree(cells, sinks, width, height, fanouts, slew):
    """Driver beside the gate, inverting levels of clkinv_16, clkinv_8 leaves."""
    upper_ff = cells.pin_ff('clkinv_16:A')
    leaf_ff = cells.pin_ff('clkinv_8:A')

    # The driver reaches the middle of the region from the trunk row.
    load, elmore = wire('tree', height / 2, upper_ff)
    top, slew = cells.stage('clkbuf_16', 'X', 'A', slew, load)
    top += elmore

    # The sinks see a rising edge, so the edges alternate up from the leaves.
    for level, fanout in enumerate(fanouts):
        edge = 'fall' if (len(fanouts) - level) % 2 else 'rise'
        last = level == len(fanouts) - 1
        if width > 2 * height:
            span = 0.75 * width
            width = width / fanout
        else:
            span = (width + height) / 2
            width, height = width / math.sqrt(fanout), height / math.sqrt(fanout)
        load, elmore = wire('tree', span, fanout * (leaf_ff if last else upper_ff))
        delay, slew = cells.stage('clkinv_16', 'Y', 'A', slew, load, edge)
        top += delay + elmore
    leaf_sinks = math.ceil(sinks / math.prod(fanouts))
    load, elmore = wire('tree', leaf_sinks * LEAF_WIRE_UM, leaf_sinks * SINK_PIN_FF)
    delay, leaf_slew = cells.stage('clkinv_8', 'Y', 'A', slew, load, 'rise')
    return len(fanouts) + 2, top, delay + elmore, leaf_slew


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('liberty')
    arguments = parser.parse_args()
    cells = Cells(arguments.liberty)

    # Root: the port's buffer, the test mux and the drop to the trunk row
    arm_in_ff = cells.pin_ff('clkinv_4:A')
    drop_ff, drop_elmore = wire('tree', PIN_Y - TRUNK_Y, len(ARMS) * arm_in_ff)
    port_delay, port_slew = cells.stage('buf_4', 'X', 'A', 0.1, cells.pin_ff('mux2_8:A0') + 2.0)
    mux_delay, mux_slew = cells.stage('mux2_8', 'X', 'A0', port_slew, drop_ff)
    root = mux_delay + drop_elmore

    # Arms: the inverter pair at the foot of the drop and the met5 wire
    arms = {}
    for name, (length, taps) in ARMS.items():
        pre_delay, pre_slew = cells.stage('clkinv_4', 'Y', 'A', mux_slew, cells.pin_ff('clkinv_16:A') + 2.0, 'fall')
        load, elmore = wire('trunk', length, sum(cells.pin_ff(tap) for tap in taps))
        delay, slew = cells.stage('clkinv_16', 'Y', 'A', pre_slew, load)
        arms[name] = (pre_delay + delay + elmore, slew)

    rows = []
    for region, (arm, sinks, width, height, feeds, fanouts) in REGIONS.items():
        trunk, arm_slew = arms[arm]
        gate_ff = cells.pin_ff('clkbuf_16:A') + feeds * cells.pin_ff('clkbuf_2:A') + 4.0
        gate, gate_slew = cells.stage('sdlclkp_4', 'GCLK', 'CLK', arm_slew, gate_ff)
        stages, top, leaf, leaf_slew = region_tree(cells, sinks, width, height, fanouts, gate_slew)
        sections = [root, trunk, gate, top, leaf]
        rows.append([region, sinks, stages] + [DERATE * value for value in sections]
                    + [DERATE * sum(sections), leaf_slew])

    header = ('Region', 'Sinks', 'Stages', 'Root', 'Trunk', 'Gate', 'Top', 'Leaves', 'Total', 'Leaf slew')
    print('%-7s %6s %7s %6s %6s %6s %6s %7s %6s %10s' % header)
    for row in rows:
        print('%-7s %6d %7d %6.3f %6.3f %6.3f %6.3f %7.3f %6.3f %10.3f' % tuple(row))


if __name__ == '__main__':
    main()
