#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
import time


class ParseError(Exception):
    pass


# TECH LEF

def read_lef(path):
    layers = {}
    vias = {}
    block = None
    name = None
    via_layer = None
    in_quote = False
    width_pattern = re.compile(r'^WIDTH\s+([-\d.]+)\s*;$')
    spacing_pattern = re.compile(r'^SPACING\s+([-\d.]+)\s*;$')
    with open(path) as lef:
        for raw in lef:
            # Drop quoted property text, which can span lines and holds
            # SPACING and WIDTH words of its own.
            text = ''
            for index, part in enumerate(raw.split('"')):
                if index > 0:
                    in_quote = not in_quote
                if not in_quote:
                    text += part
            line = text.split('#', 1)[0].strip()
            if not line:
                continue
            words = line.split()
            if block is None:
                if words[0] == 'LAYER' and len(words) == 2:
                    block, name = 'layer', words[1]
                    layers[name] = {'type': None, 'width': None, 'spacing': None, 'direction': None}
                elif words[0] == 'VIA' and len(words) >= 2:
                    block, name = 'via', words[1]
                    vias[name] = []
                    via_layer = None
                elif words[0] in ('VIARULE', 'SITE', 'MACRO', 'PROPERTYDEFINITIONS', 'SPACING', 'NONDEFAULTRULE'):
                    block, name = 'other', (words[1] if len(words) > 1 and words[0] != 'PROPERTYDEFINITIONS' else words[0])
                continue
            if words[0] == 'END' and len(words) == 2 and words[1] == name:
                block = None
                continue
            if block == 'layer':
                layer = layers[name]
                if words[0] == 'TYPE':
                    layer['type'] = words[1]
                elif words[0] == 'DIRECTION':
                    layer['direction'] = words[1]
                elif width_pattern.match(line) and layer['width'] is None:
                    layer['width'] = float(width_pattern.match(line).group(1))
                elif spacing_pattern.match(line) and layer['spacing'] is None:
                    layer['spacing'] = float(spacing_pattern.match(line).group(1))
                elif words[0] == 'WIDTH' and len(words) >= 3 and float(words[1]) == 0.0:
                    # Smallest entry of a SPACINGTABLE row, for layers that give no plain SPACING.
                    layer.setdefault('table_spacing', float(words[2]))
            elif block == 'via':
                if words[0] == 'LAYER':
                    via_layer = words[1]
                elif words[0] == 'RECT':
                    vias[name].append((via_layer,) + tuple(float(value) for value in words[1:5]))
    routing = {key: value for key, value in layers.items() if value['type'] == 'ROUTING'}
    if not routing:
        raise ParseError(f'{path}: no routing layer found')
    for key, value in routing.items():
        if value['spacing'] is None:
            value['spacing'] = value.get('table_spacing')
        if value['width'] is None or value['spacing'] is None:
            raise ParseError(f'{path}: routing layer {key} has no plain WIDTH or SPACING')
    return routing, vias


# DEF READER

def def_lines(path):
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            tokens = raw.split()
            if tokens and tokens[0].startswith('#'):
                continue
            yield number, tokens


def statements(lines, section):
    """Yield (first line, tokens) of each statement up to END section."""
    tokens = []
    first = None
    for number, words in lines:
        if not tokens and words[:2] == ['END', section]:
            return
        if not words:
            continue
        if first is None:
            first = number
        tokens.extend(words)
        if tokens[-1] == ';':
            yield first, tokens
            tokens = []
            first = None
    raise ParseError(f'end of file inside {section}')


def point(tokens, position, last, number):
    """Read '( x y [ext] )' at position, '*' repeating the last value."""
    end = position + 1
    while end < len(tokens) and tokens[end] != ')':
        end += 1
    values = tokens[position + 1:end]
    if end >= len(tokens) or len(values) not in (2, 3):
        raise ParseError(f'statement at line {number}: bad point {" ".join(tokens[position:end + 1])}')
    result = []
    for index, value in enumerate(values[:2]):
        if value == '*':
            if last is None:
                raise ParseError(f'statement at line {number}: "*" with no previous point')
            result.append(last[index])
        else:
            result.append(int(value))
    extension = int(values[2]) if len(values) == 3 else None
    return (result[0], result[1], extension), end + 1


