#!/usr/bin/env python3
# ============================================================================
# power_report.py                Workload, power, IR and EM datasheet tables
# ============================================================================

import argparse
import csv
import os
import re
import struct
import sys
import zlib

GENERATOR = "tests/power_report/power_report.py"

# The specification's limits: static drop within 2% per rail at 1.25 times
# peak-workload power, and current density under 70% of the LEF's limits.
POWER_SCALE = 1.25
DROP_LIMIT_PCT = 2.0
DENSITY_MARGIN_PCT = 70.0

# Planned landings (plan, section 7.3)
TAP_PLANNED_WIDTH_UM = 6.0
TAP_PLANNED_MA = 50.0
BANK_PLANNED_CUTS = 20


class ReportError(Exception):
    pass


def need_file(path):
    if not os.path.isfile(path):
        raise ReportError("missing input %s" % path)
    if os.path.getsize(path) == 0:
        raise ReportError("empty input %s" % path)
    return path


def number(text, path, line_number):
    try:
        return float(text)
    except ValueError:
        raise ReportError("%s:%d: not a number: %r" % (path, line_number, text))


def search(pattern, text, path, what):
    found = re.search(pattern, text, re.M)
    if not found:
        raise ReportError("%s: no %s" % (path, what))
    return found


# ============================================================================
# Sign-off folder
# ============================================================================

ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(folder):
    """Toggle rate (per second) and share of time high of every pin."""
    path = need_file(os.path.join(folder, "activity", "activity.tcl"))
    pins = {}
    applied = False
    with open(path) as stream:
        for line_number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if line.startswith("foreach {objects setter}"):
                applied = True
                break
            found = ACTIVITY_LINE.match(line)
            if not found:
                raise ReportError("%s:%d: unparsed line: %s" % (path, line_number, line[:100]))
            name = found.group(1).replace("\\", "")
            pins[name] = (number(found.group(2), path, line_number), number(found.group(3), path, line_number))
    # The file ends by applying the table, so a cut file lacks that loop.
    if not applied or not pins:
        raise ReportError("%s: cut short, no closing loop after %d pins" % (path, len(pins)))
    return pins


def read_run_log(folder):
    """Clocks (period, cycles) and bench figures of the activity run."""
    path = need_file(os.path.join(folder, "activity", "run.log"))
    clocks = []
    figures = {}
    with open(path) as stream:
        for line in stream:
            found = re.match(r"^SIGNOFF clock (\S+) (\S+) (\d+)\s*$", line)
            if found:
                clocks.append((found.group(1), float(found.group(2)), int(found.group(3))))
            found = re.match(r"^FIGURE (\S+) (\S+)\s*$", line)
            if found:
                figures[found.group(1)] = found.group(2)
    if not clocks:
        raise ReportError("%s: no 'SIGNOFF clock' line" % path)
    if "BENCH PASS" not in open(path).read():
        raise ReportError("%s: the workload run did not pass" % path)
    return clocks, figures


def read_power(folder):
    """Power of every instance in watts, its group, and the corner and mode."""
    settings = open(need_file(os.path.join(folder, "power", "clocks.tcl"))).read()
    corner = search(r'"SIGNOFF_CORNER" "([^"]+)"', settings, "power/clocks.tcl", "corner").group(1)
    mode = search(r'"SIGNOFF_MODE" "([^"]+)"', settings, "power/clocks.tcl", "mode").group(1)

    # The sign-off power check groups registers first, then clock drivers.
    path = need_file(os.path.join(folder, "power", "clocks.log"))
    groups = {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) == 3 and words[0] == "GROUP":
                groups.setdefault(words[2], words[1])
    if not groups:
        raise ReportError("%s: no GROUP lines" % path)

    path = need_file(os.path.join(folder, "power", "instances.tsv"))
    instances = []
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise ReportError("%s: unexpected header %s" % (path, header))
        for line_number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise ReportError("%s:%d: %d fields" % (path, line_number, len(fields)))
            name, cell = fields[0], fields[1]
            values = [number(field, path, line_number) for field in fields[2:]]
            instances.append((name, cell, groups.get(name, "combinational"), values))
    if not instances:
        raise ReportError("%s: no instances" % path)
    return instances, corner, mode


def read_ir_log(folder, net):
    path = need_file(os.path.join(folder, "ir", net + ".log"))
    text = open(path).read()
    supply = float(search(r"^Supply voltage\s*:\s*(\S+) V", text, path, "supply voltage").group(1))
    total = float(search(r"^Total power\s*:\s*(\S+) W", text, path, "total power").group(1))
    percent = float(search(r"^Percentage drop\s*:\s*(\S+) %", text, path, "percentage drop").group(1))
    return supply, total, percent


