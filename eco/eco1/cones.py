"""Writes the netlist change of ECO 1 as Tcl lists for the router.

The cones behind each changed register pin and behind every register that
only the patched synthesis has are taken from that netlist. Their leaves are
registers, ports and constants, named so that the router finds them in the
routed database of the release.
"""
import argparse
import hashlib
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {'Y', 'QN', 'Q', 'CON', 'SN', 'GCLK', 'H', 'L'}
STATEMENT_RE = re.compile(r'^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_]\S*)\s*\((.*)\)\s*$', re.S)
PIN_RE = re.compile(r'\.(\w+)\s*\(\s*([^()]*?)\s*\)')


def is_sequential(cell):
    return cell.startswith(('DFF', 'SDF', 'ASYNC', 'ICG', 'fake'))


def is_output(cell, pin):
    if cell.startswith('fake'):
        return pin.startswith(('rd_out', 'rdata_out'))
    return pin in OUTPUT_PINS


def base_name(name):
    return re.sub(r'\$_[A-Z0-9_]+_$', '', name)


class Netlist:
    def __init__(self, path):
        self.insts = {}
        self.ports = set()
        with open(path) as handle:
            text = re.sub(r'/\*.*?\*/', ' ', handle.read(), flags=re.S)
        for statement in text.split(';'):
            words = statement.split()
            if not words:
                continue
            if words[0] in ('input', 'output'):
                self.ports.add(words[-1])
                continue
            if words[0] in ('module', 'wire', 'assign', 'endmodule'):
                continue
            match = STATEMENT_RE.match(statement)
            if match:
                pins = {pin: net.strip() for pin, net in PIN_RE.findall(match.group(3))}
                self.insts[match.group(2).strip().lstrip('\\')] = (match.group(1), pins)
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell, pins) in self.insts.items():
            for pin, net in list(pins.items()):
                if net.startswith('{'):
                    bits = [bit.strip() for bit in net.strip('{} ').split(',')]
                    del pins[pin]
                    for index, bit in enumerate(reversed(bits)):
                        pins['%s[%d]' % (pin, index)] = bit
            for pin, net in pins.items():
                if is_output(cell, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.registers = {base_name(name): name for name, (cell, _) in self.insts.items()
                          if is_sequential(cell) and not cell.startswith(('ICG', 'fake'))}

    def signatures(self):
        """A signature of each net's function: its gates by kind, up to
        registers (by name), ports and ties. Buffers are transparent."""
        memo = {}

        def signature(net):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in memo:
                    stack.pop()
                    continue
                driver = self.driver.get(current)
                if driver is None:
                    memo[current] = 'port:' + current
                    stack.pop()
                    continue
                name, pin = driver
                cell, pins = self.insts[name]
                if is_sequential(cell):
                    memo[current] = 'reg:%s:%s' % (base_name(name), pin)
                    stack.pop()
                    continue
                inputs = [(p, v) for p, v in sorted(pins.items()) if not is_output(cell, p)]
                missing = [v for _, v in inputs if v not in memo]
                if missing:
                    stack.extend(missing)
                    continue
                kind = re.sub(r'x\d+(p\d+)?f?_ASAP7.*$', '', cell)
                if kind == 'BUF':
                    memo[current] = memo[inputs[0][1]]
                else:
                    text = repr((kind, pin, [(p, memo[v]) for p, v in inputs]))
                    memo[current] = hashlib.sha1(text.encode()).hexdigest()
                stack.pop()
            return memo[net]

        return signature

    def gate_of(self, register):
        """The clock gate whose output clocks a register, by base name."""
        net = self.insts[self.registers[register]][1]['CLK']
        name, _ = self.driver[net]
        if not self.insts[name][0].startswith('ICG'):
            sys.exit('%s is not behind a clock gate' % register)
        return name


def tcl_list(items):
    return '{' + ' '.join(items) + '}'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--release', required=True, help='synthesis of release 1.0')
    parser.add_argument('--patched', required=True, help='synthesis of the patched RTL')
    parser.add_argument('--layout', required=True, help='netlist of the release\'s routed layout')
    parser.add_argument('--changed', required=True)
    parser.add_argument('--exclude', default='', help='name patterns of flops that stay out of scan')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    old = Netlist(args.release)
    new = Netlist(args.patched)
    layout = Netlist(args.layout)
    exclude = [re.compile(re.escape(p).replace(r'\*', '.*') + '$') for p in args.exclude.split()]

    # CHANGE POINTS
    # Each is a pin of the patched netlist and the instance of the release
    # that carries it.
    points = []
    with open(args.changed) as handle:
        for line in handle:
            words = line.split('#')[0].split()
            if not words:
                continue
            target, pin = words
            if target.startswith('gate-of:'):
                register = target[len('gate-of:'):]
                points.append((new.gate_of(register), pin, old.gate_of(register)))
            else:
                if target not in new.registers or target not in old.registers:
                    sys.exit('%s is not a register of both netlists' % target)
                points.append((new.registers[target], pin, old.registers[target]))

    added = sorted(set(new.registers) - set(old.registers))
    removed = sorted(set(old.registers) - set(new.registers))
    if removed:
        sys.exit('registers removed by the patch are not handled: %s' % ' '.join(removed))

    # UNCHANGED LOGIC
    # A net of the patched netlist whose gates and leaves equal those of a
    # net of the release's routed layout is taken from the layout, not
    # copied. Buffers count for nothing.
    old_signature = layout.signatures()
    new_signature = new.signatures()
    release_nets = {}
    for net, (name, pin) in layout.driver.items():
        cell = layout.insts[name][0]
        if not is_sequential(cell) and not cell.startswith(('TIE', 'BUF')):
            release_nets.setdefault(old_signature(net), (name, pin))
    kept = {}
    root_nets = set()

    # CONES
    # Gates behind the change points and the added registers' inputs, up to
    # registers, clock gates, macros, ports, ties and kept logic.
    cone = set()
    roots = [new.insts[name][1][pin] for name, pin, _ in points]
    for register in added:
        cell, pins = new.insts[new.registers[register]]
        roots.extend(net for pin, net in pins.items() if pin != 'CLK' and not is_output(cell, pin))
    root_nets = set(roots)
    stack = list(roots)
    while stack:
        net = stack.pop()
        if net not in new.driver:
            continue
        name, _ = new.driver[net]
        cell, pins = new.insts[name]
        if is_sequential(cell) or name in cone:
            continue
        if net not in root_nets and not cell.startswith('TIE'):
            match = release_nets.get(new_signature(net))
            if match:
                kept[net] = match
                continue
        cone.add(name)
        stack.extend(net for pin, net in pins.items() if not is_output(cell, pin))

    added_names = {new.registers[register] for register in added}

    # NET REFERENCES
    # new:NAME is a net that the ECO makes, reg:INSTANCE:PIN the output of a
    # register of the release, port:NAME a port's net.
    def reference(net):
        if net in ("1'b0", "1'b1"):
            sys.exit('constant %s on a cone pin; synthesis gives ties' % net)
        driver = new.driver.get(net)
        if driver is None:
            if net not in new.ports and net.split('[')[0] not in new.ports:
                sys.exit('net %s has no driver and is no port' % net)
            return 'port:' + net
        if net in kept:
            return 'pin:%s:%s' % kept[net]
        name, pin = driver
        if name in cone or name in added_names:
            return 'new:eco1_net' + re.sub(r'[^A-Za-z0-9]', '_', net).strip('_')
        register = base_name(name)
        if register in old.registers:
            return 'reg:%s:%s' % (old.registers[register], pin)
        sys.exit('cone leaf %s (%s) has no counterpart in the release' % (name, new.insts[name][0]))

    # CELLS
    cells = []
    for name in sorted(cone):
        cell, pins = new.insts[name]
        connections = []
        for pin, net in sorted(pins.items()):
            connections.extend([pin, reference(net)])
        cells.append(tcl_list(['eco1' + name, cell, tcl_list(connections)]))

    # FLOPS
    # Clocked like a register of the release: the one beside it on the same
    # clock net or clock gate in the patched netlist.
    flops = []
    for register in added:
        name = new.registers[register]
        cell, pins = new.insts[name]
        clock_net = pins['CLK']
        sibling = ''
        for load, pin in new.loads[clock_net]:
            if pin == 'CLK' and load not in added_names and base_name(load) in old.registers:
                sibling = old.registers[base_name(load)]
                break
        if clock_net in ('clk', 'pclk'):
            clock = 'port:' + clock_net
        elif sibling:
            clock = 'like:' + sibling
        else:
            sys.exit('no register of the release shares the clock of %s' % name)
        scan = 0 if any(pattern.match(register) for pattern in exclude) else 1
        connections = []
        for pin, net in sorted(pins.items()):
            if pin != 'CLK':
                connections.extend([pin, reference(net)])
        domain = 'pclk' if clock_net == 'pclk' or sibling_clock(new, clock_net) == 'pclk' else 'clk'
        flops.append(tcl_list([name, cell, clock, domain, str(scan), tcl_list(connections)]))

    # Every load of an added register must be in the ECO.
    for name in added_names:
        cell, pins = new.insts[name]
        for load, pin in new.loads[pins['QN']]:
            if load not in cone and load not in added_names and \
                    not any(load == point[0] for point in points):
                sys.exit('%s feeds %s.%s, which the ECO leaves unchanged' % (name, load, pin))

    rewire = [tcl_list([release_name, pin, reference(new.insts[name][1][pin])])
              for name, pin, release_name in points]

    with open(args.out, 'w') as handle:
        handle.write('# Written by eco/eco1/cones.py from %s and %s; do not edit.\n'
                     % (args.release, args.patched))
        handle.write('set eco_cells {\n%s\n}\n' % '\n'.join('  ' + cell for cell in cells))
        handle.write('set eco_flops {\n%s\n}\n' % '\n'.join('  ' + flop for flop in flops))
        handle.write('set eco_rewire {\n%s\n}\n' % '\n'.join('  ' + item for item in rewire))
    print('%d change points, %d added registers (%d scan), %d cone cells, %d nets kept from the release'
          % (len(points), len(added), sum(int(flop.split()[4]) for flop in flops), len(cells), len(kept)))


def sibling_clock(netlist, net):
    """The port behind a clock net, through clock gates."""
    while net not in ('clk', 'pclk'):
        driver = netlist.driver.get(net)
        if driver is None:
            return ''
        net = netlist.insts[driver[0]][1]['CLK']
    return net


if __name__ == '__main__':
    main()
