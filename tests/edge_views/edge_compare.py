#!/usr/bin/env python3
"""Compare the worst slack through each lane port, views against flat.

Usage: edge_compare.py TOLERANCE_NS REPORT SESSION_DIR SESSION...

Each SESSION (such as func_fast) has two tables in SESSION_DIR, written by
edge_paths.tcl: SESSION.views.txt and SESSION.flat.txt. A port passes when
the views' setup and hold slack each lie within TOLERANCE_NS of flat
timing's. The check fails on a missing or unparsed table, on a port that
one table times and the other does not, and on any difference over the
tolerance. The report gives, for each session, the largest difference each
way and the ports over the tolerance.
"""
import os
import sys


def load(path, problems):
    table = {}
    if not os.path.isfile(path):
        problems.append(f"missing table {path}")
        return None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 8 or fields[1] not in ("input", "output"):
                problems.append(f"{path}:{number}: unparsed line")
                continue
            values = []
            for index in (2, 5):
                if fields[index] == "-":
                    values.append(None)
                    continue
                try:
                    values.append(float(fields[index]))
                except ValueError:
                    problems.append(f"{path}:{number}: unparsed slack {fields[index]}")
                    values.append(None)
            table[fields[0]] = (fields[1], values[0], values[1], fields[6], fields[7])
    if not table:
        problems.append(f"{path}: no ports")
    return table


def main():
    if len(sys.argv) < 5:
        print(__doc__)
        return 2
    tolerance = float(sys.argv[1])
    report_path, folder, sessions = sys.argv[2], sys.argv[3], sys.argv[4:]
    lines, problems = [], []
    lines.append(f"Lane-edge slack, views minus flat (ns); tolerance {tolerance:.3f}")
    lines.append(f"{'session':12s} {'ports':>5s} {'setup kinder':>12s} {'setup harsher':>13s} "
                 f"{'hold kinder':>11s} {'hold harsher':>12s} {'over':>5s} {'worst flat hold':>15s}")
    details = []
    for session in sessions:
        views = load(os.path.join(folder, f"{session}.views.txt"), problems)
        flat = load(os.path.join(folder, f"{session}.flat.txt"), problems)
        if views is None or flat is None:
            continue
        diffs = {0: [], 1: []}
        over = []
        compared = 0
        worst_hold = None
        for port in sorted(set(views) | set(flat)):
            view_row, flat_row = views.get(port), flat.get(port)
            view_values = view_row[1:3] if view_row else (None, None)
            flat_values = flat_row[1:3] if flat_row else (None, None)
            timed = False
            for index, check in ((0, "setup"), (1, "hold")):
                v, f = view_values[index], flat_values[index]
                if v is None and f is None:
                    continue
                timed = True
                if v is None or f is None:
                    problems.append(f"{session}: {port} {check} timed in "
                                    f"{'flat' if v is None else 'the views'} only")
                    continue
                diff = v - f
                diffs[index].append(diff)
                if abs(diff) > tolerance:
                    over.append((abs(diff), port, check, v, f))
                if index == 1 and (worst_hold is None or f < worst_hold[0]):
                    worst_hold = (f, v, port, flat_row[3], flat_row[4])
            compared += timed
        if not diffs[0] or not diffs[1]:
            problems.append(f"{session}: no port timed")
            continue
        lines.append(f"{session:12s} {compared:5d} {max(diffs[0]):+12.4f} {min(diffs[0]):+13.4f} "
                     f"{max(diffs[1]):+11.4f} {min(diffs[1]):+12.4f} {len(over):5d} "
                     f"{worst_hold[0]:15.4f}")
        details.append(f"{session}: worst flat hold {worst_hold[0]:.4f} ns through {worst_hold[2]} "
                       f"({worst_hold[3]} -> {worst_hold[4]}), views {worst_hold[1]:.4f} ns")
        for diff, port, check, v, f in sorted(over, reverse=True)[:5]:
            details.append(f"  {check:5s} {port:40s} views {v:8.4f} flat {f:8.4f} diff {v - f:+.4f}")
        if over:
            problems.append(f"{session}: {len(over)} port checks differ by more than {tolerance:.3f} ns, "
                            f"up to {sorted(over)[-1][0]:.4f} ns")
    lines.append("")
    lines.extend(details)
    lines.append("")
    for problem in problems:
        lines.append(f"edge-views: {problem}")
    lines.append(f"edge-views: {'FAIL' if problems else 'PASS'}")
    text = "\n".join(lines) + "\n"
    with open(report_path, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
