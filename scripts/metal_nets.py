"""Binds the ports of the metal-only change to nets of the released netlist, and proves the result.

Every input port is found by name (a register's pin) or by its function, computed exhaustively over the registers
of a released register's input cone. The change is then applied to a copy of the netlist in memory, and the next
state of every changed register is compared with what the release-1.5 text asks for, over every assignment of its
cone. Writes the bindings and the pins to move as Tcl for the layout step.
"""
import argparse
import gzip
import re
import sys

from eco_cones import plain, read_netlist


def fail(message):
    print(f'metal_nets FAIL: {message}')
    sys.exit(1)


# LIBERTY FUNCTIONS
def read_functions(paths):
    functions = {}
    for path in paths:
        text = (gzip.open(path, 'rt') if path.endswith('.gz') else open(path)).read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)', text):
            end = text.find('\n  cell (', match.end())
            body = text[match.end():end if end > 0 else len(text)]
            for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s{4}\}', body, re.S):
                function = re.search(r'function\s*:\s*"([^"]+)"', pin.group(2))
                if function and re.search(r'direction\s*:\s*"?output', pin.group(2)):
                    functions.setdefault(match.group(1), {})[pin.group(1)] = function.group(1)
    if not functions:
        fail('no cell functions read')
    return functions


def parse(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!()*&+|^']", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def either():
        node = exclusive()
        while peek() in ('+', '|'):
            take()
            node = ('or', node, exclusive())
        return node

    def exclusive():
        node = both()
        while peek() == '^':
            take()
            node = ('xor', node, both())
        return node

    def both():
        node = unary()
        while peek() in ('*', '&') or (peek() is not None and peek() not in ('+', '|', '^', ')', "'")):
            if peek() in ('*', '&'):
                take()
            node = ('and', node, unary())
        return node

    def unary():
        token = take()
        if token == '!':
            node = ('not', unary())
        elif token == '(':
            node = either()
            take()
        elif token in ('0', '1'):
            node = ('const', int(token))
        else:
            node = ('pin', token)
        while peek() == "'":
            take()
            node = ('not', node)
        return node

    tree = either()
    if position[0] != len(tokens):
        fail(f'cannot read the function {text}')
    return tree


def evaluate(tree, values, mask):
    kind = tree[0]
    if kind == 'pin':
        return values[tree[1]]
    if kind == 'const':
        return mask if tree[1] else 0
    if kind == 'not':
        return mask ^ evaluate(tree[1], values, mask)
    left = evaluate(tree[1], values, mask)
    right = evaluate(tree[2], values, mask)
    return left & right if kind == 'and' else left | right if kind == 'or' else left ^ right


# NETLIST
class Netlist:
    def __init__(self, ports, cells, functions):
        self.ports = ports
        self.cells = cells
        self.functions = functions
        self.trees = {}
        self.driver = {}
        self.sinks = {}
        for name, (master, connections) in cells.items():
            outputs = functions.get(master, {})
            for pin, net in connections.items():
                if pin in outputs or (master.startswith('fake') and pin.startswith(('rd_out', 'dout'))):
                    self.driver[net] = (name, pin)
                else:
                    self.sinks.setdefault(net, []).append((name, pin))
        for port, direction in ports.items():
            if direction == 'input':
                self.driver[port] = ('port', port)

    def sequential(self, master):
        outputs = self.functions.get(master, {})
        return any(f in ('IQ', 'IQN') for f in outputs.values()) or master.startswith(('ICG', 'fake', 'DHL', 'DLL'))

    def tree(self, master, pin):
        if (master, pin) not in self.trees:
            self.trees[master, pin] = parse(self.functions[master][pin])
        return self.trees[master, pin]

    def cone(self, net):
        """Leaf nets (register outputs, ports) and gate output nets behind a net."""
        leaves, gates, stack, seen = set(), [], [net], set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current not in self.driver:
                fail(f'net {current} has no driver')
            source, pin = self.driver[current]
            if source == 'port':
                leaves.add(current)
                continue
            master, connections = self.cells[source]
            if self.sequential(master):
                leaves.add(current)
                continue
            gates.append(current)
            stack.extend(n for p, n in connections.items() if p not in self.functions[master])
        return leaves, gates

    def register(self, net):
        """The register name and polarity of a leaf net."""
        source, pin = self.driver[net]
        if source == 'port':
            return net, True
        name = re.sub(r'\$_\w+$', '', source)
        return name, pin != 'QN'

    def simulate(self, net, values, mask, override=None):
        """Value of a net, with leaves given and some nets given a function of other nets."""
        known = dict(values)
        override = override or {}

        def value(current):
            if current in known:
                return known[current]
            if current in override:
                function, inputs = override[current]
                known[current] = function(*[value(n) for n in inputs])
                return known[current]
            source, pin = self.driver.get(current, (None, None))
            if source is None or source == 'port' or self.sequential(self.cells[source][0]):
                fail(f'the net {current} is outside the cone being simulated')
            master, connections = self.cells[source]
            inputs = {p: value(n) for p, n in connections.items() if p not in self.functions[master]}
            known[current] = evaluate(self.tree(master, pin), inputs, mask)
            return known[current]

        sys.setrecursionlimit(100000)
        return value(net)


def patterns(count):
    """Bit vectors that enumerate every assignment of count variables."""
    size = 1 << count
    mask = (1 << size) - 1
    vectors = []
    for index in range(count):
        block = 1 << index
        unit = ((1 << block) - 1) << block
        vector = 0
        for offset in range(0, size, 2 * block):
            vector |= unit << offset
        vectors.append(vector & mask)
    return vectors, mask


class Space:
    """Every assignment of the registers behind a set of nets; registers are named, leaves keep polarity."""
    def __init__(self, netlist, roots, extra=()):
        leaves = set()
        self.gates = set()
        for root in roots:
            found, gates = netlist.cone(root)
            leaves |= found
            self.gates |= set(gates)
        self.netlist = netlist
        self.leaves = sorted(leaves)
        self.extra = list(extra)
        if len(self.leaves) + len(self.extra) > 22:
            fail(f'a cone of {len(self.leaves)} registers is too wide to enumerate')
        vectors, self.mask = patterns(len(self.leaves) + len(self.extra))
        self.values = dict(zip(self.leaves, vectors))
        self.free = dict(zip(self.extra, vectors[len(self.leaves):]))
        self.registers = {}
        for leaf in self.leaves:
            name, true = netlist.register(leaf)
            self.registers[name] = self.values[leaf] if true else self.mask ^ self.values[leaf]

    def reg(self, name):
        if name not in self.registers:
            fail(f'register {name} is not in the cone')
        return self.registers[name]

    def field(self, name, width):
        return [self.reg(f'{name}[{bit}]') for bit in range(width)]

    def net(self, net, override=None, values=None):
        merged = dict(self.values)
        merged.update(values or {})
        return self.netlist.simulate(net, merged, self.mask, override)

    def find(self, function, what):
        """The gate output nets of the cone whose function is the given one."""
        found = [net for net in sorted(self.gates) if self.net(net) == function]
        if not found:
            fail(f'no net of the released netlist carries {what}')
        return found


def difference(space, a, b, width):
    """(a - b) mod 2**width == 0, 1 or -1, for bit-vector fields."""
    mask = space.mask
    borrow = 0
    bits = []
    for index in range(width):
        x, y = a[index] if index < len(a) else 0, b[index] if index < len(b) else 0
        bits.append(x ^ y ^ borrow)
        borrow = ((mask ^ x) & y) | ((mask ^ (x ^ y)) & borrow)
    zero = mask
    for bit in bits:
        zero &= mask ^ bit
    one = bits[0]
    for bit in bits[1:]:
        one &= mask ^ bit
    minus = mask
    for bit in bits:
        minus &= bit
    return zero | one | minus


# THE CHANGE'S DESCRIPTION
def read_description(path):
    text = re.sub(r'//[^\n]*', '', open(path).read())
    ports = re.findall(r'(input|output)\s+wire\s+(\[\d+:\d+\]\s*)?(\w+)', text)
    names = []
    for direction, width, name in ports:
        if width:
            high, low = map(int, re.findall(r'\d+', width))
            names += [(direction, f'{name}[{bit}]') for bit in range(low, high + 1)]
        else:
            names.append((direction, name))
    instances = []
    for master, name, pins in re.findall(r'^\s*(\w+_ASAP7_75t_\w+)\s+(\w+)\s*\((.*?)\);', text, re.M | re.S):
        connections = {pin: net.strip() for pin, net in re.findall(r'\.(\w+)\(([^()]*)\)', pins)}
        instances.append((name, master, connections))
    if not instances:
        fail(f'no instances in {path}')
    return names, instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist', help='routed netlist of release 1.4')
    parser.add_argument('description', help='structural description of the change')
    parser.add_argument('libraries', help='file that lists the Liberty files')
    parser.add_argument('output', help='Tcl for the layout step')
    args = parser.parse_args()

    functions = read_functions(open(args.libraries).read().split())
    ports, cells = read_netlist(args.netlist)
    netlist = Netlist(ports, cells, functions)
    names, instances = read_description(args.description)

    def instance(prefix):
        found = [name for name in cells if re.sub(r'\$_\w+$', '', name) == prefix]
        if len(found) != 1:
            fail(f'{len(found)} instances are named {prefix}')
        return found[0]

    def pin_net(prefix, pin):
        return cells[instance(prefix)][1][pin]

    bind = {}
    proofs = []

    # BY NAME
    enable = instance('u_host.u_regs.ctrl_enable')
    sample_reference = instance('u_ctrl.maxdist[0]')
    bind['register_clk'] = cells[enable][1]['CLK']
    bind['sample_clk'] = cells[sample_reference][1]['CLK']
    bind['write_data_n1'] = pin_net('u_host.u_crossing.access_data[1]', 'QN')
    if netlist.register(bind['write_data_n1'])[1]:
        fail('write data bit 1 is not read from an inverting output')

    # BY FUNCTION: THE CTRL REGISTER
    # ENABLE's next state is rst_n & (write ? data[0] : ENABLE). With ENABLE at
    # 1 and data[0] at 0 it is rst_n & ~write, the hold term.
    enable_d = cells[enable][1]['D']
    space = Space(netlist, [enable_d])
    enable_leaf = cells[enable][1]['QN']
    data0_leaf = pin_net('u_host.u_crossing.access_data[0]', 'QN')
    hold = space.net(enable_d, values={enable_leaf: 0, data0_leaf: space.mask})
    reset_n = space.reg('u_core_reset.sync_stage2')
    bind['enable_hold_n'] = space.find(space.mask ^ hold, 'the inverted hold term of CTRL.ENABLE')[-1]
    bind['core_rst_n'] = space.find(reset_n, 'the core reset, active low')[-1]
    bind['core_rst'] = space.find(space.mask ^ reset_n, 'the core reset, active high')[0]

    # BY FUNCTION: THE ADDRESS TERMS OF THE READ
    read1 = instance('u_host.u_regs.read_data[1]')
    read1_d = cells[read1][1]['D']
    space = Space(netlist, [read1_d])
    address = space.field('u_host.u_crossing.access_address', 6)
    bind['address_high'] = space.find(address[3] | address[4] | address[5], 'address bits 5 to 3 not all zero')[0]
    bind['address_mid'] = space.find(address[2], 'address bit 2')[0]
    bind['address_low'] = space.find(address[0] | address[1], 'address bits 1 and 0 not both zero')[0]

    # BY PROOF: THE READ TERM AND THE LANES' ORIENTATION TERMS
    # A term is the net that, ANDed with the change's mask at every sink, gives
    # the next state that the release asks for. The search takes every gate
    # net of the cone in turn, and the term must be unique up to buffers.
    def outputs(cell):
        master, connections = cells[cell]
        return [connections[pin] for pin in netlist.functions.get(master, {}) if pin in connections]

    def reach(net, space, root):
        """Gate nets that a net reaches on its way to the root, and the nets where it leaves the cone."""
        seen, stack, leaving = set(), [net], set()
        while stack:
            current = stack.pop()
            for sink, pin in netlist.sinks.get(current, []):
                if current == root:
                    continue
                if not outputs(sink):
                    leaving.add(current)
                for out in outputs(sink):
                    if out == root:
                        continue
                    if out not in space.gates:
                        leaving.add(current)
                    elif out not in seen:
                        seen.add(out)
                        stack.append(out)
        return seen, leaving

    def search(space, root, mask_of, expected, what, exit_allowed=lambda space, net: False):
        found = []
        for net in sorted(space.gates):
            sinks = netlist.sinks.get(net, [])
            if net == root or not sinks:
                continue
            # A term may reach other logic only through the nets that the
            # caller allows, such as a lane's accept term.
            closure, leaving = reach(net, space, root)
            if any(not exit_allowed(space, other) for other in leaving):
                continue
            masked = dict(space.values)
            masked[net] = space.net(net) & mask_of(space)
            if netlist.simulate(root, masked, space.mask) == expected(space):
                found.append((len(closure), net))
        if not found:
            fail(f'no net of the released netlist can be masked to give {what}')
        found.sort()
        print(f'terms for {what}: {" ".join(net for _, net in found)}')
        return [net for _, net in found]

    # Read data bit 1: with ORIENT_OFF set and CTRL addressed, the register
    # loads 1. Bit 0 loads ENABLE exactly when CTRL is addressed in an access,
    # so that condition is the difference of bit 0's next state in ENABLE.
    read0 = instance('u_host.u_regs.read_data[0]')
    read0_d = cells[read0][1]['D']
    read0_space = Space(netlist, [read0_d])
    read1_leaves = set(netlist.cone(read1_d)[0])
    alone = {leaf: 0 for leaf in read0_space.leaves if leaf not in read1_leaves and leaf != enable_leaf}

    def ctrl_read(space, design):
        """Bit 0's next state differs with ENABLE exactly when CTRL is read; ENABLE's output is inverted."""
        values = dict(space.values)
        values.update(alone)
        high = design.simulate(read0_d, dict(values, **{enable_leaf: 0}), space.mask)
        low = design.simulate(read0_d, dict(values, **{enable_leaf: space.mask}), space.mask)
        return high & (space.mask ^ low)

    # The condition may not depend on the registers that only bit 0 reads, so
    # that it can be carried into bit 1's cone with them held at 0.
    full = read0_space.net(read0_d, values={enable_leaf: 0})
    full &= read0_space.mask ^ read0_space.net(read0_d, values={enable_leaf: read0_space.mask})
    if full != ctrl_read(read0_space, netlist):
        fail('the read of CTRL.ENABLE depends on more than the access and its address')
    space = Space(netlist, [read1_d], extra=['orient_off'])
    orient = space.free['orient_off']
    old_read = space.net(read1_d)
    condition = ctrl_read(space, netlist)
    address = space.field('u_host.u_crossing.access_address', 6)
    select = space.mask
    for bit in address:
        select &= space.mask ^ bit
    read_terms = search(space, read1_d, lambda s: s.mask ^ (select & orient),
                        lambda s: old_read | (condition & orient), 'the read-back of ORIENT_OFF')
    bind['read_term'] = read_terms[0]
    proofs.append(f'read_data[1]: {len(space.leaves)} registers and the switch, {1 << (len(space.leaves) + 1)} assignments')

    for tile in range(4):
        for lane in range(2):
            index = 2 * tile + lane
            valid = instance(f'g_tile[{tile}].u_tile.u_lane{lane}.operand_valid')
            valid_d = cells[valid][1]['D']
            space = Space(netlist, [valid_d], extra=['orient_off'])
            prefix = f'g_tile[{tile}].u_tile.'
            level_near = difference(space, space.field(prefix + f'g_copy[{lane}].level', 3), space.field(prefix + 'kp_level', 3), 4)
            orient_near = difference(space, space.field(prefix + f'g_copy[{lane}].orient', 4), space.field(prefix + 'kp_orient', 4), 4)
            grant = space.reg(prefix + f'grant[{lane}]')
            reset_n = space.reg('u_core_reset.sync_stage2')
            orient = space.free['orient_off']
            old = space.net(valid_d)
            if old != reset_n & grant & level_near & orient_near:
                fail(f'lane {index}: the released window test is not the one of the interface note')
            # The lane's pending output reads the accept term, or the
            # orientation verdict on its way to it, so the term may reach it
            # there. The equivalence check of the routed netlist covers it.
            accept = grant & level_near & orient_near
            terms = search(space, valid_d, lambda s: s.mask ^ orient,
                           lambda s: reset_n & grant & level_near & (orient_near | orient), f'the window test of lane {index}',
                           exit_allowed=lambda s, net: s.net(net) in (accept, s.mask ^ accept, orient_near, s.mask ^ orient_near))
            bind[f'lane_miss[{index}]'] = terms[0]
            proofs.append(f'lane {index}: {len(space.leaves)} registers and the switch, {1 << (len(space.leaves) + 1)} assignments')

    # CHECK THE DESCRIPTION
    for direction, name in names:
        if direction == 'input' and name not in bind:
            fail(f'no binding for the input {name}')

    # PROOF OF THE CHANGED NETLIST
    # The description goes into a copy of the netlist, its outputs take over
    # the sinks of the terms they replace, and each changed register's next
    # state is compared with the release's rule over every assignment of its
    # cone, the new registers included.
    changed = {name: (master, dict(connections)) for name, (master, connections) in cells.items()}
    local = {}

    def new_net(net):
        if net in ("1'b0", "1'b1"):
            return net
        if net in bind:
            return bind[net]
        return local.setdefault(net, f'metal.{net}')

    moves = []
    for direction, name in names:
        if direction == 'output':
            term = bind[name.replace('_new', '')]
            for sink, pin in netlist.sinks.get(term, []):
                moves.append((sink, pin, new_net(name)))
    for sink, pin, net in moves:
        changed[sink][1][pin] = net
    tie = 'metal.tie'
    changed['metal.tie_cell'] = ('TIELOx1_ASAP7_75t_L', {'L': tie})
    for name, master, connections in instances:
        changed[f'metal.{name}'] = (master, {pin: tie if net == "1'b0" else new_net(net) for pin, net in connections.items()})
    after = Netlist(ports, changed, functions)
    ctrl_bit = after.cells['metal.u_ctrl_bit'][1]['QN']
    sample = after.cells['metal.u_sample'][1]['QN']

    # CTRL.ORIENT_OFF loads as ENABLE does, from write data bit 1.
    ctrl_d = after.cells['metal.u_ctrl_bit'][1]['D']
    space = Space(after, [ctrl_d, enable_d])
    data1_leaf = bind['write_data_n1']
    swapped = dict(space.values)
    swapped[enable_leaf] = space.values[ctrl_bit]
    swapped[data0_leaf] = space.values[data1_leaf]
    if space.net(ctrl_d) != after.simulate(enable_d, swapped, space.mask):
        fail('CTRL.ORIENT_OFF does not load as CTRL.ENABLE does')
    proofs.append(f'CTRL.ORIENT_OFF: {len(space.leaves)} registers')

    # The sample loads as bit 0 of the MAXDIST sample does, whose reset value is 0.
    sample_d = after.cells['metal.u_sample'][1]['D']
    maxdist_d = cells[sample_reference][1]['D']
    space = Space(after, [sample_d, maxdist_d])
    swapped = dict(space.values)
    swapped[pin_net('u_host.u_regs.maxdist_reg[0]', 'QN')] = space.values[ctrl_bit]
    if space.net(sample_d) != after.simulate(maxdist_d, swapped, space.mask):
        fail('the batch sample does not load as the MAXDIST sample does')
    proofs.append(f'batch sample: {len(space.leaves)} registers')

    # Read data bit 1 also reads ORIENT_OFF where bit 0 reads ENABLE.
    space = Space(after, [read1_d])
    orient = space.mask ^ space.values[ctrl_bit]
    reference = netlist.simulate(read1_d, dict(space.values), space.mask)
    if space.net(read1_d) != reference | (ctrl_read(space, after) & orient):
        fail('read data bit 1 does not read ORIENT_OFF at the address of CTRL')
    proofs.append(f'read_data[1]: {len(space.leaves)} registers')

    # Each lane accepts on level alone while the sample is set.
    for tile in range(4):
        for lane in range(2):
            valid_d = cells[instance(f'g_tile[{tile}].u_tile.u_lane{lane}.operand_valid')][1]['D']
            space = Space(after, [valid_d])
            prefix = f'g_tile[{tile}].u_tile.'
            level_near = difference(space, space.field(prefix + f'g_copy[{lane}].level', 3), space.field(prefix + 'kp_level', 3), 4)
            orient_near = difference(space, space.field(prefix + f'g_copy[{lane}].orient', 4), space.field(prefix + 'kp_orient', 4), 4)
            rule = space.reg('u_core_reset.sync_stage2') & space.reg(prefix + f'grant[{lane}]') & level_near
            rule &= orient_near | (space.mask ^ space.values[sample])
            if space.net(valid_d) != rule:
                fail(f'lane {2 * tile + lane} does not follow the switch')
            proofs.append(f'lane {2 * tile + lane}: {len(space.leaves)} registers, the sample among them')

    # REACH
    # Registers that the new nets reach beyond those proved here, such as the
    # tiles' unit enables through the lanes' pending outputs, are left to the
    # equivalence check of the routed netlist against the 1.5 RTL.
    proved = {'metal.u_ctrl_bit', 'metal.u_sample', read1}
    proved |= {instance(f'g_tile[{t}].u_tile.u_lane{b}.operand_valid') for t in range(4) for b in range(2)}
    stack = [net for name, (master, connections) in changed.items() if name.startswith('metal.')
             for pin, net in connections.items() if pin in functions.get(master, {})]
    seen, reached = set(), set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for sink, pin in after.sinks.get(net, []):
            master = after.cells[sink][0]
            if after.sequential(master):
                if sink not in proved and not master.startswith('fake'):
                    reached.add(re.sub(r'\$_\w+$', '', sink))
                continue
            stack.extend(n for p, n in after.cells[sink][1].items() if p in functions.get(master, {}))
    left = sorted(reached)

    # WRITE
    with open(args.output, 'w') as out:
        out.write('# Generated by metal_nets.py from the released netlist and the description of the change.\n')
        out.write('set metal_bind {\n')
        for direction, name in names:
            if direction == 'input':
                out.write(f'  {{{name}}} {{{bind[name]}}}\n')
        out.write('}\n')
        out.write('set metal_moves {\n')
        for direction, name in names:
            if direction != 'output':
                continue
            source = name.replace('_new', '')
            net = bind[source]
            for sink, pin in sorted(netlist.sinks.get(net, [])):
                out.write(f'  {{{name}}} {{{net}}} {{{sink}}} {pin}\n')
        out.write('}\n')
        out.write('set metal_cells {\n')
        for name, master, connections in instances:
            pins = ' '.join(f'{{{pin} {{{net}}}}}' for pin, net in sorted(connections.items()))
            out.write(f'  {{{name}}} {master} {{{pins}}}\n')
        out.write('}\n')
    for name in sorted(bind):
        print(f'bind {name:18s} {bind[name]}')
    for line in proofs:
        print(f'proved {line}')
    if left:
        print(f'left to the equivalence check, reached through the new nets: {", ".join(left)}')
    print(f'metal_nets PASS: {len(bind)} ports bound, {len(instances)} cells in the change')


if __name__ == '__main__':
    main()
