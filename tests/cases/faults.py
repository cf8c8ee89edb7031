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
POINT = r'\(\s*(-?\d+)\s+(-?\d+)\s*\)'
PLACEMENT = re.compile(r'\+\s+(?:PLACED|FIXED|COVER)\s+' + POINT + r'\s*(\w+)')
RECTANGLE = re.compile(r'\+\s+LAYER\s+\S+\s+' + POINT + r'\s*' + POINT)
ROW_HEIGHT_UM = 0.27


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


def def_units(lines):
    match = next((re.match(r'^UNITS DISTANCE MICRONS (\d+)', line) for line in lines if line.startswith('UNITS ')), None)
    if match is None:
        raise FaultError('the DEF has no distance units')
    return int(match.group(1))


def def_die(lines):
    for index, line in enumerate(lines):
        if line.startswith('DIEAREA '):
            points = re.findall(POINT, line)
            if len(points) != 2:
                raise FaultError('the DEF die is not a rectangle of two points')
            (left, bottom), (right, top) = points
            return index, (int(left), int(bottom), int(right), int(top))
    raise FaultError('the DEF has no DIEAREA')


# Each port of a pin is its shapes and the placement that follows them, and a pin's shapes are boxes about its
# placement. Only unturned pins are moved, so that a shape's box is the placement plus its offsets.
def def_pins(lines):
    begin = next((index for index, line in enumerate(lines) if line.startswith('PINS ')), None)
    if begin is None:
        raise FaultError('the DEF has no PINS section')
    pins = {}
    name = None
    shapes = []
    for index in range(begin + 1, len(lines)):
        line = lines[index]
        if line.startswith('END PINS'):
            return pins
        match = re.match(r'^\s*-\s+(\S+)\s', line)
        if match:
            name = plain(match.group(1))
            pins[name] = []
            shapes = []
        for rectangle in RECTANGLE.findall(line):
            shapes.append(tuple(int(value) for value in rectangle))
        placement = PLACEMENT.search(line)
        if placement and name is not None:
            x, y, orientation = int(placement.group(1)), int(placement.group(2)), placement.group(3)
            pins[name].append({'index': index, 'x': x, 'y': y, 'orientation': orientation, 'shapes': shapes})
            shapes = []
    raise FaultError('the DEF has no end of PINS')


def pin_box(port):
    if port['orientation'] != 'N' or not port['shapes']:
        raise FaultError(f'a port at ({port["x"]}, {port["y"]}) is turned {port["orientation"]} or has no shapes')
    return (min(shape[0] for shape in port['shapes']) + port['x'], min(shape[1] for shape in port['shapes']) + port['y'],
            max(shape[2] for shape in port['shapes']) + port['x'], max(shape[3] for shape in port['shapes']) + port['y'])


def def_move_pin(lines, port, x, y):
    line = lines[port['index']]
    match = PLACEMENT.search(line)
    lines[port['index']] = line[:match.start(1)] + f'{x} {y}' + line[match.end(2):]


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


def lane_east(arguments):
    lines = Path(arguments.layout).read_text().splitlines(keepends=True)
    units = def_units(lines)
    components = def_components(lines)
    if arguments.lane not in components:
        raise FaultError(f'the DEF has no lane {arguments.lane}')
    index, cell = components[arguments.lane]
    match = re.search(r'\+\s+(?:PLACED|FIXED|FIRM)\s+' + POINT, lines[index])
    if match is None:
        raise FaultError(f'{arguments.lane} is not placed')
    distance = round(arguments.distance * units)
    x = int(match.group(1))
    lines[index] = lines[index][:match.start(1)] + str(x + distance) + lines[index][match.end(1):]
    Path(arguments.output).write_text(''.join(lines))
    print(f'fault: {arguments.lane} ({cell}) moved {distance / units:.3f} um east, from x {x / units:.3f} to '
          f'{(x + distance) / units:.3f} um')
    return 0


def pin_west(arguments):
    lines = Path(arguments.layout).read_text().splitlines(keepends=True)
    units = def_units(lines)
    _, (left, _, _, _) = def_die(lines)
    ports = def_pins(lines).get(arguments.pin)
    if not ports or len(ports) != 1:
        raise FaultError(f'the DEF has no placed pin {arguments.pin} of one port')
    port = ports[0]
    box = pin_box(port)
    x = port['x'] - (box[0] - left)
    def_move_pin(lines, port, x, port['y'])
    Path(arguments.output).write_text(''.join(lines))
    print(f'fault: {arguments.pin} moved from ({port["x"] / units:.3f}, {port["y"] / units:.3f}) to the west edge at '
          f'({x / units:.3f}, {port["y"] / units:.3f}) um')
    return 0


# The pins on the north edge rise with it, so that the area alone is wrong.
def die_taller(arguments):
    lines = Path(arguments.layout).read_text().splitlines(keepends=True)
    units = def_units(lines)
    index, (left, bottom, right, top) = def_die(lines)
    width = (right - left) / units
    height = (top - bottom) / units
    if width * height > arguments.area_limit:
        raise FaultError(f'the die is already {width * height:.1f} um2, over the limit of {arguments.area_limit} um2, '
                         f'so a taller die shows nothing')
    rows = math.floor((arguments.area_limit / width - height) / ROW_HEIGHT_UM) + 1
    growth = round(rows * ROW_HEIGHT_UM * units)
    lines[index] = f'DIEAREA ( {left} {bottom} ) ( {right} {top + growth} ) ;\n'
    moved = 0
    for ports in def_pins(lines).values():
        for port in ports:
            if port['shapes'] and pin_box(port)[3] == top:
                def_move_pin(lines, port, port['x'], port['y'] + growth)
                moved += 1
    Path(arguments.output).write_text(''.join(lines))
    new_height = (top + growth - bottom) / units
    print(f'fault: die {growth / units:.3f} um taller, {width:.3f} x {new_height:.3f} um, {width * new_height:.1f} um2 '
          f'against {arguments.area_limit} um2, with {moved} north pins moved up')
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
    command = commands.add_parser('lane-east')
    command.add_argument('--layout', required=True)
    command.add_argument('--lane', required=True)
    command.add_argument('--distance', type=float, required=True)
    command.add_argument('--output', required=True)
    command = commands.add_parser('pin-west')
    command.add_argument('--layout', required=True)
    command.add_argument('--pin', required=True)
    command.add_argument('--output', required=True)
    command = commands.add_parser('die-taller')
    command.add_argument('--layout', required=True)
    command.add_argument('--area-limit', type=float, required=True)
    command.add_argument('--output', required=True)
    arguments = parser.parse_args()

    action = {'slvt': slvt, 'clock-driver': clock_driver, 'plain-hold': plain_hold, 'reset-cut': reset_cut,
              'lane-east': lane_east, 'pin-west': pin_west, 'die-taller': die_taller}
    try:
        return action[arguments.command](arguments)
    except (FaultError, OSError) as error:
        print(f'fault: not made, {error}')
        return 1


if __name__ == '__main__':
    sys.exit(main())
