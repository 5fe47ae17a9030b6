#!/usr/bin/env python3
"""Functional ECO patch from a resynthesized netlist onto a routed database's netlist.

Both netlists are simulated with the same random values on every register output, macro output and
input port. A register of the new netlist that is missing from the old one, or whose next-state values
differ, is changed. Its fan-in cone is copied back to the first nets whose values equal those of an old
net, which the copy then reads. The result is a Tcl script for OpenROAD and a list of what it does.
"""

import argparse
import random
import re
import sys
from collections import defaultdict

WIDTH = 1 << 18
MASK = (1 << WIDTH) - 1


# liberty
def liberty_cells(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
        name = match.group(1)
        depth, position = 1, match.end()
        while depth:
            brace = re.compile(r'[{}]').search(text, position)
            depth += 1 if brace.group() == '{' else -1
            position = brace.end()
        body = text[match.end():position]
        sequential = bool(re.search(r'\b(ff|latch|clock_gating_integrated_cell|statetable)\b', body))
        pins = {}
        for pin in re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            end = body.find('\n    pin', pin.end())
            part = body[pin.end(): end if end > 0 else len(body)]
            direction = re.search(r'direction\s*:\s*"?(\w+)', part)
            function = re.search(r'\bfunction\s*:\s*"([^"]*)"', part)
            pins[pin.group(1)] = (direction.group(1) if direction else None,
                                  function.group(1) if function else None)
        cells[name] = {'sequential': sequential, 'pins': pins}
    return cells


def macro_pins(paths):
    macros = {}
    for path in paths:
        text = open(path).read()
        for macro in re.finditer(r'^MACRO\s+(\S+)(.*?)^END\s+\1', text, re.S | re.M):
            pins = {}
            for pin in re.finditer(r'^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1', macro.group(2), re.S | re.M):
                direction = re.search(r'DIRECTION\s+(\w+)', pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else None
            macros[macro.group(1)] = pins
    return macros


def compile_function(expression):
    tokens = re.findall(r"[A-Za-z_]\w*|[()!'*&+|^]|[01]", expression)
    position = 0

    def parse_or():
        nonlocal position
        left = parse_xor()
        while position < len(tokens) and tokens[position] in '+|':
            position += 1
            left = f'({left} | {parse_xor()})'
        return left

    def parse_xor():
        nonlocal position
        left = parse_and()
        while position < len(tokens) and tokens[position] == '^':
            position += 1
            left = f'({left} ^ {parse_and()})'
        return left

    def parse_and():
        nonlocal position
        left = parse_unary()
        while position < len(tokens) and (tokens[position] in '*&' or tokens[position] == '(' or
                                          tokens[position] == '!' or re.match(r'\w', tokens[position])):
            if tokens[position] in '*&':
                position += 1
            left = f'({left} & {parse_unary()})'
        return left

    def parse_unary():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == '!':
            value = f'(M ^ {parse_unary()})'
        elif token == '(':
            value = parse_or()
            position += 1
        elif token == '1':
            value = 'M'
        elif token == '0':
            value = '0'
        else:
            value = f'v["{token}"]'
        while position < len(tokens) and tokens[position] == "'":
            position += 1
            value = f'(M ^ {value})'
        return value

    code = parse_or()
    return eval(f'lambda v, M: {code}')


# structural verilog
class Netlist:
    def __init__(self, path):
        text = open(path).read()
        text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
        text = re.sub(r'\(\*.*?\*\)', '', text, flags=re.S)
        text = re.sub(r'//[^\n]*', '', text)
        self.inputs, self.outputs = [], []
        self.instances = {}
        self.assigns = []
        self.buses = {}
        body = text[text.index(';') + 1:text.rindex('endmodule')]
        for statement in self.statements(body):
            words = statement.split(None, 1)
            if not words:
                continue
            if words[0] in ('input', 'output', 'inout', 'wire'):
                for name in self.declared(words[1]):
                    if words[0] == 'input':
                        self.inputs.append(name)
                    elif words[0] == 'output':
                        self.outputs.append(name)
            elif words[0] == 'assign':
                left, right = words[1].split('=', 1)
                left_bits, right_bits = self.expand(left), self.expand(right)
                if len(left_bits) != len(right_bits):
                    raise SystemExit(f'eco: unparsed assignment: {statement[:80]}')
                self.assigns += list(zip(left_bits, right_bits))
            else:
                match = re.match(r'(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$', statement, re.S)
                if not match:
                    raise SystemExit(f'eco: unparsed statement: {statement[:80]}')
                pins = {}
                for pin in re.finditer(r'\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)', match.group(3), re.S):
                    if not pin.group(2):
                        continue
                    bits = self.expand(pin.group(2))
                    if len(bits) == 1 and not pin.group(2).strip().startswith('{'):
                        pins[pin.group(1)] = bits[0]
                    else:
                        for index, bit in enumerate(reversed(bits)):
                            pins[f'{pin.group(1)}[{index}]'] = bit
                self.instances[self.unescape(match.group(2))] = (match.group(1), pins)

    def expand(self, text):
        text = text.strip()
        if text.startswith('{'):
            bits = []
            for part in self.split_concatenation(text[1:text.rindex('}')]):
                bits += self.expand(part)
            return bits
        constant = re.match(r"(\d+)'([bhd])([0-9a-fA-FxzXZ_]+)$", text)
        if constant:
            width, base, digits = int(constant.group(1)), constant.group(2), constant.group(3).replace('_', '')
            value = int(digits.replace('x', '0').replace('z', '0'), {'b': 2, 'h': 16, 'd': 10}[base])
            return ['<1>' if value >> bit & 1 else '<0>' for bit in range(width - 1, -1, -1)]
        if text.startswith('\\'):
            return [self.unescape(text)]
        text = re.sub(r'\s+', '', text)
        select = re.match(r'(\w+)\[(\d+):(\d+)\]$', text)
        if select:
            high, low = int(select.group(2)), int(select.group(3))
            step = -1 if high >= low else 1
            return [f'{select.group(1)}[{bit}]' for bit in range(high, low + step, step)]
        if text in self.buses:
            high, low = self.buses[text]
            step = -1 if high >= low else 1
            return [f'{text}[{bit}]' for bit in range(high, low + step, step)]
        return [text]

    @staticmethod
    def split_concatenation(text):
        parts, depth, current = [], 0, ''
        for token in re.finditer(r'\\\S+\s|[{},]|[^{},\\]+', text):
            value = token.group()
            if value == ',' and depth == 0:
                parts.append(current)
                current = ''
                continue
            depth += value == '{'
            depth -= value == '}'
            current += value
        if current.strip():
            parts.append(current)
        return parts

    @staticmethod
    def statements(body):
        statement = []
        for token in re.finditer(r'\\\S+\s|[^;\\]+|;', body):
            if token.group() == ';':
                yield ''.join(statement).strip()
                statement = []
            else:
                statement.append(token.group())

    @staticmethod
    def unescape(name):
        # an escaped identifier keeps its brackets as characters, as the database writes them
        if name.startswith('\\'):
            return name[1:].strip().replace('[', '\\[').replace(']', '\\]')
        return name.strip()

    def declared(self, text):
        match = re.match(r'\s*\[(\d+):(\d+)\]\s*(.*)', text, re.S)
        names = [self.unescape(name) for name in re.split(r',\s*', (match.group(3) if match else text).strip())]
        if not match:
            return names
        high, low = int(match.group(1)), int(match.group(2))
        for name in names:
            self.buses[name] = (high, low)
        step = -1 if high >= low else 1
        return [f'{name}[{bit}]' for name in names for bit in range(high, low + step, step)]


class Simulation:
    """Values of every net under the shared random sources."""

    def __init__(self, netlist, cells, macros, sources, log):
        self.netlist, self.cells = netlist, cells
        self.value = {'<0>': 0, '<1>': MASK}
        self.driver = {}
        self.log = log
        alias = {}
        for left, right in netlist.assigns:
            alias[left] = right
        self.alias = alias
        for name in netlist.inputs:
            self.value[name] = sources(('port', name))
        gates = []
        for inst, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            if cell is None:
                # a macro or a hardened block: its outputs are sources
                directions = macros.get(master)
                if directions is None:
                    raise SystemExit(f'eco: no LEF names the pins of {master}')
                for pin, net in pins.items():
                    if directions.get(pin) == 'OUTPUT':
                        self.driver[net] = (inst, pin)
                continue
            for pin, net in pins.items():
                direction, function = cell['pins'].get(pin, (None, None))
                if direction == 'output':
                    self.driver[net] = (inst, pin)
            if cell['sequential']:
                continue
            gates.append(inst)
        for inst, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            if cell is None or cell['sequential']:
                for pin, net in pins.items():
                    if self.driver.get(net) == (inst, pin):
                        self.value[net] = sources(('pin', inst, pin))
        self.functions = {}
        pending = set(gates)
        users = defaultdict(list)
        for inst in gates:
            master, pins = netlist.instances[inst]
            for pin, net in pins.items():
                if cells[master]['pins'].get(pin, (None,))[0] == 'input':
                    users[self.resolve(net)].append(inst)
        ready = [inst for inst in gates if self.inputs_known(inst)]
        while ready:
            inst = ready.pop()
            if inst not in pending:
                continue
            pending.discard(inst)
            master, pins = netlist.instances[inst]
            for net in self.evaluate(inst):
                for user in users.get(net, []):
                    if user in pending and self.inputs_known(user):
                        ready.append(user)
        if pending:
            log(f'eco: {len(pending)} gates left without values (loops or undriven inputs), taken as 0')
            for inst in pending:
                master, pins = netlist.instances[inst]
                for pin, net in pins.items():
                    if cells[master]['pins'].get(pin, (None,))[0] == 'output':
                        self.value.setdefault(net, 0)

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 100:
            net, seen = self.alias[net], seen + 1
        return net

    def get(self, net):
        net = self.resolve(net)
        return self.value.get(net)

    def inputs_known(self, inst):
        master, pins = self.netlist.instances[inst]
        for pin, net in pins.items():
            if self.cells[master]['pins'].get(pin, (None,))[0] == 'input' and self.get(net) is None:
                if self.resolve(net) not in self.driver and not net.startswith('<'):
                    self.value[self.resolve(net)] = 0
                    continue
                return False
        return True

    def evaluate(self, inst):
        master, pins = self.netlist.instances[inst]
        cell = self.cells[master]
        values = {pin: self.get(net) for pin, net in pins.items()
                  if cell['pins'].get(pin, (None,))[0] == 'input'}
        outputs = []
        for pin, net in pins.items():
            direction, function = cell['pins'].get(pin, (None, None))
            if direction != 'output':
                continue
            if function is None:
                self.value[net] = 0
            else:
                key = (master, pin)
                if key not in self.functions:
                    self.functions[key] = compile_function(function)
                self.value[net] = self.functions[key](values, MASK) & MASK
            outputs.append(net)
        return outputs

    def net_value(self, net):
        value = self.get(net)
        if value is None:
            raise SystemExit(f'eco: net {net} has no value')
        return value


def read_locations(path):
    locations = {}
    text = open(path).read()
    start = text.index('COMPONENTS')
    end = text.index('END COMPONENTS')
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    for match in re.finditer(r'-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)',
                             text[start:end]):
        name = match.group(1)
        locations[name] = (int(match.group(3)) / units, int(match.group(4)) / units)
    return locations


# the stitching report of 1.1 with each new flip-flop ahead of the one that follows it
def write_chains(path, out, inserted, log):
    lines = open(path).read().splitlines()
    header, rows = lines[0], [line.split('\t') for line in lines[1:] if line.strip()]
    for inst, follower in inserted:
        index = next((number for number, row in enumerate(rows) if row[3] == follower), None)
        if index is None:
            raise SystemExit(f'eco: {follower} is not in {path}')
        rows.insert(index, [rows[index][0], rows[index][1], '', inst])
    lengths = defaultdict(int)
    with open(out, 'w') as table:
        table.write(header + '\n')
        for row in rows:
            row[2] = str(lengths[row[0]])
            lengths[row[0]] += 1
            table.write('\t'.join(row) + '\n')
    log('eco: chain lengths ' + ', '.join(f'{chain} {count}' for chain, count in sorted(lengths.items())))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--old', required=True, help='netlist of the routed database')
    parser.add_argument('--def', dest='def_file', required=True, help='DEF of the routed database')
    parser.add_argument('--new', required=True, help='resynthesized netlist')
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--lef', nargs='+', required=True, help='LEFs of the macros and hardened blocks')
    parser.add_argument('--scan-flop', default='sg13g2_sdfrbpq_1')
    parser.add_argument('--prefix', default='eco_')
    parser.add_argument('--max-fanout', type=int, default=8)
    parser.add_argument('--clock', default='clk')
    parser.add_argument('--buffer', default='sg13g2_buf_1')
    parser.add_argument('--max-taps', type=int, default=4, help='new loads on one net of the database')
    parser.add_argument('--inserted', nargs='*', default=[r'scan_out\[\d+\]'],
                        help='outputs that scan insertion rewired, left out of the comparison')
    parser.add_argument('--tcl', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--chains', help='stitching report of the database')
    parser.add_argument('--chains-out', help='stitching report with the new flip-flops')
    args = parser.parse_args()

    report = open(args.report, 'w')

    def log(text):
        print(text)
        report.write(text + '\n')

    cells = liberty_cells(args.liberty)
    generator = random.Random(args.seed)
    shared = {}

    def sources(key):
        if key not in shared:
            shared[key] = generator.getrandbits(WIDTH)
        return shared[key]

    old_netlist = Netlist(args.old)
    new_netlist = Netlist(args.new)
    macros = macro_pins(args.lef)
    old = Simulation(old_netlist, cells, macros, sources, log)
    new = Simulation(new_netlist, cells, macros, sources, log)
    locations = read_locations(args.def_file)

    # old nets by value, each with the place of its driver
    by_value = defaultdict(list)
    for net, value in old.value.items():
        if net.startswith('<') or net not in old.driver:
            continue
        inst, pin = old.driver[net]
        master = old_netlist.instances[inst][0]
        if master.startswith('sg13g2_tie'):
            continue
        by_value[value].append(net)
    for name in old_netlist.inputs:
        by_value[old.value[name]].append(name)

    loads = defaultdict(int)
    for inst, (master, pins) in old_netlist.instances.items():
        if master == 'sg13g2_antennanp':
            continue
        cell = cells.get(master)
        for pin, net in pins.items():
            direction = cell['pins'].get(pin, (None,))[0] if cell else macros.get(master, {}).get(pin)
            if direction in ('input', 'INPUT'):
                loads[old.resolve(net)] += 1
    for name in old_netlist.outputs:
        loads[old.resolve(name)] += 1

    load_pins = defaultdict(list)
    for inst, (master, pins) in old_netlist.instances.items():
        cell = cells.get(master)
        if master == 'sg13g2_antennanp':
            continue
        for pin, net in pins.items():
            direction = cell['pins'].get(pin, (None,))[0] if cell else macros.get(master, {}).get(pin)
            if direction in ('input', 'INPUT'):
                load_pins[old.resolve(net)].append((inst, pin))

    def distance_to(place, anchor):
        if place is None or anchor is None:
            return 1e12
        return abs(place[0] - anchor[0]) + abs(place[1] - anchor[1])

    def place_of(net):
        if net in old.driver:
            return locations.get(old.driver[net][0])
        return None

    # changed registers
    def flops(netlist):
        return {inst: entry for inst, entry in netlist.instances.items()
                if entry[0] in cells and cells[entry[0]]['sequential'] and 'D' in entry[1]}

    old_flops, new_flops = flops(old_netlist), flops(new_netlist)
    changed, added = [], []
    for inst, (master, pins) in sorted(new_flops.items()):
        if master.startswith('sg13g2_slgcp') or master.startswith('sg13g2_lgcp'):
            continue
        if inst not in old_flops:
            added.append(inst)
            continue
        old_pins = old_flops[inst][1]
        if new.net_value(pins['D']) != old.net_value(old_pins['D']):
            changed.append(inst)
        elif 'RESET_B' in pins and new.net_value(pins['RESET_B']) != old.net_value(old_pins.get('RESET_B', '<1>')):
            raise SystemExit(f'eco: the reset of {inst} changed, which this patch does not handle')
    removed = sorted(set(inst for inst in old_flops if old_flops[inst][0] != 'sg13g2_slgcp_1') -
                     set(new_flops))
    log(f'eco: {len(added)} new registers, {len(changed)} changed registers, {len(removed)} registers gone')
    for inst in added:
        log(f'  new      {inst}')
    for inst in changed:
        log(f'  changed  {inst}')
    if removed:
        for inst in removed[:20]:
            log(f'  gone     {inst}')
        raise SystemExit('eco: registers of the database are missing from the new netlist')

    # every other observed point must be unchanged: macro inputs, clock gate enables, output ports
    for inst, (master, pins) in new_netlist.instances.items():
        if master in cells and not cells[master]['sequential']:
            continue
        if inst in new_flops and master.startswith('sg13g2_dfrbp'):
            continue
        if inst not in old_netlist.instances:
            raise SystemExit(f'eco: new macro or gate {inst} ({master}) is not handled')
        old_pins = old_netlist.instances[inst][1]
        for pin, net in pins.items():
            cell = cells.get(master)
            direction = cell['pins'].get(pin, (None,))[0] if cell else None
            if cell and direction != 'input' or pin in ('CLK', 'A_CLK', 'B_CLK'):
                continue
            if net in new.driver or net in new_netlist.inputs or net.startswith('<'):
                if pin in old_pins and new.net_value(net) != old.net_value(old_pins[pin]):
                    raise SystemExit(f'eco: input {inst}/{pin} changed, which this patch does not handle')
    for name in new_netlist.outputs:
        if any(re.fullmatch(pattern, name) for pattern in args.inserted):
            continue
        if new.net_value(name) != old.net_value(name):
            raise SystemExit(f'eco: output {name} changed, which this patch does not handle')

    # cone copy
    copied = {}
    serial = iter(range(1000000))
    new_cells = []
    new_nets = []
    connections = []
    register_net = {}
    for inst in added:
        register_net[new_netlist.instances[inst][1]['Q']] = inst

    def nearest_any(candidates, anchor):
        return min(candidates, key=lambda net: distance_to(place_of(net), anchor))

    def nearest(candidates, anchor):
        # a net at Liberty's fanout limit takes no further load
        candidates = [net for net in candidates if loads[net] < args.max_fanout]
        if not candidates:
            return None
        if anchor is None:
            return candidates[0]
        def distance(net):
            place = place_of(net)
            if place is None:
                return 1e12
            return abs(place[0] - anchor[0]) + abs(place[1] - anchor[1])
        return min(candidates, key=distance)

    # Each old net takes at most a few new loads, within Liberty's fanout limit, so that the paths of 1.1
    # through it keep their timing. A net whose every copy is full is made again from its driver.
    taps = defaultdict(int)
    buffered = {}
    inserted = []
    reconnections = []

    def tap(candidates, anchor):
        candidates = [net for net in candidates if loads[net] < args.max_fanout and taps[net] < args.max_taps]
        if not candidates:
            return None
        match = nearest(candidates, anchor)
        loads[match] += 1
        taps[match] += 1
        return match

    def copy_net(net, anchor, cone):
        net = new.resolve(net)
        if net == '<0>' or net == '<1>':
            return ('tie', net)
        if net in register_net:
            return ('new', net)
        if net in copied and loads[copied[net][1]] < args.max_fanout:
            loads[copied[net][1]] += 1
            return copied[net]
        value = new.net_value(net)
        match = tap(by_value[value], anchor) if value in by_value else None
        if match is not None:
            return ('old', match)
        inst, pin = new.driver[net]
        master, pins = new_netlist.instances[inst]
        if master not in cells or cells[master]['sequential']:
            # a register's or macro's output that is full gets a buffer of its own for the new loads
            if net in buffered and loads[buffered[net]] < args.max_fanout:
                loads[buffered[net]] += 1
                return ('new', buffered[net])
            candidates = [other for other in by_value.get(value, []) if loads[other] < args.max_fanout]
            name = f'{args.prefix}{next(serial)}'
            buffered[net] = f'{name}_X'
            if candidates:
                source = nearest(candidates, anchor)
                loads[source] += 1
                loads[buffered[net]] = 1
            else:
                # every copy is full: the buffer takes over the load of the nearest copy that lies nearest
                # to the new cells
                if not by_value.get(value):
                    raise SystemExit(f'eco: net {net} comes from {inst} ({master}), which the database lacks')
                source = nearest_any(by_value[value], anchor)
                moved = min(load_pins[source], key=lambda load: distance_to(locations.get(load[0]), anchor))
                load_pins[source].remove(moved)
                reconnections.append((moved[0], moved[1], buffered[net]))
                loads[buffered[net]] = 2
                log(f'  {moved[0]}/{moved[1]} moves from {source} to the new buffer {name}')
            new_cells.append((name, args.buffer, {'A': ('old', source), 'X': ('new', buffered[net])}, cone))
            new_nets.append(buffered[net])
            return ('new', buffered[net])
        name = f'{args.prefix}{next(serial)}'
        result = ('new', f'{name}_{pin}')
        wiring = {}
        for input_pin, input_net in pins.items():
            if cells[master]['pins'].get(input_pin, (None,))[0] == 'input':
                wiring[input_pin] = copy_net(input_net, anchor, cone)
        wiring[pin] = result
        new_cells.append((name, master, wiring, cone))
        new_nets.append(result[1])
        copied[net] = result
        loads[result[1]] = 1
        return result

    # anchors: an existing register's place, or for a new one the place of its cone's old inputs
    def cone_inputs(net, seen):
        net = new.resolve(net)
        if net in seen or net.startswith('<'):
            return []
        seen.add(net)
        if net in register_net:
            return []
        value = new.net_value(net)
        if value in by_value:
            return [place_of(candidate) for candidate in by_value[value][:1]]
        inst, pin = new.driver[net]
        master, pins = new_netlist.instances[inst]
        found = []
        for input_pin, input_net in pins.items():
            if cells[master]['pins'].get(input_pin, (None,))[0] == 'input':
                found += cone_inputs(input_net, seen)
        return found

    anchors = {}
    for inst in changed:
        anchors[inst] = locations.get(inst)
    for inst in added:
        places = [place for place in cone_inputs(new_netlist.instances[inst][1]['D'], set()) if place]
        anchors[inst] = (sum(p[0] for p in places) / len(places), sum(p[1] for p in places) / len(places)) \
            if places else None
    for inst in added:
        # a new register fed only by other new registers sits beside them
        if anchors[inst] is None:
            raise SystemExit(f'eco: no place found for {inst}')

    data = {}
    resets = {}
    for inst in changed + added:
        master, pins = new_netlist.instances[inst]
        data[inst] = copy_net(pins['D'], anchors[inst], inst)
        if inst in added:
            resets[inst] = copy_net(pins.get('RESET_B', '<1>'), anchors[inst], inst)

    # clock leaves: nets of the tree that drive register clock pins, with their free fanout
    leaves = defaultdict(int)
    for inst, (master, pins) in old_netlist.instances.items():
        if master.startswith('sg13g2_sdfrbpq') or master.startswith('sg13g2_dfrbp'):
            leaves[pins['CLK']] += 1

    # a leaf is usable when buffers alone lead back to the clock port, past no clock gate
    def ungated(net):
        for _ in range(40):
            net = old.resolve(net)
            if net == args.clock:
                return True
            if net not in old.driver:
                return False
            inst, pin = old.driver[net]
            master, pins = old_netlist.instances[inst]
            if not master.startswith('sg13g2_buf'):
                return False
            net = pins['A']
        return False

    def leaf_for(anchor):
        usable = [net for net, count in leaves.items() if count < args.max_fanout and place_of(net)]
        usable = [net for net in usable if ungated(net)]
        if not usable:
            raise SystemExit('eco: no leaf of the clock tree has fanout to spare')
        best = min(usable, key=lambda net: abs(place_of(net)[0] - anchor[0]) + abs(place_of(net)[1] - anchor[1]))
        leaves[best] += 1
        return best

    # scan: each new flop goes in front of the nearest scan flop of the same leaf's domain
    scan_flops = {inst: pins for inst, (master, pins) in old_netlist.instances.items()
                  if master.startswith('sg13g2_sdfrbpq') and inst in locations}
    scan_in = {inst: pins['SCD'] for inst, pins in scan_flops.items()}

    # output
    tcl = open(args.tcl, 'w')
    tcl.write('# generated by scripts/eco_patch.py\n')

    def net_name(reference):
        kind, name = reference
        return name

    ties = {}
    for reference in [r for _, _, wiring, _ in new_cells for r in wiring.values()] + \
            list(resets.values()) + list(data.values()):
        if reference[0] == 'tie' and reference[1] not in ties:
            ties[reference[1]] = f'{args.prefix}tie{"hi" if reference[1] == "<1>" else "lo"}'
    for name in sorted(set(new_nets) | set(new_netlist.instances[inst][1]['Q'] for inst in added) |
                       set(ties.values())):
        tcl.write(f'eco_net {{{name}}}\n')
    for value, name in sorted(ties.items()):
        master = 'sg13g2_tiehi' if value == '<1>' else 'sg13g2_tielo'
        pin = 'L_HI' if value == '<1>' else 'L_LO'
        anchor = next(iter(anchors.values()))
        tcl.write(f'eco_cell {{{name}}} {master} {anchor[0]:.3f} {anchor[1]:.3f} {{{pin} {{{name}}}}}\n')

    def reference_name(reference):
        if reference[0] == 'tie':
            return ties[reference[1]]
        return reference[1]

    for name, master, wiring, cone in new_cells:
        anchor = anchors[cone]
        pins = ' '.join(f'{pin} {{{reference_name(reference)}}}' for pin, reference in sorted(wiring.items()))
        tcl.write(f'eco_cell {{{name}}} {master} {anchor[0]:.3f} {anchor[1]:.3f} {{{pins}}}\n')
    for inst in added:
        anchor = anchors[inst]
        q = new_netlist.instances[inst][1]['Q']
        leaf = leaf_for(anchor)
        followers = [other for other in scan_in
                     if loads[scan_flops[other]['SCE']] < args.max_fanout and taps[scan_flops[other]['SCE']] < args.max_taps]
        follower = min(followers, key=lambda other: abs(locations[other][0] - anchor[0]) +
                       abs(locations[other][1] - anchor[1]))
        scan_data = scan_in[follower]
        enable = scan_flops[follower]['SCE']
        loads[enable] += 1
        taps[enable] += 1
        pins = (f'D {{{reference_name(data[inst])}}} RESET_B {{{reference_name(resets[inst])}}} CLK {{{leaf}}} '
                f'Q {{{q}}} SCD {{{scan_data}}} SCE {{{enable}}}')
        tcl.write(f'eco_cell {{{inst}}} {args.scan_flop} {anchor[0]:.3f} {anchor[1]:.3f} {{{pins}}}\n')
        tcl.write(f'eco_connect {{{follower}}} SCD {{{q}}}\n')
        inserted.append((inst, follower))
        scan_in[follower] = q
        scan_in[inst] = scan_data
        locations[inst] = anchor
        scan_flops[inst] = {'SCD': scan_data, 'SCE': enable}
        log(f'  {inst}: clock {leaf}, scan ahead of {follower}')
    if args.chains:
        write_chains(args.chains, args.chains_out, inserted, log)
    for inst in changed:
        tcl.write(f'eco_connect {{{inst}}} D {{{reference_name(data[inst])}}}\n')
    for inst, pin, net in reconnections:
        tcl.write(f'eco_connect {{{inst}}} {pin} {{{net}}}\n')
    # dead logic of 1.1: gates whose outputs keep no load once the changed registers read their new cones,
    # removed with the antenna diodes of their nets
    remaining = defaultdict(set)
    for net, pins in load_pins.items():
        remaining[net] = set(pins)
    for net, count in taps.items():
        if count:
            remaining[net].add(('<patch>', net))
    for inst in changed:
        remaining[old.resolve(old_netlist.instances[inst][1]['D'])].discard((inst, 'D'))
    ports = set(old.resolve(name) for name in old_netlist.outputs)
    keep_prefixes = ('sg13g2_tie', 'sg13g2_antenna', 'sg13g2_slgcp', 'sg13g2_lgcp', 'sg13g2_sdfrbp', 'sg13g2_dfrbp')
    dead = []
    changed_any = True
    while changed_any:
        changed_any = False
        for inst, (master, pins) in old_netlist.instances.items():
            if inst in dead or master not in cells or cells[master]['sequential'] or master.startswith(keep_prefixes):
                continue
            outputs = [old.resolve(net) for pin, net in pins.items()
                       if cells[master]['pins'].get(pin, (None,))[0] == 'output']
            if not outputs or any(remaining[net] or net in ports for net in outputs):
                continue
            dead.append(inst)
            changed_any = True
            for pin, net in pins.items():
                if cells[master]['pins'].get(pin, (None,))[0] == 'input':
                    remaining[old.resolve(net)].discard((inst, pin))
    diodes = []
    dead_nets = set()
    for inst in dead:
        master, pins = old_netlist.instances[inst]
        for pin, net in pins.items():
            if cells[master]['pins'].get(pin, (None,))[0] == 'output':
                dead_nets.add(old.resolve(net))
    for inst, (master, pins) in old_netlist.instances.items():
        if master == 'sg13g2_antennanp' and any(old.resolve(net) in dead_nets for net in pins.values()):
            diodes.append(inst)
    for inst in sorted(dead) + sorted(diodes):
        tcl.write(f'eco_remove {{{inst}}}\n')
    log(f'eco: {len(dead)} gates of the database left without load, removed with {len(diodes)} antenna diodes')
    log(f'eco: {len(new_cells)} gates, {len(added)} flops and {len(ties)} tie cells to add')
    per_cone = defaultdict(int)
    for _, _, _, cone in new_cells:
        per_cone[cone] += 1
    for cone, count in sorted(per_cone.items()):
        log(f'  {count:4d} gates for {cone}')


if __name__ == '__main__':
    main()
