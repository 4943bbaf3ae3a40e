"""Reads the report of the stricter antenna deck and fails on any marker."""

import argparse
import collections
import sys
import xml.etree.ElementTree as ElementTree

parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("--gds", required=True)
args = parser.parse_args()

try:
    root = ElementTree.parse(args.report).getroot()
except (OSError, ElementTree.ParseError) as error:
    print(f"FAIL antenna-strict  no readable report: {error}")
    sys.exit(1)

categories = root.find("categories")
items = root.find("items")
if root.tag != "report-database" or categories is None or items is None:
    print(f"FAIL antenna-strict  {args.report} is not a marker database")
    sys.exit(1)

rules = [category.findtext("name") for category in categories.findall("category")]
markers = collections.Counter(item.findtext("category").strip("'") for item in items.findall("item"))
for rule, count in sorted(markers.items()):
    print(f"  {rule}: {count} markers")

if not rules:
    print(f"FAIL antenna-strict  the report names no rule, so the deck did not run on {args.gds}")
    sys.exit(1)
total = sum(markers.values())
verdict = "PASS" if total == 0 else "FAIL"
print(f"{verdict} antenna-strict  {args.gds}: {total} markers over {len(rules)} rules, diodes counted only where a gate's own net reaches them")
sys.exit(0 if total == 0 else 1)
