#!/usr/bin/env python3
# ============================================================================
# stitch_spef.py                One flat SPEF from the top's and the lanes'
# ============================================================================
"""Join the top's SPEF and a hardened block's SPEF into one flat SPEF.

OpenSTA keeps one parasitic network for each net, on the highest net of the
hierarchy. A net that crosses a lane's edge has a network in the top's SPEF
and another in the lane's, and reading the lane's with -path would replace
the top's on that net, losing the top's wire on every lane port net. This
script writes each such net as one network: the top's, with the lane's wire
joined at the lane's pin, which becomes an internal node, and the lane's
pins named by their hierarchical path. A coupling capacitor on one of those
lane pins is written as a grounded capacitor on it, since OpenSTA would
drop it there (see block_lines). Every other net of a lane is copied with
its names prefixed by the instance. The lanes are extracted alone, so there
is no coupling between a lane's wires and the top's. The project's
flat-caps check (edge_caps.py, edge_caps.tcl) compares what OpenSTA counts
on each joined net with the two SPEFs' totals.

Usage: stitch_spef.py TOP.spef BLOCK.spef OUT.spef INSTANCE [INSTANCE ...]

It stops with an error on anything that it does not read: a unit that
differs, a block port that the top does not name, or a section it does not
know.
"""

import re
import sys


def fail(message):
    sys.stderr.write("stitch-spef: %s\n" % message)
    sys.exit(1)


def escape(name):
    """SPEF form of a Verilog name: the instance paths carry [ ] and ."""
    return re.sub(r"([\[\].$])", r"\\\1", name)


def read_spef(path):
    """Header lines, name map, ports, and D_NET blocks as lists of lines."""
    with open(path) as stream:
        lines = stream.read().split("\n")
    header, names, ports, nets = [], {}, [], []
    section = "header"
    block = None
    for line in lines:
        if section == "header":
            if line.startswith("*NAME_MAP"):
                section = "names"
            else:
                header.append(line)
            continue
        if section == "names":
            if line.startswith("*PORTS"):
                section = "ports"
                continue
            if line.startswith("*D_NET"):
                section = "nets"
            elif line.strip():
                match = re.match(r"^\*(\d+) (\S+)$", line)
                if not match:
                    fail("%s: unread name map line: %s" % (path, line))
                names[match.group(1)] = match.group(2)
                continue
            else:
                continue
        if section == "ports":
            if line.startswith("*D_NET"):
                section = "nets"
            else:
                if line.strip():
                    ports.append(line)
                continue
        if section == "nets":
            if line.startswith("*D_NET"):
                block = [line]
            elif line.startswith("*END"):
                if block is None:
                    fail("%s: *END outside a net" % path)
                nets.append(block)
                block = None
            elif block is not None:
                if line.strip():
                    block.append(line)
            elif line.strip():
                fail("%s: unread line between nets: %s" % (path, line))
    if block is not None:
        fail("%s: last net has no *END" % path)
    return header, names, ports, nets


def split_net(block, path):
    """A D_NET block as its id, total, and its CONN, CAP and RES lines."""
    match = re.match(r"^\*D_NET (\S+) (\S+)$", block[0])
    if not match:
        fail("%s: unread net header: %s" % (path, block[0]))
    parts = {"*CONN": [], "*CAP": [], "*RES": []}
    current = None
    for line in block[1:]:
        key = line.strip()
        if key in parts:
            current = key
            continue
        if current is None:
            fail("%s: line before *CONN in %s: %s" % (path, block[0], line))
        parts[current].append(line)
    return match.group(1), float(match.group(2)), parts["*CONN"], parts["*CAP"], parts["*RES"]


def unit(header, key, path):
    for line in header:
        if line.startswith(key + " "):
            return line.split(None, 1)[1].strip()
    fail("%s: no %s" % (path, key))