class Design:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.rules = {}
        self.vias = {}
        self.nets = {}
        self.net_count = None


def parse_via(number, tokens, design):
    name = tokens[1]
    shapes = []
    position = 2
    generated = False
    while position < len(tokens) - 1:
        if tokens[position] != '+':
            raise ParseError(f'statement at line {number}: via {name}: unexpected "{tokens[position]}"')
        keyword = tokens[position + 1]
        if keyword == 'RECT':
            layer = tokens[position + 2]
            x1, y1 = int(tokens[position + 4]), int(tokens[position + 5])
            x2, y2 = int(tokens[position + 8]), int(tokens[position + 9])
            shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            position += 11
        else:
            generated = True
            position += 2
            while position < len(tokens) - 1 and tokens[position] != '+':
                position += 1
    design.vias[name] = None if generated else shapes


def parse_rule(number, tokens, design):
    name = tokens[1]
    layers = {}
    position = 2
    while position < len(tokens) - 1:
        if tokens[position] != '+':
            raise ParseError(f'statement at line {number}: rule {name}: unexpected "{tokens[position]}"')
        keyword = tokens[position + 1]
        position += 2
        if keyword == 'LAYER':
            layer = tokens[position]
            entry = {}
            position += 1
            while position < len(tokens) - 1 and tokens[position] != '+':
                entry[tokens[position]] = int(tokens[position + 1])
                position += 2
            if 'WIDTH' not in entry:
                raise ParseError(f'statement at line {number}: rule {name}: layer {layer} has no WIDTH')
            layers[layer] = entry
        elif keyword in ('HARDSPACING',):
            pass
        else:
            while position < len(tokens) - 1 and tokens[position] != '+':
                position += 1
    design.rules[name] = layers


WIRING = ('ROUTED', 'FIXED', 'COVER', 'NOSHIELD')
SKIPPED_ATTRIBUTES = {'SOURCE': 1, 'WEIGHT': 1, 'PATTERN': 1, 'ESTCAP': 1, 'XTALK': 1,
                      'FREQUENCY': 1, 'ORIGINAL': 1}


def parse_net(number, tokens, via_names):
    if tokens[0] != '-' or len(tokens) < 3:
        raise ParseError(f'statement at line {number}: net statement does not start with "- name"')
    net = {'name': tokens[1], 'use': 'SIGNAL', 'rule': None, 'wiring': [], 'line': number}
    position = 2

    # connections
    while tokens[position] == '(':
        end = tokens.index(')', position)
        position = end + 1

    # attributes and wiring
    wiring_start = None
    while tokens[position] != ';':
        if tokens[position] != '+':
            raise ParseError(f'statement at line {number}: net {net["name"]}: unexpected "{tokens[position]}"')
        keyword = tokens[position + 1]
        if keyword == 'USE':
            net['use'] = tokens[position + 2]
            position += 3
        elif keyword == 'NONDEFAULTRULE':
            net['rule'] = tokens[position + 2]
            position += 3
        elif keyword in SKIPPED_ATTRIBUTES:
            position += 2 + SKIPPED_ATTRIBUTES[keyword]
        elif keyword in WIRING:
            if wiring_start is None:
                wiring_start = position
            position = parse_wiring(tokens, position + 2, net, number, via_names)
        else:
            raise ParseError(f'statement at line {number}: net {net["name"]}: unsupported attribute "+ {keyword}"')
    wiring_text = ' '.join(tokens[wiring_start:-1]) if wiring_start is not None else ''
    net['digest'] = hashlib.blake2b(wiring_text.encode(), digest_size=16).digest()
    return net


