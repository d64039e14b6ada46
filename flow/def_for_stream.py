#!/usr/bin/env python3
"""Copy a routed DEF for the GDS stream, without the router's end stubs.

The router ends some wires with a stub a few nanometres long and no end
extension, such as ``( 190380 * ) ( 190377 * 0 )``. KLayout's DEF reader
joins such a stub into the path and gives the whole end no extension, so
the stream loses the last few nanometres of metal that the database holds.
A stub that lies within the default extension of its neighbour adds no
metal, so it is dropped here. A segment that is nothing but such a stub,
with no extension at one end, becomes the rectangle that it draws. Either way the shape in the GDS is
the database's.

usage: def_for_stream.py ROUTED_DEF STREAM_DEF TECH_LEF
"""
import re
import sys

# half the narrowest routing width (M2 and M3, 18 nm), in DEF units of 1 nm
LIMIT = 9

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")


def resolve(point, previous):
    x, y, extension = point
    return (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y), extension)


def segments(text):
    """Split a net's routing into its ROUTED and NEW segments."""
    return re.split(r"(\bROUTED\b|\bNEW\b)", text)


def widths_of(lef):
    """Default routing widths from the technology LEF, in DEF units of 1 nm."""
    widths = {}
    layer = None
    with open(lef) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["LAYER"] and len(words) > 1:
                layer = words[1]
            elif layer and re.match(r"\s*WIDTH\s+[\d.]+\s*;", line):
                widths[layer] = round(float(words[1]) * 1000)
                layer = None
    return widths


def lone_stub(segment, widths):
    """A segment of two close points and nothing else, as a rectangle."""
    match = re.fullmatch(r"(\s*)(\S+)\s+" + POINT.pattern + r"\s*" + POINT.pattern + r"(\s*;?\s*)", segment)
    if not match:
        return None
    space, layer, x1, y1, e1, x2, y2, e2, tail = match.groups()
    if layer not in widths or "*" in (x1, y1) or "0" not in (e1, e2):
        return None
    first = (int(x1), int(y1))
    second = (first[0] if x2 == "*" else int(x2), first[1] if y2 == "*" else int(y2))
    if abs(first[0] - second[0]) + abs(first[1] - second[1]) > LIMIT:
        return None
    half = widths[layer] // 2
    start = half if e1 is None else int(e1)
    end = half if e2 is None else int(e2)
    if first[1] == second[1]:
        if first[0] <= second[0]:
            low, high = first[0] - start, second[0] + end
        else:
            low, high = second[0] - end, first[0] + start
        box = (low - first[0], -half, high - first[0], half)
    else:
        if first[1] <= second[1]:
            low, high = first[1] - start, second[1] + end
        else:
            low, high = second[1] - end, first[1] + start
        box = (-half, low - first[1], half, high - first[1])
    return "%s%s ( %d %d ) RECT ( %d %d %d %d )%s" % ((space, layer) + first + box + (tail,))


def clean_segment(segment, widths):
    """Drop a stub at either end of one segment; returns the text and the count."""
    rectangle = lone_stub(segment, widths)
    if rectangle is not None:
        return rectangle, 1
    items = []
    for match in POINT.finditer(segment):
        items.append((match.start(), match.end(), match.group(1), match.group(2), match.group(3)))
    if len(items) < 2:
        return segment, 0

    points = []
    previous = (0, 0)
    for start, end, x, y, extension in items:
        resolved = resolve((x, y, extension), previous)
        points.append(resolved)
        previous = resolved[:2]

    dropped = 0
    text = segment

    # end stub: the last two points are adjacent, with nothing but space between
    (s1, e1, *_), (s2, e2, *_) = items[-2], items[-1]
    last, before = points[-1], points[-2]
    if last[2] == "0" and before[2] is None and not text[e1:s2].strip() and not text[e2:].strip(" \n;") \
            and abs(last[0] - before[0]) + abs(last[1] - before[1]) <= LIMIT:
        text = text[:e1] + text[e2:]
        dropped += 1

    # begin stub: the first point carries no extension and the second is near
    (s1, e1, *_), (s2, e2, *_) = items[0], items[1]
    first, second = points[0], points[1]
    if first[2] == "0" and second[2] is None and not text[e1:s2].strip() \
            and abs(first[0] - second[0]) + abs(first[1] - second[1]) <= LIMIT:
        explicit = "( %d %d )" % (second[0], second[1])
        text = text[:s1] + explicit + text[e2:]
        dropped += 1
    return text, dropped


def main(source, target, lef):
    widths = widths_of(lef)
    with open(source) as handle:
        lines = handle.read().split("\n")

    out = []
    dropped = 0
    in_nets = False
    statement = []
    for line in lines:
        if line.startswith("NETS "):
            in_nets = True
            out.append(line)
            continue
        if line.startswith("END NETS"):
            in_nets = False
        if not in_nets:
            out.append(line)
            continue
        statement.append(line)
        if line.rstrip().endswith(";"):
            text = "\n".join(statement)
            parts = segments(text)
            for index in range(2, len(parts), 2):
                parts[index], count = clean_segment(parts[index], widths)
                dropped += count
            out.append("".join(parts))
            statement = []
    if statement:
        out.extend(statement)

    with open(target, "w") as handle:
        handle.write("\n".join(out))
    print("def_for_stream: %d end stubs dropped" % dropped)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], sys.argv[3])
