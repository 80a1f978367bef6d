# ============================================================================
# cell_census.py : synthesized cells by module and by kind
# ============================================================================
"""Counts the cells of a flat netlist, written with instance paths, by
module and by kind of cell.

Usage: cell_census.py NETLIST [--depth N] [--csv FILE]

A second table counts the flop inverters by what reads their output: a flop's
data pin, a macro, an output port, the flop's own hold multiplexer or other
logic.

Kinds:
  flop           a flip-flop cell
  flop_inverter  an inverter whose input is a flop's output
  hold_mux       a cell that drives a flop's data pin and reads that flop's
                 own output, directly or through its output inverter
  adder          a full or half adder cell
  clock_gate     an integrated clock gate
  inverter       any other inverter
  buffer         a buffer
  other          the rest
"""

import re
import sys
from collections import Counter, defaultdict

FLOP_RE = re.compile(r'^(DFF|SDF|DHL|DLL)')
INV_RE = re.compile(r'^INVx')
BUF_RE = re.compile(r'^BUFx')
ADDER_RE = re.compile(r'^(FAx|HAxp|MAJ)')
ICG_RE = re.compile(r'^ICG')
MACRO_RE = re.compile(r'^fakeram')
INSTANCE_RE = re.compile(r'^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_]\S*)\s*\(\s*$')
PORT_RE = re.compile(r'^\s*output\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;')
CONNECTION_RE = re.compile(r'\.(\w+)\((.*?)\)\s*,?\s*$')
NET_RE = re.compile(r'\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+\'[bh][0-9a-fA-Fx]+')
KINDS = ['flop', 'flop_inverter', 'hold_mux', 'adder', 'clock_gate',
         'inverter', 'buffer', 'other']
OUTPUT_PINS = {'Y', 'QN', 'Q', 'CON', 'SN', 'GCLK', 'rd_out'}


def read_cells(path):
    """Returns the cells as (master, name, {pin: [nets]}) and the output
    port bits of the top."""
    cells = []
    outputs = set()
    current = None
    with open(path) as netlist:
        for line in netlist:
            if current is None:
                port = PORT_RE.match(line)
                if port:
                    if port.group(1) is None:
                        outputs.add(port.group(3))
                    else:
                        high, low = int(port.group(1)), int(port.group(2))
                        for bit in range(min(high, low), max(high, low) + 1):
                            outputs.add('%s[%d]' % (port.group(3), bit))
                    continue
                match = INSTANCE_RE.match(line)
                if match and match.group(1) not in ('module', 'input', 'output', 'wire'):
                    current = (match.group(1), match.group(2).lstrip('\\'), {})
                continue
            if line.strip().startswith(');'):
                cells.append(current)
                current = None
                continue
            connection = CONNECTION_RE.search(line.strip())
            if connection:
                nets = [net.lstrip('\\') for net in NET_RE.findall(connection.group(2))]
                current[2][connection.group(1)] = nets
    return cells, outputs


def module_of(name, depth):
    parts = re.split(r'\.(?![^\[]*\])', name)[:-1]
    if not parts:
        return 'top level'
    return re.sub(r'\[\d+\]', '[*]', '.'.join(parts[:depth]))


def single(pins, pin):
    nets = pins.get(pin)
    return nets[0] if nets and len(nets) == 1 else None


