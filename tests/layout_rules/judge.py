#!/usr/bin/env python3
# ============================================================================
# judge.py                       Verdict of the layout-rule runs
# ============================================================================

"""Reads each level's strict antenna and wide-space reports.

A run passes only if KLayout ended with status 0, its log reached the
deck's last rule and its report holds every expected category. A wide-space
marker fails. An antenna marker fails, but a metal ratio of at most
STANDING_RATIO stands and is listed. Usage: judge.py BUILD LEVEL...
"""

import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

STANDING_RATIO = 220.0

METAL_SUMS = {
    "Metal1": "m1_ratio",
    "Metal2": "sum_m1_m2",
    "Metal3": "sum_m1_m3",
    "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5",
    "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2",
}
VIA_SUMS = {
    "Via1": "sum_v1",
    "Via2": "sum_v1_v2",
    "Via3": "sum_v1_v3",
    "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1",
    "TopVia2": "sum_v1_tv2",
}
ANTENNA_CATEGORIES = (["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
                      + [f"Ant.b_{name}" for name in METAL_SUMS]
                      + [f"Ant.d_{name}" for name in VIA_SUMS])
RUNS = {
    "antenna": ("Executing rule Ant.i", ANTENNA_CATEGORIES),
    "space": (None, ["TM2.bR"]),
}

VALUE = re.compile(r"\[#(\w+)\] float: (\S+)$")
POLYGON = re.compile(r"polygon: \(([-\d.]+),([-\d.]+);")


def read_report(path):
    """Categories and items of one report database."""
    root = ElementTree.parse(path).getroot()
    categories = {element.findtext("name") for element in root.iter("category")
                  if element.findtext("name")}
    items = []
    for item in root.find("items"):
        category = item.findtext("category").strip("'")
        values = {}
        place = None
        for value in item.find("values"):
            text = value.text or ""
            match = VALUE.match(text)
            if match:
                values[match.group(1)] = float(match.group(2))
                continue
            match = POLYGON.match(text)
            if match:
                place = (float(match.group(1)), float(match.group(2)))
                continue
            raise ValueError(f"{path}: unread value '{text}' in {category}")
        if place is None:
            raise ValueError(f"{path}: a {category} marker has no polygon")
        items.append((category, place, values))
    return categories, items


def antenna_ratio(category, values):
    """The cumulative ratio that the marker's category judges, or None."""
    rule, _, layer = category.partition("_")
    key = {"Ant.b": METAL_SUMS, "Ant.d": VIA_SUMS}.get(rule, {}).get(layer)
    return values.get(key) if key else None


def judge_run(build, kind, level):
    """Lines of one run's result, and whether it passed."""
    name = f"{kind}-{level}"
    last_line, expected = RUNS[kind]
    status = (build / f"{name}.rc").read_text().strip() if (build / f"{name}.rc").exists() else "missing"
    if status != "0":
        return [f"{name}: FAIL, KLayout status {status}"], False
    log = (build / f"{name}.log").read_text(errors="replace")
    if last_line and last_line not in log:
        return [f"{name}: FAIL, the log never reaches '{last_line}'"], False
    report = build / f"{name}.lyrdb"
    if not report.exists():
        return [f"{name}: FAIL, no report"], False
    try:
        categories, items = read_report(report)
    except (ElementTree.ParseError, ValueError, AttributeError) as error:
        return [f"{name}: FAIL, {error}"], False
    missing = [category for category in expected if category not in categories]
    if missing:
        return [f"{name}: FAIL, the report lacks {', '.join(missing)}"], False

    # Worst marker of each gate or gap
    worst = {}
    for category, place, values in items:
        ratio = antenna_ratio(category, values) if kind == "antenna" else None
        standing = category.startswith("Ant.b_") and ratio is not None and ratio <= STANDING_RATIO
        key = (place, category.split("_")[0])
        if key not in worst or (ratio or 0.0) > (worst[key][1] or 0.0):
            worst[key] = (category, ratio, standing)
    lines = []
    failed = 0
    for (place, _), (category, ratio, standing) in sorted(worst.items(), key=lambda entry: -(entry[1][1] or 0.0)):
        figure = f" ratio {ratio:.1f}" if ratio is not None else ""
        verdict = "stands" if standing else "fails"
        failed += not standing
        lines.append(f"  {category} at ({place[0]:.2f}, {place[1]:.2f}){figure}: {verdict}")
    passed = failed == 0
    head = f"{name}: {'PASS' if passed else 'FAIL'}, {len(worst)} markers, {failed} over the bar"
    return [head] + lines, passed


def main():
    build = Path(sys.argv[1])
    levels = sys.argv[2:]
    if not levels:
        print("layout-rules: FAIL, no level named")
        return 1
    passed = True
    for level in levels:
        for kind in RUNS:
            lines, run_passed = judge_run(build, kind, level)
            print("\n".join(lines))
            passed = passed and run_passed
    print(f"layout-rules: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
