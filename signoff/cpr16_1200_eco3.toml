include = "signoff/cpr16_1200.limits.toml"
# release 1.5's layout with ECO 3 made in its metal layers
design = "designs/cpr16_1200_eco3.json"

# -D synth_dir=... -D layout_dir=... judge a netlist and layout kept elsewhere
[vars]
synth_dir = "build/cpr16_1200_eco3/synth"
layout_dir = "build/cpr16_1200_eco3/flow"
layout_def = "final.def"
# -D power_corner=SS or FF takes the power and drop at that corner
power_corner = "TT"

[files]
synth = "$synth_dir/cpr16.v"
def = "$layout_dir/$layout_def"
gds = "$layout_dir/cpr16.gds"

# ECO 3 on release 1.5's database, in the metal layers alone: the start is
# that release's layout, rebuilt by make from the committed files
[frozen]
start = "build/cpr16_1200_eco2/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["M8", "M9", "V7", "V8", "V9"]
reason = "ECO 3 moves one pin of the reset synchroniser's second stage from the reset net to a tie net on M1 to M7, and keeps every cell in its place, the pins, the outline, the clock tree, and M8, M9 and the vias above M7 with the supply grid"

# Bounds of the change, from the stage (build/cpr16_1200_eco3/flow/reports/eco3.figures).
# No cell is added, removed, moved or resized, fill included.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Nets rerouted: the reset net that loses the second stage's clear and the
# tie net that takes it, and up to three neighbours that the router moves
# while it wires them.
[[goal]]
figure = "nets_rerouted"
min = 2
max = 5

[[mode]]
name = "func"
sdc = ["constraints/cpr_1200_sync_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cpr_1200_sync_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["model/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into eight chains after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core.u_reset.u_sync.first_q*"]
modes = ["func"]
reason = "asynchronous reset pin that clears the synchroniser's first stage alone; the second stage, which it does not clear, is that stage's only load and passes the assertion and the release to every other register at a clock edge"

# The synthesized bypass gate in front of each region register is
# (not scan_mode or not rst_n) and (scan_mode or the second stage) and
# (not rst_n or the second stage), so the crossing search, which propagates
# constants but does not simplify, finds a path from rst_n in mode func.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_reset.lane_reset_q", "u_core.u_reset.column_reset_q", "u_core.u_reset.centre_reset_q", "u_core.u_reset.north_reset_q", "u_core.u_reset.config_reset_q"]
modes = ["func"]
reason = "scan bypass of the region registers: with scan_mode low the gate's output is the second stage's alone, so rst_n reaches these registers in structure only; make reset-check evaluates the gate with scan_mode low and finds no register but the second stage that samples the first"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "scan mode takes the region resets from rst_n directly, and the tester holds it steady while shifting"

# Feed points at the bump sites over the block, written by scripts/power_sources.tcl
# from the layout's outline and straps; make power-sources fails once they are stale.
[power]
corner = "$power_corner"
sources.VDD = [["M9", 28.540, 75.000], ["M9", 24.540, 75.000], ["M9", 18.540, 75.000], ["M9", 28.540, 125.000], ["M9", 24.540, 125.000], ["M9", 18.540, 125.000], ["M9", 82.540, 75.000], ["M9", 76.540, 75.000], ["M9", 72.540, 75.000], ["M9", 82.540, 125.000], ["M9", 76.540, 125.000], ["M9", 72.540, 125.000], ["M9", 130.540, 75.000], ["M9", 125.000, 75.000], ["M9", 120.540, 75.000], ["M9", 130.540, 125.000], ["M9", 125.000, 125.000], ["M9", 120.540, 125.000], ["M9", 178.540, 75.000], ["M9", 174.540, 75.000], ["M9", 168.540, 75.000], ["M9", 178.540, 125.000], ["M9", 174.540, 125.000], ["M9", 168.540, 125.000], ["M9", 28.540, 17.040], ["M9", 24.540, 17.040], ["M9", 18.540, 17.040], ["M9", 76.540, 17.040], ["M9", 72.540, 17.040], ["M9", 66.540, 17.040], ["M9", 124.540, 17.040], ["M9", 120.540, 17.040], ["M9", 114.540, 17.040], ["M9", 172.540, 17.040], ["M9", 168.540, 17.040], ["M9", 162.540, 17.040]]
sources.VSS = [["M9", 55.540, 50.000], ["M9", 50.000, 50.000], ["M9", 45.540, 50.000], ["M9", 55.540, 100.000], ["M9", 50.000, 100.000], ["M9", 45.540, 100.000], ["M9", 103.540, 50.000], ["M9", 99.540, 50.000], ["M9", 93.540, 50.000], ["M9", 103.540, 100.000], ["M9", 99.540, 100.000], ["M9", 93.540, 100.000], ["M9", 157.540, 100.000], ["M9", 151.540, 100.000], ["M9", 147.540, 100.000], ["M9", 31.540, 33.840], ["M9", 25.540, 33.840], ["M9", 21.540, 33.840], ["M9", 79.540, 33.840], ["M9", 73.540, 33.840], ["M9", 69.540, 33.840], ["M9", 127.540, 33.840], ["M9", 121.540, 33.840], ["M9", 117.540, 33.840], ["M9", 175.540, 33.840], ["M9", 169.540, 33.840], ["M9", 165.540, 33.840]]
