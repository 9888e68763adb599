#!/usr/bin/env python3
"""Verdict of the stricter antenna check on KLayout's report.

Reads the report (.lyrdb) that the stricter copy of the kit's antenna deck
wrote (scripts/antenna_strict.sh). Each item of a cumulative rule (Ant.b to
Ant.f, one for each metal or via level) is a gate polygon with its
cumulative ratio at that level; each polygon counts once, at its largest
ratio. The check lists every polygon over the limit (200) and fails where
one is over the ratio that may stand (220), where a non-cumulative rule
(Ant.a, Ant.c, Ant.g to Ant.i) has any item, or where the report cannot be
read in full.

Usage: antenna_strict.py REPORT [--limit 200] [--stand 220]
"""
import argparse
import re
import sys
import xml.etree.ElementTree as ET

# the cumulative ratio that each level's rule reports
SUMS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3",
        "Metal4": "sum_m1_m4", "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1",
        "TopMetal2": "sum_m1_tm2", "Via1": "sum_v1", "Via2": "sum_v1_v2",
        "Via3": "sum_v1_v3", "Via4": "sum_v1_v4", "TopVia1": "sum_v1_tv1",
        "TopVia2": "sum_v1_tv2"}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report")
    parser.add_argument("--limit", type=float, default=200.0)
    parser.add_argument("--stand", type=float, default=220.0)
    args = parser.parse_args()

    try:
        root = ET.parse(args.report).getroot()
    except (OSError, ET.ParseError) as error:
        sys.exit(f"antenna_strict: FAIL cannot read {args.report}: {error}")
    items = root.find("items")
    if items is None or root.find("categories") is None:
        sys.exit(f"antenna_strict: FAIL {args.report} has no categories or items")

    worst = {}
    other = []
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip("'")
        values = [value.text or "" for value in item.iter("value")]
        rule = re.fullmatch(r"Ant\.([bdef])_(\w+)", category)
        if not rule:
            other.append(category)
            continue
        level = rule.group(2)
        if level not in SUMS:
            sys.exit(f"antenna_strict: FAIL unknown level in category {category}")
        polygon = next((v for v in values if v.startswith("polygon: ")), None)
        ratio = None
        for value in values:
            match = re.fullmatch(r"\[#(\w+)\] float: (\S+)", value)
            if match and match.group(1) == SUMS[level]:
                ratio = float(match.group(2))
        if polygon is None or ratio is None:
            sys.exit(f"antenna_strict: FAIL item of {category} without polygon or ratio: {values}")
        key = polygon[len("polygon: "):]
        if key not in worst or ratio > worst[key][0]:
            worst[key] = (ratio, category)

    over = sorted(worst.items(), key=lambda entry: -entry[1][0])
    over = [(key, ratio, category) for key, (ratio, category) in over if ratio > args.limit]
    for key, ratio, category in over:
        verdict = "over" if ratio > args.stand else "stands"
        print(f"antenna_strict: {ratio:.1f} at {category} ({verdict}), gate {key}")
    for category in sorted(set(other)):
        print(f"antenna_strict: {other.count(category)} items of {category}")
    failed = [entry for entry in over if entry[1] > args.stand]
    print(f"antenna_strict: {len(worst)} gate polygons reported, {len(over)} over {args.limit:g},"
          f" {len(failed)} over {args.stand:g}, {len(other)} items of other rules")
    if failed or other:
        print("antenna_strict: FAIL")
        return 1
    print("antenna_strict: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
