import gzip
import itertools
import re

cell_header = re.compile(r'^\s*cell\s*\(\s*"?([\w.]+)"?\s*\)', re.M)
group_header = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{')
simple_attribute = re.compile(r'^\s*(\w+)\s*:\s*(.*?)\s*;')

kept_groups = {'cell', 'pin', 'ff', 'latch'}


class LibertyError(Exception):
    pass


# expressions
# Liberty binds ! and ' tightest, then ^, then * & and a blank, then + |.
def parse_expression(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\].]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take() if peek() is not None else None
        if token == '!':
            return ('not', primary())
        if token == '(':
            node = either()
            if take() != ')':
                raise LibertyError(f'unbalanced expression "{text}"')
        elif token in ('0', '1'):
            node = ('constant', int(token))
        elif token is not None and re.match(r'[A-Za-z_]', token):
            node = ('pin', token)
        else:
            raise LibertyError(f'cannot read expression "{text}"')
        while peek() == "'":
            take()
            node = ('not', node)
        return node

    def exclusive():
        node = primary()
        while peek() == '^':
            take()
            node = ('xor', node, primary())
        return node

    def both():
        node = exclusive()
        while peek() is not None and peek() not in ('+', '|', ')'):
            if peek() in ('*', '&'):
                take()
            node = ('and', node, exclusive())
        return node

    def either():
        node = both()
        while peek() in ('+', '|'):
            take()
            node = ('or', node, both())
        return node

    node = either()
    if position != len(tokens):
        raise LibertyError(f'cannot read expression "{text}"')
    return node


def verilog_expression(node):
    kind = node[0]
    if kind == 'pin':
        return node[1]
    if kind == 'constant':
        return f"1'b{node[1]}"
    if kind == 'not':
        return f'~{verilog_expression(node[1])}'
    operator = {'and': '&', 'or': '|', 'xor': '^'}[kind]
    return f'({verilog_expression(node[1])} {operator} {verilog_expression(node[2])})'


def evaluate(node, values):
    kind = node[0]
    if kind == 'pin':
        return values[node[1]]
    if kind == 'constant':
        return node[1]
    if kind == 'not':
        return 1 - evaluate(node[1], values)
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    return {'and': left & right, 'or': left | right, 'xor': left ^ right}[kind]


# library
def read_cell(text, name):
    cell = {'name': name, 'pins': {}, 'ff': [], 'latch': [], 'attributes': {}}
    stack = []
    found = False
    for line in text.splitlines():
        if '{' not in line and '}' not in line and ':' not in line:
            continue
        header = group_header.match(line)
        if header:
            kind = header.group(1)
            arguments = [part.strip().strip('"') for part in header.group(2).split(',')]
            group = {'kind': kind, 'arguments': arguments, 'attributes': {}}
            stack.append(group)
            depth = len(stack)
            if depth == 1 and kind == 'cell':
                cell['attributes'] = group['attributes']
                found = True
            elif depth == 2 and kind == 'pin':
                for pin in arguments:
                    cell['pins'][pin] = group['attributes']
            elif depth == 2 and kind in ('ff', 'latch'):
                group['attributes']['names'] = arguments
                cell[kind].append(group['attributes'])
            line = line[header.end():]
        elif stack and stack[-1]['kind'] in kept_groups:
            attribute = simple_attribute.match(line)
            if attribute:
                stack[-1]['attributes'][attribute.group(1)] = attribute.group(2).strip('"')
        for _ in range(line.count('}')):
            if stack:
                stack.pop()
    if not found:
        raise LibertyError(f'cell {name} has no cell group')
    return cell