def main(argv):
    if len(argv) < 5:
        fail("usage: stitch_spef.py TOP.spef BLOCK.spef OUT.spef INSTANCE [INSTANCE ...]")
    top_path, block_path, out_path = argv[1:4]
    instances = argv[4:]

    top_header, top_names, top_ports, top_nets = read_spef(top_path)
    block_header, block_names, _, block_nets = read_spef(block_path)
    for key in ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER"):
        if unit(top_header, key, top_path) != unit(block_header, key, block_path):
            fail("%s differs: %s against %s" % (key, unit(top_header, key, top_path),
                                                unit(block_header, key, block_path)))

    # The lanes' ids in the top's name map
    by_name = {name: ident for ident, name in top_names.items()}
    lane_ids = {}
    for instance in instances:
        ident = by_name.get(escape(instance))
        if ident is None:
            fail("the top's SPEF does not name instance %s" % instance)
        lane_ids[ident] = instance
    offset = 10 ** (len(str(max(int(i) for i in top_names))) + 1)
    block_span = 10 ** len(str(max(int(i) for i in block_names)))
    if block_span > offset:
        offset = block_span

    # The block's port nets, by port name
    block_split = [split_net(block, block_path) for block in block_nets]
    port_nets = {}
    for index, (ident, total, conn, cap, res) in enumerate(block_split):
        for line in conn:
            fields = line.split()
            if fields[0] == "*P":
                port_nets[fields[1]] = index

    # Junction names: each lane pin that a top net names becomes an
    # internal node of that net.
    top_split = [split_net(block, top_path) for block in top_nets]
    # OpenSTA grounds a coupling capacitor only on a node that it finds on
    # the net being read, so the internal nodes of a lane's port net are
    # renamed as nodes of the top's net that it joins.
    junction = {}
    joined = {}
    for ident, total, conn, cap, res in top_split:
        count = 0
        for line in conn:
            fields = line.split()
            if fields[0] != "*I":
                continue
            inst, _, pin = fields[1].rpartition(":")
            if inst[1:] in lane_ids:
                count += 1
                junction[fields[1]] = "%s:%d" % (ident, 900000 + count * 100000)
                if pin not in port_nets:
                    fail("net %s names %s, which the block's SPEF has no port net for"
                         % (ident, fields[1]))
                joined[(inst[1:], block_split[port_nets[pin]][0][1:])] = (ident, 900000 + count * 100000)

    def block_node(node, lane_index, lane_ident):
        """A node of the block's SPEF, named in the flat design."""
        if node.startswith("*"):
            ident, colon, rest = node[1:].partition(":")
            if (lane_ident, ident) in joined and rest.isdigit():
                top_ident, base = joined[(lane_ident, ident)]
                return "%s:%d" % (top_ident, base + 1 + int(rest))
            return "*%d%s%s" % (int(ident) + offset * (lane_index + 1), colon, rest)
        # A port of the block: the junction on the top's net, or an
        # internal node of the block's own net where the top has none
        key = "*%s:%s" % (lane_ident, node)
        if key in junction:
            return junction[key]
        index = port_nets.get(node)
        if index is None:
            fail("block node %s is neither a name nor a port" % node)
        own = block_split[index][0]
        return "*%d:900000" % (int(own[1:]) + offset * (lane_index + 1))

    def block_lines(lines, lane_index, lane_ident, kind, own_pins=()):
        out = []
        for line in lines:
            fields = line.split()
            if kind == "*CAP":
                if len(fields) == 3:
                    out.append([block_node(fields[1], lane_index, lane_ident), fields[2]])
                elif len(fields) == 4:
                    # OpenSTA grounds a coupling capacitor on a node only
                    # where the node's net is the net being read. A lane
                    # pin's net is the lane's own net, never the top's
                    # net that it is joined into, so a coupling capacitor
                    # on such a pin is written as the grounded capacitor
                    # that OpenSTA makes of it when it reads the lane
                    # alone. Its other end is grounded in the other net.
                    own = [f for f in fields[1:3] if f in own_pins]
                    if len(own) > 1:
                        fail("coupling capacitor between two pins of one net: %s" % line)
                    if own:
                        out.append([block_node(own[0], lane_index, lane_ident), fields[3]])
                    else:
                        out.append([block_node(fields[1], lane_index, lane_ident),
                                    block_node(fields[2], lane_index, lane_ident), fields[3]])
                else:
                    fail("unread cap line: %s" % line)
            else:
                if len(fields) != 4:
                    fail("unread res line: %s" % line)
                out.append([block_node(fields[1], lane_index, lane_ident),
                            block_node(fields[2], lane_index, lane_ident), fields[3]])
        return out

    def block_conn(lines, lane_index):
        out = []
        for line in lines:
            fields = line.split()
            if fields[0] == "*P":
                continue
            if fields[0] != "*I":
                fail("unread conn line: %s" % line)
            ident, _, pin = fields[1][1:].partition(":")
            fields[1] = "*%d:%s" % (int(ident) + offset * (lane_index + 1), pin)
            out.append(" ".join(fields))
        return out

    def top_node(node):
        return junction.get(node, node)

    def write_net(stream, ident, total, conn, caps, res):
        stream.write("*D_NET %s %g\n*CONN\n" % (ident, total))
        for line in conn:
            stream.write(line + "\n")
        stream.write("*CAP\n")
        for number, fields in enumerate(caps, 1):
            stream.write("%d %s\n" % (number, " ".join(fields)))
        stream.write("*RES\n")
        for number, fields in enumerate(res, 1):
            stream.write("%d %s\n" % (number, " ".join(fields)))
        stream.write("*END\n\n")

    lane_order = list(lane_ids)
    merged_ports = set()
    with open(out_path, "w") as stream:
        for line in top_header:
            stream.write(line + "\n")
        stream.write("*NAME_MAP\n")
        for ident, name in top_names.items():
            stream.write("*%s %s\n" % (ident, name))
        for lane_index, lane_ident in enumerate(lane_order):
            prefix = top_names[lane_ident] + "/"
            for ident, name in block_names.items():
                stream.write("*%d %s%s\n" % (int(ident) + offset * (lane_index + 1), prefix, name))
        stream.write("\n*PORTS\n")
        for line in top_ports:
            stream.write(line + "\n")
        stream.write("\n")

        for ident, total, conn, cap, res in top_split:
            new_conn, new_caps, new_res = [], [], []
            for line in conn:
                fields = line.split()
                if fields[0] == "*I" and fields[1] in junction:
                    inst, _, pin = fields[1].rpartition(":")
                    lane_index = lane_order.index(inst[1:])
                    b_ident, b_total, b_conn, b_cap, b_res = block_split[port_nets[pin]]
                    total += b_total
                    new_conn.extend(block_conn(b_conn, lane_index))
                    own_pins = {l.split()[1] for l in b_conn if l.split()[0] == "*I"}
                    new_caps.extend(block_lines(b_cap, lane_index, inst[1:], "*CAP", own_pins))
                    new_res.extend(block_lines(b_res, lane_index, inst[1:], "*RES"))
                    merged_ports.add((inst[1:], pin))
                else:
                    new_conn.append(line)
            for line in cap:
                fields = line.split()
                if len(fields) not in (3, 4):
                    fail("unread cap line: %s" % line)
                new_caps.append([top_node(f) for f in fields[1:-1]] + [fields[-1]])
            for line in res:
                fields = line.split()
                if len(fields) != 4:
                    fail("unread res line: %s" % line)
                new_res.append([top_node(fields[1]), top_node(fields[2]), fields[3]])
            write_net(stream, ident, total, new_conn, new_caps, new_res)

        copied = 0
        for lane_index, lane_ident in enumerate(lane_order):
            for index, (ident, total, conn, cap, res) in enumerate(block_split):
                port = next((l.split()[1] for l in conn if l.split()[0] == "*P"), None)
                if port is not None and (lane_ident, port) in merged_ports:
                    continue
                new_ident = "*%d" % (int(ident[1:]) + offset * (lane_index + 1))
                write_net(stream, new_ident, total, block_conn(conn, lane_index),
                          block_lines(cap, lane_index, lane_ident, "*CAP"),
                          block_lines(res, lane_index, lane_ident, "*RES"))
                copied += 1

    print("stitch-spef: %d top nets, %d lane port nets joined, %d lane nets copied, %d lanes"
          % (len(top_split), len(merged_ports), copied, len(lane_order)))


if __name__ == "__main__":
    main(sys.argv)
