#!/usr/bin/env python3
"""Stitch the top's SPEF and its hardened partitions' SPEFs at the partitions' pins.

When the flat timing run read the top's SPEF and each partition's SPEF under its instance path,
nets that cross a partition's edge lost the wire on one side: the writeback partition's 120 um
clock wire from its pin to its tree read as 0.0 ps (run 037). This script joins the pieces of
every such net into one network under the top's name of the net, and writes:

  OUT/cmc_top.spef          the top's nets, and every stitched net, with full hierarchical names
  OUT/INSTANCE.spef         each partition's nets less its port nets, to read under INSTANCE

Coupling capacitors become grounded at their own node, as a timer does when it reads a SPEF
without keeping coupling. A partition pin becomes an inner node of the stitched net.

usage: stitch_spef.py OUT TOP.spef INSTANCE=PARTITION.spef [INSTANCE=PARTITION.spef ...]
"""

import re
import sys


class Spef:
    """One SPEF file: its header, its ports and its nets, with the name map applied"""

    def __init__(self, path):
        self.path = path
        self.header = []
        self.names = {}
        self.ports = {}
        self.nets = {}
        self.order = []
        self.read()

    def name(self, token):
        # Resolve a name-map reference, keeping a ':pin' or ':index' suffix
        if token.startswith('*'):
            head, sep, tail = token.partition(':')
            if head not in self.names:
                raise ValueError(f"{self.path}: unknown name {head}")
            return self.names[head] + sep + tail
        return token

    def read(self):
        with open(self.path) as channel:
            lines = channel.read().split('\n')
        index = 0
        section = 'header'
        net = None
        while index < len(lines):
            line = lines[index].strip()
            index += 1
            if not line:
                continue
            if section == 'header':
                if line == '*NAME_MAP':
                    section = 'map'
                    continue
                if line == '*PORTS':
                    section = 'ports'
                    continue
                if line.startswith('*D_NET'):
                    section = 'nets'
                else:
                    self.header.append(line)
                    continue
            if section == 'map':
                if line == '*PORTS':
                    section = 'ports'
                    continue
                if line.startswith('*D_NET'):
                    section = 'nets'
                else:
                    key, value = line.split(None, 1)
                    self.names[key] = value
                    continue
            if section == 'ports':
                if line.startswith('*D_NET'):
                    section = 'nets'
                else:
                    fields = line.split()
                    self.ports[self.name(fields[0])] = fields[1]
                    continue
            # nets
            fields = line.split()
            if fields[0] == '*D_NET':
                net = {'name': self.name(fields[1]), 'conn': [], 'cap': [], 'res': [], 'part': None}
                part = None
                continue
            if fields[0] in ('*CONN', '*CAP', '*RES'):
                part = fields[0][1:].lower()
                continue
            if fields[0] == '*END':
                self.nets[net['name']] = net
                self.order.append(net['name'])
                net = None
                continue
            if net is None:
                raise ValueError(f"{self.path}: line outside a net: {line}")
            if part == 'conn':
                # *P name dir ... or *I inst:pin dir *D cell
                kind, node, direction = fields[0], self.name(fields[1]), fields[2]
                net['conn'].append((kind, node, direction, fields[3:]))
            elif part == 'cap':
                if len(fields) == 3:
                    net['cap'].append((self.name(fields[1]), float(fields[2]), None))
                elif len(fields) == 4:
                    net['cap'].append((self.name(fields[1]), float(fields[3]), self.name(fields[2])))
                else:
                    raise ValueError(f"{self.path}: cap line not understood: {line}")
            elif part == 'res':
                if len(fields) != 4:
                    raise ValueError(f"{self.path}: res line not understood: {line}")
                net['res'].append((self.name(fields[1]), self.name(fields[2]), float(fields[3])))
            else:
                raise ValueError(f"{self.path}: line in no section: {line}")


