"""Lists the markers of a KLayout antenna report (.lyrdb) with their cumulative ratios.

Used on the report of the stricter antenna deck ('make antenna-strict'). Each marker is printed
with its rule, cell, location and the ratio that the rule judges: for Ant.b and Ant.e on a
metal, the cumulative ratio from Metal1 up to that metal; for other rules, the largest ratio
the marker carries. The last line gives the worst ratio. It prints no verdict, and stops with
an error on a file that it cannot read or on a marker without a ratio.
"""
import re
import sys
import xml.etree.ElementTree as ElementTree

CUMULATIVE = {"Metal1": "sum_m1_m1", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
              "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
VALUE = re.compile(r"^\[#(\w+)\] float: (\S+)$")
POLYGON = re.compile(r"^(?:polygon|box): \(([^)]*)\)$")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: antenna_markers.py REPORT.lyrdb")
    root = ElementTree.parse(sys.argv[1]).getroot()
    if root.tag != "report-database" or root.find("items") is None:
        sys.exit(f"antenna_markers: {sys.argv[1]} is no report database with items")
    worst = None
    count = 0
    for item in root.find("items"):
        category = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell") or "?"
        ratios = {}
        where = None
        for value in item.iter("value"):
            text = (value.text or "").strip()
            match = VALUE.match(text)
            if match:
                ratios[match.group(1)] = float(match.group(2))
                continue
            match = POLYGON.match(text)
            if match:
                points = [tuple(float(c) for c in point.split(",")) for point in match.group(1).split(";")]
                where = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        layer = category.split("_", 1)[1] if "_" in category else None
        if layer in CUMULATIVE and CUMULATIVE[layer] in ratios:
            ratio = ratios[CUMULATIVE[layer]]
        elif layer == "Metal1" and "m1_ratio" in ratios:
            ratio = ratios["m1_ratio"]
        elif any(name.endswith("_ratio") for name in ratios):
            ratio = max(value for name, value in ratios.items() if name.endswith("_ratio"))
        else:
            sys.exit(f"antenna_markers: a {category} marker in {cell} carries no ratio")
        if where is None:
            sys.exit(f"antenna_markers: a {category} marker in {cell} has no location")
        count += 1
        print(f"marker {category} in {cell} at ({where[0]:.2f}, {where[1]:.2f}) um: ratio {ratio:.1f}, "
              f"diode {'yes' if ratios.get('has_diode') else 'no'}")
        if worst is None or ratio > worst[0]:
            worst = (ratio, category, cell)
    if worst is None:
        print("antenna_markers: no marker")
    else:
        print(f"antenna_markers: {count} markers, worst ratio {worst[0]:.1f} ({worst[1]} in {worst[2]})")


if __name__ == "__main__":
    main()
