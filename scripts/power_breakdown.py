"""Breaks the idle-power check's cell power down by unit and by clock tree.

Reads the per-cell power that scripts/idle_power.tcl writes for a run (RUN_cells.rpt) and the
routed netlists, and prints, for one copy of the partition and for the top:
- power by unit (the first level of instance names) and kind of cell: register, clock gate,
  clock buffer, other logic;
- the partition's clock buffers and registers split by whether a clock gate lies between them
  and the clock port (free-running or gated).

Usage: power_breakdown.py CELLS_RPT PORT_NETLIST TOP_NETLIST [PORT_INSTANCE]
"""
import collections
import re
import sys


def read_netlist(path):
    """Cells of a flat netlist: name -> (master, {pin: net})."""
    text = open(path).read()
    cells = {}
    for master, name, body in re.findall(r'\n\s*(sg13g2_\w+|RM_\w+)\s+(\S+)\s*\((.*?)\);', text, re.S):
        pins = {pin: net.strip() for pin, net in re.findall(r'\.(\w+)\(([^()]*)\)', body)}
        cells[name.lstrip('\\')] = (master, pins)
    if not cells:
        sys.exit(f'{path}: no cells read')
    return cells


def read_power(path):
    """Total power in watts of each cell instance in a report_power -instances listing."""
    power = {}
    for line in open(path):
        fields = line.split()
        if len(fields) != 5:
            continue
        try:
            power[fields[4].replace('\\', '')] = float(fields[3])
        except ValueError:
            continue
    if not power:
        sys.exit(f'{path}: no cell power read')
    return power


def kind(name, master):
    if re.match(r'sg13g2_s?dfrbpq?_', master):
        return 'register'
    if 'lgcp' in master:
        return 'clock gate'
    if name.startswith(('clkbuf', 'clkload')):
        return 'clock buffer'
    return 'logic'


def unit(name):
    parts = re.split(r'[./]', name)
    first = re.sub(r'\[.*', '', parts[0])
    if first == 'u_path' and len(parts) > 1:
        first += '.' + re.sub(r'\[.*', '', parts[1])
    if first.startswith('clockgate$'):
        return 'synthesized gates'
    if re.match(r'^(_\d+_|net\d+|rebuffer\d+|hold\d+|fanout\d+|clkbuf|clkload|input\d+|output\d+|split\d+)', first):
        return 'unnamed'
    return first


def clock_roots(cells):
    """For each cell with a clock input: 'free' if no clock gate lies between it and a port."""
    driver = {}
    for name, (master, pins) in cells.items():
        for pin in ('X', 'Y', 'GCLK'):
            if pin in pins:
                driver[pins[pin]] = name
    root = {}

    def walk(name):
        seen = 0
        while seen < 64:
            seen += 1
            master, pins = cells[name]
            net = pins.get('CLK') if ('dfrbp' in master or 'lgcp' in master) else pins.get('A')
            source = driver.get(net)
            if source is None:
                return 'free'
            if 'lgcp' in cells[source][0]:
                return 'gated'
            name = source
        return 'unknown'

    for name, (master, pins) in cells.items():
        if kind(name, master) in ('register', 'clock buffer', 'clock gate'):
            root[name] = walk(name)
    return root


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__)
    power = read_power(sys.argv[1])
    port = read_netlist(sys.argv[2])
    top = read_netlist(sys.argv[3])
    instance = sys.argv[4] if len(sys.argv) == 5 else 'u_port0'
    port_roots = clock_roots(port)

    for level, cells, prefix in (('s4rx_port as ' + instance, port, instance + '/'), ('s4rx, own cells', top, '')):
        by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
        counts = collections.defaultdict(collections.Counter)
        total = 0.0
        for name, (master, pins) in cells.items():
            key = prefix + name
            if key not in power:
                continue
            value = power[key]
            total += value
            by_unit[unit(name)][kind(name, master)] += value
            counts[unit(name)][kind(name, master)] += 1
        if total == 0.0:
            sys.exit(f'no power found for {level}')
        print(f'{level}: {total * 1e3:.3f} mW')
        print(f'  {"unit":24s} {"kind":13s} {"cells":>6s} {"mW":>8s}')
        rows = [(u, k, v) for u, kinds in by_unit.items() for k, v in kinds.items()]
        for u, k, v in sorted(rows, key=lambda row: -row[2])[:20]:
            print(f'  {u:24s} {k:13s} {counts[u][k]:6d} {v * 1e3:8.3f}')
        if cells is port:
            split = collections.defaultdict(float)
            split_count = collections.Counter()
            for name, state in port_roots.items():
                key = prefix + name
                if key in power:
                    split[(kind(name, cells[name][0]), state)] += power[key]
                    split_count[(kind(name, cells[name][0]), state)] += 1
            print('  by clock root:')
            for (k, state), v in sorted(split.items()):
                print(f'  {k:13s} {state:8s} {split_count[(k, state)]:6d} {v * 1e3:8.3f}')
        print()


main()
