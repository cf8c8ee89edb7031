import argparse
import math
import re
import sys
from pathlib import Path

FLAVOUR = re.compile(r'_ASAP7_75t_(L|SL)$')
HOLD_BUFFER = re.compile(r'^hold\d+$')
HOLD_CELL = re.compile(r'^HB\dxp67_ASAP7_75t_(L|SL)$')
OTHER_CELL = re.compile(r'^(FILLER|DECAP|TAPCELL|fakeram)')
CONNECTION = re.compile(r'\(\s*(\S+)\s+(\S+)\s*\)')


class FaultError(Exception):
    pass


def plain(name):
    return name.replace('\\', '').strip()


# DEF
# Each component is read from its one-line entry, and each net from the connections ahead of its routing.
def def_components(lines):
    begin = next((index for index, line in enumerate(lines) if line.startswith('COMPONENTS ')), None)
    if begin is None:
        raise FaultError('the DEF has no COMPONENTS section')
    components = {}
    for index in range(begin + 1, len(lines)):
        line = lines[index]
        if line.startswith('END COMPONENTS'):
            return components
        match = re.match(r'^\s*-\s+(\S+)\s+(\S+)\s', line)
        if match:
            components[plain(match.group(1))] = (index, match.group(2))
    raise FaultError('the DEF has no end of COMPONENTS')


def def_swap(lines, index, cell):
    lines[index] = re.sub(r'^(\s*-\s+\S+\s+)\S+', lambda match: match.group(1) + cell, lines[index], count=1)


def def_nets(lines):
    nets = []
    inside = False
    current = None
    for line in lines:
        if line.startswith('NETS '):
            inside = True
            continue
        if not inside:
            continue
        if line.startswith('END NETS'):
            break
        text = line.strip()
        if text.startswith('- '):
            current = CONNECTION.findall(text.split('+')[0])
            nets.append(current)
        elif current is not None and text.startswith('('):
            current.extend(CONNECTION.findall(text.split('+')[0]))
        else:
            current = None
    return [[(plain(instance), pin) for instance, pin in net] for net in nets]


# Verilog
# Each instance of the top module is one statement, a cell name, an instance name and named connections.
def verilog_instances(text, top):
    start = re.search(r'^module\s+' + re.escape(top) + r'\b', text, re.M)
    if start is None:
        raise FaultError(f'the netlist has no module {top}')
    end = text.index('endmodule', start.end())
    statement = re.compile(r'(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);', re.S)
    instances = {}
    for match in statement.finditer(text, start.end(), end):
        if match.group(1) in ('module', 'input', 'output', 'wire', 'inout', 'assign'):
            continue
        pins = {name: plain(net) for name, net in re.findall(r'\.(\w+)\s*\(\s*(\\\S+\s|[^)]*?)\s*\)', match.group(3))}
        instances[plain(match.group(2))] = {'cell': match.group(1), 'pins': pins, 'span': match.span(1)}
    return instances


def verilog_swap(text, instance, cell):
    begin, end = instance['span']
    return text[:begin] + cell + text[end:]


def same_flavour(cell, base):
    match = FLAVOUR.search(cell)
    if match is None:
        raise FaultError(f'{cell} is neither LVT nor SLVT')
    return f'{base}_ASAP7_75t_{match.group(1)}'


# faults
def slvt(arguments):
    lines = Path(arguments.layout).read_text().splitlines(keepends=True)
    cells = {name: entry for name, entry in def_components(lines).items() if not OTHER_CELL.match(entry[1])}
    needed = math.floor(arguments.share * len(cells)) + 1
    swapped = 0
    for index, cell in cells.values():
        if swapped == needed:
            break
        if cell.endswith('_ASAP7_75t_L'):
            def_swap(lines, index, cell[:-1] + 'SL')
            swapped += 1
    if swapped < needed:
        raise FaultError(f'only {swapped} LVT cells to swap, {needed} needed')
    Path(arguments.output).write_text(''.join(lines))
    print(f'fault: {swapped} of {len(cells)} standard cells swapped from LVT to SLVT')
    return 0


