#!/usr/bin/env python3
"""Check a block's LEF abstract against the layout's DEF."""

import argparse
import re
import sys

# DEF orientations as (x, y) -> (x', y') about the placement point
ORIENTATIONS = {
    'N': lambda x, y: (x, y),
    'S': lambda x, y: (-x, -y),
    'W': lambda x, y: (-y, x),
    'E': lambda x, y: (y, -x),
    'FN': lambda x, y: (-x, y),
    'FS': lambda x, y: (x, -y),
    'FW': lambda x, y: (y, x),
    'FE': lambda x, y: (-y, -x),
}


def rect(x1, y1, x2, y2):
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def read_def(path):
    units = 1000
    die = None
    pins = {}
    straps = []
    section = None
    statement = ''
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                match = re.match(r'UNITS DISTANCE MICRONS (\d+)', stripped)
                if match:
                    units = int(match.group(1))
                match = re.match(r'DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', stripped)
                if match:
                    die = rect(*(int(value) for value in match.groups()))
                if stripped.startswith('PINS '):
                    section = 'PINS'
                elif stripped.startswith('SPECIALNETS '):
                    section = 'SPECIALNETS'
                    net = None
                continue
            if stripped.startswith('END ' + section):
                section = None
                continue
            if section == 'PINS':
                statement += ' ' + stripped
                if stripped.endswith(';'):
                    name, pin = parse_def_pin(statement)
                    pins[name] = pin
                    statement = ''
            else:
                match = re.match(r'- (\S+)', stripped)
                if match:
                    net = match.group(1)
                match = re.search(r'(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)', stripped)
                if match:
                    layer, width = match.group(1), int(match.group(2))
                    x1, y1 = int(match.group(3)), int(match.group(4))
                    x2 = x1 if match.group(5) == '*' else int(match.group(5))
                    y2 = y1 if match.group(6) == '*' else int(match.group(6))
                    half = width // 2
                    if x1 == x2:
                        straps.append((net, layer, rect(x1 - half, y1, x2 + half, y2)))
                    else:
                        straps.append((net, layer, rect(x1, y1 - half, x2, y2 + half)))
    return units, die, pins, straps


def parse_def_pin(statement):
    name = re.match(r'\s*- (\S+)', statement).group(1)
    direction = re.search(r'\+ DIRECTION (\S+)', statement)
    use = re.search(r'\+ USE (\S+)', statement)
    shapes = []
    for port in re.split(r'\+ PORT', statement)[1:] or [statement]:
        place = re.search(r'\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)', port)
        if not place:
            continue
        px, py, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
        turn = ORIENTATIONS[orientation]
        for layer, x1, y1, x2, y2 in re.findall(r'\+ LAYER (\S+)(?: \+ \S+ \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', port):
            ax, ay = turn(int(x1), int(y1))
            bx, by = turn(int(x2), int(y2))
            shapes.append((layer, rect(px + ax, py + ay, px + bx, py + by)))
    return name, {
        'direction': direction.group(1) if direction else 'INPUT',
        'use': use.group(1) if use else 'SIGNAL',
        'shapes': sorted(shapes),
    }


def read_lef(path, units):
    size = None
    pins = {}
    obstructions = {}
    pin = None
    in_obstruction = False
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(';', ' ').split()
            if not words:
                continue
            if words[0] == 'SIZE':
                size = (round(float(words[1]) * units), round(float(words[3]) * units))
            elif words[0] == 'PIN':
                pin = {'direction': None, 'use': 'SIGNAL', 'shapes': []}
                pins[words[1]] = pin
            elif words[0] == 'END' and pin is not None and len(words) > 1 and words[1] in pins:
                pin = None
            elif words[0] == 'OBS':
                in_obstruction = True
            elif words[0] == 'END' and in_obstruction and len(words) == 1:
                in_obstruction = False
            elif words[0] == 'DIRECTION' and pin is not None:
                pin['direction'] = words[1]
            elif words[0] == 'USE' and pin is not None:
                pin['use'] = words[1]
            elif words[0] == 'LAYER':
                layer = words[1]
            elif words[0] == 'RECT':
                box = rect(*(round(float(value) * units) for value in words[1:5]))
                if in_obstruction:
                    obstructions.setdefault(layer, []).append(box)
                elif pin is not None:
                    pin['shapes'].append((layer, box))
    for pin in pins.values():
        pin['shapes'].sort()
    return size, pins, obstructions


def covers(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def layer_range(text):
    match = re.fullmatch(r'M(\d+)-M(\d+)', text)
    if not match:
        raise argparse.ArgumentTypeError(f'expected a range such as M1-M7, got {text}')
    return [f'M{level}' for level in range(int(match.group(1)), int(match.group(2)) + 1)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--lef', required=True)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--blocked', type=layer_range, required=True, help='layers blocked over the die, such as M1-M7')
    parser.add_argument('--strap-layers', nargs='+', required=True, help='layers whose supply straps must be pins')
    args = parser.parse_args()

    units, die, def_pins, straps = read_def(args.def_file)
    size, lef_pins, obstructions = read_lef(args.lef, units)
    faults = []

    # SIZE AND PINS
    if die is None or size != (die[2] - die[0], die[3] - die[1]):
        faults.append(f'size {size} differs from the die {die}')
    for name in sorted(set(def_pins) - set(lef_pins)):
        faults.append(f'pin {name} is missing from the LEF')
    for name in sorted(set(lef_pins) - set(def_pins)):
        faults.append(f'pin {name} is not in the layout')
    for name in sorted(set(def_pins) & set(lef_pins)):
        layout, abstract = def_pins[name], lef_pins[name]
        for key in ('direction', 'use'):
            if layout[key] != abstract[key]:
                faults.append(f'pin {name}: {key} {abstract[key]} in the LEF, {layout[key]} in the layout')
        if layout['shapes'] != abstract['shapes']:
            faults.append(f'pin {name}: shapes differ, LEF {abstract["shapes"][:2]}, layout {layout["shapes"][:2]}')

    # OBSTRUCTIONS
    for layer in args.blocked:
        if not any(covers(box, die) for box in obstructions.get(layer, [])):
            faults.append(f'{layer} is not blocked over the whole die')
    for layer in sorted(set(obstructions) & set(args.strap_layers)):
        faults.append(f'{layer} has obstructions, where only the supply straps may stand')

    # SUPPLY STRAPS
    strap_count = 0
    for net, layer, box in straps:
        if layer not in args.strap_layers:
            continue
        strap_count += 1
        shapes = lef_pins.get(net, {}).get('shapes', [])
        if not any(shape_layer == layer and covers(shape, box) for shape_layer, shape in shapes):
            faults.append(f'{net} strap on {layer} at {box} is no pin shape')
    if strap_count == 0:
        faults.append(f'no supply straps on {" ".join(args.strap_layers)} in the layout')

    for fault in faults:
        print(f'check_lef: {fault}')
    print(f'check_lef: {len(def_pins)} pins, {strap_count} straps on {" ".join(args.strap_layers)}, '
          f'{len(faults)} faults, {"PASS" if not faults else "FAIL"}')
    return 1 if faults else 0


if __name__ == '__main__':
    sys.exit(main())