def read_voltage(folder, net):
    """Points (x, y, volts) and the instance at the worst one."""
    path = need_file(os.path.join(folder, "ir", net + ".voltage.csv"))
    points = []
    with open(path, newline="") as stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise ReportError("%s: unexpected header %s" % (path, header))
        for line_number, row in enumerate(rows, 2):
            if len(row) != 6:
                raise ReportError("%s:%d: %d fields" % (path, line_number, len(row)))
            x, y, volts = (number(field, path, line_number) for field in row[3:6])
            points.append((x, y, volts, row[0]))
    if not points:
        raise ReportError("%s: no points" % path)
    return points


def read_current(folder, net):
    """Elements (layer0, x0, y0, layer1, x1, y1, amperes)."""
    path = need_file(os.path.join(folder, "ir", net + ".current.csv"))
    elements = []
    with open(path, newline="") as stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if header != ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer",
                      "Node1 X location", "Node1 Y location", "Current"]:
            raise ReportError("%s: unexpected header %s" % (path, header))
        for line_number, row in enumerate(rows, 2):
            if len(row) != 7:
                raise ReportError("%s:%d: %d fields" % (path, line_number, len(row)))
            values = [number(row[index], path, line_number) for index in (1, 2, 4, 5, 6)]
            elements.append((row[0], values[0], values[1], row[3], values[2], values[3], abs(values[4])))
    if not elements:
        raise ReportError("%s: no elements" % path)
    return elements


def read_limit(path):
    text = open(need_file(path)).read()
    return float(search(r"^\s*ir_drop_pct\s*=\s*([0-9.]+)", text, path, "ir_drop_pct").group(1))


# ============================================================================
# Geometry and current-density reports
# ============================================================================

def read_geometry(path):
    need_file(path)
    geometry = {"die": None, "pins": [], "insts": [], "straps": []}
    with open(path) as stream:
        for line_number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "die" and len(fields) == 5:
                geometry["die"] = [number(field, path, line_number) for field in fields[1:]]
            elif kind in ("pin", "inst", "strap") and len(fields) == 8:
                box = [number(field, path, line_number) for field in fields[4:]]
                geometry[kind + "s"].append(fields[1:4] + [box])
            else:
                raise ReportError("%s:%d: unparsed line: %s" % (path, line_number, line.strip()))
    if geometry["die"] is None:
        raise ReportError("%s: no die line" % path)
    return geometry


WORST_ROW = re.compile(r"^(VDD|VSS)\s+(\S+)\s+\(([-\d.]+), ([-\d.]+)\)\s+\(([-\d.]+), ([-\d.]+)\)\s+"
                       r"([\d.]+)\s+([\d.]+)\s+(um|cuts)\s+([\d.]+)\s+([\d.]+)%$")
FEED_ROW = re.compile(r"^(VDD|VSS)\s+(source|pin)\s+(\S+)\s+\(([-\d.]+), ([-\d.]+)\)\s+([\d.]+)\s+([\d.]+)%$")
MACRO_ROW = re.compile(r"^(\S+)\s+(\S+)\s+(VDD|VSS)\s+(\S+)\s+([\d.]+)\s+(\d+)\s+([\d.]+)%$")


def read_density(path):
    """Sections of a current-density report, currents already at its scale."""
    lines = open(need_file(path)).read().split("\n")
    header = search(r"^Current density of (\S+) at ([\d.]+) times the workload current, against (\d+)% ",
                    "\n".join(lines), path, "title line")
    if abs(float(header.group(2)) - POWER_SCALE) > 1e-9 or float(header.group(3)) != DENSITY_MARGIN_PCT:
        raise ReportError("%s: report is at %s times and %s%%" % (path, header.group(2), header.group(3)))
    verdict = [line.split(": ")[1] for line in lines if line.startswith("current-density: ")]
    if not verdict or verdict[-1] not in ("PASS", "FAIL"):
        raise ReportError("%s: no verdict line" % path)
    messages = [line for line in lines if line.startswith("current-density: ")][:-1]

    def section(title, pattern):
        starts = [index for index, line in enumerate(lines) if line.startswith(title)]
        if not starts:
            raise ReportError("%s: no section '%s'" % (path, title))
        rows = []
        for index in range(starts[0] + 2, len(lines)):
            line = lines[index].rstrip()
            if not line:
                break
            found = pattern.match(line)
            if not found:
                raise ReportError("%s:%d: unparsed line in '%s': %s" % (path, index + 1, title, line))
            rows.append(found.groups())
        if not rows:
            raise ReportError("%s: section '%s' is empty" % (path, title))
        return rows

    counts = {}
    for line in lines:
        found = re.match(r"^(VDD|VSS): (\d+) elements read, (\d+) checked, (\d+) at or above the margin$", line)
        if found:
            counts[found.group(1)] = [int(value) for value in found.groups()[1:]]
    if set(counts) != {"VDD", "VSS"}:
        raise ReportError("%s: element counts missing for %s" % (path, {"VDD", "VSS"} - set(counts)))
    return {
        "design": header.group(1),
        "verdict": verdict[-1],
        "messages": messages,
        "counts": counts,
        "worst": section("Worst element per layer", WORST_ROW),
        "feeds": section("Feeds", FEED_ROW),
        "macros": section("Macro supply pins", MACRO_ROW),
    }


