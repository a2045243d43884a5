#!/usr/bin/env python3
import argparse
import collections
import os
import re
import subprocess
import sys

FLOP = re.compile(r'^sg13g2_s?dfrbpq?_\d+$')
CLOCK_GATE = re.compile(r'^sg13g2_s?lgcp_\d+$')
BUFFER = re.compile(r'^sg13g2_buf_\d+$')
INVERTER = re.compile(r'^sg13g2_inv_\d+$')
TIE = re.compile(r'^sg13g2_tie(hi|lo)$')
MACRO = 'RM_IHPSG13_1P_512x32_c2_bm_bist'
MACRO_OUTPUTS = ('A_DOUT',)
SCAN_TWIN = {
    'sg13g2_dfrbpq_1': 'sg13g2_sdfrbpq_1',
    'sg13g2_dfrbpq_2': 'sg13g2_sdfrbpq_2',
    'sg13g2_dfrbp_1': 'sg13g2_sdfrbp_1',
    'sg13g2_dfrbp_2': 'sg13g2_sdfrbp_2',
}
CHANGE_SCOPES = ('u_readout.', 'u_ahb.')
AUTO_NAME = re.compile(r'^(_\d+_|\$.*)$')


def fail(message):
    print(f'eco2 cones: FAIL {message}')
    sys.exit(1)


def read_directions(liberty):
    directions = collections.defaultdict(dict)
    cell = pin = None
    with open(liberty) as handle:
        for line in handle:
            match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r'\s*pin\s*\(\s*"?([\w\[\]]+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
            if match and cell and pin:
                directions[cell][pin] = match.group(1)
                pin = None
    if not directions:
        fail(f'no cells in {liberty}')
    return directions


def bit_name(text):
    text = text.strip()
    if text.startswith('\\'):
        return text[1:].strip()
    return text


class Netlist:
    def __init__(self, path, directions):
        self.path = path
        self.directions = directions
        with open(path) as handle:
            text = handle.read()
        header = re.search(r'\bmodule\s+(\S+)\s*\(', text)
        if not header:
            fail(f'no module in {path}')
        self.inputs = []
        self.outputs = []
        for kind, width, names in re.findall(r'^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);', text, re.M):
            for name in names.split(','):
                name = bit_name(name)
                if width:
                    high, low = map(int, re.findall(r'\d+', width))
                    bits = [f'{name}[{index}]' for index in range(low, high + 1)]
                else:
                    bits = [name]
                (self.inputs if kind == 'input' else self.outputs).extend(bits)
        self.cells = {}
        self.pins = {}
        pattern = re.compile(r'^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\n\s*\);', re.M | re.S)
        for master, name, body in pattern.findall(text):
            name = bit_name(name)
            pins = {}
            for pin, expression in re.findall(r'\.(\w+)\s*\(([^()]*)\)', body):
                expression = expression.strip()
                if not expression:
                    continue
                if expression.startswith('{'):
                    parts = [bit_name(part) for part in re.split(r',(?![^\[]*\])', expression.strip('{} '))]
                    for index, part in enumerate(reversed(parts)):
                        pins[f'{pin}[{index}]'] = part
                else:
                    pins[pin] = bit_name(expression)
            self.cells[name] = master
            self.pins[name] = pins
        if not self.cells:
            fail(f'no cells in {path}')
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for port in self.inputs:
            self.driver[port] = ('port', port)
        for name, pins in self.pins.items():
            master = self.cells[name]
            for pin, net in pins.items():
                if master == MACRO:
                    output = pin.split('[')[0] in MACRO_OUTPUTS
                else:
                    if master not in directions or pin not in directions[master]:
                        fail(f'{path}: no direction for {master}/{pin}')
                    output = directions[master][pin] == 'output'
                if output:
                    if net in self.driver:
                        fail(f'{path}: net {net} has several drivers')
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def flops(self):
        return [name for name, master in self.cells.items() if FLOP.match(master)]

    def clock_gates(self):
        return [name for name, master in self.cells.items() if CLOCK_GATE.match(master)]

    # clock source of a pin, over buffers and inverters: (port or gate, inverted)
    def clock_source(self, net):
        inverted = False
        for _ in range(64):
            driver = self.driver.get(net)
            if driver is None:
                return ('undriven', inverted)
            name, pin = driver
            if name == 'port':
                return (f'port {pin}', inverted)
            master = self.cells[name]
            if BUFFER.match(master):
                net = self.pins[name]['A']
            elif INVERTER.match(master):
                inverted = not inverted
                net = self.pins[name]['A']
            elif CLOCK_GATE.match(master):
                return (f'gate {name}', inverted)
            else:
                return (f'cell {master}', inverted)
        return ('loop', inverted)


