import argparse
import random
import re
import shutil
import sys
from pathlib import Path

import scan_cells

token_pattern = re.compile(
    r"\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)|(//[^\n]*|/\*.*?\*/)"
    r"|([()\[\]{}.,;:=#])|(\s+)|(.)", re.S)
model_port = re.compile(r'\b(input|output)\s+(?:reg\s+|wire\s+|logic\s+)?(?:\[[^\]]*\]\s*)?(\w+)')

# A chain is compared over this many cycles after it has filled, so that a random pattern matches at one lag alone.
COMPARED_CYCLES = 512


class NetlistError(Exception):
    pass


def plain(name):
    return name.replace('\\', '')


def polarity(value):
    return 'inverted' if value else 'true'


def chains_named(numbers):
    numbers = [str(number) for number in sorted(numbers)]
    if not numbers:
        return 'no chain'
    if len(numbers) == 1:
        return f'chain {numbers[0]}'
    return 'chains ' + ', '.join(numbers[:-1]) + ' and ' + numbers[-1]


# netlists
class Module:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.drivers = {}

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f'{name}[{index}]' for index in range(msb, lsb + step, step)]


class Instance:
    def __init__(self, type_name, name):
        self.type = type_name
        self.name = name
        self.pins = {}


def tokenize(text):
    tokens = []
    for match in token_pattern.finditer(text):
        escaped, name, number, comment, symbol, space, other = match.groups()
        if escaped is not None:
            tokens.append('\\' + escaped)
        elif name is not None or number is not None or symbol is not None:
            tokens.append(match.group(0))
        elif other is not None:
            raise NetlistError(f'unexpected character {other!r}')
    return tokens


def constant_bits(token):
    width, value = token.split("'")
    base = {'b': 2, 'h': 16, 'd': 10, 'o': 8}[value[0].lower()]
    digits = value[1:].replace('_', '')
    if re.search(r'[xXzZ]', digits):
        raise NetlistError(f'constant {token} holds an unknown')
    number = int(digits, base)
    return [f"1'b{(number >> index) & 1}" for index in range(int(width or 32) - 1, -1, -1)]


def read_netlists(paths):
    modules = {}
    for path in paths:
        tokens = tokenize(Path(path).read_text())
        position = 0

        def take(expected=None):
            nonlocal position
            if position >= len(tokens):
                raise NetlistError(f'{path} ends early')
            token = tokens[position]
            position += 1
            if expected is not None and token != expected:
                raise NetlistError(f'{path}: expected {expected!r}, found {token!r}')
            return token

        def peek():
            return tokens[position] if position < len(tokens) else None

        def expression(module):
            token = take()
            if token == '{':
                bits = []
                while True:
                    bits += expression(module)
                    if take() == '}':
                        return bits
            if "'" in token:
                return constant_bits(token)
            if peek() != '[':
                return module.bits(token)
            take('[')
            first = int(take())
            if peek() == ':':
                take(':')
                last = int(take())
                take(']')
                step = -1 if first >= last else 1
                return [f'{token}[{index}]' for index in range(first, last + step, step)]
            take(']')
            return [f'{token}[{first}]']

        while position < len(tokens):
            take('module')
            module = Module(take())
            while take() != ';':
                pass
            while peek() != 'endmodule':
                keyword = take()
                if keyword in ('input', 'output', 'inout', 'wire'):
                    bounds = None
                    if peek() == '[':
                        take('[')
                        msb = int(take())
                        take(':')
                        lsb = int(take())
                        take(']')
                        bounds = (msb, lsb)
                    while True:
                        name = take()
                        if bounds:
                            module.ranges[name] = bounds
                        if keyword != 'wire':
                            module.directions[name] = keyword
                        if take() == ';':
                            break
                elif keyword == 'assign':
                    target = expression(module)
                    take('=')
                    source = expression(module)
                    take(';')
                    if len(target) != len(source):
                        raise NetlistError(f'{path}: assign of {len(source)} bits to {len(target)}')
                    module.assigns += list(zip(target, source))
                else:
                    instance = Instance(keyword, take())
                    take('(')
                    while peek() != ')':
                        take('.')
                        pin = take()
                        take('(')
                        instance.pins[pin] = [] if peek() == ')' else expression(module)
                        take(')')
                        if peek() == ',':
                            take(',')
                    take(')')
                    take(';')
                    module.instances.append(instance)
            take('endmodule')
            modules[module.name] = module
    return modules


