#!/usr/bin/env python3
"""Range of change of each timing table between two Liberty views of the
block, by port group and table kind. Tables on different load points are
compared at those old points that lie inside the new table, by linear
interpolation of the new table."""
import argparse
import re
import sys
from pathlib import Path


def numbers(text):
    return [float(value) for value in re.split(r"[,\s]+", text.strip()) if value]


def tables(path):
    """{(pin, related pin, timing type, table kind): (index_1, index_2, values)}"""
    text = Path(path).read_text()
    found = {}
    for pin_match in re.finditer(r'\n    pin\("([^"]+)"\) \{(.*?)\n    \}', text, re.S):
        pin, body = pin_match.groups()
        for timing in re.finditer(r"timing\(\) \{(.*?)\n      \}", body, re.S):
            block = timing.group(1)
            related = re.search(r'related_pin : "([^"]+)"', block)
            kind = re.search(r"timing_type : (\w+)", block)
            for table in re.finditer(r"(\w+)\(\w+\) \{(.*?)\}", block, re.S):
                name, content = table.groups()
                index_1 = re.search(r'index_1\("([^"]*)"\)', content)
                index_2 = re.search(r'index_2\("([^"]*)"\)', content)
                values = re.findall(r'"([^"]*)"', content[content.index("values"):]) if "values" in content else []
                key = (pin, related.group(1) if related else "", kind.group(1) if kind else "combinational", name)
                found[key] = (numbers(index_1.group(1)) if index_1 else [],
                              numbers(index_2.group(1)) if index_2 else [],
                              [numbers(row) for row in values])
    if not found:
        sys.exit(f"liberty_diff: no timing table read from {path}")
    return found


def interpolate(points, values, at):
    if at <= points[0]:
        low, high = 0, 1
    elif at >= points[-1]:
        low, high = len(points) - 2, len(points) - 1
    else:
        high = next(index for index, point in enumerate(points) if point >= at)
        low = high - 1
    share = (at - points[low]) / (points[high] - points[low])
    return values[low] + share * (values[high] - values[low])


def change(old, new):
    """Smallest and largest signed change (new - old), or None if nothing compares."""
    old_1, old_2, old_values = old
    new_1, new_2, new_values = new
    if old_1 == new_1 and old_2 == new_2:
        deltas = [b - a for row_a, row_b in zip(old_values, new_values) for a, b in zip(row_a, row_b)]
    elif old_2 or new_2 or len(old_values) != 1 or len(new_values) != 1:
        return None
    else:
        deltas = [interpolate(new_1, new_values[0], point) - value for point, value in zip(old_1, old_values[0])
                  if new_1[0] <= point <= new_1[-1]]
    return (min(deltas), max(deltas)) if deltas else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old")
    parser.add_argument("new")
    args = parser.parse_args()
    old, new = tables(args.old), tables(args.new)

    groups = {}
    for key in sorted(set(old) | set(new)):
        pin, related, kind, table = key
        group = (re.sub(r"\[\d+\]$", "", pin), related, kind, table)
        entry = groups.setdefault(group, {"low": None, "high": None, "count": 0, "only_old": 0, "only_new": 0,
                                          "unmatched": 0})
        if key not in new:
            entry["only_old"] += 1
            continue
        if key not in old:
            entry["only_new"] += 1
            continue
        delta = change(old[key], new[key])
        if delta is None:
            entry["unmatched"] += 1
            continue
        entry["count"] += 1
        entry["low"] = delta[0] if entry["low"] is None else min(entry["low"], delta[0])
        entry["high"] = delta[1] if entry["high"] is None else max(entry["high"], delta[1])
    print(f"# {args.old} -> {args.new}")
    print("port group\trelated\ttiming type\ttable\tarcs\tchange from (ps)\tto (ps)\tonly old\tonly new\tunmatched")
    for (group, related, kind, table), entry in sorted(groups.items()):
        low = "" if entry["low"] is None else f"{entry['low']:+.2f}"
        high = "" if entry["high"] is None else f"{entry['high']:+.2f}"
        print(f"{group}\t{related}\t{kind}\t{table}\t{entry['count']}\t{low}\t{high}\t"
              f"{entry['only_old']}\t{entry['only_new']}\t{entry['unmatched']}")


if __name__ == "__main__":
    main()
