"""Damages one hand-off view in a copy of the views folder, for the negative
tests of tests/views/read_views.sh and tests/views/check_boundary.py.

    damage.py CASE FOLDER
"""
import re
import sys
from pathlib import Path


def block_span(text, opening):
    """Start and end of the brace block that opens with `opening`."""
    start = text.index(opening)
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return start, index + 1
    raise ValueError(f"unclosed block {opening}")


def shift_constraint(text, pin, timing_type, shift):
    """Moves the first value of one check of a Liberty pin by `shift` ps."""
    start, end = block_span(text, f'pin("{pin}") {{')
    block = text[start:end]
    at = block.index(f"timing_type : {timing_type};")
    match = re.compile(r'values\("(-?[\d.]+)"\)').search(block, at)
    value = float(match.group(1)) + shift
    block = block[:match.start(1)] + f"{value:.5f}" + block[match.end(1):]
    return text[:start] + block + text[end:]


def lef_pin_layer(text, pin, old, new):
    start = text.index(f"  PIN {pin}\n")
    end = text.index(f"  END {pin}\n", start)
    return text[:start] + text[start:end].replace(f"LAYER {old} ;", f"LAYER {new} ;") + text[end:]


def lef_pin_span(text, pin):
    start = text.index(f"  PIN {pin}\n")
    end = text.index(f"  END {pin}\n", start) + len(f"  END {pin}\n")
    return start, end


def main():
    case, folder = sys.argv[1], Path(sys.argv[2])
    lef, ss, ff = folder / "srsa.lef", folder / "srsa_ss.lib", folder / "srsa_ff.lib"
    slices = folder / "slice_place.tcl"
    scan = folder / "srsa_scan.tsv"
    if case == "lef_size":
        lef.write_text(lef.read_text().replace("SIZE 226 BY 141 ;", "SIZE 226 BY 140 ;", 1))
    elif case == "lef_pin_layer":
        lef.write_text(lef_pin_layer(lef.read_text(), "clk", "M5", "M6"))
    elif case == "lef_obstruction":
        text = lef.read_text()
        obstructions = text.index("  OBS\n")
        text = text[:obstructions] + re.sub(r"    LAYER M3 ;\n     RECT [^\n]*\n", "", text[obstructions:], count=1)
        lef.write_text(text)
    elif case == "lef_supply_layer":
        lef.write_text(lef_pin_layer(lef.read_text(), "VDD", "M9", "M8"))
    elif case == "liberty_truncated":
        lines = ss.read_text().splitlines(keepends=True)
        ss.write_text("".join(lines[: len(lines) // 2]))
    elif case == "liberty_port_dropped":
        text = ss.read_text()
        start, end = block_span(text, 'pin("m_axis_tvalid") {')
        ss.write_text(text[:start] + text[end:])
    elif case == "liberty_direction":
        text = ff.read_text()
        start, end = block_span(text, 'pin("m_axis_tready") {')
        ff.write_text(text[:start] + text[start:end].replace("direction : input;", "direction : output;") + text[end:])
    elif case == "liberty_setup":
        ss.write_text(shift_constraint(ss.read_text(), "s_axis_tvalid", "setup_rising", 50.0))
    elif case == "liberty_hold":
        ff.write_text(shift_constraint(ff.read_text(), "s_axis_tvalid", "hold_rising", 50.0))
    elif case == "liberty_output":
        text = ss.read_text()
        start, end = block_span(text, 'pin("m_axis_tvalid") {')
        block = text[start:end]
        for table in ("cell_rise(", "cell_fall("):
            values = re.compile(r'values\("([^"]+)"\)').search(block, block.index(table))
            earlier = ",".join(f"{float(value) - 50.0:.5f}" for value in values.group(1).split(","))
            block = block[:values.start(1)] + earlier + block[values.end(1):]
        ss.write_text(text[:start] + block + text[end:])
    elif case == "liberty_arcs_dropped":
        text = ss.read_text()
        start, end = block_span(text, 'pin("scan_in[0]") {')
        block = text[start:end]
        while "timing() {" in block:
            arc_start, arc_end = block_span(block, "timing() {")
            block = block[:arc_start] + block[arc_end:]
        ss.write_text(text[:start] + block + text[end:])
    elif case == "slice_offset":
        text = slices.read_text()
        damaged = re.sub(r"(\{u_membank\.rd_data_a\[\}\s+1\s+)-4\.0", r"\g<1>-6.0", text, count=1)
        if damaged == text:
            raise ValueError("no rd_data_a column in the slice script")
        slices.write_text(damaged)
    elif case in ("scan_swapped", "scan_dropped", "scan_polarity"):
        lines = scan.read_text().splitlines(keepends=True)
        rows = [index for index, line in enumerate(lines) if line.startswith("3\t")]
        first, second = rows[100], rows[101]
        if case == "scan_swapped":
            one, two = lines[first].split("\t"), lines[second].split("\t")
            one[5], two[5] = two[5], one[5]
            lines[first], lines[second] = "\t".join(one), "\t".join(two)
        elif case == "scan_dropped":
            del lines[first]
        else:
            fields = lines[first].split("\t")
            fields[7] = "no\n" if fields[7] == "yes\n" else "yes\n"
            lines[first] = "\t".join(fields)
        scan.write_text("".join(lines))
    elif case == "boundary_pin_moved":
        text = lef.read_text()
        start, end = lef_pin_span(text, "clk")
        block = re.sub(r"RECT  ([\d.]+) ", lambda match: f"RECT  {float(match.group(1)) + 0.048:g} ", text[start:end], count=1)
        block = re.sub(r"(RECT  [\d.]+ [\d.]+ )([\d.]+) ", lambda match: f"{match.group(1)}{float(match.group(2)) + 0.048:g} ",
                       block, count=1)
        lef.write_text(text[:start] + block + text[end:])
    elif case == "boundary_pin_renamed":
        text = lef.read_text()
        start, end = lef_pin_span(text, "m_axis_tvalid")
        lef.write_text(text[:start] + text[start:end].replace("m_axis_tvalid", "m_axis_valid") + text[end:])
    elif case == "boundary_pin_order":
        text = lef.read_text()
        first, second = lef_pin_span(text, "ring_in_valid"), lef_pin_span(text, "ring_out_valid")
        lef.write_text(text[:first[0]] + text[second[0]:second[1]] + text[first[1]:second[0]] + text[first[0]:first[1]]
                       + text[second[1]:])
    elif case == "boundary_size":
        lef.write_text(lef.read_text().replace("SIZE 226 BY 141 ;", "SIZE 226.216 BY 141 ;", 1))
    elif case == "boundary_obstruction":
        text = lef.read_text()
        obstructions = text.index("  OBS\n")
        damaged = text[obstructions:].replace("    LAYER M4 ;\n     RECT  0 0 226 140.729 ;",
                                              "    LAYER M4 ;\n     RECT  0 0 226 141 ;", 1)
        lef.write_text(text[:obstructions] + damaged)
    elif case == "boundary_unread":
        text = lef.read_text()
        start, end = lef_pin_span(text, "clk")
        lef.write_text(text[:start] + text[start:end].replace("    USE SIGNAL ;\n", "    USE SIGNAL ;\n    ANTENNAGATEAREA 0.1 ;\n", 1)
                       + text[end:])
    elif case == "boundary_truncated":
        text = lef.read_text()
        lef.write_text(text[: text.index("  OBS\n")])
    else:
        raise ValueError(f"unknown case {case}")


if __name__ == "__main__":
    main()