def port_net_of(spef):
    """Map each port of a partition to the net that its *P entry names"""
    found = {}
    for name, net in spef.nets.items():
        for kind, node, direction, rest in net['conn']:
            if kind == '*P':
                found[node] = name
    return found


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    out = sys.argv[1]
    top = Spef(sys.argv[2])
    partitions = {}
    for argument in sys.argv[3:]:
        instance, path = argument.split('=', 1)
        partitions[instance] = path
    cache = {}
    spefs = {}
    for instance, path in partitions.items():
        if path not in cache:
            cache[path] = Spef(path)
        spefs[instance] = cache[path]
    port_nets = {path: port_net_of(spef) for path, spef in cache.items()}

    def piece_of_partition(instance, port):
        spef = spefs[instance]
        name = port_nets[spef.path].get(port)
        if name is None:
            return None
        return spef.nets[name]

    def belongs(node, piece_name, own):
        head, _, tail = node.rpartition(':')
        return node in own or (head == piece_name and tail.isdigit())

    merged_away = {instance: set() for instance in partitions}
    stitched = []
    stitched_count = 0
    for name in top.order:
        net = top.nets[name]
        edge = [(kind, node, direction) for kind, node, direction, rest in net['conn']
                if kind == '*I' and node.split(':')[0] in partitions]
        if not edge:
            continue
        # Gather the pieces: the top's net and each partition's port net
        pieces = [('', net)]
        for kind, node, direction, rest in net['conn']:
            if kind == '*I' and node.split(':')[0] in partitions:
                instance, port = node.split(':', 1)
                piece = piece_of_partition(instance, port)
                if piece is None:
                    continue
                pieces.append((instance, piece))
                merged_away[instance].add(piece['name'])
        stitched_count += 1
        # The stitched net takes the name of the net that holds the driver
        dnet = name
        inner = {}

        def node_name(scope, node, piece_name):
            # A leaf pin or port of a piece, or an inner node, in the top's names
            head, _, tail = node.rpartition(':')
            inner_node = head == piece_name and tail.isdigit()
            if scope == '':
                if head in partitions:
                    key = ('pin', node)
                elif inner_node:
                    key = ('inner', '', node)
                else:
                    return node
            else:
                if ':' not in node:
                    key = ('pin', scope + ':' + node)  # the partition's port is its pin at the top
                elif inner_node:
                    key = ('inner', scope, node)
                else:
                    return scope + '/' + node
            if key not in inner:
                inner[key] = f"{dnet}:{len(inner) + 1}"
            return inner[key]

        conn = []
        caps = {}
        res = []
        for scope, piece in pieces:
            for kind, node, direction, rest in piece['conn']:
                if scope == '' and kind == '*I' and node.split(':')[0] in partitions:
                    continue
                if scope != '' and kind == '*P':
                    continue
                conn.append((kind, node if scope == '' else scope + '/' + node, direction, rest))
            own = {node for kind, node, direction, rest in piece['conn']}
            for node, value, other in piece['cap']:
                # A coupling capacitor may name the other net's node first
                if other is not None and not belongs(node, piece['name'], own):
                    node = other
                key = node_name(scope, node, piece['name'])
                caps[key] = caps.get(key, 0.0) + value
            for left, right, value in piece['res']:
                res.append((node_name(scope, left, piece['name']), node_name(scope, right, piece['name']), value))
        stitched.append((dnet, conn, caps, res))

    def write_net(channel, name, conn, caps, res):
        total = sum(caps.values())
        channel.write(f"*D_NET {name} {total:.6g}\n*CONN\n")
        for kind, node, direction, rest in conn:
            channel.write(' '.join([kind, node, direction] + list(rest)) + '\n')
        channel.write("*CAP\n")
        for index, (node, value) in enumerate(caps.items(), 1):
            channel.write(f"{index} {node} {value:.6g}\n")
        channel.write("*RES\n")
        for index, (left, right, value) in enumerate(res, 1):
            channel.write(f"{index} {left} {right} {value:.6g}\n")
        channel.write("*END\n\n")

    def write_header(channel, spef, ports):
        for line in spef.header:
            channel.write(line + '\n')
        channel.write('\n')
        if ports:
            channel.write('*PORTS\n')
            for port, direction in ports.items():
                channel.write(f"{port} {direction}\n")
            channel.write('\n')

    with open(f"{out}/cmc_top.spef", 'w') as channel:
        write_header(channel, top, top.ports)
        for name in top.order:
            net = top.nets[name]
            if any(kind == '*I' and node.split(':')[0] in partitions for kind, node, _, _ in net['conn']):
                continue
            caps = {}
            own = {node for kind, node, direction, rest in net['conn']}
            for node, value, other in net['cap']:
                if other is not None and not belongs(node, name, own):
                    node = other
                caps[node] = caps.get(node, 0.0) + value
            write_net(channel, name, net['conn'], caps, net['res'])
        for dnet, conn, caps, res in stitched:
            write_net(channel, dnet, conn, caps, res)
    for instance, spef in spefs.items():
        with open(f"{out}/{instance}.spef", 'w') as channel:
            write_header(channel, spef, spef.ports)
            for name in spef.order:
                if name in merged_away[instance]:
                    continue
                net = spef.nets[name]
                caps = {}
                own = {node for kind, node, direction, rest in net['conn']}
                for node, value, other in net['cap']:
                    if other is not None and not belongs(node, name, own):
                        node = other
                    caps[node] = caps.get(node, 0.0) + value
                write_net(channel, name, net['conn'], caps, net['res'])
    print(f"stitch_spef: {stitched_count} nets cross a partition's edge; "
          + ', '.join(f"{instance} {len(names)} port nets" for instance, names in merged_away.items()))


if __name__ == '__main__':
    main()