# registers by instance name where synthesis named them, else by the name of their output net
def register_keys(netlist):
    keys = {}
    for name in netlist.flops():
        if not AUTO_NAME.match(name):
            key = name
        else:
            q = netlist.pins[name].get('Q', '')
            if not q or AUTO_NAME.match(q):
                fail(f'{netlist.path}: register {name} has neither an instance name nor an output name')
            key = f'net {q}'
        keys[name] = key
    return keys


def match_registers(base, new):
    base_keys = register_keys(base)
    new_keys = register_keys(new)
    base_by_name = {}
    for name, key in base_keys.items():
        base_by_name[key] = name
        q = base.pins[name].get('Q')
        if q and not AUTO_NAME.match(q):
            base_by_name.setdefault(f'net {q}', name)
    matched = {}
    for name, key in new_keys.items():
        candidates = [key]
        q = new.pins[name].get('Q')
        if q and not AUTO_NAME.match(q):
            candidates.append(f'net {q}')
        for candidate in candidates:
            if candidate in base_by_name:
                matched[name] = base_by_name[candidate]
                break
    if len(set(matched.values())) != len(matched):
        fail('two registers of the new netlist match one register of the base')
    return matched


# Combinational copy of a netlist, cut at every register, clock gate and macro. Each cut point becomes a
# port named after the base register it stands for, so that the two copies share their port names.
def write_cut(netlist, module, prefix, register_of, points, inputs, path):
    lines = []
    ports = []
    assigns = []
    cut_input = {}

    def net_of(net):
        if net in cut_input:
            return cut_input[net]
        return f'\\{prefix}.{net} '

    for name in netlist.flops():
        q = netlist.pins[name].get('Q')
        if q:
            cut_input[q] = f'\\q.{register_of[name]} '
    for name in netlist.clock_gates():
        gclk = netlist.pins[name].get('GCLK')
        if gclk:
            cut_input[gclk] = f'\\gclk.{name} '
    for name, master in netlist.cells.items():
        if master != MACRO:
            continue
        for pin, net in netlist.pins[name].items():
            if pin.split('[')[0] in MACRO_OUTPUTS:
                cut_input[net] = f'\\macro.{name}.{pin} '
    for port in netlist.inputs:
        cut_input[port] = f'\\in.{port} '

    for port in sorted(inputs):
        ports.append(('input', port))
    for point, (kind, name, pin) in sorted(points.items()):
        ports.append(('output', point))
        if kind == 'port':
            source = name
        else:
            source = netlist.pins[name].get(pin)
        if source is None:
            assigns.append(f'  assign {point} = 1\'b0;')
        else:
            assigns.append(f'  assign {point} = {net_of(source)};')
    nets = set()
    for name, master in netlist.cells.items():
        if FLOP.match(master) or CLOCK_GATE.match(master) or master == MACRO:
            continue
        connections = []
        for pin, net in netlist.pins[name].items():
            connections.append(f'.{pin}({net_of(net)})')
            if net not in cut_input:
                nets.add(net_of(net))
        lines.append(f'  {master} \\{prefix}.cell.{name}  ({", ".join(connections)});')
    text = [f'module {module} ({", ".join(port for _, port in ports)});']
    text += [f'  {kind} {port};' for kind, port in ports]
    text += [f'  wire {net};' for net in sorted(nets)]
    text += lines + assigns + ['endmodule', '']
    with open(path, 'w') as handle:
        handle.write('\n'.join(text))


def comparison_points(netlist, register_of):
    points = {}
    for name in netlist.flops():
        key = register_of[name]
        for pin in ('D', 'RESET_B'):
            points[f'\\{pin.lower()}.{key} '] = ('cell', name, pin)
    for name in netlist.clock_gates():
        for pin in ('GATE', 'SCE'):
            points[f'\\{pin.lower()}.{name} '] = ('cell', name, pin)
    for name, master in netlist.cells.items():
        if master == MACRO:
            for pin in netlist.pins[name]:
                if pin.split('[')[0] not in MACRO_OUTPUTS:
                    points[f'\\macro_in.{name}.{pin} '] = ('cell', name, pin)
    for port in netlist.outputs:
        points[f'\\out.{port} '] = ('port', port, None)
    return points


