#!/usr/bin/env python3
"""Stitch the partitions' port nets into the top's parasitics for flat timing.

A net that crosses a partition's port is one net in the flat netlist, but its
parasitics come in two parts: the top's extraction ends at the partition's pin
and the partition's extraction begins at its port. OpenSTA keeps one network a
net, so reading both files leaves the part that was read last; without this
step, flat timing lost the wire inside the tracker from its clock port to its
first buffers, about 1.3 kOhm and 9 fF.

This script writes the top's parasitics with each net that reaches a
partition's pin extended by that partition's network of the port's net: the
partition's nodes are named with the instance's path, its internal nodes are
numbered as nodes of the top's net, its pins are joined at the partition's
pin, and its coupling capacitances go to ground (OpenSTA grounds them in any
case when it reads the files). Every other line of the top's file is copied.
It fails on a partition without parasitics, a port net that it cannot place,
and a line that it does not parse.

Usage: spef_stitch.py --top TOP.spef --block CELL CELL.spef [--block ...] --out OUT.spef
"""
import argparse
import re
import sys

NODE_OFFSET = 1000000


def fail(message):
    print(f'spef_stitch: {message}', file=sys.stderr)
    sys.exit(1)


def read_sections(path):
    """Header lines, the name map and the D_NET blocks of a SPEF file."""
    with open(path) as stream:
        lines = stream.read().split('\n')
    header, name_map, nets = [], {}, []
    index = 0
    while index < len(lines) and not lines[index].startswith('*NAME_MAP'):
        header.append(lines[index])
        index += 1
    if index < len(lines):
        header.append(lines[index])
        index += 1
        while index < len(lines) and not lines[index].startswith('*PORTS') \
                and not lines[index].startswith('*D_NET'):
            line = lines[index]
            header.append(line)
            if line.startswith('*'):
                key, name = line.split(None, 1)
                name_map[key] = name
            index += 1
    while index < len(lines) and not lines[index].startswith('*D_NET'):
        header.append(lines[index])
        index += 1
    block = None
    for line in lines[index:]:
        if line.startswith('*D_NET'):
            block = [line]
        elif block is not None:
            block.append(line)
            if line.startswith('*END'):
                nets.append(block)
                block = None
        elif line.strip():
            fail(f'{path}: line outside a net: {line}')
    if block is not None:
        fail(f'{path}: net without *END: {block[0]}')
    return header, name_map, nets


def parse_net(block, path):
    """Name, total capacitance, connections, capacitances and resistances."""
    head = block[0].split()
    if len(head) != 3:
        fail(f'{path}: bad net line: {block[0]}')
    net = {'name': head[1], 'cap': float(head[2]), 'conn': [], 'caps': [], 'res': []}
    section = None
    for line in block[1:]:
        fields = line.split()
        if not fields:
            continue
        if fields[0] in ('*CONN', '*CAP', '*RES'):
            section = fields[0]
        elif fields[0] == '*END':
            break
        elif section == '*CONN':
            net['conn'].append(fields)
        elif section == '*CAP' and len(fields) in (3, 4):
            net['caps'].append(fields[1:])
        elif section == '*RES' and len(fields) == 4:
            net['res'].append(fields[1:])
        else:
            fail(f'{path}: line not parsed in net {head[1]}: {line}')
    return net


def block_port_nets(path):
    """A partition's nets that reach a port, by port name, with its name map."""
    _, name_map, nets = read_sections(path)
    ports = {}
    for block in nets:
        if not any(line.startswith('*P ') for line in block):
            continue
        net = parse_net(block, path)
        names = [fields[1] for fields in net['conn'] if fields[0] == '*P']
        for name in names:
            ports[name] = net
    if not ports:
        fail(f'{path}: no net reaches a port')
    return ports, name_map