def read_libraries(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith('.gz') else open
        with opener(path, 'rt') as handle:
            text = handle.read()
        starts = [(match.start(), match.group(1)) for match in cell_header.finditer(text)]
        for index, (start, name) in enumerate(starts):
            if name not in wanted or name in cells:
                continue
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            cells[name] = read_cell(text[start:end], name)
    return cells


def classify(cell):
    pins = cell['pins']
    inputs = [name for name, pin in pins.items() if pin.get('direction') == 'input']
    outputs = [name for name, pin in pins.items() if pin.get('direction') == 'output']
    if cell['ff'] and 'SI' in inputs and 'SE' in inputs and len(outputs) == 1:
        flop = cell['ff'][0]
        next_state = parse_expression(flop['next_state'])
        output = parse_expression(pins[outputs[0]]['function'])
        others = [name for name in inputs if name not in ('SE', 'SI')]
        inversions = set()
        for scan_in, levels in itertools.product((0, 1), itertools.product((0, 1), repeat=len(others))):
            values = dict(zip(others, levels), SE=1, SI=scan_in)
            state = evaluate(next_state, values)
            states = {flop['names'][0]: state}
            if len(flop['names']) > 1:
                states[flop['names'][1]] = 1 - state
            inversions.add(evaluate(output, states) ^ scan_in)
        if len(inversions) != 1:
            raise LibertyError(f'{cell["name"]} does not pass SI alone to {outputs[0]} with SE high')
        return {'kind': 'scan flop', 'input': 'SI', 'output': outputs[0], 'inverts': inversions.pop()}
    if len(inputs) == 1 and len(outputs) == 1 and not cell['ff'] and not cell['latch']:
        function = pins[outputs[0]].get('function', '').replace(' ', '')
        if function in (inputs[0], f'({inputs[0]})'):
            return {'kind': 'buffer', 'input': inputs[0], 'output': outputs[0], 'inverts': 0}
        if function in (f'!{inputs[0]}', f'(!{inputs[0]})', f"{inputs[0]}'"):
            return {'kind': 'inverter', 'input': inputs[0], 'output': outputs[0], 'inverts': 1}
    return {'kind': 'other'}


def directions(cell):
    return {name: pin['direction'] for name, pin in cell['pins'].items()
            if pin.get('direction') in ('input', 'output', 'inout')}


# models
# Flops take their next state through nonblocking assignments, so that a flop whose clock comes later in the same
# step, through more buffers of a zero-delay tree, still takes the old value of the flop before it.
def write_model(cell):
    name = cell['name']
    pins = directions(cell)
    outputs = [pin for pin, direction in pins.items() if direction == 'output']
    inputs = [pin for pin, direction in pins.items() if direction == 'input']
    if any(direction == 'inout' for direction in pins.values()):
        raise LibertyError(f'{name} has an inout pin')
    lines = [f'module {name} ({", ".join(outputs + inputs)});']
    lines.append(f'  output {", ".join(outputs)};')
    if inputs:
        lines.append(f'  input {", ".join(inputs)};')
    attributes = cell['attributes']
    internal = [pin.get('internal_node') for pin in cell['pins'].values() if pin.get('direction') == 'internal']

    if attributes.get('clock_gating_integrated_cell'):
        style = attributes['clock_gating_integrated_cell']
        if style != 'latch_posedge_precontrol':
            raise LibertyError(f'{name} is a clock gate of style {style}')
        clock = [pin for pin in inputs if cell['pins'][pin].get('clock_gate_clock_pin') == 'true']
        enables = [pin for pin in inputs if cell['pins'][pin].get('clock_gate_enable_pin') == 'true'
                   or cell['pins'][pin].get('clock_gate_test_pin') == 'true']
        if len(clock) != 1 or not enables or len(internal) != 1 or not internal[0]:
            raise LibertyError(f'{name} lacks a clock, an enable or its latch node')
        node = internal[0]
        lines.append(f'  reg {node};')
        lines.append(f'  always_latch if (!{clock[0]}) {node} = {" | ".join(enables)};')
        for pin in outputs:
            function = cell['pins'][pin].get('state_function') or cell['pins'][pin].get('function')
            lines.append(f'  assign {pin} = {verilog_expression(parse_expression(function))};')
        lines.append('endmodule')
        return '\n'.join(lines)

    if cell['latch'] or len(cell['ff']) > 1:
        raise LibertyError(f'{name} has a latch or more than one flop')
    for flop in cell['ff']:
        if 'clear' in flop or 'preset' in flop:
            raise LibertyError(f'{name} has a clear or a preset')
        clock = parse_expression(flop['clocked_on'])
        if clock[0] == 'pin':
            edge = f'posedge {clock[1]}'
        elif clock[0] == 'not' and clock[1][0] == 'pin':
            edge = f'negedge {clock[1][1]}'
        else:
            raise LibertyError(f'{name} is clocked on "{flop["clocked_on"]}"')
        state = flop['names'][0]
        lines.append(f'  reg {state};')
        lines.append(f'  always @({edge}) {state} <= {verilog_expression(parse_expression(flop["next_state"]))};')
        if len(flop['names']) > 1:
            lines.append(f'  wire {flop["names"][1]} = ~{state};')
    for pin in outputs:
        function = cell['pins'][pin].get('function')
        if function is None:
            raise LibertyError(f'{name} has no function on {pin}')
        lines.append(f'  assign {pin} = {verilog_expression(parse_expression(function))};')
    lines.append('endmodule')
    return '\n'.join(lines)