def parse_wiring(tokens, position, net, number, via_names):
    """Read routing statements from a layer name up to the next '+' or ';'."""
    while True:
        layer = tokens[position]
        position += 1
        taper = False
        segment_rule = None
        if tokens[position] == 'TAPER':
            taper = True
            position += 1
        elif tokens[position] == 'TAPERRULE':
            # A segment routed under a rule that the net no longer carries
            segment_rule = tokens[position + 1]
            position += 2
        elif tokens[position] == 'STYLE':
            raise ParseError(f'statement at line {number}: net {net["name"]}: STYLE is not supported')
        items = []
        last = None
        seen_via = False
        while tokens[position] not in ('NEW', '+', ';'):
            word = tokens[position]
            if word == '(':
                if seen_via:
                    raise ParseError(f'statement at line {number}: net {net["name"]}: point after a via is not supported')
                value, position = point(tokens, position, last, number)
                last = value
                items.append(('point', value))
            elif word == 'RECT':
                if last is None or tokens[position + 1] != '(' or tokens[position + 6] != ')':
                    raise ParseError(f'statement at line {number}: net {net["name"]}: bad RECT')
                offsets = tuple(int(value) for value in tokens[position + 2:position + 6])
                items.append(('rect', offsets))
                position += 7
            elif word == 'VIRTUAL':
                value, position = point(tokens, position + 1, last, number)
                last = value
                items.append(('virtual', value))
            elif word == 'MASK':
                raise ParseError(f'statement at line {number}: net {net["name"]}: MASK is not supported')
            elif word in via_names and last is not None:
                items.append(('via', word))
                seen_via = True
                position += 1
                if tokens[position] in ('N', 'R0'):
                    position += 1
                elif tokens[position] in ('S', 'E', 'W', 'FN', 'FS', 'FE', 'FW', 'R90', 'R180', 'R270'):
                    raise ParseError(f'statement at line {number}: net {net["name"]}: rotated via is not supported')
            else:
                raise ParseError(f'statement at line {number}: net {net["name"]}: unexpected "{word}" in wiring')
        if not items or items[0][0] != 'point':
            raise ParseError(f'statement at line {number}: net {net["name"]}: routing statement on {layer} has no start point')
        net['wiring'].append((layer, taper, segment_rule, items))
        if tokens[position] != 'NEW':
            return position
        position += 1


def read_def(path, keep, tech_vias):
    try:
        return read_def_sections(path, keep, tech_vias)
    except (ParseError, ValueError, IndexError) as error:
        raise ParseError(f'{path}: {error}') from error


def read_def_sections(path, keep, tech_vias):
    design = Design(path)
    lines = def_lines(path)
    for number, words in lines:
        if not words:
            continue
        head = words[0]
        if head == 'UNITS':
            if words[1:3] != ['DISTANCE', 'MICRONS'] or len(words) < 4:
                raise ParseError(f'line {number}: bad UNITS')
            design.units = int(words[3])
        elif head == 'VIAS':
            for first, tokens in statements(lines, 'VIAS'):
                parse_via(first, tokens, design)
        elif head == 'NONDEFAULTRULES':
            for first, tokens in statements(lines, 'NONDEFAULTRULES'):
                parse_rule(first, tokens, design)
        elif head == 'NETS':
            via_names = set(tech_vias) | set(design.vias)
            design.net_count = int(words[1])
            for first, tokens in statements(lines, 'NETS'):
                net = parse_net(first, tokens, via_names)
                if net['name'] in design.nets:
                    raise ParseError(f'statement at line {first}: net {net["name"]} appears twice')
                if not keep(net):
                    net['wiring'] = None
                design.nets[net['name']] = net
        elif head in ('COMPONENTS', 'PINS', 'SPECIALNETS', 'BLOCKAGES', 'GROUPS', 'REGIONS',
                      'FILLS', 'PINPROPERTIES', 'SCANCHAINS', 'STYLES', 'PROPERTYDEFINITIONS',
                      'SLOTS'):
            section = head
            for number, words in lines:
                if words[:2] == ['END', section]:
                    break
            else:
                raise ParseError(f'end of file inside {section}')
    if design.units is None:
        raise ParseError('no UNITS DISTANCE MICRONS')
    if design.net_count is None:
        raise ParseError('no NETS section')
    if design.net_count != len(design.nets):
        raise ParseError(f'NETS says {design.net_count}, {len(design.nets)} read')
    for net in design.nets.values():
        if net['rule'] is not None and net['rule'] not in design.rules:
            raise ParseError(f'net {net["name"]} names undefined rule {net["rule"]}')
    return design