def stitch(top_path, blocks, out_path):
    header, top_map, nets = read_sections(top_path)
    partitions = {cell: block_port_nets(path) for cell, path in blocks}
    merged = 0
    unplaced = []
    with open(out_path, 'w') as out:
        out.write('\n'.join(header) + '\n')
        for block in nets:
            if not any(' *D ' in line and line.split()[-1] in partitions
                       for line in block if line.startswith('*I ')):
                out.write('\n'.join(block) + '\n')
                continue
            net = parse_net(block, top_path)
            own = net['name']
            conn = [list(fields) for fields in net['conn']]
            ground = {}
            coupling = []
            for fields in net['caps']:
                if len(fields) == 2:
                    ground[fields[0]] = ground.get(fields[0], 0.0) + float(fields[1])
                else:
                    coupling.append(fields)
            res = [list(fields) for fields in net['res']]
            total = net['cap']
            part = 0
            for fields in net['conn']:
                if fields[0] != '*I' or '*D' not in fields or fields[-1] not in partitions:
                    continue
                cell = fields[-1]
                pin_node = fields[1]
                inst_key, _, port = pin_node.rpartition(':')
                inst = top_map.get(inst_key, inst_key)
                ports, block_map = partitions[cell]
                inner = ports.get(port)
                if inner is None:
                    unplaced.append(f'{inst}/{port}')
                    continue
                part += 1
                inner_own = inner['name']
                pins = {f[1] for f in inner['conn'] if f[0] == '*I'}

                def rename(node, inner=inner, inner_own=inner_own, pins=pins, inst=inst,
                           port=port, pin_node=pin_node, block_map=block_map, part=part):
                    if node == port:
                        return pin_node
                    key, sep, suffix = node.rpartition(':')
                    if not sep:
                        return None
                    if key == inner_own:
                        return f'{own}:{part * NODE_OFFSET + int(suffix)}'
                    if node in pins:
                        return f'{inst}/{block_map.get(key, key)}:{suffix}'
                    return None

                for f in inner['conn']:
                    if f[0] == '*I':
                        node = rename(f[1])
                        if node is None:
                            fail(f'{cell}: pin {f[1]} of port {port} not placed')
                        conn.append(['*I', node] + f[2:])
                for f in inner['caps']:
                    if len(f) == 2:
                        node = rename(f[0])
                        if node is None:
                            fail(f'{cell}: capacitance {f} of port {port} not placed')
                        ground[node] = ground.get(node, 0.0) + float(f[1])
                    else:
                        # a coupling capacitance goes to ground on this net's node
                        mine = [rename(n) for n in f[:2]]
                        node = mine[0] if f[0].rpartition(':')[0] == inner_own or f[0] in pins \
                            or f[0] == port else mine[1]
                        if node is None:
                            fail(f'{cell}: coupling {f} of port {port} not placed')
                        ground[node] = ground.get(node, 0.0) + float(f[2])
                for f in inner['res']:
                    first, second = rename(f[0]), rename(f[1])
                    if first is None or second is None:
                        fail(f'{cell}: resistance {f} of port {port} not placed')
                    res.append([first, second, f[2]])
                total += inner['cap']
            if part:
                merged += 1
            out.write(f'*D_NET {own} {total:.6g}\n*CONN\n')
            for fields in conn:
                out.write(' '.join(fields) + '\n')
            out.write('*CAP\n')
            index = 0
            for node, value in ground.items():
                index += 1
                out.write(f'{index} {node} {value:.6g}\n')
            for fields in coupling:
                index += 1
                out.write(f'{index} {" ".join(fields)}\n')
            out.write('*RES\n')
            for number, fields in enumerate(res, 1):
                out.write(f'{number} {" ".join(fields)}\n')
            out.write('*END\n\n')
    print(f'spef_stitch: {merged} nets of the top extended into the partitions; '
          f'{len(unplaced)} partition pins without a port net inside')
    for name in unplaced[:20]:
        print(f'spef_stitch: no port net inside for {name}')
    if merged == 0:
        fail('no net of the top reaches a partition')


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('--top', required=True)
    parser.add_argument('--block', nargs=2, action='append', required=True,
                        metavar=('CELL', 'SPEF'))
    parser.add_argument('--out', required=True)
    args = parser.parse_args()
    stitch(args.top, args.block, args.out)


if __name__ == '__main__':
    main()