def build_drivers(modules, cells):
    for module in modules.values():
        drivers = module.drivers
        for port, direction in module.directions.items():
            if direction == 'input':
                for bit in module.bits(port):
                    drivers.setdefault(bit, []).append(('port', bit))
        for target, source in module.assigns:
            drivers.setdefault(target, []).append(('assign', source))
        for instance in module.instances:
            block = modules.get(instance.type)
            for pin, bits in instance.pins.items():
                if block is not None:
                    if block.directions.get(pin) == 'output':
                        for inner, bit in zip(block.bits(pin), bits):
                            drivers.setdefault(bit, []).append(('block', instance, inner))
                elif cells[instance.type]['directions'].get(pin) == 'output':
                    for bit in bits:
                        drivers.setdefault(bit, []).append(('cell', instance, pin))


def load_cells(modules, liberty, models):
    used = {instance.type for module in modules.values() for instance in module.instances} - set(modules)
    cells = {}
    for path in models:
        for name, body in re.findall(r'^\s*module\s+(\w+)(.*?)\bendmodule', Path(path).read_text(), re.M | re.S):
            if name in used:
                cells[name] = {'directions': {pin: direction for direction, pin in model_port.findall(body)},
                               'role': {'kind': 'other'}}
    library = scan_cells.read_libraries(liberty, used - set(cells))
    for name, cell in library.items():
        cells[name] = {'cell': cell, 'directions': scan_cells.directions(cell), 'role': scan_cells.classify(cell)}
    missing = sorted(used - set(cells))
    if missing:
        raise NetlistError(f'no Liberty cell or model for {", ".join(missing)}')
    return cells


# chains
# A chain is followed from its scan_out back to a scan_in through buffers, inverters, the scan input of each scan
# flop and the ports of the blocks inside, and is faulted at anything else.
def trace_chain(modules, cells, top, scan_out):
    module = modules[top]
    net = scan_out
    prefix = ''
    above = []
    flops = []
    inverters = 0
    visited = set()
    while True:
        where = plain(prefix + net)
        if (prefix, net) in visited:
            return flops, inverters, None, f'loops back on {where}'
        visited.add((prefix, net))
        if net.startswith("1'b"):
            return flops, inverters, None, f'is tied to {net}'
        drivers = module.drivers.get(net, [])
        if len(drivers) != 1:
            return flops, inverters, None, f'meets {where}, which has {len(drivers)} drivers'
        kind = drivers[0][0]
        if kind == 'port':
            if not above:
                return flops, inverters, net, None
            module, instance, prefix = above.pop()
            port = re.sub(r'\[\d+\]$', '', net)
            bits = dict(zip(modules[instance.type].bits(port), instance.pins.get(port, [])))
            if net not in bits:
                return flops, inverters, None, f'meets the open pin {plain(prefix + instance.name)}/{net}'
            net = bits[net]
        elif kind == 'assign':
            net = drivers[0][1]
        elif kind == 'block':
            instance, inner = drivers[0][1], drivers[0][2]
            above.append((module, instance, prefix))
            prefix = f'{prefix}{instance.name}/'
            module = modules[instance.type]
            net = inner
        else:
            instance, pin = drivers[0][1], drivers[0][2]
            name = plain(prefix + instance.name)
            role = cells[instance.type]['role']
            if role['kind'] == 'other' or pin != role['output']:
                return flops, inverters, None, f'meets {where}, driven by {instance.type} {name}'
            if role['kind'] == 'scan flop':
                flops.append((prefix + instance.name, role['inverts']))
            elif role['kind'] == 'inverter':
                inverters += 1
            bits = instance.pins.get(role['input'], [])
            if not bits:
                return flops, inverters, None, f'meets the open pin {name}/{role["input"]}'
            net = bits[0]