# SHAPES

def net_shapes(net, design, tech_layers, tech_vias):
    """Return (layer, x1, y1, x2, y2, kind, taper) rectangles in DBU."""
    units = design.units
    rule = design.rules.get(net['rule']) if net['rule'] else None
    shapes = []
    for layer, taper, segment_rule, items in net['wiring']:
        if layer not in tech_layers:
            raise ParseError(f'net {net["name"]}: layer {layer} is no routing layer of the LEF')
        width = round(tech_layers[layer]['width'] * units)
        if segment_rule is not None:
            if segment_rule not in design.rules:
                raise ParseError(f'net {net["name"]}: TAPERRULE names undefined rule {segment_rule}')
            if layer in design.rules[segment_rule]:
                width = design.rules[segment_rule][layer]['WIDTH']
        elif rule is not None and not taper and layer in rule:
            width = rule[layer]['WIDTH']
        half = width // 2
        previous = None
        for kind, value in items:
            if kind == 'point':
                if previous is not None:
                    shapes.append(segment(layer, previous, value, half, net) + ('wire', taper))
                previous = value
            elif kind == 'virtual':
                previous = value
            elif kind == 'rect':
                x, y = previous[0], previous[1]
                dx1, dy1, dx2, dy2 = value
                shapes.append((layer, x + min(dx1, dx2), y + min(dy1, dy2), x + max(dx1, dx2),
                               y + max(dy1, dy2), 'patch', taper))
            elif kind == 'via':
                x, y = previous[0], previous[1]
                if value in design.vias:
                    if design.vias[value] is None:
                        raise ParseError(f'net {net["name"]}: generated via {value} is not supported')
                    rects = design.vias[value]
                elif value in tech_vias:
                    rects = [(name, round(x1 * units), round(y1 * units), round(x2 * units), round(y2 * units))
                             for name, x1, y1, x2, y2 in tech_vias[value]]
                else:
                    raise ParseError(f'net {net["name"]}: via {value} is defined neither in the DEF nor the LEF')
                for name, x1, y1, x2, y2 in rects:
                    if name in tech_layers:
                        shapes.append((name, x + x1, y + y1, x + x2, y + y2, 'via', taper))
        if len(items) == 1 and items[0][0] == 'point':
            shapes.append(segment(layer, items[0][1], items[0][1], half, net) + ('wire', taper))
    return shapes


def segment(layer, start, end, half, net):
    x1, y1, ext1 = start
    x2, y2, ext2 = end
    ext1 = half if ext1 is None else ext1
    ext2 = half if ext2 is None else ext2
    if y1 == y2:
        if x1 > x2:
            x1, x2, ext1, ext2 = x2, x1, ext2, ext1
        return (layer, x1 - ext1, y1 - half, x2 + ext2, y1 + half)
    if x1 == x2:
        if y1 > y2:
            y1, y2, ext1, ext2 = y2, y1, ext2, ext1
        return (layer, x1 - half, y1 - ext1, x1 + half, y2 + ext2)
    raise ParseError(f'net {net["name"]}: diagonal segment on {layer}')


# MEASUREMENT

def is_clock(net):
    return net['rule'] is not None or net['use'] == 'CLOCK'


