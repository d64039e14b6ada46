include = "signoff/srsa.limits.toml"
design = "design.json"

# The signed-off database is the final one. CI, which builds only to
# detailed placement, sets database = "11_placed" for its logic checks, and
# flow names another build folder of the flow (the Makefile's BUILD).
[vars]
database = "17_final"
flow = "build/flow"

[files]
synth = "$flow/results/asap7/srsa/base/1_2_yosys.v"
odb = "$flow/$database.odb"
gds = "$flow/srsa_final.gds"

[[macro]]
name = "fakeram_256x128"

[[mode]]
name = "func"
sdc = ["flow/srsa_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/srsa_shift.sdc"]

# Hand-off views. The LEF, the Liberty files, the scan chain table and the
# spare table under
# views/ come from the signing run; every whole run compares them with the
# views it just built.
[[rebuilt]]
committed = "views/srsa.lef"
built = "build/flow/views/srsa.lef"

[[rebuilt]]
committed = "views/srsa_ss.lib"
built = "build/flow/views/srsa_ss.lib"

[[rebuilt]]
committed = "views/srsa_ff.lib"
built = "build/flow/views/srsa_ff.lib"

[[rebuilt]]
committed = "views/srsa_scan.tsv"
built = "build/flow/views/srsa_scan.tsv"

[[rebuilt]]
committed = "views/srsa_spares.tsv"
built = "build/flow/views/srsa_spares.tsv"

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

# Release 2.0 keeps release 1.1's setup and hold margins. Cell area counts
# the spare field (85.5 um2, the plan's Spare cells section) on top of the
# logic's 6,050 um2, and power its clock pins and leakage.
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
max = 6135.5

[[goal]]
figure = "power_mw"
max = 57.5

# Faults
# The random mutant draw may never reach the decide term of the
# spread-limited flag's set, so that mutant is planted here.
[[fault]]
patch = "tests/faults/limited_decide.patch"
fails = "bench"
