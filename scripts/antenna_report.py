#!/usr/bin/env python3
# ----------------------------------------------------------------------
# antenna_report.py : Gates over the antenna limit, from a lyrdb
# ----------------------------------------------------------------------
"""antenna_report.py REPORT.lyrdb [DEF LEF...]

Every item of the deck is a gate whose cumulative ratio reached the
limit at some metal. The gates are listed once each, at their worst
layer, with the instance that holds them where a DEF is given.
"""

import re
import sys
import xml.etree.ElementTree as tree

LIMIT = 200.0
RATIO_OF = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
            "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def placements(def_path, lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
                macro = None
    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    boxes = []
    pattern = r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)"
    for name, master, x, y, orient in re.findall(pattern, section):
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = int(x) / units, int(y) / units
        boxes.append((width * height, x0, y0, x0 + width, y0 + height, name.replace("\\", ""), master))
    boxes.sort()
    return boxes


def holder(boxes, x, y):
    for _, x0, y0, x1, y1, name, master in boxes:
        if x0 <= x <= x1 and y0 <= y <= y1:
            return f"{name} ({master})"
    return "no instance"


def main():
    if len(sys.argv) < 2:
        fail("usage: antenna_report.py REPORT.lyrdb [DEF LEF...]")
    try:
        root = tree.parse(sys.argv[1]).getroot()
    except (OSError, tree.ParseError) as error:
        fail(f"no readable report {sys.argv[1]}: {error}")
    categories = [c.findtext("name") for c in root.iter("category")]
    if not any(c and c.startswith("Ant.b_") for c in categories):
        fail(f"report {sys.argv[1]} holds no cumulative metal rule")
    boxes = placements(sys.argv[2], sys.argv[3:]) if len(sys.argv) > 2 else []

    gates = {}
    others = 0
    for item in root.iter("item"):
        category = item.findtext("category").strip("'")
        rule = re.match(r"Ant\.b_(\w+)$", category)
        if not rule:
            others += 1
            print(f"FAIL  {category}: an item of another antenna rule")
            continue
        values = [v.text or "" for v in item.iter("value")]
        polygon = next((v for v in values if v.startswith("polygon:")), None)
        ratios = dict(re.findall(r"\[#(\w+)\] float: (\S+)", " ".join(values)))
        key = RATIO_OF.get(rule.group(1))
        if polygon is None or key not in ratios:
            fail(f"unparsed item of {category}: {values[:2]}")
        points = [tuple(map(float, p.split(","))) for p in polygon[polygon.index("(") + 1:polygon.rindex(")")].split(";")]
        ratio = float(ratios[key])
        gate = (round(min(p[0] for p in points), 3), round(min(p[1] for p in points), 3))
        if gate not in gates or gates[gate][0] < ratio:
            gates[gate] = (ratio, rule.group(1))

    nets = {}
    for (x, y), (ratio, layer) in gates.items():
        place = holder(boxes, x, y) if boxes else f"at {x:.2f} {y:.2f}"
        nets.setdefault((place, round(ratio, 1), layer), []).append((x, y))
    for (place, ratio, layer), points in sorted(nets.items(), key=lambda entry: -entry[0][1]):
        x, y = points[0]
        print(f"FAIL  {ratio:7.1f} on {layer:9s} against {LIMIT:.0f}, {len(points)} gates at {x:.2f} {y:.2f}, {place}")
    worst = max((ratio for ratio, _ in gates.values()), default=0.0)
    print(f"{'ok   ' if not gates and not others else 'FAIL '} antenna: {len(gates)} gates in {len(nets)} groups"
          f" at or over the cumulative metal limit of {LIMIT:.0f}, worst {worst:.1f}; {others} items of other rules")
    sys.exit(1 if gates or others else 0)


main()
