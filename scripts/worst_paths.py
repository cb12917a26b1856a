#!/usr/bin/env python3
"""Worst setup and hold path of each mode and corner, from sign-off reports side by side."""

import argparse
import json
import re
import sys
from pathlib import Path

KINDS = ("setup", "hold")
MODES = ("func", "shift")
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")


def slack_items(report):
    """Map (kind, mode, corner) to (slack, path) from one report.json."""
    data = json.loads(Path(report).read_text())
    check = data["checks"].get("slack")
    if not check or "items" not in check:
        raise SystemExit(f"worst_paths: {report} has no slack items")
    items = {}
    for item in check["items"]:
        match = re.match(r"(\w+)/(\w+)/(\w+)$", item["name"])
        text = re.match(r"(-?[\d.]+) ns \(at least 0\), (.*)$", item["text"])
        if not match or not text:
            raise SystemExit(f"worst_paths: cannot read the item {item['name']}: {item['text']}")
        items[match.groups()] = (float(text.group(1)), text.group(2))
    return items


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="LABEL=PATH/report.json")
    args = parser.parse_args()
    columns = []
    for entry in args.reports:
        label, _, path = entry.partition("=")
        columns.append((label, slack_items(path)))
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Kind, mode, corner")
    for label, _ in columns:
        print(f"     - {label}")
    for kind in KINDS:
        for mode in MODES:
            for corner in CORNERS:
                key = (kind, mode, corner)
                print(f"   * - {kind}, {mode}, {corner.split('_')[0]}")
                for _, items in columns:
                    if key not in items:
                        print(f"     - missing from the report")
                        continue
                    slack, path = items[key]
                    print(f"     - {slack:+.3f} ns, {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