def scan_flops(modules, cells, name, prefix=''):
    found = []
    for instance in modules[name].instances:
        if instance.type in modules:
            found += scan_flops(modules, cells, instance.type, f'{prefix}{instance.name}/')
        elif cells[instance.type]['role']['kind'] == 'scan flop':
            found.append(prefix + instance.name)
    return found


def trace_design(netlists, top, liberty, models, limit):
    modules = read_netlists(netlists)
    if top not in modules:
        raise NetlistError(f'no module {top}')
    cells = load_cells(modules, liberty, models)
    build_drivers(modules, cells)

    design = modules[top]
    scan_outs = design.bits('scan_out')
    if design.bits('scan_in') != [bit.replace('scan_out', 'scan_in') for bit in scan_outs] or 'scan_out' in scan_outs:
        raise NetlistError('scan_in and scan_out are not buses of the same bits')
    chains = []
    for scan_out in sorted(scan_outs, key=lambda bit: int(re.search(r'\[(\d+)\]$', bit).group(1))):
        chain = int(re.search(r'\[(\d+)\]$', scan_out).group(1))
        flops, inverters, source, fault = trace_chain(modules, cells, top, scan_out)
        flops.reverse()
        faults = [fault] if fault else []
        if source is not None and source != scan_out.replace('scan_out', 'scan_in'):
            faults.append(f'starts at {source}')
        if inverters % 2:
            faults.append(f'has {inverters} inverters between its flops')
        if len(flops) > limit:
            faults.append(f'has {len(flops)} flops, over {limit}')
        chains.append({'chain': chain, 'flops': [name for name, _ in flops],
                       'inversion': sum(inverts for _, inverts in flops) % 2,
                       'inverters': inverters, 'source': source, 'faults': faults})

    owners = {}
    for entry in chains:
        for instance in entry['flops']:
            owners.setdefault(instance, []).append(entry['chain'])
    for entry in chains:
        shared = {other for instance in entry['flops'] for other in owners[instance] if other != entry['chain']}
        if shared:
            entry['faults'].append(f'shares flops with {chains_named(shared)}')
    every_flop = scan_flops(modules, cells, top)
    orphans = sorted(set(every_flop) - set(owners))
    return modules, cells, chains, every_flop, orphans


def trace(arguments):
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    # The netlists are copied first, so that a rebuild during the run cannot mix two layouts.
    copies = []
    for index, path in enumerate(arguments.netlists):
        copy = work / f'netlist_{index}.v'
        shutil.copyfile(path, copy)
        copies.append(copy)

    _, cells, chains, every_flop, orphans = trace_design(copies, arguments.top, arguments.liberty, arguments.models,
                                                         arguments.limit)

    with open(work / 'chains.tsv', 'w') as handle:
        handle.write('chain\tlength\tinversion\tinverters\tsource\tfaults\n')
        for entry in chains:
            handle.write(f'{entry["chain"]}\t{len(entry["flops"])}\t{entry["inversion"]}\t{entry["inverters"]}\t'
                         f'{entry["source"] or "-"}\t{", ".join(entry["faults"])}\n')
    with open(work / 'chain_flops.tsv', 'w') as handle:
        handle.write('chain\tposition\tinstance\n')
        for entry in chains:
            for position, instance in enumerate(entry['flops']):
                handle.write(f'{entry["chain"]}\t{position}\t{plain(instance)}\n')
    with open(work / 'flops.tsv', 'w') as handle:
        handle.write(f'scan flops\t{len(every_flop)}\n')
        handle.write(f'on no chain\t{len(orphans)}\t{" ".join(plain(name) for name in orphans[:3])}\n')

    # Every chain gets a random sequence of its own, so that a chain giving back another chain's input is told apart.
    cycles = max([len(entry['flops']) for entry in chains] + [arguments.limit]) + COMPARED_CYCLES
    generator = random.Random(arguments.seed)
    with open(work / 'pattern.txt', 'w') as handle:
        for _ in range(cycles):
            handle.write(''.join(str(generator.getrandbits(1)) for _ in chains) + '\n')

    models = work / 'cells.sv'
    library_cells = [cell['cell'] for _, cell in sorted(cells.items()) if 'cell' in cell]
    models.write_text('`timescale 1ns / 1ps\n\n'
                      + '\n\n'.join(scan_cells.write_model(cell) for cell in library_cells) + '\n')
    (work / 'sources.f').write_text(''.join(f'{path}\n' for path in [models, *arguments.models, *copies]))

    for entry in chains:
        faults = ''.join(f', {fault}' for fault in entry['faults'])
        print(f'trace chain {entry["chain"]}: {len(entry["flops"])} flops from {entry["source"] or "no scan_in"}, '
              f'{entry["inverters"]} inverters between them{faults}')
    print(f'trace: {len(every_flop)} scan flops, {len(orphans)} on no chain, {len(library_cells)} cell models, '
          f'{cycles} shift cycles')
    return 0


