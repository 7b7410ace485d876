#!/usr/bin/env python3
"""Functional ECO netlist difference

Compares the patched synthesis with the routed netlist of the released top,
register by register, and writes the edits that carry the patch into the
routed database as a Tcl list.
"""

import argparse
import gzip
import hashlib
import random
import re
import sys
from collections import defaultdict

sys.setrecursionlimit(200000)

# Cells that hold state or stand as blocks: their outputs are leaves of a cone
SEQUENTIAL = re.compile(r'^(S?DFF|SDF|DHL|DLL|ICG)')
BUFFER = re.compile(r'^(BUF|HB[0-9])')
INVERTER = re.compile(r'^INV')
TIE = re.compile(r'^TIE(HI|LO)')
# Pins that the layout adds and the patch never names
SCAN_PINS = {'SI', 'SE'}
SCAN_PORTS = re.compile(r'^scan_out\[')


def cell_function(master):
    """The master's function, without drive strength and threshold voltage"""
    base = master.split('_ASAP7')[0]
    return re.sub(r'x[0-9p]+f?$', '', base)


def read_lef_pins(paths):
    """Output pins of each macro in the LEF files"""
    outputs = defaultdict(set)
    inputs = defaultdict(set)
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    macro = words[1]
                elif words[0] == 'PIN' and macro:
                    pin = words[1]
                elif words[0] == 'DIRECTION' and macro and pin:
                    if words[1].startswith('OUTPUT'):
                        outputs[macro].add(pin)
                    else:
                        inputs[macro].add(pin)
                elif words[0] == 'END' and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    return outputs, inputs


class Netlist:
    """A flat structural Verilog netlist of one module"""

    def __init__(self, path, outputs):
        self.path = path
        self.instances = {}
        self.inputs = set()
        self.output_ports = set()
        self.driver = {}
        self.loads = defaultdict(list)
        text = open(path).read()
        text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
        text = re.sub(r'//[^\n]*', '', text)
        body = text[text.index(';') + 1:text.rindex('endmodule')]
        for statement in body.split(';'):
            statement = statement.strip()
            if not statement:
                continue
            words = statement.split(None, 1)
            if words[0] in ('input', 'output', 'inout'):
                self._ports(words[0], words[1])
                continue
            if words[0] in ('wire', 'assign'):
                if words[0] == 'assign':
                    raise SystemExit(f'eco: {path}: assign statements are not supported: {statement[:80]}')
                continue
            self._instance(statement)
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if pin in outputs.get(master, ()):
                    if net in self.driver:
                        raise SystemExit(f'eco: {path}: net {net} has two drivers')
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        print(f'eco: read {path}: {len(self.instances)} instances, {len(self.driver)} driven nets')

    def _ports(self, direction, declaration):
        match = re.match(r'\[(\d+):(\d+)\]\s*(.*)', declaration.strip())
        if match:
            high, low, names = int(match.group(1)), int(match.group(2)), match.group(3)
            bits = range(min(high, low), max(high, low) + 1)
        else:
            names, bits = declaration, None
        for name in names.split(','):
            name = name.strip()
            nets = [f'{name}[{bit}]' for bit in bits] if bits is not None else [name]
            (self.inputs if direction == 'input' else self.output_ports).update(nets)

    def _instance(self, statement):
        match = re.match(r'(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$', statement, flags=re.S)
        if not match:
            raise SystemExit(f'eco: {self.path}: unreadable statement: {statement[:80]}')
        master, name, connections = match.groups()
        name = unescape(name)
        pins = {}
        for pin, net in re.findall(r'\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)', connections):
            net = net.strip()
            if net.startswith('{'):
                bits = [unescape(bit.strip()) for bit in net[1:-1].split(',')]
                for index, bit in enumerate(reversed(bits)):
                    if bit:
                        pins[f'{pin}[{index}]'] = bit
            elif net:
                pins[pin] = unescape(net)
        self.instances[name] = (master, pins)


def unescape(name):
    return name[1:] if name.startswith('\\') else name


