#!/usr/bin/env python3
"""Compare the flow's parasitics and path delays with sign-off's, net by net."""

import argparse
import re
import statistics
import sys

import numpy

SIGNAL_LAYERS = ('Metal2', 'Metal3', 'Metal4', 'Metal5', 'TopMetal1')


def read_spef(path):
    """Total capacitance (pF), summed resistance (ohm), coupling (pF) of each net."""
    names, nets = {}, {}
    capacitance_unit = resistance_unit = None
    net = section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith('*C_UNIT'):
                value, unit = line.split()[1:3]
                capacitance_unit = float(value) * {'PF': 1.0, 'FF': 1e-3}[unit]
            elif line.startswith('*R_UNIT'):
                value, unit = line.split()[1:3]
                resistance_unit = float(value) * {'OHM': 1.0, 'KOHM': 1e3}[unit]
            elif line.startswith('*NAME_MAP'):
                section = 'map'
            elif section == 'map' and re.match(r'\*\d+\s', line):
                index, name = line.split(None, 1)
                names[index] = name.strip().replace('\\', '')
            elif line.startswith('*D_NET'):
                fields = line.split()
                net = [float(fields[2]) * capacitance_unit, 0.0, 0.0]
                nets[names.get(fields[1], fields[1])] = net
                section = None
            elif line.startswith('*CAP'):
                section = 'cap'
            elif line.startswith('*RES'):
                section = 'res'
            elif line.startswith('*END'):
                section = None
            elif section == 'cap':
                fields = line.split()
                if len(fields) == 4:
                    net[2] += float(fields[3]) * capacitance_unit
            elif section == 'res':
                fields = line.split()
                if len(fields) == 4:
                    net[1] += float(fields[3]) * resistance_unit
    if capacitance_unit is None or resistance_unit is None or not nets:
        sys.exit(f'{path}: no units or no nets')
    return nets


def read_def_wires(path, wanted):
    """Routed length (um) on each layer and the number of vias of the wanted nets."""
    units = None
    wires = {}
    with open(path) as layout:
        in_nets = False
        name, text = None, []
        for line in layout:
            if line.startswith('UNITS DISTANCE MICRONS'):
                units = float(line.split()[3])
            elif line.startswith('NETS '):
                in_nets = True
            elif line.startswith('END NETS'):
                break
            elif in_nets:
                stripped = line.strip()
                if stripped.startswith('- '):
                    name = stripped.split()[1].replace('\\', '')
                    text = []
                if name in wanted:
                    text.append(stripped)
                    if stripped.endswith(';'):
                        wires[name] = parse_routes(' '.join(text), units)
                        name = None
    return wires


def parse_routes(text, units):
    lengths, vias = {}, 0
    for segment in re.split(r'\+ ROUTED|\bNEW\b', text)[1:]:
        layer = segment.split()[0]
        points = re.findall(r'\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)', segment)
        previous = None
        for x, y in points:
            if previous is None:
                previous = (int(x), int(y))
                continue
            point = (previous[0] if x == '*' else int(x), previous[1] if y == '*' else int(y))
            lengths[layer] = lengths.get(layer, 0.0) + (abs(point[0] - previous[0]) + abs(point[1] - previous[1])) / units
            previous = point
        tail = segment.rsplit(')', 1)[-1].split()
        vias += sum(1 for word in tail if re.match(r'(?i)(top)?via\d', word))
    return lengths, vias


def read_paths(path):
    paths = {}
    with open(path) as table:
        for line in table:
            side, end, start, slack, arrival = line.rstrip('\n').split('\t')
            paths[(side, end)] = (start, float(slack), float(arrival))
    if not paths:
        sys.exit(f'{path}: no paths')
    return paths


