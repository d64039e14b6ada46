#!/usr/bin/env python3
"""Write srsa_search with a second spread-limited flag whose set term is given, for a proof by induction."""

import re
import sys

source, term, target = sys.argv[1:]
text = open(source).read()

# Clock gates as enables
# The gated flops take the kit cell's function: they load on clk while the
# enable or scan_en is high. The proof holds scan_en low, as functional
# operation and sign-off's bench do.
gates = re.findall(r"srsa_clock_gate\s+\w+\s*\(\s*\.clk\s*\(clk\),\s*\.enable\s*\((.*?)\),\s*\.test_enable\s*\(scan_en\),"
                   r"\s*\.gclk\s*\((\w+)\)\s*\);", text, re.S)
if len(gates) != text.count("srsa_clock_gate"):
    sys.exit("limited_product: a clock gate of an unknown form")
text = re.sub(r"srsa_clock_gate\s+\w+\s*\(.*?\);", "", text, flags=re.S)
for enable, gclk in gates:
    text, count = re.subn(rf"always @\(posedge {gclk}\)", f"always @(posedge clk) if (({enable}) | scan_en)", text)
    if count != 1:
        sys.exit(f"limited_product: {gclk} clocks {count} blocks")

# Second flag beside the design's
flag = "        end else if (decide && fail && !last_rank) begin\n            limited <= 1'b1;\n        end\n    end\n"
if text.count(flag) != 1:
    sys.exit("limited_product: the flag's set term is not the one this proof was written for")
text = text.replace(flag, flag + f"""
    reg limited_other;
    reg result_limited_other;

    always @(posedge clk) begin
        if (search_last) begin
            limited_other <= 1'b0;
        end else if ({term}) begin
            limited_other <= 1'b1;
        end
    end

    always @(posedge clk) if (report | scan_en) begin
        result_limited_other <= limited_other;
    end

    // The flags may differ only outside ranking, where no report is taken.
    always @* begin
        assume (!scan_en);
        assert (result_limited_other == result_limited);
        assert (limited_other == limited || !ranking);
    end
""")
open(target, "w").write(text)