class Signatures:
    """Structural signatures of nets, shared between netlists: equal numbers
    mean the same function of the same registers, blocks and ports, with
    buffers, inverter pairs, drive strength and threshold voltage left out"""

    def __init__(self):
        self.table = {}
        self.keys = []

    def intern(self, key):
        if key not in self.table:
            self.table[key] = len(self.keys)
            self.keys.append(key)
        return self.table[key]

    def of_netlist(self, netlist):
        memo = {}

        def signature(net):
            if net in memo:
                return memo[net]
            if net in netlist.inputs:
                result = self.intern(('port', net))
            elif net not in netlist.driver:
                result = self.intern(('undriven', net))
            else:
                name, pin = netlist.driver[net]
                master, pins = netlist.instances[name]
                function = cell_function(master)
                if SEQUENTIAL.match(function) or not master.endswith(('_L', '_R', '_SL')):
                    result = self.intern(('leaf', name, pin))
                elif TIE.match(function):
                    result = self.intern(('constant', function == 'TIEHI'))
                elif BUFFER.match(function):
                    result = signature(pins['A'])
                elif INVERTER.match(function):
                    inner = signature(pins['A'])
                    key = self.keys[inner]
                    if key[0] == 'not':
                        result = key[1]
                    else:
                        result = self.intern(('not', inner))
                else:
                    inputs = tuple(sorted((p, signature(n)) for p, n in pins.items() if p != pin and (name, p) in load_set))
                    result = self.intern(('gate', function, pin, inputs))
            memo[net] = result
            return result

        load_set = {load for loads in netlist.loads.values() for load in loads}
        for net in sorted(set(netlist.driver) | set(netlist.loads)):
            signature(net)
        return memo


def read_functions(paths):
    """Output functions of the library's cells, by cell function and pin"""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as library:
            cell = pin = None
            for line in library:
                match = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    expression = match.group(1)
                    if re.search(r"[^A-Za-z0-9_!*+^()\s]", expression):
                        raise SystemExit(f'eco: cannot read the function of {cell}/{pin}: {expression}')
                    python = re.sub(r'([A-Za-z_][A-Za-z0-9_]*)', r"v['\1']", expression)
                    python = python.replace('!', '~').replace('*', '&').replace('+', '|')
                    functions[(cell_function(cell), pin)] = (expression, eval('lambda v: ' + python))
    return functions


class Simulation:
    """Values of a netlist's nets under one assignment of its leaves"""

    def __init__(self, netlist, functions, leaf_value, mask):
        self.netlist = netlist
        self.functions = functions
        self.leaf_value = leaf_value
        self.mask = mask
        self.memo = {}

    def leaf(self, net):
        """The name of the leaf that drives a net, or None behind a gate"""
        if net in self.netlist.inputs:
            return ('port', net)
        driver = self.netlist.driver.get(net)
        if driver is None:
            return ('undriven', net)
        name, pin = driver
        master = self.netlist.instances[name][0]
        function = cell_function(master)
        if SEQUENTIAL.match(function) or not master.endswith(('_L', '_R', '_SL')):
            return ('leaf', name, pin)
        return None

    def value(self, net):
        if net in self.memo:
            return self.memo[net]
        leaf = self.leaf(net)
        if leaf is not None:
            result = self.leaf_value(leaf) & self.mask
        else:
            name, pin = self.netlist.driver[net]
            master, pins = self.netlist.instances[name]
            key = (cell_function(master), pin)
            if key not in self.functions:
                raise SystemExit(f'eco: no function for {master}/{pin}')
            inputs = {p: self.value(n) for p, n in pins.items() if self.netlist.driver.get(n) != (name, p)}
            result = self.functions[key][1](inputs) & self.mask
        self.memo[net] = result
        return result

    def support(self, net, limit, memo):
        """The leaves behind a net, or None past the limit"""
        if net in memo:
            return memo[net]
        leaf = self.leaf(net)
        if leaf is not None:
            result = frozenset([leaf])
        else:
            memo[net] = None
            name, pin = self.netlist.driver[net]
            pins = self.netlist.instances[name][1]
            result = frozenset()
            for p, n in pins.items():
                if self.netlist.driver.get(n) == (name, p):
                    continue
                inner = self.support(n, limit, memo)
                if inner is None:
                    result = None
                    break
                result = result | inner
                if len(result) > limit:
                    result = None
                    break
        memo[net] = result
        return result