def clock_driver(arguments):
    path = Path(arguments.input)
    text = path.read_text()
    register = arguments.register
    if path.suffix == '.def':
        lines = text.splitlines(keepends=True)
        components = def_components(lines)
        net = next((net for net in def_nets(lines) if (register, 'CLK') in net), None)
        if net is None:
            raise FaultError(f'no net reaches {register}/CLK')
        drivers = [instance for instance, pin in net if pin == 'Y' and instance in components]
        if len(drivers) != 1:
            raise FaultError(f'the clock net of {register} has no single buffer driver')
        driver = drivers[0]
        old_cell = components[driver][1]
        def_swap(lines, components[driver][0], same_flavour(old_cell, arguments.cell))
        loads = len(net) - 1
        text = ''.join(lines)
    else:
        instances = verilog_instances(text, arguments.top)
        if register not in instances:
            raise FaultError(f'the netlist has no register {register}')
        clock = instances[register]['pins'].get('CLK')
        drivers = [name for name, instance in instances.items() if instance['pins'].get('Y') == clock]
        if len(drivers) != 1:
            raise FaultError(f'the clock net of {register} has no single buffer driver')
        driver = drivers[0]
        old_cell = instances[driver]['cell']
        loads = sum(1 for instance in instances.values() if clock in instance['pins'].values()) - 1
        text = verilog_swap(text, instances[driver], same_flavour(old_cell, arguments.cell))
    Path(arguments.output).write_text(text)
    print(f'fault: {driver}, which clocks {register} and {loads - 1} other pins, changed from {old_cell} to '
          f'{same_flavour(old_cell, arguments.cell)}')
    return 0


def plain_hold(arguments):
    path = Path(arguments.input)
    text = path.read_text()
    swapped = 0
    if path.suffix == '.def':
        lines = text.splitlines(keepends=True)
        for name, (index, cell) in def_components(lines).items():
            if HOLD_BUFFER.match(name) and HOLD_CELL.match(cell):
                def_swap(lines, index, same_flavour(cell, 'BUFx2'))
                swapped += 1
        text = ''.join(lines)
    else:
        instances = verilog_instances(text, arguments.top)
        for name, instance in sorted(instances.items(), key=lambda item: -item[1]['span'][0]):
            if HOLD_BUFFER.match(name) and HOLD_CELL.match(instance['cell']):
                text = verilog_swap(text, instance, same_flavour(instance['cell'], 'BUFx2'))
                swapped += 1
    if swapped == 0:
        raise FaultError(f'{arguments.input} has no hold buffers')
    Path(arguments.output).write_text(text)
    print(f'fault: {swapped} hold buffers swapped for BUFx2')
    return 0


def reset_cut(arguments):
    text = Path(arguments.input).read_text()
    instances = verilog_instances(text, arguments.top)
    register = instances.get(arguments.register)
    if register is None or 'QN' not in register['pins'] or 'D' not in register['pins']:
        raise FaultError(f'the netlist has no register {arguments.register} with D and QN')
    begin, _ = register['span']
    end = text.index(');', begin)
    statement = re.sub(r'\.D\(\s*[^)]*?\s*\)', '.D(reset_cut_state)', text[begin:end], count=1)
    inverter = (f'  {same_flavour(register["cell"], "INVx1")} reset_cut_inverter (\n'
                f'    .Y(reset_cut_state),\n    .A({net_reference(register["pins"]["QN"])})\n  );\n')
    top = re.search(r'^module\s+' + re.escape(arguments.top) + r'\b', text, re.M)
    declaration = re.compile(r'^[ \t]*wire\s', re.M).search(text, top.end(), begin)
    if declaration is None:
        raise FaultError(f'{arguments.top} declares no wires')
    text = (text[:declaration.start()] + '  wire reset_cut_state;\n' + text[declaration.start():begin] + statement
            + text[end:end + 3] + inverter + text[end + 3:])
    Path(arguments.output).write_text(text)
    print(f'fault: {arguments.register} loads its own state through an inverter, so that reset no longer reaches it')
    return 0


def net_reference(net):
    return net if re.match(r'^[A-Za-z_][\w$]*(\[\d+\])?$', net) else f'\\{net} '


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command', required=True)
    command = commands.add_parser('slvt')
    command.add_argument('--layout', required=True)
    command.add_argument('--share', type=float, required=True)
    command.add_argument('--output', required=True)
    command = commands.add_parser('clock-driver')
    command.add_argument('--input', required=True)
    command.add_argument('--top', default='smj_engine')
    command.add_argument('--register', required=True)
    command.add_argument('--cell', required=True)
    command.add_argument('--output', required=True)
    command = commands.add_parser('plain-hold')
    command.add_argument('--input', required=True)
    command.add_argument('--top', default='smj_lane')
    command.add_argument('--output', required=True)
    command = commands.add_parser('reset-cut')
    command.add_argument('--input', required=True)
    command.add_argument('--top', default='smj_lane')
    command.add_argument('--register', required=True)
    command.add_argument('--output', required=True)
    arguments = parser.parse_args()

    action = {'slvt': slvt, 'clock-driver': clock_driver, 'plain-hold': plain_hold, 'reset-cut': reset_cut}
    try:
        return action[arguments.command](arguments)
    except (FaultError, OSError) as error:
        print(f'fault: not made, {error}')
        return 1


if __name__ == '__main__':
    sys.exit(main())
