"""Cuts the fan-in cones of new and changed registers out of a netlist.

Reads the flat netlists of the patched and the released RTL, and writes a Tcl file of the cells, nets and boundary
connections that the layout edit needs.
"""
import argparse
import fnmatch
import re
import sys

CELL = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.S | re.M)
PIN = re.compile(r'\.(\w+)\(\s*([^()]*?)\s*\)')
CLOCK_PINS = {'CLK'}
SCAN_PINS = {'SE', 'SI'}
OUTPUT_PINS = {'Y', 'QN', 'Q', 'GCLK', 'CON', 'SN', 'H', 'L'}


def fail(message):
    print(f'eco_cones: {message}', file=sys.stderr)
    sys.exit(1)


def plain(name):
    return name[1:] if name.startswith('\\') else name


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(');', text.index('module')) + 2:text.rindex('endmodule')]
    ports = {}
    for direction, width, names in re.findall(r'^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);', body, re.M):
        for name in names.split(','):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(':'))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f'{name}[{bit}]'] = direction
            else:
                ports[name] = direction
    cells = {}
    for master, name, pins in CELL.findall(body):
        if master in ('input', 'output', 'inout', 'wire', 'module'):
            continue
        connections = {pin: plain(net) for pin, net in PIN.findall(pins) if net}
        cells[plain(name)] = (master, connections)
    if not cells:
        fail(f'no cells read from {path}')
    return ports, cells


def is_sequential(master):
    return master.startswith(('DFF', 'SDF', 'ICG', 'DHL', 'DLL'))


def is_macro(master):
    return master.startswith('fake')