def fit(rows, values):
    solution, *_ = numpy.linalg.lstsq(numpy.array(rows), numpy.array(values), rcond=None)
    return solution


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--label', required=True)
    parser.add_argument('--def', dest='layout', required=True)
    parser.add_argument('--flow-spef', required=True)
    parser.add_argument('--signoff-spef', required=True)
    parser.add_argument('--flow-paths', required=True)
    parser.add_argument('--signoff-paths', required=True)
    parser.add_argument('--flow-fast-paths', required=True)
    parser.add_argument('--signoff-fast-paths', required=True)
    parser.add_argument('--count', type=int, default=50)
    parser.add_argument('--output', required=True)
    args = parser.parse_args()

    flow = read_spef(args.flow_spef)
    signoff = read_spef(args.signoff_spef)
    common = [net for net in signoff if net in flow]
    if len(common) < 0.99 * len(signoff):
        sys.exit(f'only {len(common)} of {len(signoff)} sign-off nets are in the flow file')

    # Resistance and capacitance per unit length, fitted over the routed nets
    sample = sorted(common, key=lambda net: -signoff[net][0])[:2000]
    wires = read_def_wires(args.layout, set(sample))
    rows, flow_r, signoff_r, flow_c, signoff_c = [], [], [], [], []
    for net in sample:
        if net not in wires:
            continue
        lengths, vias = wires[net]
        rows.append([lengths.get(layer, 0.0) for layer in SIGNAL_LAYERS] + [vias])
        flow_r.append(flow[net][1])
        signoff_r.append(signoff[net][1])
        flow_c.append(flow[net][0] * 1e3)
        signoff_c.append(signoff[net][0] * 1e3)
    if len(rows) < 100:
        sys.exit(f'only {len(rows)} routed nets found in {args.layout}')
    lines = [f'{args.label}', '', f'Fitted over the {len(rows)} nets of most capacitance.', '',
             '.. list-table::', '   :header-rows: 1', '',
             '   * - Figure', '     - Flow', '     - Sign-off']
    r_rows = [[sum(row[:4]), row[4], row[5]] for row in rows]
    fitted = [fit(r_rows, flow_r), fit(r_rows, signoff_r)]
    # TopMetal1's few ohms stay in the fit but are too small to read from it
    for index, label in ((0, 'R, Metal2 to Metal5 (ohm/um)'), (2, 'R a via (ohm)')):
        lines += [f'   * - {label}', f'     - {fitted[0][index]:.3f}', f'     - {fitted[1][index]:.3f}']
    c_rows = [row[:5] for row in rows]
    fitted = [fit(c_rows, flow_c), fit(c_rows, signoff_c)]
    for index, layer in enumerate(SIGNAL_LAYERS):
        lines += [f'   * - C, {layer} (fF/um)', f'     - {fitted[0][index]:.4f}', f'     - {fitted[1][index]:.4f}']
    ratios_c = [signoff[net][0] / flow[net][0] for net in common if flow[net][0] > 0.005]
    ratios_r = [signoff[net][1] / flow[net][1] for net in common if flow[net][1] > 10]
    share = [(flow[net][2] / flow[net][0], signoff[net][2] / signoff[net][0]) for net in common if flow[net][0] > 0.005 and signoff[net][0] > 0]
    lines += ['   * - Sign-off over flow, net capacitance (median, 10% to 90%)',
              '     - ', f'     - {statistics.median(ratios_c):.3f} ({quantile(ratios_c, 0.1):.3f} to {quantile(ratios_c, 0.9):.3f})',
              '   * - Sign-off over flow, net resistance (median, 10% to 90%)',
              '     - ', f'     - {statistics.median(ratios_r):.3f} ({quantile(ratios_r, 0.1):.3f} to {quantile(ratios_r, 0.9):.3f})',
              '   * - Coupling share of net capacitance (mean)',
              f'     - {statistics.mean(a for a, b in share):.3f}', f'     - {statistics.mean(b for a, b in share):.3f}', '']

    # Largest loads
    largest = sorted(common, key=lambda net: -signoff[net][0])[:args.count]
    lines += [f'The {args.count} largest loads (sign-off capacitance).', '',
              '.. csv-table::', '   :header: Net, C flow (fF), C sign-off (fF), R flow (ohm), R sign-off (ohm)', '']
    for net in largest:
        lines.append(f'   ``{net}``, {flow[net][0] * 1e3:.1f}, {signoff[net][0] * 1e3:.1f}, '
                     f'{flow[net][1]:.0f}, {signoff[net][1]:.0f}')
    lines.append('')

    # Worst setup endpoints at the slow corner and hold at the fast one, as
    # sign-off's parasitics rank them
    for side, title, flow_file, signoff_file in (
            ('max', 'setup endpoints at the slow corner', args.flow_paths, args.signoff_paths),
            ('min', 'hold endpoints at the fast corner', args.flow_fast_paths, args.signoff_fast_paths)):
        flow_paths = read_paths(flow_file)
        signoff_paths = read_paths(signoff_file)
        ends = sorted((key for key in signoff_paths if key[0] == side), key=lambda key: signoff_paths[key][1])[:args.count]
        missing = [key for key in ends if key not in flow_paths]
        if len(missing) > args.count // 10:
            sys.exit(f'{len(missing)} of the worst {title} have no flow path')
        differences = [flow_paths[key][1] - signoff_paths[key][1] for key in ends if key in flow_paths]
        lines += [f'The {args.count} worst {title}: flow slack minus sign-off slack, median '
                  f'{statistics.median(differences):+.3f} ns, from {min(differences):+.3f} to {max(differences):+.3f} ns.', '']
        if side == 'max':
            lines += ['.. csv-table::',
                      '   :header: Endpoint, Arrival flow (ns), Arrival sign-off (ns), Slack flow (ns), Slack sign-off (ns)', '']
            for key in ends:
                if key in flow_paths:
                    lines.append(f'   ``{key[1]}``, {flow_paths[key][2]:.3f}, {signoff_paths[key][2]:.3f}, '
                                 f'{flow_paths[key][1]:.3f}, {signoff_paths[key][1]:.3f}')
            lines.append('')
    with open(args.output, 'w') as output:
        output.write('\n'.join(lines) + '\n')
    print(f'{args.output}: written')


def quantile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


if __name__ == '__main__':
    main()