# comparison
def read_table(path):
    lines = Path(path).read_text().splitlines()
    header = lines[0].split('\t')
    return [dict(zip(header, line.split('\t'))) for line in lines[1:]]


def bit_columns(words, count):
    columns = [[0, 0] for _ in range(count)]
    for cycle, word in enumerate(words):
        for chain in range(count):
            value = word[count - 1 - chain]
            if value in '01':
                columns[chain][0] |= int(value) << cycle
            else:
                columns[chain][1] |= 1 << cycle
    return columns


# every lag and polarity at which an output gives back a source, with no unknown once the lag has passed
def matches(output, unknown, source, cycles):
    found = []
    full = (1 << cycles) - 1
    for lag in range(1, cycles - COMPARED_CYCLES + 1):
        window = full & ~((1 << lag) - 1)
        if unknown & window:
            continue
        difference = (output ^ (source << lag)) & window
        if difference == 0:
            found.append((lag, 0))
        elif difference == window:
            found.append((lag, 1))
    return found


def shift_result(chain, length, output, unknown, inputs, cycles):
    found = matches(output, unknown, inputs[chain], cycles)
    if len(found) == 1:
        lag, inverted = found[0]
        return f'gives back scan_in[{chain}] {polarity(inverted)} after {lag} cycles', found[0]
    if found:
        return f'gives back scan_in[{chain}] at {len(found)} lags', None
    for other, source in enumerate(inputs):
        if other != chain:
            for lag, inverted in matches(output, unknown, source, cycles):
                return f'gives back scan_in[{other}] {polarity(inverted)} after {lag} cycles', None
    late = unknown & ((1 << cycles) - (1 << min(max(length, 1), cycles)))
    if late:
        return f'shifts out unknowns from cycle {(late & -late).bit_length() - 1}', None
    return 'gives back no scan_in at any lag', None