def output_pins(master, connections):
    return [pin for pin in connections if pin in OUTPUT_PINS]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('released', help='netlist of the released RTL')
    parser.add_argument('targets', help='file of register patterns whose logic changed')
    parser.add_argument('output')
    args = parser.parse_args()

    ports, cells = read_netlist(args.netlist)
    _, released_cells = read_netlist(args.released)
    released = {name for name, (master, _) in released_cells.items() if is_sequential(master)}
    patterns = [line.split('#')[0].strip() for line in open(args.targets)]
    patterns = [pattern for pattern in patterns if pattern]

    # DRIVERS
    driver = {}
    for name, (master, connections) in cells.items():
        for pin in output_pins(master, connections):
            net = connections[pin]
            if net in driver:
                fail(f'net {net} has two drivers')
            driver[net] = (name, pin)
    for port, direction in ports.items():
        if direction == 'input':
            driver[port] = ('port', port)

    # NEW AND CHANGED STATE ELEMENTS
    sequential = {name for name, (master, _) in cells.items() if is_sequential(master)}
    new = {name for name in sequential if name not in released}
    changed = set()
    for pattern in patterns:
        matches = [name for name in sequential if fnmatch.fnmatchcase(name, pattern)]
        if not matches:
            fail(f'pattern {pattern} matches no register')
        changed |= {name for name in matches if name in released}

    # A register that reads a new one must have been listed as changed.
    for name, (master, connections) in cells.items():
        if name in new or name in changed or not is_sequential(master):
            continue
        stack = [net for pin, net in connections.items() if pin not in CLOCK_PINS | SCAN_PINS | set(output_pins(master, connections))]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen or net not in driver:
                continue
            seen.add(net)
            source, pin = driver[net]
            if source == 'port':
                continue
            source_master, source_connections = cells[source]
            if source in new:
                fail(f'{name} reads the new element {source} but is not listed as changed')
            if is_sequential(source_master) or is_macro(source_master):
                continue
            stack.extend(net for pin, net in source_connections.items() if pin not in output_pins(source_master, source_connections))

    # CONES
    # A net that feeds the D pin of an unchanged register carries the same
    # function in the layout, so the cone stops there and reads that pin's
    # net in the database.
    unchanged_inputs = {}
    for name, (master, connections) in cells.items():
        if name in new or name in changed or name not in released or not master.startswith('DFF'):
            continue
        if 'D' in connections:
            unchanged_inputs.setdefault(connections['D'], name)
    cone = {}
    boundary = {}
    roots = []
    for name in sorted(new | changed):
        master, connections = cells[name]
        for pin, net in connections.items():
            if pin in output_pins(master, connections) or pin in CLOCK_PINS | SCAN_PINS:
                continue
            roots.append((name, pin, net))
    stack = [net for _, _, net in roots]
    visited = set()
    while stack:
        net = stack.pop()
        if net in visited:
            continue
        visited.add(net)
        if net not in driver:
            fail(f'net {net} has no driver')
        source, pin = driver[net]
        if source == 'port':
            boundary[net] = ('port', net, '')
            continue
        master, connections = cells[source]
        if source in new:
            continue
        if net in unchanged_inputs and not is_sequential(master):
            boundary[net] = ('input', unchanged_inputs[net], 'D')
            continue
        if is_sequential(master) or is_macro(master):
            if source not in released and not is_macro(master):
                fail(f'{source} is neither new nor in the released netlist')
            boundary[net] = ('inst', source, pin)
            continue
        cone[net] = source
        stack.extend(n for p, n in connections.items() if p not in output_pins(master, connections))

    cone_cells = sorted(set(cone.values()))

    # CLOCKS
    # Each new element takes its clock from a released one that shares its
    # clock net in the patched netlist, preferring the nearest in the
    # hierarchy. An element behind a new gate takes that gate's output.
    clock_readers = {}
    for name, (master, connections) in cells.items():
        if 'CLK' in connections and is_sequential(master):
            clock_readers.setdefault(connections['CLK'], []).append(name)

    def prefix(a, b):
        length = 0
        for x, y in zip(a.split('.'), b.split('.')):
            if x != y:
                break
            length += 1
        return length

    with open(args.output, 'w') as out:
        out.write(f'# Generated by eco_cones.py from the patched netlist; do not edit.\n')
        out.write(f'set eco_new {{{" ".join("{" + n + "}" for n in sorted(new))}}}\n')
        out.write(f'set eco_changed {{{" ".join("{" + n + "}" for n in sorted(changed))}}}\n')
        out.write('set eco_cells {\n')
        for name in sorted(new) + cone_cells:
            master, connections = cells[name]
            pins = []
            for pin, net in sorted(connections.items()):
                if name in new and pin in CLOCK_PINS | SCAN_PINS:
                    continue
                if net in boundary:
                    kind, source, source_pin = boundary[net]
                    pins.append(f'{{{pin} {kind} {{{source}}} {source_pin}}}')
                else:
                    pins.append(f'{{{pin} net {{{net}}} {{}}}}')
            out.write(f'  {{{{{name}}} {master} {{{" ".join(pins)}}}}}\n')
        out.write('}\n')
        out.write('set eco_roots {\n')
        for name, pin, net in roots:
            if name in changed:
                kind, source, source_pin = boundary.get(net, ('net', net, ''))
                out.write(f'  {{{{{name}}} {pin} {kind} {{{source}}} {source_pin}}}\n')
        out.write('}\n')
        out.write('set eco_clocks {\n')
        for name in sorted(new):
            master, connections = cells[name]
            clock = connections.get('CLK')
            source, pin = driver.get(clock, (None, None))
            if source in new:
                out.write(f'  {{{{{name}}} new {{{source}}} {{}}}}\n')
                continue
            siblings = [s for s in clock_readers.get(clock, []) if s in released and cells[s][0][:3] == master[:3]]
            if not siblings:
                siblings = [s for s in clock_readers.get(clock, []) if s in released]
            if not siblings:
                fail(f'{name} has no released element on its clock net {clock}')
            best = max(prefix(name, s) for s in siblings)
            siblings = sorted(s for s in siblings if prefix(name, s) == best)
            out.write(f'  {{{{{name}}} twin {{{" ".join("{" + s + "}" for s in siblings)}}} {{}}}}\n')
        out.write('}\n')
    print(f'eco_cones: {len(new)} new elements, {len(changed)} changed registers, '
          f'{len(cone_cells)} cone cells, {len(boundary)} boundary nets')


if __name__ == '__main__':
    main()
