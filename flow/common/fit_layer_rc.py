# ============================================================================
# fit_layer_rc.py                Fit wire RC per layer to extraction
# ============================================================================

# Usage: openroad -python -no_init -exit fit_layer_rc.py ROUTED.odb CORNER.spef
# Prints resistance (kohm/um) and capacitance (pF/um) per routing layer for
# set_layer_rc, fitted by least squares to the extracted net totals.

import collections
import re
import sys

import numpy
import odb
from openroad import Design, Tech

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
SHORTEST_UM = 50.0

if len(sys.argv) != 3:
    sys.exit("usage: fit_layer_rc.py ROUTED.odb CORNER.spef")
database, spef = sys.argv[1:]

# Routed length per layer
tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
lengths = {}
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    per_layer = collections.Counter()
    layer = None
    last = None
    while True:
        step = decoder.next()
        if step == odb.dbWireDecoder.END_DECODE:
            break
        if step in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
            layer = decoder.getLayer().getName()
            last = None
        elif step in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint() if step == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2]
            if last is not None:
                per_layer[layer] += (abs(point[0] - last[0]) + abs(point[1] - last[1])) / dbu
            last = point
        elif step in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getVia() if step == odb.dbWireDecoder.VIA else decoder.getTechVia()
            bottom = via.getBottomLayer().getName()
            layer = via.getTopLayer().getName() if layer == bottom else bottom
    lengths[net.getName().replace("\\", "")] = per_layer

# Extracted totals per net
names = {}
capacitance = {}
resistance = {}
units = {"C": 1.0, "R": 1.0}
scale = {"PF": 1.0, "FF": 1e-3, "OHM": 1e-3, "KOHM": 1.0}
current = None
in_res = False
with open(spef) as text:
    for line in text:
        if line.startswith("*C_UNIT") or line.startswith("*R_UNIT"):
            value, unit = line.split()[1:3]
            units[line[1]] = float(value) * scale[unit.upper()]
        elif line.startswith("*D_NET"):
            _, key, total = line.split()
            current = names.get(key, key).replace("\\", "")
            capacitance[current] = float(total) * units["C"]
            resistance[current] = 0.0
            in_res = False
        elif line.startswith("*RES"):
            in_res = True
        elif line.startswith("*END"):
            current = None
            in_res = False
        elif line.startswith("*CAP") or line.startswith("*CONN"):
            in_res = False
        elif in_res and current is not None:
            fields = line.split()
            if len(fields) >= 4:
                resistance[current] += float(fields[3]) * units["R"]
        elif current is None and re.match(r"^\*\d+ ", line):
            key, name = line.split(None, 1)
            names[key] = name.strip()

# Least squares over nets of some length
rows = []
caps = []
ress = []
for name, per_layer in lengths.items():
    row = [per_layer.get(layer, 0.0) for layer in LAYERS]
    if sum(row) < SHORTEST_UM or name not in capacitance:
        continue
    rows.append(row)
    caps.append(capacitance[name])
    ress.append(resistance[name])
if len(rows) < 100:
    sys.exit(f"fit_layer_rc.py: only {len(rows)} nets matched between {database} and {spef}")
rows = numpy.array(rows)
cap_fit = numpy.linalg.lstsq(rows, numpy.array(caps), rcond=None)[0]
res_fit = numpy.linalg.lstsq(rows, numpy.array(ress), rcond=None)[0]
print(f"# {len(rows)} nets of {SHORTEST_UM:.0f} um or more")
for layer, res, cap in zip(LAYERS, res_fit, cap_fit):
    print(f"{layer} {res:.3E} {cap:.3E}")
