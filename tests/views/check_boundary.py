"""Holds a new abstract LEF of the block to release 1.2's, which the top
level placed two instances against.

    check_boundary.py NEW_LEF [--reference LEF]

Only the comment line at the head may differ.
"""
import argparse
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
REFERENCE = ROOT / "views" / "release_1.2" / "srsa.lef"
MACRO_STATEMENTS = ("CLASS", "FOREIGN", "SIZE", "ORIGIN", "SYMMETRY", "SITE")


class Unreadable(Exception):
    pass


def statements(path):
    """Line number and words of each statement, comments dropped."""
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if words:
            yield number, words


def parse(path):
    lef = {"head": {}, "macro": None, "statements": {}, "pins": {}, "order": [], "obstructions": None,
           "ended": False}
    lines = statements(path)

    def shapes(number, words, owner):
        """Layers and rectangles up to the END of a PORT or OBS."""
        found = []
        layer = None
        for number, words in lines:
            if words == ["END"]:
                return found
            if words[0] == "LAYER" and len(words) == 3 and words[2] == ";":
                layer = words[1]
                found.append((layer, None))
            elif words[0] == "RECT" and len(words) == 6 and words[5] == ";" and layer:
                try:
                    found.append((layer, tuple(round(float(value) * 1000) for value in words[1:5])))
                except ValueError:
                    raise Unreadable(f"line {number}: rectangle not in numbers in {owner}")
            else:
                raise Unreadable(f"line {number}: '{' '.join(words)}' not read in {owner}")
        raise Unreadable(f"{owner} has no END")

    def pin(name):
        record = {"DIRECTION": None, "USE": None, "SHAPE": None, "ports": []}
        for number, words in lines:
            if words == ["END", name]:
                return record
            if words[0] in ("DIRECTION", "USE", "SHAPE") and len(words) == 3 and words[2] == ";":
                record[words[0]] = words[1]
            elif words == ["PORT"]:
                record["ports"].append(shapes(number, words, f"pin {name}"))
            else:
                raise Unreadable(f"line {number}: '{' '.join(words)}' not read in pin {name}")
        raise Unreadable(f"pin {name} has no END")

    for number, words in lines:
        keyword = words[0]
        if lef["macro"] is None:
            if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") and len(words) == 3 and words[2] == ";":
                lef["head"][keyword] = words[1]
            elif words == ["UNITS"]:
                for number, words in lines:
                    if words == ["END", "UNITS"]:
                        break
                    if words[:2] == ["DATABASE", "MICRONS"] and len(words) == 4:
                        lef["head"]["DATABASE MICRONS"] = words[2]
                    else:
                        raise Unreadable(f"line {number}: '{' '.join(words)}' not read in UNITS")
            elif keyword == "MACRO" and len(words) == 2:
                lef["macro"] = words[1]
            else:
                raise Unreadable(f"line {number}: '{' '.join(words)}' not read")
        elif lef["ended"]:
            if words != ["END", "LIBRARY"]:
                raise Unreadable(f"line {number}: '{' '.join(words)}' after the macro")
            lef["library_end"] = True
        elif keyword in MACRO_STATEMENTS and words[-1] == ";":
            lef["statements"][keyword] = " ".join(words[1:-1])
            lef["statements"][keyword, "value"] = tuple(value(word) for word in words[1:-1])
        elif keyword == "PIN" and len(words) == 2:
            if words[1] in lef["pins"]:
                raise Unreadable(f"line {number}: pin {words[1]} given twice")
            lef["pins"][words[1]] = pin(words[1])
            lef["order"].append(words[1])
        elif words == ["OBS"]:
            if lef["obstructions"] is not None:
                raise Unreadable(f"line {number}: a second OBS")
            lef["obstructions"] = shapes(number, words, "OBS")
        elif words == ["END", lef["macro"]]:
            lef["ended"] = True
        else:
            raise Unreadable(f"line {number}: '{' '.join(words)}' not read in macro {lef['macro']}")

    missing = [section for section, present in (
        ("UNITS", "DATABASE MICRONS" in lef["head"]), ("MACRO", lef["macro"] is not None),
        ("SIZE", "SIZE" in lef["statements"]), ("CLASS", "CLASS" in lef["statements"]), ("PIN", lef["pins"]),
        ("OBS", lef["obstructions"]), ("END of the macro", lef["ended"]),
        ("END LIBRARY", lef.get("library_end"))) if not present]
    if missing:
        raise Unreadable(f"no {', '.join(missing)}")
    if lef["head"]["DATABASE MICRONS"] != "1000":
        raise Unreadable(f"database units {lef['head']['DATABASE MICRONS']}, read as 1000 per micron")
    for name, record in lef["pins"].items():
        if not record["ports"] or not all(any(box for _, box in port) for port in record["ports"]):
            raise Unreadable(f"pin {name} has a port without a rectangle")
    return lef


def value(word):
    """A number in database units, other words as they are."""
    try:
        return round(float(word) * 1000)
    except ValueError:
        return word


