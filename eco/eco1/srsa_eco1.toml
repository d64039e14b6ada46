include = "signoff/srsa.limits.toml"
design = "build/eco1/src/design.json"

# Functional ECO 1 on release 1.1: report beat 0 bit 47 carries the
# spread-limited flag. The design is the patched copy that make writes to
# build/eco1/src (eco/), and the database is the ECO's, from
# eco/eco1.tcl and the final stages of the flow run on build/eco1/flow.
[vars]
database = "17_final"
flow = "build/eco1/flow"
start = "build/flow/17_final.odb"

[files]
synth = "$flow/results/asap7/srsa/base/1_2_yosys.v"
odb = "$flow/$database.odb"
gds = "$flow/srsa_final.gds"

# The ECO keeps every kind that a placement change can keep. The tie cell
# that drove bit 47 is removed, and the three new flops join the clock tree
# on existing leaf nets.
[frozen]
start = "$start"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_67451__3545", "u_search.limited$_SDFFE_PP0P_", "u_search.result_limited$_DFF_P_", "u_report.m_axis_tdata[47]$_SDFF_PN0_"]
reason = "_67451__3545 is the tie cell that drove m_axis_tdata[47], which its new register now drives; the three flops are the spread-limited flag, its result register and the output register, new sinks of the clk, result_clock and data_clock leaf nets"

[[macro]]
name = "fakeram_256x128"

[[mode]]
name = "func"
sdc = ["flow/srsa_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/srsa_shift.sdc"]

# Hand-off views of the ECO, committed under views/eco1/ from the signing
# run
[[rebuilt]]
committed = "views/eco1/srsa.lef"
built = "build/eco1/flow/views/srsa.lef"

[[rebuilt]]
committed = "views/eco1/srsa_ss.lib"
built = "build/eco1/flow/views/srsa_ss.lib"

[[rebuilt]]
committed = "views/eco1/srsa_ff.lib"
built = "build/eco1/flow/views/srsa_ff.lib"

[[rebuilt]]
committed = "views/eco1/srsa_scan.tsv"
built = "build/eco1/flow/views/srsa_scan.tsv"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.cfg_request", "u_cdc.cfg_acknowledge", "u_cdc.status_request", "u_cdc.status_acknowledge"]
reason = "toggle request and acknowledge of the held-word handshakes, each through a two-flop srsa_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring.cfg_word"]
reason = "configuration word held by the ring node; the core loads it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.status_hold"]
reason = "status word held by the core; the ring loads its shadow and compares DROPPED on the synchronized request"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "reset pins, each synchronized in both domains by srsa_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode passes the reset pins around their synchronizers, and scan test runs on clk alone"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the test_mode gates on the links between clock domains are added after synthesis by flow/scan.tcl and flow/scan_stitch.tcl"

# Outline, fixed at RTL freeze from the routed run r04: 226.0 x 141.0 um
# (1.60 to 1) gives 56.0% utilization on the routed database.
[[goal]]
figure = "die_width_um"
min = 226.0
max = 226.0

[[goal]]
figure = "die_height_um"
min = 141.0
max = 141.0

[[goal]]
figure = "utilisation_pct"
min = 55.5
max = 56.5

# Every release 1.1 goal holds on the ECO database too. The report latency
# and the user interval are bounded by the specification's limits.
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0132

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.0056

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.0056

[[goal]]
figure = "cell_area_um2"
max = 6050.0

[[goal]]
figure = "power_mw"
max = 57.09

# Size of the ECO
[[goal]]
figure = "cells_added"
max = 100

[[goal]]
figure = "cells_removed"
max = 1

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 500