def measure(design, aggressors, tech_layers, tech_vias, bucket_um):
    units = design.units
    bucket = max(1, round(bucket_um * units))

    # clock shapes in buckets, grown by their rule's spacing
    grid = {}
    clock_shapes = []
    for net in design.nets.values():
        if net['rule'] is None or not net['wiring']:
            continue
        rule = design.rules[net['rule']]
        for shape in net_shapes(net, design, tech_layers, tech_vias):
            layer = shape[0]
            if layer not in rule or 'SPACING' not in rule[layer]:
                continue
            spacing = rule[layer]['SPACING']
            index = len(clock_shapes)
            clock_shapes.append((net['name'], spacing) + shape)
            for bx in range((shape[1] - spacing) // bucket, (shape[3] + spacing) // bucket + 1):
                for by in range((shape[2] - spacing) // bucket, (shape[4] + spacing) // bucket + 1):
                    grid.setdefault((layer, bx, by), []).append(index)

    # non-clock shapes against them
    pairs = []
    shape_count = 0
    for net in aggressors:
        for shape in net_shapes(net, design, tech_layers, tech_vias):
            shape_count += 1
            layer, ax1, ay1, ax2, ay2 = shape[:5]
            seen = set()
            for bx in range(ax1 // bucket, ax2 // bucket + 1):
                for by in range(ay1 // bucket, ay2 // bucket + 1):
                    for index in grid.get((layer, bx, by), ()):
                        if index in seen:
                            continue
                        seen.add(index)
                        clock = clock_shapes[index]
                        cx1, cy1, cx2, cy2 = clock[3:7]
                        overlap_x = min(ax2, cx2) - max(ax1, cx1)
                        overlap_y = min(ay2, cy2) - max(ay1, cy1)
                        if overlap_x > 0 and overlap_y > 0:
                            gap, run = 0, max(overlap_x, overlap_y)
                            region = (max(ax1, cx1), max(ay1, cy1), min(ax2, cx2), min(ay2, cy2))
                        elif overlap_x > 0:
                            gap, run = -overlap_y, overlap_x
                            region = (max(ax1, cx1), min(ay2, cy2), min(ax2, cx2), max(ay1, cy1))
                        elif overlap_y > 0:
                            gap, run = -overlap_x, overlap_y
                            region = (min(ax2, cx2), max(ay1, cy1), max(ax1, cx1), min(ay2, cy2))
                        else:
                            continue
                        if gap < clock[1]:
                            pairs.append({'net': net['name'], 'clock': clock[0], 'layer': layer,
                                          'gap': gap, 'run': run, 'spacing': clock[1],
                                          'kinds': (shape[5], clock[7]), 'taper': clock[8],
                                          'region': region})
    return pairs, len(clock_shapes), shape_count


# REPORT

def micron(value, units):
    return f'{value / units:.3f}'


def report(label, design, counts, pairs, tech_layers, worst, elapsed):
    units = design.units
    counted = [pair for pair in pairs if not pair['taper']]
    tapered = [pair for pair in pairs if pair['taper']]
    below_default = [pair for pair in counted
                     if pair['gap'] < round(tech_layers[pair['layer']]['spacing'] * units)]
    minimum = min((pair['gap'] for pair in counted), default=None)
    run = sum(pair['run'] for pair in counted)
    print(f'NDR_SPACING {label} {design.path}: {counts["measured"]} non-clock nets measured'
          f' ({counts["detail"]}), {counts["ruled"]} clock nets with a rule;'
          f' {len(counted)} pairs under the rule spacing on {len({p["net"] for p in counted})} nets'
          f' beside {len({p["clock"] for p in counted})} clock nets,'
          f' min spacing {micron(minimum, units) if minimum is not None else "-"} um,'
          f' run {run / units:.3f} um, {len(below_default)} under the default spacing,'
          f' {len(tapered)} more at tapered clock shapes ({elapsed:.1f} s)')

    print(f'  clock nets without a rule (not measured): {counts["unruled"]}')
    if 'clock_changed' in counts:
        print(f'  clock nets whose wiring differs from the base: {counts["clock_changed"]},'
              f' base nets missing here: {counts["removed"]}')
    print(f'  shapes: {counts["clock_shapes"]} clock (with a rule), {counts["shapes"]} non-clock measured')
    if counted:
        print('  | layer | pairs | non-clock nets | clock nets | min spacing (um) | rule spacing (um) | run (um) |')
        print('  | --- | --- | --- | --- | --- | --- | --- |')
        for layer in sorted({pair['layer'] for pair in counted}, key=lambda name: list(tech_layers).index(name)):
            group = [pair for pair in counted if pair['layer'] == layer]
            print(f'  | {layer} | {len(group)} | {len({p["net"] for p in group})}'
                  f' | {len({p["clock"] for p in group})} | {micron(min(p["gap"] for p in group), units)}'
                  f' | {micron(max(p["spacing"] for p in group), units)}'
                  f' | {sum(p["run"] for p in group) / units:.3f} |')
    if counted and worst > 0:
        print('  | net | clock net | layer | shapes | region x1 y1 x2 y2 (um) | spacing (um) | rule (um) | run (um) |')
        print('  | --- | --- | --- | --- | --- | --- | --- | --- |')
        for pair in sorted(counted, key=lambda p: (p['gap'], -p['run']))[:worst]:
            region = ' '.join(micron(value, units) for value in pair['region'])
            print(f'  | {pair["net"]} | {pair["clock"]} | {pair["layer"]} | {pair["kinds"][0]}/{pair["kinds"][1]}'
                  f' | {region} | {micron(pair["gap"], units)} | {micron(pair["spacing"], units)}'
                  f' | {micron(pair["run"], units)} |')
    return len(counted)


def main():
    parser = argparse.ArgumentParser(
        description='Spacing of non-clock wires to clock wires that carry a non-default rule.')
    parser.add_argument('def_file', help='DEF to measure')
    parser.add_argument('--lef', required=True, help='tech LEF with layer widths, spacings and vias')
    parser.add_argument('--base', help='base DEF: measure it in full, and only the changed or new nets of def_file')
    parser.add_argument('--max-pairs', type=int, help='exit 1 when a DEF has more pairs than this')
    parser.add_argument('--worst', type=int, default=8, help='closest pairs to list')
    parser.add_argument('--bucket', type=float, default=2.0, help='grid bucket size (um)')
    args = parser.parse_args()

    try:
        tech_layers, tech_vias = read_lef(args.lef)
        results = []

        base = None
        if args.base:
            start = time.time()
            base = read_def(args.base, lambda net: True, tech_vias)
            aggressors = [net for net in base.nets.values() if not is_clock(net) and net['wiring']]
            pairs, clock_shapes, shapes = measure(base, aggressors, tech_layers, tech_vias, args.bucket)
            counts = {'measured': len(aggressors), 'detail': 'all routed',
                      'ruled': sum(1 for net in base.nets.values() if net['rule']),
                      'unruled': sum(1 for net in base.nets.values() if net['use'] == 'CLOCK' and not net['rule']),
                      'clock_shapes': clock_shapes, 'shapes': shapes}
            results.append(report('base', base, counts, pairs, tech_layers, args.worst, time.time() - start))
            digests = {name: (net['digest'], is_clock(net)) for name, net in base.nets.items()}
            base = None
        else:
            digests = None

        start = time.time()

        def keep(net):
            if digests is None or is_clock(net):
                return True
            return net['name'] not in digests or digests[net['name']][0] != net['digest']

        design = read_def(args.def_file, keep, tech_vias)
        routed = [net for net in design.nets.values() if not is_clock(net) and net['wiring']]
        counts = {'ruled': sum(1 for net in design.nets.values() if net['rule']),
                  'unruled': sum(1 for net in design.nets.values() if net['use'] == 'CLOCK' and not net['rule'])}
        if digests is None:
            aggressors = routed
            counts['detail'] = 'all routed'
            label = 'full'
        else:
            aggressors = [net for net in routed if net['name'] not in digests or digests[net['name']][0] != net['digest']]
            new = sum(1 for net in aggressors if net['name'] not in digests)
            counts['detail'] = f'{len(aggressors) - new} re-routed, {new} new'
            counts['clock_changed'] = sum(1 for name, net in design.nets.items()
                                          if is_clock(net) and (name not in digests or digests[name][0] != net['digest']))
            counts['removed'] = len(set(digests) - set(design.nets))
            label = 'eco'
        counts['measured'] = len(aggressors)
        pairs, counts['clock_shapes'], counts['shapes'] = measure(design, aggressors, tech_layers, tech_vias, args.bucket)
        results.append(report(label, design, counts, pairs, tech_layers, args.worst, time.time() - start))
    except (ParseError, OSError, ValueError, IndexError, KeyError) as error:
        print(f'NDR_SPACING ERROR: {type(error).__name__}: {error}', file=sys.stderr)
        return 2

    if args.max_pairs is not None and max(results) > args.max_pairs:
        print(f'NDR_SPACING FAIL: {max(results)} pairs, over --max-pairs {args.max_pairs}')
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