def census(cells, depth):
    driver = {}
    for index, (master, name, pins) in enumerate(cells):
        for pin, nets in pins.items():
            if pin in OUTPUT_PINS:
                for net in nets:
                    driver[net] = index

    kind = ['other'] * len(cells)
    flop_output = {}
    for index, (master, name, pins) in enumerate(cells):
        base = master.split('_ASAP7')[0]
        if FLOP_RE.match(base):
            kind[index] = 'flop'
            for pin in ('QN', 'Q'):
                if single(pins, pin):
                    flop_output[single(pins, pin)] = index
        elif ADDER_RE.match(base):
            kind[index] = 'adder'
        elif ICG_RE.match(base):
            kind[index] = 'clock_gate'
        elif INV_RE.match(base):
            kind[index] = 'inverter'
        elif BUF_RE.match(base):
            kind[index] = 'buffer'

    # output nets of each flop: its own pin and the inverter behind it
    flop_nets = defaultdict(set)
    for net, flop in flop_output.items():
        flop_nets[flop].add(net)
    for index, (master, name, pins) in enumerate(cells):
        base = master.split('_ASAP7')[0]
        if INV_RE.match(base) and single(pins, 'A') in flop_output:
            kind[index] = 'flop_inverter'
            flop_nets[flop_output[single(pins, 'A')]].add(single(pins, 'Y'))

    for flop, nets in flop_nets.items():
        source = driver.get(single(cells[flop][2], 'D'))
        if source is None or kind[source] != 'other':
            continue
        inputs = {net for pin, nets in cells[source][2].items()
                  if pin not in OUTPUT_PINS for net in nets}
        if inputs & nets:
            kind[source] = 'hold_mux'

    table = defaultdict(Counter)
    for index, (master, name, pins) in enumerate(cells):
        if MACRO_RE.match(master):
            continue
        table[module_of(name, depth)][kind[index]] += 1
    return table, kind


def inverter_readers(cells, kind, outputs):
    """Counts the flop inverters by what reads their output."""
    driver = {}
    readers = defaultdict(list)
    for index, (master, name, pins) in enumerate(cells):
        for pin, nets in pins.items():
            for net in nets:
                if pin in OUTPUT_PINS:
                    driver[net] = index
                else:
                    readers[net].append(index)
    counts = Counter()
    for index, (master, name, pins) in enumerate(cells):
        if kind[index] != 'flop_inverter':
            continue
        flop = driver.get(single(pins, 'A'))
        hold = driver.get(single(cells[flop][2], 'D')) if flop is not None else None
        net = single(pins, 'Y')
        classes = set()
        if net in outputs:
            classes.add('port')
        for reader in readers.get(net, []):
            if kind[reader] == 'flop':
                classes.add('flop data')
            elif MACRO_RE.match(cells[reader][0]):
                classes.add('macro')
            elif reader == hold and kind[reader] == 'hold_mux':
                classes.add('own hold mux')
            else:
                classes.add('logic')
        counts[' + '.join(sorted(classes)) or 'nothing'] += 1
    return counts


def main():
    args = sys.argv[1:]
    if not args:
        sys.exit(__doc__)
    depth = 2
    csv_path = None
    if '--depth' in args:
        depth = int(args[args.index('--depth') + 1])
    if '--csv' in args:
        csv_path = args[args.index('--csv') + 1]
    cells, outputs = read_cells(args[0])
    if not cells:
        sys.exit('cell_census: no cells read from ' + args[0])
    table, kind = census(cells, depth)

    total = Counter()
    rows = []
    for module in sorted(table):
        counts = table[module]
        total.update(counts)
        rows.append((module, counts))
    rows.append(('block', total))

    header = '%-40s %7s ' % ('module', 'cells') + ' '.join('%8s' % k[:8] for k in KINDS)
    print(header)
    for module, counts in rows:
        print('%-40s %7d ' % (module, sum(counts.values()))
              + ' '.join('%8d' % counts[k] for k in KINDS))
    print()
    print('flop inverters by reader')
    for classes, count in inverter_readers(cells, kind, outputs).most_common():
        print('%8d  %s' % (count, classes))

    if csv_path:
        with open(csv_path, 'w') as out:
            out.write('module,cells,' + ','.join(KINDS) + '\n')
            for module, counts in rows:
                out.write('"%s",%d,' % (module, sum(counts.values()))
                          + ','.join(str(counts[k]) for k in KINDS) + '\n')


if __name__ == '__main__':
    main()