# ============================================================================
# Output
# ============================================================================

def banner(name, description, runs):
    rule = ".. " + "=" * 74
    return "\n".join([
        rule,
        ".. %-29s %s" % (name, description),
        rule,
        ".. Generated by %s (make power-report)" % GENERATOR,
        ".. from %s. Edits are lost when it runs again." % runs,
        "",
        "",
    ])


def table(headers, rows):
    """A reStructuredText simple table with one header row."""
    rows = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(headers[index]), *(len(row[index]) for row in rows)) for index in range(len(headers))]
    rule = " ".join("=" * width for width in widths)

    def line(cells):
        return " ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return "\n".join([rule, line(headers), rule] + [line(row) for row in rows] + [rule, ""])


# Files are written only once every input has been read, so that a failed
# run leaves the previous set of tables whole.
PENDING = []


def write(folder, name, description, runs, body):
    PENDING.append((os.path.join(folder, name), (banner(name, description, runs) + body).encode()))


def colour(share):
    """Dark blue for the least drop, through green, to yellow for the most."""
    stops = [(68, 1, 84), (59, 82, 139), (33, 145, 140), (94, 201, 98), (253, 231, 37)]
    share = min(max(share, 0.0), 1.0) * (len(stops) - 1)
    low = min(int(share), len(stops) - 2)
    part = share - low
    return tuple(int(round(a + (b - a) * part)) for a, b in zip(stops[low], stops[low + 1]))


def write_png(path, width, height, pixels, comment):
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)
    PENDING.append((path, b"\x89PNG\r\n\x1a\n"
                    + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                    + chunk(b"tEXt", b"Comment\x00" + comment.encode())
                    + chunk(b"IDAT", zlib.compress(raw, 9))
                    + chunk(b"IEND", b"")))


def drop_map(path, geometry, points, net, supply, taps, comment, width=900):
    """Worst drop in each pixel of the die, with block outlines and taps."""
    x0, y0, x1, y1 = geometry["die"]
    step = (x1 - x0) / width
    height = int(round((y1 - y0) / step))
    bar = 16
    drops = [[None] * width for _ in range(height)]
    for x, y, volts, _ in points:
        column = min(int((x - x0) / step), width - 1)
        row = min(int((y1 - y) / step), height - 1)
        drop = supply - volts if net == "VDD" else volts
        if drops[row][column] is None or drop > drops[row][column]:
            drops[row][column] = drop
    # Rows of cells lie 3.78 um apart, so a pixel row can fall between two.
    # Such a gap takes the worse of its neighbours above and below.
    for row in range(1, height - 1):
        for column in range(width):
            if drops[row][column] is None:
                near = [value for value in (drops[row - 1][column], drops[row + 1][column]) if value is not None]
                if len(near) == 2:
                    drops[row][column] = max(near)
    low = min(value for row in drops for value in row if value is not None)
    high = max(value for row in drops for value in row if value is not None)
    span = max(high - low, 1e-12)

    white, grey, black = (255, 255, 255), (150, 150, 150), (0, 0, 0)
    pixels = [[white if value is None else colour((value - low) / span) for value in row] for row in drops]

    def point(x, y):
        return min(max(int((x - x0) / step), 0), width - 1), min(max(int((y1 - y) / step), 0), height - 1)

    for _, _, _, (bx0, by0, bx1, by1) in geometry["insts"]:
        left, top = point(bx0, by1)
        right, bottom = point(bx1, by0)
        for column in range(left, right + 1):
            pixels[top][column] = pixels[bottom][column] = grey
        for row in range(top, bottom + 1):
            pixels[row][left] = pixels[row][right] = grey
    for tx, ty in taps:
        column, row = point(tx, ty)
        for r in range(row - 4, row + 5):
            for c in range(column - 4, column + 5):
                if 0 <= r < height and 0 <= c < width:
                    pixels[r][c] = black
    pixels += [[white] * width for _ in range(4)]
    pixels += [[colour(column / (width - 1)) for column in range(width)] for _ in range(bar)]
    write_png(path, width, len(pixels), pixels, comment)
    return low, high


# ============================================================================
# Report
# ============================================================================

def fmt(value, digits=2):
    return "%.*f" % (digits, value)


def percent(value, digits=1):
    return "%.*f%%" % (digits, value)


