#!/usr/bin/env python3
"""Finds the nets of the release 2.0 netlist that the clipping flag reads.

Most terms carry no name, so the netlist is simulated on random register states and a
net is taken when it matches the term on every sample. Address registers are mostly 0 on
the samples, so that the register decodes are seen. The ECO netlist is proved equal to
the patched RTL afterwards, so a wrong match fails there.
"""
import argparse
import gzip
import random
import re
import sys

SAMPLES = 2048
MASK = (1 << SAMPLES) - 1


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as f:
            text = f.read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            body = text[match.end():text.find('\n  cell', match.end())]
            pins = {}
            for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{([^{}]*)', body):
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', pin.group(2))
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin.group(2))
                pins[pin.group(1)] = (direction.group(1) if direction else None,
                                      function.group(1) if function else None)
            sequential = bool(re.search(r'\b(ff|latch|clock_gating_integrated_cell)\s*[(:]', body))
            cells[name] = {'pins': pins, 'sequential': sequential}
    return cells


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith('\\') else name


def read_netlist(path):
    text = re.sub(r'//[^\n]*', '', open(path).read())
    instances = {}
    assigns = []
    for statement in text[text.index(';') + 1:].split(';'):
        s = statement.strip()
        if s.startswith('endmodule'):
            break
        if not s or s.split()[0] in ('wire', 'input', 'output'):
            continue
        if s.startswith('assign'):
            left, right = s[len('assign'):].split('=')
            assigns.append((plain(left), plain(right)))
            continue
        match = re.match(r'(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$', s, re.S)
        if not match:
            sys.exit(f'eco_taps: cannot read the statement {s[:120]!r}')
        pins = {}
        for pin in re.finditer(r'\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,\s*\.|$)', match.group(3).strip(), re.S):
            net = pin.group(2).strip()
            if net.startswith('{'):
                parts = [plain(x) for x in re.split(r'\s*,\s*', net.strip('{} \n'))]
                for index, part in enumerate(parts):
                    pins[f'{pin.group(1)}[{len(parts) - 1 - index}]'] = part
            elif net:
                pins[pin.group(1)] = plain(net)
        instances[plain(match.group(2))] = (match.group(1), pins)
    return instances, assigns


def register_key(name):
    return re.sub(r'\$.*$', '', name)