def layers(shapes):
    return sorted({layer for layer, _ in shapes})


def rectangles(ports):
    return sorted((layer, box) for port in ports for layer, box in port if box)


def extents(shapes):
    found = {}
    for layer, box in shapes:
        if box is None:
            found.setdefault(layer, None)
            continue
        old = found.get(layer)
        found[layer] = box if old is None else (min(old[0], box[0]), min(old[1], box[1]),
                                                 max(old[2], box[2]), max(old[3], box[3]))
    return found


def microns(box):
    return "none" if box is None else " ".join(f"{value / 1000:g}" for value in box)


def compare(new, old):
    differences = []
    for key in sorted(set(new["head"]) | set(old["head"])):
        if new["head"].get(key) != old["head"].get(key):
            differences.append(f"{key} {new['head'].get(key)} (release 1.2: {old['head'].get(key)})")
    if new["macro"] != old["macro"]:
        differences.append(f"MACRO {new['macro']} (release 1.2: {old['macro']})")
    for key in MACRO_STATEMENTS:
        if new["statements"].get((key, "value")) != old["statements"].get((key, "value")):
            differences.append(f"{key} {new['statements'].get(key)} (release 1.2: {old['statements'].get(key)})")

    added = [name for name in new["order"] if name not in old["pins"]]
    dropped = [name for name in old["order"] if name not in new["pins"]]
    for name in added:
        differences.append(f"pin {name} added")
    for name in dropped:
        differences.append(f"pin {name} missing")
    common_new = [name for name in new["order"] if name in old["pins"]]
    common_old = [name for name in old["order"] if name in new["pins"]]
    if common_new != common_old:
        moved = [name for name, other in zip(common_new, common_old) if name != other]
        differences.append(f"pin order differs at {len(moved)} places, first {moved[0]} where release 1.2 has"
                           f" {common_old[common_new.index(moved[0])]}")
    for name in common_old:
        mine, theirs = new["pins"][name], old["pins"][name]
        for key in ("DIRECTION", "USE", "SHAPE"):
            if mine[key] != theirs[key]:
                differences.append(f"pin {name} {key} {mine[key]} (release 1.2: {theirs[key]})")
        mine_shapes = [shape for port in mine["ports"] for shape in port]
        theirs_shapes = [shape for port in theirs["ports"] for shape in port]
        if layers(mine_shapes) != layers(theirs_shapes):
            differences.append(f"pin {name} layers {' '.join(layers(mine_shapes))}"
                               f" (release 1.2: {' '.join(layers(theirs_shapes))})")
        if len(mine["ports"]) != len(theirs["ports"]):
            differences.append(f"pin {name} {len(mine['ports'])} ports (release 1.2: {len(theirs['ports'])})")
        mine_boxes, theirs_boxes = rectangles(mine["ports"]), rectangles(theirs["ports"])
        if mine_boxes != theirs_boxes:
            extra = [box for box in mine_boxes if box not in theirs_boxes]
            lost = [box for box in theirs_boxes if box not in mine_boxes]
            detail = "; ".join([f"new {layer} {microns(box)}" for layer, box in extra[:2]]
                               + [f"release 1.2 {layer} {microns(box)}" for layer, box in lost[:2]])
            differences.append(f"pin {name} rectangles differ ({len(mine_boxes)} against {len(theirs_boxes)}: {detail})")

    mine, theirs = extents(new["obstructions"]), extents(old["obstructions"])
    for layer in sorted(set(mine) | set(theirs)):
        if layer not in theirs:
            differences.append(f"obstruction on {layer} added: {microns(mine[layer])}")
        elif layer not in mine:
            differences.append(f"obstruction on {layer} missing (release 1.2: {microns(theirs[layer])})")
        elif mine[layer] != theirs[layer]:
            differences.append(f"obstruction on {layer} {microns(mine[layer])} (release 1.2: {microns(theirs[layer])})")
    return differences


def main():
    arguments = argparse.ArgumentParser()
    arguments.add_argument("lef", type=Path)
    arguments.add_argument("--reference", type=Path, default=REFERENCE)
    options = arguments.parse_args()

    lefs = {}
    for role, path in (("new", options.lef), ("release 1.2", options.reference)):
        try:
            lefs[role] = parse(path)
        except (OSError, UnicodeDecodeError, Unreadable) as error:
            print(f"FAIL boundary: {role} LEF {path} not read: {error}")
            return 1

    differences = compare(lefs["new"], lefs["release 1.2"])
    for difference in differences:
        print(f"  differs: {difference}")
    new = lefs["new"]
    summary = (f"{options.lef} against {options.reference}: {len(new['pins'])} pins,"
               f" {len(rectangles([port for record in new['pins'].values() for port in record['ports']]))}"
               f" pin rectangles, obstructions on {len(extents(new['obstructions']))} layers")
    if differences:
        print(f"FAIL boundary: {len(differences)} differences, {summary}")
        return 1
    print(f"PASS boundary: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