def cut_inputs(netlist, register_of):
    inputs = {f'\\q.{key} ' for key in register_of.values()}
    inputs |= {f'\\gclk.{name} ' for name in netlist.clock_gates()}
    inputs |= {f'\\in.{port} ' for port in netlist.inputs}
    for name, master in netlist.cells.items():
        if master == MACRO:
            inputs |= {f'\\macro.{name}.{pin} ' for pin in netlist.pins[name] if pin.split('[')[0] in MACRO_OUTPUTS}
    return inputs


def prove(base, new, matched, liberty, work):
    base_of = {name: name for name in base.flops()}
    new_of = {name: matched.get(name, f'new.{name}') for name in new.flops()}
    base_points = comparison_points(base, base_of)
    new_points = comparison_points(new, new_of)
    inputs = cut_inputs(base, base_of) | cut_inputs(new, new_of)
    shared = sorted(set(base_points) & set(new_points))
    write_cut(base, 'gold', 'g', base_of, {point: base_points[point] for point in shared}, inputs,
              os.path.join(work, 'gold.v'))
    write_cut(new, 'gate', 'n', new_of, {point: new_points[point] for point in shared}, inputs,
              os.path.join(work, 'gate.v'))
    script = os.path.join(work, 'prove.ys')
    with open(script, 'w') as handle:
        handle.write(f'read_liberty -ignore_miss_func -ignore_miss_dir {liberty}\n')
        handle.write(f'read_verilog {work}/gold.v\nread_verilog {work}/gate.v\n')
        handle.write('flatten gold gate\nopt_clean gold gate\n')
        handle.write('equiv_make gold gate equiv\nhierarchy -top equiv\n')
        handle.write('equiv_simple\nequiv_status\n')
    log = os.path.join(work, 'prove.log')
    result = subprocess.run(['yosys', '-q', '-l', log, '-s', script], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f'yosys stopped, see {log}')
    with open(log) as handle:
        text = handle.read()
    used = {master for netlist in (base, new) for master in netlist.cells.values()}
    ignored = set(re.findall(r'Ignoring cell (\S+) with missing function', text)) & used
    ignored = {master for master in ignored if not CLOCK_GATE.match(master)}
    if ignored:
        fail(f'no function for {", ".join(sorted(ignored))} in {liberty}')
    summary = re.search(r'Found (\d+) \$equiv cells.*?Of those cells (\d+) are proven and (\d+) are unproven', text, re.S)
    if not summary:
        fail(f'no equivalence summary in {log}')
    total, proven, unproven = map(int, summary.groups())
    if total != len(shared):
        fail(f'{total} equivalence points for {len(shared)} shared outputs, see {log}')
    differing = set()
    for match in re.finditer(r'Unproven \$equiv \S+: \\?(\S+)_gold \\?(\S+)_gate$', text, re.M):
        differing.add(match.group(1))
    if len(differing) != unproven:
        fail(f'{unproven} unproven points but {len(differing)} listed in {log}')
    only_new = sorted(set(new_points) - set(base_points))
    only_base = sorted(set(base_points) - set(new_points))
    return total, proven, differing, only_new, only_base


