#!/usr/bin/env python3
"""Excerpts for a run record from a build: the worst setup path (func, SS),
the worst hold path in each mode at FF, the global-route congestion and any
further flow reports named."""
import argparse
import re
import sys
from pathlib import Path


def paths(report):
    text = report.read_text()
    blocks = re.split(r"\n(?=Startpoint: )", text)
    found = []
    for block in blocks:
        if not block.startswith("Startpoint: "):
            continue
        slack = re.search(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not slack:
            sys.exit(f"{report}: a path without a slack line")
        found.append((float(slack.group(1)), block.rstrip()))
    if not found:
        sys.exit(f"{report}: no path")
    return found


def congestion(log):
    lines = log.read_text().splitlines()
    starts = [i for i, line in enumerate(lines) if "Final congestion report" in line]
    if not starts:
        sys.exit(f"{log}: no congestion report")
    table = []
    for line in lines[starts[0]:]:
        table.append(line)
        if line.startswith("Total "):
            return table
    sys.exit(f"{log}: congestion report without a total")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="run name, such as r10")
    parser.add_argument("--signoff", default="build/signoff/srsa", help="sign-off output folder")
    parser.add_argument("--flow", default="build/flow", help="flow build folder")
    parser.add_argument("--congestion-log", default="log/14_groute_func.log",
                        help="global route log inside the flow folder, or 'none' for a run without one")
    parser.add_argument("--summary", action="append", default=[], help="a flow report to print whole")
    args = parser.parse_args()

    timing = Path(args.signoff) / "timing"
    print(f"Excerpts of run {args.run}, written by flow/run_excerpt.py from the sign-off")
    print("timing reports and the global route log. Times in ns." if args.congestion_log != "none"
          else "timing reports and the flow reports named below. Times in ns.")
    for title, report in (("Worst setup path, func, SS", timing / "func/SS/setup.rpt"),
                          ("Worst hold path, func, FF", timing / "func/FF/hold.rpt"),
                          ("Worst hold path, shift, FF", timing / "shift/FF/hold.rpt")):
        slack, block = min(paths(report))
        print(f"\n== {title} (slack {slack * 1000:.1f} ps)\n")
        print(block)

    if args.congestion_log != "none":
        print(f"\n== Global route congestion ({args.congestion_log})\n")
        print("\n".join(congestion(Path(args.flow) / args.congestion_log)))
    for summary in args.summary:
        path = Path(args.flow) / summary
        if not path.is_file():
            sys.exit(f"{path}: not found")
        print(f"\n== {summary}\n")
        print(path.read_text().rstrip())


if __name__ == "__main__":
    main()
