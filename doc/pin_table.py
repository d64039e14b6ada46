"""Writes the pin table of the integration notes from the block's LEF.

    python3 doc/pin_table.py build/flow/views/srsa.lef doc/integration.rst RUN

The table replaces the lines between the two marker comments in the notes,
and the first marker names the run whose LEF it was (RUN, such as r13).
Pins are listed along each edge, west and east from the bottom up and south
from west to east, one row for each run of pins of one port.
"""
import re
import sys
from pathlib import Path

BEGIN = ".. pin table: written by doc/pin_table.py from the LEF"
END = ".. end of pin table"


def read_pins(lef_text):
    """Name, layer and the centre of the first shape of every signal pin."""
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", lef_text, re.M)
    width, height = float(size.group(1)), float(size.group(2))
    pins = []
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", lef_text, re.M | re.S):
        name, body = match.groups()
        if re.search(r"USE (POWER|GROUND) ;", body):
            continue
        layer = re.search(r"LAYER (\S+) ;", body).group(1)
        x1, y1, x2, y2 = (float(value) for value in re.search(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", body).groups())
        if x1 == 0:
            edge, along = "west", (y1 + y2) / 2
        elif x2 == width:
            edge, along = "east", (y1 + y2) / 2
        elif y1 == 0:
            edge, along = "south", (x1 + x2) / 2
        elif y2 == height:
            edge, along = "north", (x1 + x2) / 2
        else:
            raise ValueError(f"pin {name} is on no edge")
        pins.append((edge, along, layer, name))
    return pins


def split_name(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def bits(numbers):
    if numbers[0] is None:
        return ""
    return f"{numbers[0]}" if numbers[0] == numbers[-1] else f"{numbers[0]} to {numbers[-1]}"


def rows(pins):
    """Runs of one port along an edge. Two buses whose bits alternate pin by
    pin (a scan input beside its output) make one row."""
    order = {"west": 0, "east": 1, "south": 2, "north": 3}
    runs = []
    for edge, along, layer, name in sorted(pins, key=lambda pin: (order[pin[0]], pin[1])):
        base, bit = split_name(name)
        last = runs[-1] if runs else None
        if last and last["edge"] == edge and last["layer"] == layer and last["ports"] == [base]:
            last["bits"].append(bit)
            last["to"] = along
            last["count"] += 1
        else:
            runs.append({"edge": edge, "layer": layer, "ports": [base], "bits": [bit], "from": along, "to": along,
                         "count": 1})

    def single(index, port, bit, like):
        run = runs[index] if index < len(runs) else None
        return run and run["count"] == 1 and run["ports"] == [port] and run["bits"] == [bit] \
            and run["edge"] == like["edge"] and run["layer"] == like["layer"]

    table = []
    start = 0
    while start < len(runs):
        first = runs[start]
        stop = start + 1
        if first["count"] == 1 and first["bits"][0] is not None and stop < len(runs):
            partner = runs[stop]["ports"][0]
            bit = first["bits"][0]
            while partner != first["ports"][0] and single(stop, partner, bit, first):
                stop += 1
                bit += 1
                if not single(stop, first["ports"][0], bit, first):
                    break
                stop += 1
            if stop - start >= 2:
                stop -= (stop - start) % 2
                last = runs[stop - 1]
                table.append((first["edge"], first["layer"], f"``{first['ports'][0]}``, ``{partner}`` (alternating)",
                              bits([first["bits"][0], last["bits"][0]]), stop - start, first["from"], last["to"]))
                start = stop
                continue
        table.append((first["edge"], first["layer"], f"``{first['ports'][0]}``", bits(first["bits"]), first["count"],
                      first["from"], first["to"]))
        start += 1
    return table


def render(lef_text, run):
    lines = [BEGIN + f" of run {run}", "", ".. list-table::", "   :header-rows: 1", "",
             "   * - Edge", "     - Layer", "     - Port", "     - Bits", "     - Pins", "     - Along the edge (um)"]
    for edge, layer, ports, bit_range, count, start, stop in rows(read_pins(lef_text)):
        span = f"{start:.3f}" if count == 1 else f"{start:.3f} to {stop:.3f}"
        lines += [f"   * - {edge}", f"     - {layer}", f"     - {ports}", f"     - {bit_range}", f"     - {count}",
                  f"     - {span}"]
    return lines + ["", END]


def main():
    lef, notes, run = Path(sys.argv[1]), Path(sys.argv[2]), sys.argv[3]
    text = notes.read_text().splitlines()
    begin = next(index for index, line in enumerate(text) if line.startswith(BEGIN))
    end = text.index(END)
    text[begin:end + 1] = render(lef.read_text(), run)
    notes.write_text("\n".join(text) + "\n")


if __name__ == "__main__":
    main()