# fan-in cone of a net in the new netlist, buffers taken out, cut at registers, macros and ports
def collect_cone(new, net, cells, leaves, matched):
    stack = [net]
    while stack:
        net = stack.pop()
        driver = new.driver.get(net)
        if driver is None:
            fail(f'net {net} of the new netlist is undriven')
        name, pin = driver
        if name == 'port':
            leaves[net] = ('port', pin)
            continue
        master = new.cells[name]
        if FLOP.match(master):
            if pin != 'Q':
                fail(f'cone reaches {name}/{pin}')
            leaves[net] = ('register', matched[name]) if name in matched else ('new', name)
            continue
        if master == MACRO:
            leaves[net] = ('macro', f'{name}/{pin}')
            continue
        if CLOCK_GATE.match(master):
            fail(f'cone reaches the clock gate {name}')
        if name in cells:
            continue
        cells[name] = master
        for input_pin, input_net in new.pins[name].items():
            if new.directions[master][input_pin] == 'input':
                stack.append(input_net)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--base', required=True)
    parser.add_argument('--new', required=True)
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--work', required=True)
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    directions = read_directions(arguments.liberty)
    base = Netlist(arguments.base, directions)
    new = Netlist(arguments.new, directions)
    if base.inputs != new.inputs or base.outputs != new.outputs:
        fail('the two netlists have different ports')
    matched = match_registers(base, new)
    new_registers = sorted(set(new.flops()) - set(matched))
    lost = sorted(set(base.flops()) - set(matched.values()))
    print(f'eco2 cones: {len(base.flops())} registers in the base, {len(new.flops())} in the new netlist, '
          f'{len(matched)} matched')
    unexpected = [f'register {name} of the base has no match' for name in lost]

    # clock and clock gate sources, compared by structure
    for name, base_name in matched.items():
        clock = new.clock_source(new.pins[name]['CLK'])
        base_clock = base.clock_source(base.pins[base_name]['CLK'])
        if clock != base_clock:
            unexpected.append(f'clock of {base_name}: {base_clock} in the base, {clock} in the new netlist')
    for name in new_registers:
        clock = new.clock_source(new.pins[name]['CLK'])
        if clock != ('port clk_smp', False):
            unexpected.append(f'new register {name} is clocked by {clock}, not by clk_smp directly')
    if sorted(base.clock_gates()) != sorted(new.clock_gates()):
        unexpected.append('the clock gates differ')

    total, proven, differing, only_new, only_base = prove(base, new, matched, arguments.liberty, arguments.work)
    print(f'eco2 cones: {total} next-state, enable, macro and output points compared, {proven} proved equal')
    changed = []
    for point in sorted(differing):
        kind, _, key = point.partition('.')
        if kind == 'd' and key in set(matched.values()):
            changed.append(key)
        else:
            unexpected.append(f'{point} differs')
    for point in only_base:
        unexpected.append(f'{point} exists only in the base')
    for point in only_new:
        kind, _, key = point.strip().lstrip('\\').partition('.')
        if not (kind in ('d', 'reset_b') and key.startswith('new.')):
            unexpected.append(f'{point} exists only in the new netlist')
    for name in changed + new_registers:
        if not name.startswith(CHANGE_SCOPES):
            unexpected.append(f'register {name} lies outside {" and ".join(CHANGE_SCOPES)}')
    if not changed and not new_registers:
        unexpected.append('no register differs')
    for name in new_registers:
        if new.cells[name] not in SCAN_TWIN:
            unexpected.append(f'new register {name} is a {new.cells[name]}, which has no scan twin')
    new_of = {name: base_name for name, base_name in matched.items()}
    changed_new = {base_name: name for name, base_name in new_of.items() if base_name in changed}

    for name in changed:
        print(f'eco2 cones: changed register {name}')
    for name in new_registers:
        print(f'eco2 cones: new register {name} ({new.cells[name]})')
    if unexpected:
        for line in unexpected:
            print(f'eco2 cones: unexpected: {line}')
        fail(f'{len(unexpected)} unexpected differences')

    # cones
    cells = {}
    leaves = {}
    for base_name in changed:
        collect_cone(new, new.pins[changed_new[base_name]]['D'], cells, leaves, matched)
    for name in new_registers:
        collect_cone(new, new.pins[name]['D'], cells, leaves, matched)

    # buffers collapse onto their input net
    def resolve(net):
        for _ in range(64):
            driver = new.driver.get(net)
            if driver is None or driver[0] == 'port' or not BUFFER.match(new.cells[driver[0]]) \
                    or driver[0] not in cells:
                return net
            net = new.pins[driver[0]]['A']
        fail(f'buffer loop at {net}')

    copied = {name: master for name, master in cells.items() if not BUFFER.match(master)}
    with open(arguments.out, 'w') as handle:
        handle.write('# generated by eco/eco2_cones.py\n')
        for base_name in changed:
            handle.write(f'register\tchanged\t{base_name}\t{resolve(new.pins[changed_new[base_name]]["D"])}\n')
        for name in new_registers:
            handle.write(f'register\tnew\t{name}\t{SCAN_TWIN[new.cells[name]]}\t'
                         f'{resolve(new.pins[name]["D"])}\t{new.pins[name]["Q"]}\n')
        for name, master in sorted(copied.items()):
            handle.write(f'cell\t{name}\t{master}\n')
            for pin, net in sorted(new.pins[name].items()):
                handle.write(f'pin\t{name}\t{pin}\t{resolve(net)}\n')
        for net, leaf in sorted(leaves.items()):
            if resolve(net) == net:
                handle.write(f'leaf\t{net}\t{leaf[0]}\t{leaf[1]}\n')
    buffers = len(cells) - len(copied)
    print(f'eco2 cones: {len(copied)} cells to copy ({buffers} buffers of the new netlist left out), '
          f'{len(leaves)} cone inputs, list in {arguments.out}')


if __name__ == '__main__':
    main()