def judge(arguments):
    work = Path(arguments.work)
    try:
        chains = read_table(work / 'chains.tsv')
        flops = {fields[0]: fields[1:] for fields in
                 (line.split('\t') for line in (work / 'flops.tsv').read_text().splitlines())}
        pattern = (work / 'pattern.txt').read_text().split()
    except (OSError, IndexError):
        failure = work / 'trace_failure.txt'
        reason = failure.read_text().strip() if failure.exists() else 'see its log'
        print(f'scan_shift {arguments.label}: FAIL, the trace left no result ({reason})')
        return 1
    count = len(chains)
    cycles = len(pattern)

    faults = []
    status_file = work / 'simulation.status'
    status = status_file.read_text().strip() if status_file.exists() else 'missing'
    if status != '0':
        faults.append(f'the simulation exited with status {status}')
    samples = {}
    ended = False
    log = work / 'simulation.log'
    if log.exists():
        for line in log.read_text(errors='replace').splitlines():
            fields = line.split()
            if fields[:2] == ['SHIFT', 'END']:
                ended = True
            elif len(fields) == 3 and fields[0] == 'SHIFT' and fields[1].isdigit() and len(fields[2]) == count:
                samples[int(fields[1])] = fields[2].lower()
    if not ended or sorted(samples) != list(range(cycles)):
        faults.append(f'the simulation gave {len(samples)} of {cycles} shift cycles')
        samples = {cycle: samples.get(cycle, 'x' * count) for cycle in range(cycles)}

    inputs = [value for value, _ in bit_columns(pattern, count)]
    outputs = bit_columns([samples[cycle] for cycle in range(cycles)], count)
    print(f'{"chain":>5}  {"flops":>5}  {"from":<11}  {"expected":<8}  {"shifted":<48}  result')
    results = []
    failed = []
    for entry in chains:
        chain = int(entry['chain'])
        length = int(entry['length'])
        inversion = int(entry['inversion'])
        measured, found = shift_result(chain, length, *outputs[chain], inputs, cycles)
        shifted = found == (length, inversion) and length > 0
        reasons = [entry['faults']] if entry['faults'] else []
        if not shifted:
            reasons.append(f'{measured}, not scan_in[{chain}] {polarity(inversion)} after {length}')
        print(f'{chain:>5}  {length:>5}  {entry["source"]:<11}  {polarity(inversion):<8}  {measured:<48}  '
              f'{"pass" if not reasons else "FAIL, " + ", ".join(reasons)}')
        results.append((chain, not entry['faults'], shifted, measured))
        if reasons:
            failed.append(f'chain {chain} {", ".join(reasons)}')

    with open(work / 'judge.tsv', 'w') as handle:
        handle.write('chain\ttraced\tshifted\tmeasured\n')
        for chain, traced, shifted, measured in results:
            handle.write(f'{chain}\t{"pass" if traced else "fail"}\t{"pass" if shifted else "fail"}\t{measured}\n')

    if failed:
        more = f', and {len(failed) - 3} more chains' if len(failed) > 3 else ''
        faults.append(f'{"; ".join(failed[:3])}{more}')
    orphans = int(flops['on no chain'][0])
    if orphans:
        faults.append(f'{orphans} scan flops on no chain, {flops["on no chain"][1]} among them')
    if faults:
        print(f'scan_shift {arguments.label}: FAIL, {"; ".join(faults)}')
        return 1
    lengths = [int(entry['length']) for entry in chains]
    print(f'scan_shift {arguments.label}: pass, {count} chains of {min(lengths)} to {max(lengths)} flops hold all '
          f'{flops["scan flops"][0]} scan flops, and each gives back its scan_in at its traced length and inversion '
          f'over {cycles} shift cycles')
    return 0


# self-test
def net_text(module, bit):
    if not bit.startswith('\\'):
        return bit
    match = re.match(r'^(.*)\[(\d+)\]$', bit)
    if match and match.group(1) in module.ranges:
        return f'{match.group(1)} [{match.group(2)}]'
    return f'{bit} '


def replace_scan_input(text, instance, new_net):
    name = re.escape(instance.name) + (r'\s+\(' if instance.name.startswith('\\') else r'\s*\(')
    header = re.search(re.escape(instance.type) + r'\s+' + name, text)
    if header is None:
        raise NetlistError(f'cannot find {plain(instance.name)}')
    start = text.index('.SI(', header.end()) + len('.SI(')
    end = text.index(')', text.index(' ', start) if text[start] == '\\' else start)
    return text[:start] + new_net + text[end:]