def main():
    parser = argparse.ArgumentParser(description="Workload, power, IR and EM tables of both levels")
    parser.add_argument("--top", required=True, help="sign-off folder of the top")
    parser.add_argument("--lane", required=True, help="sign-off folder of the lane")
    parser.add_argument("--top-geometry", required=True)
    parser.add_argument("--lane-geometry", required=True)
    parser.add_argument("--top-density", required=True)
    parser.add_argument("--lane-density", required=True)
    parser.add_argument("--top-limits", required=True)
    parser.add_argument("--lane-limits", required=True)
    parser.add_argument("--top-run", required=True, help="name of the top's run in the tables")
    parser.add_argument("--lane-run", required=True, help="name of the lane's run in the tables")
    parser.add_argument("--out", required=True, help="folder for the tables and pictures")
    args = parser.parse_args()

    runs = "%s and %s" % (args.top_run, args.lane_run)
    os.makedirs(args.out, exist_ok=True)
    levels = {
        "lane": {"folder": args.lane, "run": args.lane_run, "geometry": read_geometry(args.lane_geometry),
                 "density": read_density(args.lane_density), "limit": read_limit(args.lane_limits)},
        "top": {"folder": args.top, "run": args.top_run, "geometry": read_geometry(args.top_geometry),
                "density": read_density(args.top_density), "limit": read_limit(args.top_limits)},
    }
    for level in levels.values():
        level["activity"] = read_activity(level["folder"])
        level["clocks"], level["figures"] = read_run_log(level["folder"])
        level["instances"], level["corner"], level["mode"] = read_power(level["folder"])
    lane_blocks = [inst for inst in levels["top"]["geometry"]["insts"] if not inst[1].startswith("RM_IHPSG13_")]
    lane_count = len(lane_blocks)
    if not lane_count:
        raise ReportError("%s: no hardened lane in the top" % args.top_geometry)

    # ------------------------------------------------------------------------
    # Workload
    # ------------------------------------------------------------------------

    def span(values, unit, count):
        text = values[0] if values[0] == values[-1] else "%s to %s" % (values[0], values[-1])
        return text + unit + ("" if count == 1 else " on each of %d beams" % count)

    workload_rows = {}
    for name, level in levels.items():
        activity = level["activity"]
        clock, period, cycles = level["clocks"][0]
        window_ns = period * cycles

        # Activity is counted over the bench's power window, where it prints one
        figures = level["figures"]
        if "power_start_ns" in figures or "power_end_ns" in figures:
            try:
                window_ns = float(figures["power_end_ns"]) - float(figures["power_start_ns"])
            except (KeyError, ValueError):
                raise ReportError("%s: power window figures unreadable: %s" % (level["folder"], figures))
            if window_ns <= 0:
                raise ReportError("%s: empty power window" % level["folder"])
            cycles = int(round(window_ns / period))
        valid = sorted(duty for pin, (_, duty) in activity.items() if re.match(r"^in\d*_valid$", pin))
        outputs = sorted(duty for pin, (_, duty) in activity.items() if re.match(r"^out\d*_valid$", pin))
        if not valid or not outputs:
            raise ReportError("%s: no beam valid pins in the activity" % level["folder"])
        bits = [rate for pin, (rate, _) in activity.items() if re.match(r"^in\d*_[iq]\[\d+\]$", pin)]
        if not bits or not sum(valid):
            raise ReportError("%s: no beam data or no beam sample in the activity" % level["folder"])
        beams = len(valid)
        toggles = sum(bits) / len(bits) * window_ns * 1e-9 / (sum(valid) / beams * cycles)
        level["window_ns"], level["cycles"], level["valid"] = window_ns, cycles, valid
        workload_rows[name] = [
            "%.1f us, %d cycles of %s" % (window_ns / 1000, cycles, clock),
            span(["%d" % round(duty * cycles) for duty in valid], " of %d" % cycles, beams),
            span([percent(100 * duty, 2) for duty in valid], "", beams),
            span([percent(100 * duty, 2) for duty in outputs], "", len(outputs)),
            fmt(toggles),
            level["figures"].get("samples_per_cycle", "n/a"),
        ]
    labels = ["Activity window", "Cycles with a beam sample", "Share of the window",
              "Share with an output sample", "Data bit toggles per sample", "Bench samples_per_cycle"]
    body = table(["Figure", args.lane_run, args.top_run],
                 [[label, workload_rows["lane"][index], workload_rows["top"][index]]
                  for index, label in enumerate(labels)])
    write(args.out, "workload.rst", "Workload window of both levels", runs, body)

    # Macro access: enable high as a share of the window, and per beam sample
    rows = []
    for name, level in levels.items():
        activity = level["activity"]
        beam_share = sum(level["valid"]) / len(level["valid"])
        ports = sorted(pin for pin in activity if re.match(r"^.+\.[AB]_MEN$", pin))
        if not ports:
            raise ReportError("%s: no macro enable pins in the activity" % level["folder"])
        level["macro_duty"] = {}
        for pin in ports:
            instance, port = pin.rsplit(".", 1)
            clock_pin = "%s.%s_CLK" % (instance, port[0])
            if clock_pin not in activity:
                raise ReportError("%s: no activity on %s" % (level["folder"], clock_pin))
            megahertz = activity[clock_pin][0] / 2e6
            rate, duty = activity[pin]
            level["macro_duty"].setdefault(instance, []).append((duty, megahertz * 1e6))
            rows.append([level["run"], instance, port[0], "%.1f MHz" % megahertz, percent(100 * duty, 2),
                         fmt(duty / beam_share), "%d" % round(rate * level["window_ns"] * 1e-9 / 2)])
    inside = [inst[0] for inst in lane_blocks]
    rows.append([args.top_run, "%d macros in %s to %s" % (2 * lane_count, inside[0], inside[-1]),
                 "A", "n/a", "not seen", "n/a", "n/a"])
    body = table(["Run", "Macro", "Port", "Clock", "Enable high", "Per beam sample", "Bursts"], rows)
    write(args.out, "macro_access.rst", "Macro enables in the workload window", runs, body)

    # ------------------------------------------------------------------------
    # Power by level and group
    # ------------------------------------------------------------------------

    def groups(level):
        totals = {"macro": 0.0, "clock": 0.0, "sequential": 0.0, "combinational": 0.0, "leakage": 0.0}
        macros = {}
        blocks = {inst[1] for inst in level["geometry"]["insts"]}
        for instance, cell, group, (internal, switching, leakage, total) in level["instances"]:
            kind = "macro" if cell in blocks else group
            totals[kind] += total * 1e3
            totals["leakage"] += leakage * 1e3
            if cell in blocks:
                macros[instance] = (cell, total * 1e3)
        totals["total"] = totals["macro"] + totals["clock"] + totals["sequential"] + totals["combinational"]
        return totals, macros

    lane_groups, lane_macros = groups(levels["lane"])
    top_groups, top_macros = groups(levels["top"])
    lanes_groups = {key: value * lane_count for key, value in lane_groups.items()}
    block_groups = {key: top_groups[key] + lanes_groups[key] for key in top_groups}

    _, lane_logged, _ = read_ir_log(args.lane, "VDD")
    supply, top_logged, _ = read_ir_log(args.top, "VDD")
    if abs(lane_logged * 1e3 - lane_groups["total"]) > 0.01 * lane_groups["total"]:
        raise ReportError("lane power %.3f mW differs from its ir run's %.3f mW" % (lane_groups["total"], lane_logged * 1e3))
    if abs(top_logged * 1e3 - block_groups["total"]) > 0.01 * block_groups["total"]:
        raise ReportError("top power %.3f mW differs from its ir run's %.3f mW" % (block_groups["total"], top_logged * 1e3))

    def power_row(label, values):
        return [label] + [fmt(values[key]) for key in ("macro", "clock", "sequential", "combinational", "total")] + \
               [fmt(values["leakage"], 3)]

    rows = [
        power_row("Lane (%s)" % args.lane_run, lane_groups),
        power_row("%d lanes" % lane_count, lanes_groups),
        power_row("Top's own cells (%s)" % args.top_run, top_groups),
        power_row("Block", block_groups),
    ]
    corner_mode = "%s, mode %s" % (levels["top"]["corner"], levels["top"]["mode"])
    if (levels["lane"]["corner"], levels["lane"]["mode"]) != (levels["top"]["corner"], levels["top"]["mode"]):
        corner_mode += " (lane: %s, mode %s)" % (levels["lane"]["corner"], levels["lane"]["mode"])
    body = table(["Level (mW, %s)" % corner_mode, "Macros", "Clock", "Registers", "Other logic", "Total",
                  "Of it leakage"], rows)
    write(args.out, "power_groups.rst", "Power by level and group", runs, body)

    rows = []
    for name, level, macros in (("lane", levels["lane"], lane_macros), ("top", levels["top"], top_macros)):
        for instance in sorted(macros):
            cell, milliwatts = macros[instance]
            if instance not in level["macro_duty"]:
                continue
            ports = level["macro_duty"][instance]
            enabled = sum(duty * hertz for duty, hertz in ports)
            rows.append([level["run"], instance, cell, fmt(milliwatts, 3),
                         " + ".join(percent(100 * duty, 2) for duty, _ in ports),
                         fmt(milliwatts * 1e-3 / enabled * 1e12, 1) if enabled else "n/a"])
    body = table(["Run", "Macro", "Cell", "Power (mW)", "Enable high (A + B)", "pJ per enabled cycle"], rows)
    write(args.out, "power_macros.rst", "Power of each SRAM", runs, body)

    # ------------------------------------------------------------------------
    # Clock trees by part and by cell
    # ------------------------------------------------------------------------

    # Parts by the names that the tree builder and the flow's clock scripts
    # give their cells. Order matters: the first match wins.
    tree_parts = [
        ("lane clock-pin buffer", r"^clkbuf_pin_"),
        ("root and balance buffers", r"^(delaybuf_|clkbuf_regs_|clkbuf_0_)"),
        ("SRAM clock buffers", r"^clkbuf_macro_"),
        ("gate buffers", r"^clkbuf_gate_"),
        ("sink and split buffers", r"^clkbuf_(sink|split)"),
        ("leaves", r"^clkbuf_leaf_"),
        ("trunk", r"^clkbuf_"),
        ("dummy loads", r"^clkload"),
        ("clock gates", None),
        ("other", r""),
    ]

    def tree_part(instance, cell):
        for label, pattern in tree_parts:
            if pattern is None:
                if "lgcp" in cell:
                    return label
            elif re.search(pattern, instance):
                return label
        raise ReportError("no tree part for %s" % instance)

    def tree_power(level):
        parts = {}
        cells = {}
        for instance, cell, group, (internal, switching, leakage, total) in level["instances"]:
            if group != "clock":
                continue
            part = tree_part(instance, cell)
            entry = parts.setdefault(part, {"count": 0, "internal": 0.0, "total": 0.0, "cells": {}})
            entry["count"] += 1
            entry["internal"] += internal * 1e3
            entry["total"] += total * 1e3
            entry["cells"][cell] = entry["cells"].get(cell, 0) + 1
            entry = cells.setdefault(cell, {"count": 0, "internal": 0.0, "total": 0.0})
            entry["count"] += 1
            entry["internal"] += internal * 1e3
            entry["total"] += total * 1e3
        if not parts:
            raise ReportError("%s: no instance in the clock group" % level["folder"])
        return parts, cells

    def short_cell(cell):
        return cell.replace("sg13g2_", "")

    rows = []
    cell_rows = []
    for name in ("lane", "top"):
        parts, cells = tree_power(levels[name])
        for label, _ in tree_parts:
            if label not in parts:
                continue
            entry = parts[label]
            mix = ", ".join("%d %s" % (count, short_cell(cell))
                            for cell, count in sorted(entry["cells"].items(), key=lambda item: -item[1]))
            rows.append([name, label, entry["count"], mix, fmt(entry["internal"], 3),
                         fmt(entry["total"], 3)])
        rows.append([name, "tree", sum(entry["count"] for entry in parts.values()), "",
                     fmt(sum(entry["internal"] for entry in parts.values()), 3),
                     fmt(sum(entry["total"] for entry in parts.values()), 3)])
        for cell in sorted(cells, key=lambda cell: -cells[cell]["total"]):
            entry = cells[cell]
            cell_rows.append([name, cell, entry["count"], fmt(entry["internal"], 3),
                              fmt(entry["total"], 3), fmt(entry["total"] / entry["count"] * 1e3, 1)])
    body = table(["Level (%s)" % corner_mode, "Part", "Cells", "Cell types", "Internal (mW)", "Total (mW)"], rows)
    write(args.out, "clock_tree.rst", "Clock tree power by part", runs, body)
    body = table(["Level (%s)" % corner_mode, "Cell", "Count", "Internal (mW)", "Total (mW)", "Per cell (uW)"],
                 cell_rows)
    write(args.out, "clock_cells.rst", "Clock tree power by cell type", runs, body)

    # ------------------------------------------------------------------------
    # Static IR drop
    # ------------------------------------------------------------------------

    drops = {}
    rows = []
    for name in ("lane", "top"):
        level = levels[name]
        for net in ("VDD", "VSS"):
            points = read_voltage(level["folder"], net)
            _, _, logged = read_ir_log(level["folder"], net)
            if net == "VDD":
                worst = min(points, key=lambda point: point[2])
                drop = supply - worst[2]
            else:
                worst = max(points, key=lambda point: point[2])
                drop = worst[2]
            share = 100 * drop / supply
            if abs(share - logged) > 0.006:
                raise ReportError("%s %s: worst drop %.3f%% differs from the ir log's %.2f%%" %
                                  (level["folder"], net, share, logged))
            drops[(name, net)] = share
            level.setdefault("points", {})[net] = points
            rows.append([level["run"], net, fmt(1e3 * drop), percent(share, 3), percent(POWER_SCALE * share, 3),
                         percent(level["limit"], 1), percent(POWER_SCALE * level["limit"], 3),
                         "%s (%.1f, %.1f)" % (worst[3].replace("\\", ""), worst[0], worst[1])])
    body = table(["Run", "Rail", "Drop (mV)", "Drop", "At %g times" % POWER_SCALE, "Level's limit",
                  "Limit at %g times" % POWER_SCALE, "Worst cell pin (x, y in um)"], rows)
    write(args.out, "ir_levels.rst", "Static IR drop per rail and level", runs, body)

    rows = []
    for net in ("VDD", "VSS"):
        total = drops[("lane", net)] + drops[("top", net)]
        scaled = POWER_SCALE * total
        rows.append([net, percent(total, 3), percent(scaled, 3), percent(DROP_LIMIT_PCT, 1),
                     "%.1f mV" % (10 * supply * (DROP_LIMIT_PCT - scaled)),
                     "met" if scaled <= DROP_LIMIT_PCT else "missed"])
    body = table(["Rail", "Lane and top", "At %g times" % POWER_SCALE, "Limit", "Left for the chip's grid",
                  "Verdict"], rows)
    write(args.out, "ir_sum.rst", "Static IR drop of both levels together", runs, body)

    # Voltage maps of the top
    caption = []
    for net in ("VDD", "VSS"):
        taps = [((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for port, use, layer, box in
                levels["top"]["geometry"]["pins"] if port == net]
        low, high = drop_map(os.path.join(args.out, "top_%s.png" % net), levels["top"]["geometry"],
                             levels["top"]["points"][net], net, supply, taps,
                             "Generated by %s from %s" % (GENERATOR, args.top_run))
        caption.append(".. figure:: power/top_%s.png\n   :width: 100%%\n\n"
                       "   %s drop of the top's own cells in %s, at the workload's power, from %.2f mV (dark) to"
                       " %.2f mV (light). Lanes and SRAMs are outlined and the taps are black squares. The"
                       " strip at the foot is the colour scale.\n" % (net, net, args.top_run, 1e3 * low, 1e3 * high))
    write(args.out, "maps.rst", "Voltage maps of the top", runs, "\n".join(caption))

    # ------------------------------------------------------------------------
    # Taps, lane straps and macro supply pins
    # ------------------------------------------------------------------------

    limits = {}
    for level in levels.values():
        for row in level["density"]["worst"]:
            limits[row[1]] = float(row[9])
    die = levels["top"]["geometry"]["die"]
    rows = []
    for net in ("VDD", "VSS"):
        feeds = [row for row in levels["top"]["density"]["feeds"] if row[0] == net and row[1] == "source"]
        if not feeds:
            raise ReportError("%s: no sources of %s" % (args.top_density, net))
        named = []
        for _, _, layer, x, y, milliamps, worst in feeds:
            x, y = float(x), float(y)
            if y >= die[3] - 50:
                edge = "north"
            elif x <= die[0] + 50:
                edge = "west"
            elif x >= die[2] - 50:
                edge = "east"
            else:
                raise ReportError("%s: tap at (%.1f, %.1f) lies on no edge" % (args.top_density, x, y))
            landing = [box for port, use, pin_layer, box in levels["top"]["geometry"]["pins"]
                       if port == net and pin_layer == layer and box[0] <= x <= box[2] and box[1] <= y <= box[3]]
            if not landing:
                raise ReportError("%s: no %s pin under the tap at (%.1f, %.1f)" % (args.top_geometry, net, x, y))
            box = landing[0]
            width = box[2] - box[0] if edge == "north" else box[3] - box[1]
            capacity = width * limits[layer] * DENSITY_MARGIN_PCT / 100
            named.append((edge, x, y, layer, width, float(milliamps), capacity, float(worst)))
        north = sorted(tap for tap in named if tap[0] == "north")
        order = [("N%d" % (index + 1), tap) for index, tap in enumerate(north)]
        order += [("W", tap) for tap in named if tap[0] == "west"] + [("E", tap) for tap in named if tap[0] == "east"]
        for label, (edge, x, y, layer, width, milliamps, capacity, worst) in order:
            rows.append([net, label, layer, "%.1f, %.1f" % (x, y), fmt(width, 1), fmt(milliamps, 1), fmt(capacity, 0),
                         percent(100 * milliamps / capacity), percent(worst),
                         "met" if width >= TAP_PLANNED_WIDTH_UM and milliamps <= TAP_PLANNED_MA else "missed"])
        total = sum(tap[5] for tap in named)
        rows.append([net, "all", "", "", "", fmt(total, 1), "", "", "", ""])
    body = table(["Rail", "Tap", "Layer", "Centre (um)", "Width (um)", "mA at %g times" % POWER_SCALE,
                  "70% of LEF (mA)", "Use", "Worst within 100 um",
                  "Plan (%.0f um, %.0f mA)" % (TAP_PLANNED_WIDTH_UM, TAP_PLANNED_MA)], rows)
    write(args.out, "taps.rst", "Current at each supply tap", runs, body)

    # Lane straps: the lane's own draw per pin strap, and in the top the
    # largest current on each lane strap. The solver's currents carry no
    # sign, so the top's share of each strap cannot be summed from them.
    lane_die = levels["lane"]["geometry"]["die"]
    strap_rows = {}
    for _, kind, layer, x, y, milliamps, _ in levels["lane"]["density"]["feeds"]:
        if kind != "pin":
            raise ReportError("%s: the lane is fed at a %s" % (args.lane_density, kind))
    for net, kind, layer, x, y, milliamps, _ in levels["lane"]["density"]["feeds"]:
        strap_rows[(net, round(float(x) - lane_die[0], 1))] = [float(milliamps)] + [0.0] * lane_count
    top_straps = {}
    for lane_index, (instance, master, orient, box) in enumerate(sorted(lane_blocks, key=lambda inst: inst[3][0])):
        for strap_instance, net, layer, strap in levels["top"]["geometry"]["straps"]:
            if strap_instance != instance or layer != "TopMetal1" or strap[3] - strap[1] < 0.9 * (box[3] - box[1]):
                continue
            key = (net, round((strap[0] + strap[2]) / 2 - box[0], 1))
            if key not in strap_rows:
                raise ReportError("%s: strap of %s at x = %.1f has no pin in the lane's run" %
                                  (args.top_geometry, instance, key[1]))
            top_straps.setdefault(net, []).append((strap, key, lane_index))
    for net in ("VDD", "VSS"):
        straps = top_straps.get(net, [])
        if not straps:
            raise ReportError("%s: no %s straps of the lanes" % (args.top_geometry, net))
        for layer0, x0, y0, layer1, x1, y1, amperes in read_current(args.top, net):
            if layer0 != "TopMetal1" or layer1 != "TopMetal1":
                continue
            for strap, key, lane_index in straps:
                inside0 = strap[0] <= x0 <= strap[2] and strap[1] <= y0 <= strap[3]
                inside1 = strap[0] <= x1 <= strap[2] and strap[1] <= y1 <= strap[3]
                if inside0 or inside1:
                    milliamps = POWER_SCALE * amperes * 1e3
                    strap_rows[key][1 + lane_index] = max(strap_rows[key][1 + lane_index], milliamps)
    rows = []
    for net in ("VDD", "VSS"):
        keys = sorted(key for key in strap_rows if key[0] == net)
        for key in keys:
            rows.append([net, fmt(key[1], 1)] + [fmt(value) for value in strap_rows[key]])
        rows.append([net, "all", fmt(sum(strap_rows[key][0] for key in keys))] + [""] * lane_count)
    lane_names = ["Lane %d, largest" % index for index in range(lane_count)]
    body = table(["Rail", "Strap x (um)", "Drawn, %s" % args.lane_run] + lane_names, rows)
    write(args.out, "lane_straps.rst", "Current per lane pin strap", runs, body)

    rows = []
    for name in ("lane", "top"):
        level = levels[name]
        for instance, pin, net, layer, milliamps, cuts, worst in level["density"]["macros"]:
            cell = next((inst[1] for inst in level["geometry"]["insts"] if inst[0] == instance), None)
            if cell is None:
                raise ReportError("%s: macro %s is not in the layout" % (args.top_density, instance))
            if not cell.startswith("RM_IHPSG13_"):
                continue
            rows.append([level["run"], instance, pin, layer, fmt(float(milliamps)), cuts, percent(float(worst))])
    body = table(["Run", "Macro", "Pin", "Layer", "mA at %g times" % POWER_SCALE, "Cuts landing",
                  "Worst share of LEF"], rows)
    write(args.out, "macro_pins.rst", "Current at each SRAM supply pin", runs, body)

    # ------------------------------------------------------------------------
    # Current density
    # ------------------------------------------------------------------------

    rows = []
    for name in ("lane", "top"):
        level = levels[name]
        worst = {}
        for row in level["density"]["worst"]:
            if row[1] not in worst or float(row[10]) > float(worst[row[1]][10]):
                worst[row[1]] = row
        order = sorted(worst, key=lambda layer: (layer.startswith("Top"), layer.startswith("Via"), layer))
        for layer in order:
            net, _, fx, fy, tx, ty, milliamps, size, unit, limit, ratio = worst[layer]
            unit = "mA/um" if unit == "um" else "mA/cut"
            rows.append([level["run"], layer, net, "(%s, %s) to (%s, %s)" % (fx, fy, tx, ty), milliamps,
                         "%s %s" % (size, "um" if unit == "mA/um" else "cuts"), "%s %s" % (limit, unit),
                         ratio + "%", "below" if float(ratio) < DENSITY_MARGIN_PCT else "over"])
    body = table(["Run", "Layer", "Rail", "Worst element (um)", "mA at %g times" % POWER_SCALE, "Size",
                  "LEF limit", "Share", "Against 70%"], rows)
    notes = []
    for name in ("lane", "top"):
        density = levels[name]["density"]
        counts = density["counts"]
        notes.append("* %s: %d and %d elements of VDD and VSS checked, %d at or above 70%%, check %s." %
                     (levels[name]["run"], counts["VDD"][1], counts["VSS"][1], counts["VDD"][2] + counts["VSS"][2],
                      density["verdict"]))
        notes.extend("  %s" % message for message in density["messages"])
    write(args.out, "density.rst", "Worst current density per layer", runs, body + "\n" + "\n".join(notes) + "\n")

    for path, data in PENDING:
        with open(path, "wb") as stream:
            stream.write(data)
        print("power-report: wrote %s (%d bytes)" % (path, len(data)))


if __name__ == "__main__":
    try:
        main()
    except ReportError as error:
        print("power-report: %s" % error)
        print("power-report: FAIL")
        sys.exit(1)
    except (OSError, StopIteration, KeyError, IndexError, ValueError, ZeroDivisionError) as error:
        print("power-report: %s: %s" % (type(error).__name__, error))
        print("power-report: FAIL")
        sys.exit(1)