class Netlist:
    def __init__(self, instances, assigns, library):
        self.instances = instances
        self.library = library
        self.driver = {}
        self.loads = {}
        for name, (cell, pins) in instances.items():
            for pin, net in pins.items():
                if self.direction(cell, pin) == 'output':
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for left, right in assigns:
            self.driver[left] = ('=', right)
        self.values = {}
        self.functions = {}

    def direction(self, cell, pin):
        if cell.startswith('fakeram'):
            return 'output' if pin.startswith('rd_out') else 'input'
        info = self.library.get(cell)
        if info is None:
            sys.exit(f'eco_taps: no Liberty view of {cell}')
        return info['pins'].get(pin, (None, None))[0]

    def source(self, kind, key):
        generator = random.Random(f'{kind}:{key}')
        return generator.getrandbits(SAMPLES)

    def register(self, name):
        key = register_key(name)
        value = self.source('register', key)
        address = re.match(r'u_axi_slave\.access_address\[(\d+)\]$', key)
        if address and int(address.group(1)) > 3:
            for round in range(3):
                value &= self.source(f'bias{round}', key)
        return value

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current == 'scan_en':
                self.values[current] = 0
                continue
            driver = self.driver.get(current)
            if driver is None:
                self.values[current] = self.source('port', current)
                continue
            name, pin = driver
            if name == '=':
                if pin in self.values:
                    self.values[current] = self.values[pin]
                else:
                    stack.append(pin)
                continue
            cell, pins = self.instances[name]
            info = self.library.get(cell)
            if cell.startswith('fakeram') or (info['sequential'] and pin not in ('Q', 'QN')):
                self.values[current] = self.source('macro', f'{name}/{pin}')
                continue
            if info['sequential']:
                state = self.register(name)
                self.values[current] = state if pin == 'Q' else ~state & MASK
                continue
            inputs = {p: n for p, n in pins.items() if self.direction(cell, p) == 'input'}
            missing = [n for n in inputs.values() if n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            function = self.functions.get((cell, pin))
            if function is None:
                text = info['pins'][pin][1].replace('!', '~').replace('*', '&').replace('+', '|')
                text = re.sub(r'\b([A-Za-z_]\w*)\b', r'v["\1"]', text)
                function = eval('lambda v: (' + text + ') & MASK')
                self.functions[(cell, pin)] = function
            self.values[current] = function({p: self.values[n] for p, n in inputs.items()})
        return self.values[net]


def overflow(netlist, lane):
    prefix = f'u_datapath.u_lane{lane}.'
    sample = [netlist.register(prefix + f's4_sample[{i}]') for i in range(16)]
    correction = [netlist.register(prefix + f's4_correction[{i}]') for i in range(16)]
    result = 0
    for k in range(SAMPLES):
        s = sum(((sample[i] >> k) & 1) << i for i in range(16))
        c = sum(((correction[i] >> k) & 1) << i for i in range(16))
        s -= (s >> 15) << 16
        c -= (c >> 15) << 16
        rounded = (s + c + 2) >> 2
        if rounded < -8192 or rounded > 8191:
            result |= 1 << k
    return result


def address_is(netlist, word):
    result = MASK
    for bit in range(2, 16):
        value = netlist.register(f'u_axi_slave.access_address[{bit}]')
        result &= value if (word >> bit) & 1 else ~value & MASK
    return result


def unique(nets, function, what, prefix=''):
    ones = bin(function).count('1')
    if ones < SAMPLES // 32 or ones > SAMPLES - SAMPLES // 32:
        sys.exit(f'eco_taps: {what} is too rare on the samples to match ({ones})')
    found = sorted(n for n in nets.get(function, []) if n.startswith(prefix))
    if not found:
        sys.exit(f'eco_taps: no net carries {what}')
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--output', required=True)
    args = parser.parse_args()

    instances, assigns = read_netlist(args.netlist)
    wanted = {cell for cell, pins in instances.values()}
    library = read_liberty(args.liberty, wanted)
    netlist = Netlist(instances, assigns, library)
    registers = {register_key(i) for i in instances}
    for name in ('u_core_reset_sync.second_stage', 'u_core_access.arm', 'u_monitor.u_capture.armed',
                 'u_monitor.u_capture.capturing', 'u_monitor.u_capture.correlating',
                 'u_monitor.u_capture.index_open', 'u_registers.waiting'):
        if name not in registers:
            sys.exit(f'eco_taps: no register {name}')

    nets = {}
    for net in set(netlist.driver) | set(netlist.loads):
        nets.setdefault(netlist.value(net), []).append(net)

    lines = ['# written by scripts/eco_taps.py from ' + args.netlist]

    def put(key, found):
        lines.append(f'set eco_tap({key}) {{{" ".join(found)}}}')

    for lane in range(8):
        found = unique(nets, overflow(netlist, lane), f'lane {lane} overflow', f'u_datapath.u_lane{lane}.')
        if len(found) != 1:
            sys.exit(f'eco_taps: lane {lane} has {len(found)} overflow nets: {found}')
        put(f'overflow{lane}', found)

    arm = netlist.register('u_core_access.arm')
    busy = (netlist.register('u_monitor.u_capture.armed') | netlist.register('u_monitor.u_capture.capturing')
            | netlist.register('u_monitor.u_capture.correlating'))
    accept = arm & ~busy & MASK
    put('accept', unique(nets, accept, 'the accepted arm'))
    put('accept_n', unique(nets, ~accept & MASK, 'the inverse of the accepted arm'))
    index_write = netlist.register('u_monitor.u_capture.capturing') & netlist.register('u_monitor.u_capture.index_open')
    put('index_write', unique(nets, index_write, 'the index write'))
    put('core_ok', unique(nets, netlist.register('u_core_reset_sync.second_stage'), 'the core reset synchronizer'))
    waiting_n = ~netlist.register('u_registers.waiting') & MASK
    put('status_select', unique(nets, address_is(netlist, 0x0C) & waiting_n, 'the STATUS read select'))
    put('id_decode', unique(nets, address_is(netlist, 0x00), 'the ID decode'))
    with open(args.output, 'w') as f:
        f.write('\n'.join(lines) + '\n')
    print(f'eco_taps: {len(lines) - 1} terms written to {args.output}')


if __name__ == '__main__':
    main()