def truth_tables(variables):
    """Exhaustive patterns of each variable over 2**variables bits"""
    size = 1 << variables
    full = (1 << size) - 1
    patterns = []
    for index in range(variables):
        width = 1 << index
        block = ((1 << width) - 1) << width
        patterns.append(block * full // ((1 << (2 * width)) - 1))
    return patterns, full


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--patched', required=True, help='synthesis of the patched RTL')
    parser.add_argument('--routed', required=True, help='netlist of the released routed top')
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--lib', action='append', required=True, help='Liberty files, for the cell functions')
    parser.add_argument('--exact-limit', type=int, default=20, help='leaves up to which a shared net is proved by all patterns')
    parser.add_argument('--changed', required=True, help='registers that the equivalence checker found changed or new')
    parser.add_argument('--prefix', required=True, help='name prefix of new cells and nets')
    parser.add_argument('--out', required=True, help='Tcl file of edits')
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    outputs, _ = read_lef_pins(args.lef)
    patched = Netlist(args.patched, outputs)
    routed = Netlist(args.routed, outputs)
    signatures = Signatures()
    routed_signature = signatures.of_netlist(routed)
    patched_signature = signatures.of_netlist(patched)

    # Nets of the routed top by signature, the cone's root first
    def preference(net):
        driver = routed.driver.get(net)
        if net in routed.inputs or net in routed.output_ports:
            return 3
        if driver is None:
            return 4
        function = cell_function(routed.instances[driver[0]][0])
        return 1 if BUFFER.match(function) or INVERTER.match(function) else 0

    routed_net_of = {}
    for net, value in sorted(routed_signature.items(), key=lambda item: (preference(item[0]), item[0])):
        if preference(net) < 4:
            routed_net_of.setdefault(value, net)

    # Nets of equal function: random values at the leaves, the same for a
    # leaf of either netlist, give candidates, and every pattern of their
    # leaves proves them before a routed net stands in for a patched one
    functions = read_functions(args.lib)
    width = 4096
    mask = (1 << width) - 1

    def random_leaf(leaf):
        seed = int.from_bytes(hashlib.sha256(repr(leaf).encode()).digest()[:8], 'big')
        return random.Random(seed).getrandbits(width)

    routed_simulation = Simulation(routed, functions, random_leaf, mask)
    patched_simulation = Simulation(patched, functions, random_leaf, mask)
    routed_by_value = {}
    for net in sorted(set(routed.driver) | set(routed.inputs), key=lambda n: (preference(n), n)):
        if preference(net) < 4:
            routed_by_value.setdefault(routed_simulation.value(net), net)
    routed_support_memo = {}
    patched_support_memo = {}
    proved = {'equal': 0, 'unequal': 0, 'too wide': 0}

    def functional_match(net):
        candidate = routed_by_value.get(patched_simulation.value(net))
        if candidate is None:
            return None
        patched_support = patched_simulation.support(net, args.exact_limit, patched_support_memo)
        routed_support = routed_simulation.support(candidate, args.exact_limit, routed_support_memo)
        if patched_support is None or routed_support is None or len(patched_support | routed_support) > args.exact_limit:
            proved['too wide'] += 1
            return None
        leaves = sorted(patched_support | routed_support)
        patterns, full = truth_tables(len(leaves))
        assignment = dict(zip(leaves, patterns))
        exact_patched = Simulation(patched, functions, lambda leaf: assignment[leaf], full)
        exact_routed = Simulation(routed, functions, lambda leaf: assignment[leaf], full)
        if exact_patched.value(net) != exact_routed.value(candidate):
            proved['unequal'] += 1
            return None
        proved['equal'] += 1
        return candidate

    # Sinks that the patch changes: those that the equivalence checker found
    # to differ, and every sink whose cone reads a new register
    listed = {'changed': [], 'new': [], 'removed': []}
    with open(args.changed) as changed_file:
        for line in changed_file:
            words = line.split()
            if words and not words[0].startswith('#'):
                listed[words[0]].append(words[1:])
    if listed['removed']:
        raise SystemExit(f'eco: the patch removes registers, which this flow does not handle: {listed["removed"]}')
    new_registers = sorted(name for name, (master, _) in patched.instances.items()
                           if name not in routed.instances and SEQUENTIAL.match(cell_function(master)))
    if sorted(words[0] for words in listed['new']) != new_registers:
        raise SystemExit(f'eco: new registers differ between the check ({listed["new"]}) and the netlists ({new_registers})')
    pin_of = {'data': 'D'}
    changed = []
    for name, pin in listed['changed']:
        if pin not in pin_of or name not in patched.instances:
            raise SystemExit(f'eco: cannot place the changed point {name}:{pin}')
        changed.append((name, pin_of[pin], patched.instances[name][1][pin_of[pin]]))

    leaves = {}

    def reads_new(net):
        if net in leaves:
            return leaves[net]
        leaves[net] = False
        driver = patched.driver.get(net)
        if driver is not None:
            name, pin = driver
            master, pins = patched.instances[name]
            if name in new_registers:
                leaves[net] = True
            elif not (SEQUENTIAL.match(cell_function(master)) or not master.endswith(('_L', '_R', '_SL'))):
                leaves[net] = any(reads_new(n) for p, n in pins.items() if patched.driver.get(n) != (name, p))
        return leaves[net]

    for name, (master, pins) in sorted(patched.instances.items()):
        if name in new_registers:
            continue
        if not (SEQUENTIAL.match(cell_function(master)) or not master.endswith(('_L', '_R', '_SL'))):
            continue
        for pin, net in sorted(pins.items()):
            if patched.driver.get(net) != (name, pin) and reads_new(net) and (name, pin, net) not in changed:
                changed.append((name, pin, net))
    for port in sorted(patched.output_ports):
        if port in patched.driver or port in patched.loads:
            if reads_new(port):
                changed.append(('port', port, port))

    # Copy the cones of the changed sinks, down to nets that the routed top has
    copied = {}
    net_map = {}
    cells = []
    nets = []

    def map_net(net):
        if net in net_map:
            return net_map[net]
        value = patched_signature[net]
        if value in routed_net_of:
            net_map[net] = routed_net_of[value]
            return net_map[net]
        if patched.driver.get(net) and patched.driver[net][0] not in new_registers:
            match = functional_match(net)
            if match is not None:
                net_map[net] = match
                return match
        driver = patched.driver.get(net)
        if driver is None:
            raise SystemExit(f'eco: {net} of the patched netlist has no driver and no routed equal')
        name, pin = driver
        new_net = f'{args.prefix}_net_{len(nets)}'
        nets.append(new_net)
        net_map[net] = new_net
        if name not in copied:
            master, pins = patched.instances[name]
            is_register = name in new_registers
            new_name = name if is_register else f'{args.prefix}_cell_{len(cells)}'
            copied[name] = new_name
            entry = {'name': new_name, 'master': master, 'source': name, 'pins': {}}
            cells.append(entry)
            for other_pin, other_net in sorted(pins.items()):
                if patched.driver.get(other_net) == (name, other_pin):
                    continue
                entry['pins'][other_pin] = None
            for other_pin in list(entry['pins']):
                if is_register and other_pin == 'CLK':
                    # the layout hangs a new flop on a leaf of the tree of this clock
                    entry['pins'][other_pin] = 'clock:' + clock_source(pins[other_pin])
                else:
                    entry['pins'][other_pin] = map_net(pins[other_pin])
        for entry in cells:
            if entry['source'] == name:
                entry.setdefault('outputs', {})[pin] = new_net
        return new_net

    def clock_source(net):
        while net not in patched.inputs:
            driver = patched.driver.get(net)
            if driver is None:
                raise SystemExit(f'eco: clock net {net} has no source')
            name, pin = driver
            master, pins = patched.instances[name]
            if cell_function(master).startswith('ICG'):
                return name
            if not BUFFER.match(cell_function(master)):
                raise SystemExit(f'eco: clock net {net} is driven by {master} {name}')
            net = pins['A']
        return net

    # New registers first, so that cones through them end at the new flops
    for name in new_registers:
        master, pins = patched.instances[name]
        for pin, net in pins.items():
            if patched.driver.get(net) == (name, pin):
                map_net(net)
    connections = []
    for name, pin, net in changed:
        if name in new_registers:
            continue
        connections.append((name, pin, map_net(net)))

    # Count the cones whole, down to registers, blocks and ports, for the report
    cone = set()
    pending = [net for _, _, net in changed]
    for name in new_registers:
        pending += [n for p, n in patched.instances[name][1].items() if p != 'CLK' and patched.driver.get(n) != (name, p)]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = patched.driver.get(net)
        if driver is None or patched_simulation.leaf(net) is not None:
            continue
        cone.add(driver[0])
        pins = patched.instances[driver[0]][1]
        pending += [n for p, n in pins.items() if patched.driver.get(n) != (driver[0], p)]

    # Write the edits
    def quote(text):
        return '{' + text + '}'

    with open(args.out, 'w') as tcl:
        tcl.write('# Generated by flow/eco/netlist_diff.py from the patched synthesis and the routed top\n')
        tcl.write(f'set eco_new_registers {{{" ".join(quote(n) for n in new_registers)}}}\n')
        tcl.write('set eco_nets {\n')
        for net in nets:
            tcl.write(f'  {quote(net)}\n')
        tcl.write('}\n')
        tcl.write('set eco_cells {\n')
        for entry in cells:
            pins = ' '.join(f'{pin} {quote(net)}' for pin, net in sorted(entry['pins'].items()))
            outs = ' '.join(f'{pin} {quote(net)}' for pin, net in sorted(entry.get('outputs', {}).items()))
            tcl.write(f'  {{{quote(entry["name"])} {entry["master"]} {{{pins}}} {{{outs}}}}}\n')
        tcl.write('}\n')
        tcl.write('set eco_connections {\n')
        for name, pin, net in connections:
            tcl.write(f'  {{{quote(name)} {pin} {quote(net)}}}\n')
        tcl.write('}\n')

    with open(args.report, 'w') as report:
        report.write(f'patched netlist: {args.patched}\nrouted netlist: {args.routed}\n')
        report.write(f'new registers: {len(new_registers)}\n')
        for name in new_registers:
            report.write(f'  {name}\n')
        sinks = sorted({(n, p) for n, p, _ in changed if n not in new_registers})
        report.write(f'changed sinks: {len(sinks)}\n')
        for name, pin in sinks:
            report.write(f'  {name}/{pin}\n')
        report.write(f'cells in the whole cones of those sinks in the patched netlist: {len(cone) + len(new_registers)}\n')
        report.write(f'cells copied from the patched netlist: {len(cells)}\n')
        functions = defaultdict(int)
        for entry in cells:
            functions[entry['master']] += 1
        for master, count in sorted(functions.items()):
            report.write(f'  {master} {count}\n')
        reused = sum(1 for net, mapped in net_map.items() if not mapped.startswith(args.prefix + '_net_'))
        report.write(f'routed nets reused as cone inputs: {reused}\nnew nets: {len(nets)}\n')
        report.write(f'shared nets proved by all patterns of their leaves: {proved["equal"]}; '
                     f'candidates refuted: {proved["unequal"]}; past {args.exact_limit} leaves, not tried: {proved["too wide"]}\n')
    print(f'eco: {len(new_registers)} new registers, {len(connections)} changed sinks, '
          f'{len(cells)} cells to copy, {len(nets)} new nets')
    print(f'eco: wrote {args.out} and {args.report}')


if __name__ == '__main__':
    main()
