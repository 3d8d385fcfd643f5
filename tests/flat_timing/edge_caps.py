#!/usr/bin/env python3
# ============================================================================
# edge_caps.py                  Expected capacitance of nets across lane edges
# ============================================================================
"""List every top net that reaches a lane pin, with the wire capacitance
that flat timing must count on it: the total of the net in the top's SPEF
plus, for each lane pin on it, the total of the lane's net behind that
port in the lane's SPEF, each in its own C_UNIT.

Every capacitor, grounded or coupling, is counted once in a D_NET's total,
and OpenSTA grounds each coupling capacitor in full on the net that it
reads, so the two figures are the same sum. The SPEFs are read here on
their own, without stitch_spef.py, so that the check does not trust the
joint that it judges.

Usage: edge_caps.py TOP.spef LANE.spef OUT.txt INSTANCE [INSTANCE ...]

OUT.txt has one line a net: the lane pins on it (INSTANCE/PORT, comma
separated), then the expected capacitance in pF. It stops with an error on
a file without C_UNIT or D_NET totals, on a lane port that the lane's SPEF
has no net for, and on an instance that the top's SPEF does not name.
"""

import re
import sys

UNITS = {"PF": 1.0, "FF": 1e-3}


def fail(message):
    sys.stderr.write("edge-caps: %s\n" % message)
    sys.exit(1)


def read(path):
    """C_UNIT in pF, the name map, and each D_NET as (name, total, CONN pins)."""
    c_unit = None
    names = {}
    nets = []
    current = None
    in_conn = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                fields = line.split()
                if len(fields) != 3 or fields[2] not in UNITS:
                    fail("%s: unread C_UNIT: %s" % (path, line.strip()))
                c_unit = float(fields[1]) * UNITS[fields[2]]
            elif line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) != 3:
                    fail("%s: unread net header: %s" % (path, line.strip()))
                current = [fields[1], float(fields[2]), []]
                nets.append(current)
                in_conn = False
            elif line.startswith("*CONN"):
                in_conn = current is not None
            elif line.startswith("*CAP") or line.startswith("*RES") or line.startswith("*END"):
                in_conn = False
            elif in_conn and (line.startswith("*I ") or line.startswith("*P ")):
                current[2].append(line.split()[:2])
            elif current is None:
                match = re.match(r"^\*(\d+) (\S+)$", line.strip())
                if match:
                    names[match.group(1)] = match.group(2)
    if c_unit is None:
        fail("%s: no C_UNIT" % path)
    if not nets:
        fail("%s: no D_NET" % path)
    return c_unit, names, nets


def plain(name):
    return name.replace("\\", "")


def main(argv):
    if len(argv) < 5:
        fail("usage: edge_caps.py TOP.spef LANE.spef OUT.txt INSTANCE [INSTANCE ...]")
    top_path, lane_path, out_path = argv[1:4]
    instances = argv[4:]
    top_unit, top_names, top_nets = read(top_path)
    lane_unit, lane_names, lane_nets = read(lane_path)

    # The lane's port nets, by port name
    port_total = {}
    for name, total, conn in lane_nets:
        for kind, node in conn:
            if kind == "*P":
                port_total[node] = total * lane_unit

    lane_ids = {}
    for ident, name in top_names.items():
        if plain(name) in instances:
            lane_ids[ident] = plain(name)
    missing = sorted(set(instances) - set(lane_ids.values()))
    if missing:
        fail("the top's SPEF does not name %s" % ", ".join(missing))

    rows = 0
    with open(out_path, "w") as out:
        for name, total, conn in top_nets:
            pins = []
            expected = total * top_unit
            for kind, node in conn:
                if kind != "*I":
                    continue
                inst, _, port = node.rpartition(":")
                if inst[1:] not in lane_ids:
                    continue
                if port not in port_total:
                    fail("lane port %s on top net %s has no net in the lane's SPEF" % (port, name))
                pins.append("%s/%s" % (lane_ids[inst[1:]], plain(port)))
                expected += port_total[port]
            if pins:
                out.write("%s %.9g\n" % (",".join(pins), expected))
                rows += 1
    if rows == 0:
        fail("no top net reaches a lane pin")
    print("edge-caps: %d top nets reach lane pins" % rows)


if __name__ == "__main__":
    main(sys.argv)
