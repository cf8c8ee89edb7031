import argparse
import re
import sys
from pathlib import Path

SITE_WIDTH_UM = 0.054
GAP_UM = 1.0
COMPONENT = re.compile(r'^(\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( )(-?\d+)( -?\d+ \) \S+ ;)$')
STRIPE = re.compile(r'^(\s*)(\+ ROUTED|NEW) (\S+) (\d+) \+ SHAPE STRIPE \( (\S+) (\S+) \) \( (\S+) (\S+) \)$')


class CaseError(Exception):
    pass


def units(lines):
    for line in lines:
        found = re.match(r'UNITS DISTANCE MICRONS (\d+) ;', line)
        if found:
            return int(found[1])
    raise CaseError('the DEF gives no database units')


def section(lines, name):
    begin = next((index for index, line in enumerate(lines) if line.startswith(f'{name} ')), None)
    end = next((index for index, line in enumerate(lines) if line.startswith(f'END {name}')), None)
    if begin is None or end is None:
        raise CaseError(f'the DEF has no {name} section')
    return begin + 1, end


# one SRAM moved right by a placement site
def move_macro(lines, macro):
    step = round(SITE_WIDTH_UM * units(lines))
    for index in range(*section(lines, 'COMPONENTS')):
        found = COMPONENT.match(lines[index])
        if found and found[3] == macro:
            lines[index] = f'{found[1]}{int(found[4]) + step}{found[5]}'
            print(f'moved {found[2]} right by {step} database units')
            return f'^macro {re.escape(found[2])} was '
    raise CaseError(f'no placed instance of {macro}')


# one supply strap cut in its middle
def cut_strap(lines, net):
    begin, end = section(lines, 'SPECIALNETS')
    gap = round(GAP_UM * units(lines))
    inside = False
    for index in range(begin, end):
        line = lines[index]
        if line.lstrip().startswith('- '):
            inside = line.split()[1] == net
            continue
        found = STRIPE.match(line)
        if not inside or not found or found[4] == '0':
            continue
        indent, opening, layer, width = found[1], found[2], found[3], found[4]
        x1, y1 = int(found[5]), int(found[6])
        x2 = x1 if found[7] == '*' else int(found[7])
        y2 = y1 if found[8] == '*' else int(found[8])
        if abs(x2 - x1) + abs(y2 - y1) <= 2 * gap:
            continue
        middle_x, middle_y = (x1 + x2) // 2, (y1 + y2) // 2
        low = (middle_x - gap // 2, middle_y) if y1 == y2 else (middle_x, middle_y - gap // 2)
        high = (middle_x + gap // 2, middle_y) if y1 == y2 else (middle_x, middle_y + gap // 2)
        lines[index:index + 1] = [
            f'{indent}{opening} {layer} {width} + SHAPE STRIPE ( {x1} {y1} ) ( {low[0]} {low[1]} )',
            f'{indent}NEW {layer} {width} + SHAPE STRIPE ( {high[0]} {high[1]} ) ( {x2} {y2} )',
        ]
        print(f'cut the {layer} strap of {net} from ( {x1} {y1} ) to ( {x2} {y2} ) at ( {middle_x} {middle_y} )')
        return f'^{re.escape(net)}: STRIPE on {re.escape(layer)} from .* gone from B0'
    raise CaseError(f'{net} has no strap longer than the gap')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--case', required=True, choices=['unchanged', 'sram_moved', 'strap_cut'])
    parser.add_argument('--input', required=True, type=Path)
    parser.add_argument('--output', required=True, type=Path)
    parser.add_argument('--expect', required=True, type=Path)
    parser.add_argument('--macro', default='fakeram_256x64')
    parser.add_argument('--net', default='VDD')
    arguments = parser.parse_args()

    try:
        lines = arguments.input.read_text().splitlines()
        if arguments.case == 'sram_moved':
            expected = f'fail\n{move_macro(lines, arguments.macro)}\n'
        elif arguments.case == 'strap_cut':
            expected = f'fail\n{cut_strap(lines, arguments.net)}\n'
        else:
            expected = 'pass\n'
    except (OSError, CaseError) as error:
        print(f'cannot make the case: {error}')
        return 1
    arguments.output.write_text('\n'.join(lines) + '\n')
    arguments.expect.write_text(expected)
    return 0


if __name__ == '__main__':
    sys.exit(main())
