#!/usr/bin/env python3
"""Cell models and chain checks for the scan shift simulation of a netlist."""

import argparse
import os
import re
import sys
from pathlib import Path

LIBRARIES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP\w*)_ASAP7_75t_\w+$")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}

# The kit's flops switch in zero time, and so does every buffer of the clock
# tree, so a flop whose clock comes through more buffers would take its
# neighbour's new value. We give the flop and latch outputs 20 ps so that
# every register samples the old state, as on silicon.
CLOCK_TO_OUTPUT_NS = 0.02


def fail(message):
    print(f"scan_prepare: {message}", file=sys.stderr)
    sys.exit(1)


def instances(netlist):
    """(cell, instance name, connection text) for every cell instance."""
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    for cell, name, pins in pattern.findall(netlist):
        if cell in KEYWORDS:
            continue
        yield cell, name[1:] if name.startswith("\\") else name, pins


def library_models(kit, flavours):
    """The kit's RVT models, renamed for every flavour that the netlist uses."""
    text = []
    for flavour in sorted(flavours):
        for library in LIBRARIES:
            source = (kit / "stdcell" / library).read_text(errors="replace")
            if "SEQ" in library:
                source = re.sub(r"\bbuf \((QN?), (int_fwire_IQN?)\);",
                                rf"buf #({CLOCK_TO_OUTPUT_NS}) (\1, \2);", source)
            text.append(f"// {library}, flavour {flavour}\n")
            text.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", source))
    return "".join(text)


def sram_model(kit):
    """fakeram_256x128 without its specify block, which Icarus cannot parse."""
    source = (kit / "fakeram_256x128.v").read_text(errors="replace")
    return re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", source, flags=re.M | re.S)


def read_table(path):
    chains = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:4] != ["chain", "position", "instance", "domain"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 4 or not fields[0].isdigit() or not fields[1].isdigit():
                fail(f"{path}:{number}: cannot read '{line.rstrip()}'")
            name = re.sub(r"\\(.)", r"\1", fields[2])
            chains.setdefault(int(fields[0]), []).append((int(fields[1]), name))
    for chain, flops in chains.items():
        flops.sort()
        if [position for position, _ in flops] != list(range(len(flops))):
            fail(f"{path}: positions of chain {chain} are not 0 to {len(flops) - 1}")
    return chains


def chain_checks(chains, memories):
    """Verilog include: table lengths, a check of every flop's state and of the SRAM enables."""
    lines = ["function automatic int table_chains;", f"  return {len(chains)};", "endfunction", "",
             "function automatic int table_length(input int chain);", "  case (chain)"]
    lines += [f"    {chain}: return {len(flops)};" for chain, flops in sorted(chains.items())]
    lines += ["    default: return 0;", "  endcase", "endfunction", "",
              "task automatic check_positions(input int sample);"]
    for chain, flops in sorted(chains.items()):
        for position, name in flops:
            lines.append(f"  check_flop({chain}, {position}, dut.\\{name} .QN, sample);")
    lines += ["endtask", "", "task automatic check_enables;"]
    lines += [f'  check_enable({index}, "{name}", dut.\\{name} .ce_in);' for index, name in enumerate(memories)]
    lines += ["endtask", "", "function automatic int memory_count;", f"  return {len(memories)};", "endfunction", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("table", type=Path)
    parser.add_argument("out", type=Path)
    args = parser.parse_args()
    kit = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "verilog"

    netlist = args.netlist.read_text(errors="replace")
    cells = {}
    scan_flops = set()
    memories = []
    for cell, name, pins in instances(netlist):
        cells.setdefault(cell, set()).update(re.findall(r"\.(\w+)\s*\(", pins))
        if cell.startswith("SDF"):
            scan_flops.add(name)
        if cell == "fakeram_256x128":
            memories.append(name)
    if not cells:
        fail(f"{args.netlist}: no cell instances found")

    flavours = {match.group(1) for cell in cells if (match := re.search(r"_ASAP7_75t_(\w+)$", cell))}
    models = library_models(kit, flavours)
    defined = set(re.findall(r"^\s*module\s+(\w+)", models, re.M)) | {"fakeram_256x128"}

    # Physical-only cells get empty modules, with their supply pins if any.
    physical = []
    for cell in sorted(set(cells) - defined):
        if not PHYSICAL.match(cell):
            fail(f"no model for {cell}")
        ports = sorted(cells[cell])
        header = f"module {cell} ({', '.join(ports)});" if ports else f"module {cell};"
        body = [f"  inout {port};" for port in ports]
        physical.append("\n".join([header, *body, "endmodule", ""]))

    chains = read_table(args.table)
    listed = {name for flops in chains.values() for _, name in flops}
    if len(listed) != sum(len(flops) for flops in chains.values()):
        fail(f"{args.table}: an instance is listed twice")
    if listed - scan_flops:
        fail(f"{len(listed - scan_flops)} chain entries are no scan flop of the netlist, "
             f"e.g. {sorted(listed - scan_flops)[0]}")
    if scan_flops - listed:
        fail(f"{len(scan_flops - listed)} scan flops are on no chain, e.g. {sorted(scan_flops - listed)[0]}")

    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "cells.v").write_text(models)
    (args.out / "physical.v").write_text("`timescale 1ns/10ps\n" + "\n".join(physical))
    (args.out / "fakeram_256x128.v").write_text(sram_model(kit))
    (args.out / "netlist_checks.svh").write_text(chain_checks(chains, sorted(memories)))
    spares = sum(1 for name in listed if name.lstrip("\\").startswith("spare_"))
    print(f"scan_prepare: {len(listed)} scan flops on {len(chains)} chains ({len(listed) - spares} functional, "
          f"{spares} spare), "
          f"{len(memories)} SRAMs, flavours {' '.join(sorted(flavours))}, {len(physical)} physical-only cells")


if __name__ == "__main__":
    main()