def break_netlist(arguments):
    modules, _, chains, _, _ = trace_design([arguments.netlist], arguments.top, arguments.liberty, arguments.models,
                                            arguments.limit)
    module = modules[arguments.top]
    instances = {instance.name: instance for instance in module.instances}
    middle = {entry['chain']: instances[entry['flops'][len(entry['flops']) // 2]]
              for entry in chains if entry['flops']}
    text = Path(arguments.netlist).read_text()

    if arguments.fault == 'rerouted':
        target, source = middle[2], middle[1]
        text = replace_scan_input(text, target, net_text(module, source.pins['QN'][0]))
        print(f'the scan input of {plain(target.name)} (chain 2) moved to the output of {plain(source.name)} '
              '(chain 1)')
    elif arguments.fault == 'inverted':
        target = middle[3]
        original = net_text(module, target.pins['SI'][0])
        text = replace_scan_input(text, target, 'scan_selftest_link')
        declarations = text.index('\n wire ')
        text = text[:declarations] + '\n wire scan_selftest_link;' + text[declarations:]
        end = text.rindex('endmodule')
        text = (text[:end] + f' INVx1_ASAP7_75t_L scan_selftest_inverter (.A({original}),\n'
                '    .Y(scan_selftest_link));\n' + text[end:])
        print(f'an inverter added before the scan input of {plain(target.name)} (chain 3)')
    else:
        text = re.sub(r'\bscan_in\[([01])\]', lambda match: f'scan_in[{1 - int(match.group(1))}]', text)
        print('scan_in[0] and scan_in[1] exchanged at their loads')
    Path(arguments.output).write_text(text)
    return 0


def expect(arguments):
    expected = {int(chain) for chain in arguments.failing.split(',')}
    log = Path(arguments.log)
    verdict = log.read_text().splitlines()[-1] if log.exists() and log.read_text().strip() else 'no verdict'
    table = Path(arguments.work) / 'judge.tsv'
    results = read_table(table) if table.exists() else []
    shifted = {int(row['chain']) for row in results if row['shifted'] == 'fail'}
    traced = {int(row['chain']) for row in results if row['traced'] == 'fail'}
    if ': FAIL,' in verdict and results and shifted == expected:
        print(f'scan_shift self-test {arguments.fault}: pass, the check fails, its simulation faults '
              f'{chains_named(shifted)} alone and its trace {chains_named(traced)}')
        return 0
    print(f'scan_shift self-test {arguments.fault}: FAIL, the simulation should fault {chains_named(expected)} alone '
          f'and faulted {chains_named(shifted)}, and the check ended with "{verdict}"')
    return 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command', required=True)
    for name in ('trace', 'break'):
        command = commands.add_parser(name)
        command.add_argument('--top', required=True)
        command.add_argument('--liberty', nargs='+', required=True)
        command.add_argument('--models', nargs='*', default=[])
        command.add_argument('--limit', type=int, required=True)
        if name == 'trace':
            command.add_argument('--netlists', nargs='+', required=True)
            command.add_argument('--work', required=True)
            command.add_argument('--seed', type=int, default=1)
        else:
            command.add_argument('--netlist', required=True)
            command.add_argument('--fault', choices=('rerouted', 'inverted', 'swapped'), required=True)
            command.add_argument('--output', required=True)
    command = commands.add_parser('judge')
    command.add_argument('--work', required=True)
    command.add_argument('--label', required=True)
    command = commands.add_parser('expect')
    command.add_argument('--work', required=True)
    command.add_argument('--log', required=True)
    command.add_argument('--fault', required=True)
    command.add_argument('--failing', required=True)
    arguments = parser.parse_args()

    action = {'trace': trace, 'judge': judge, 'break': break_netlist, 'expect': expect}[arguments.command]
    try:
        return action(arguments)
    except (NetlistError, scan_cells.LibertyError, OSError) as error:
        print(f'scan_shift: {error}')
        if arguments.command == 'trace':
            Path(arguments.work, 'trace_failure.txt').write_text(f'{error}\n')
        return 1


if __name__ == '__main__':
    sys.exit(main())
