include = "signoff/cpr20.limits.toml"
design = "designs/cpr20.json"

# -D synth_dir=... -D layout_dir=... judge a netlist and layout kept elsewhere
[vars]
synth_dir = "build/cpr20/synth"
layout_dir = "build/cpr20/flow"
# -D layout_def=NAME.def judges another stage's DEF; the power and drop need a routed one
layout_def = "final.def"
# -D power_corner=SS or FF takes the power and drop at that corner
power_corner = "TT"

[files]
synth = "$synth_dir/cpr20.v"
def = "$layout_dir/$layout_def"
gds = "$layout_dir/cpr20.gds"

[[mode]]
name = "func"
sdc = ["constraints/cpr_sync_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cpr_sync_shift.sdc"]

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
sources.VDD = [["M9", 28.540, 75.000], ["M9", 24.540, 75.000], ["M9", 18.540, 75.000], ["M9", 28.540, 125.000], ["M9", 24.540, 125.000], ["M9", 18.540, 125.000], ["M9", 82.540, 75.000], ["M9", 76.540, 75.000], ["M9", 72.540, 75.000], ["M9", 82.540, 125.000], ["M9", 76.540, 125.000], ["M9", 72.540, 125.000], ["M9", 130.540, 75.000], ["M9", 125.000, 75.000], ["M9", 120.540, 75.000], ["M9", 130.540, 125.000], ["M9", 125.000, 125.000], ["M9", 120.540, 125.000], ["M9", 178.540, 75.000], ["M9", 174.540, 75.000], ["M9", 168.540, 75.000], ["M9", 178.540, 125.000], ["M9", 174.540, 125.000], ["M9", 168.540, 125.000], ["M9", 28.540, 17.040], ["M9", 22.540, 17.040], ["M9", 18.540, 17.040], ["M9", 70.540, 17.040], ["M9", 64.957, 17.040], ["M9", 60.540, 17.040], ["M9", 112.540, 17.040], ["M9", 107.725, 17.040], ["M9", 102.540, 17.040], ["M9", 154.540, 17.040], ["M9", 150.493, 17.040], ["M9", 144.540, 17.040], ["M9", 196.540, 17.040], ["M9", 192.540, 17.040], ["M9", 186.540, 17.040]]
sources.VSS = [["M9", 55.540, 54.000], ["M9", 50.000, 54.000], ["M9", 45.540, 54.000], ["M9", 55.540, 100.000], ["M9", 50.000, 100.000], ["M9", 45.540, 100.000], ["M9", 103.540, 58.000], ["M9", 99.540, 58.000], ["M9", 93.540, 58.000], ["M9", 103.540, 100.000], ["M9", 99.540, 100.000], ["M9", 93.540, 100.000], ["M9", 157.540, 59.000], ["M9", 151.540, 59.000], ["M9", 147.540, 59.000], ["M9", 157.540, 100.000], ["M9", 151.540, 100.000], ["M9", 147.540, 100.000], ["M9", 205.540, 58.000], ["M9", 200.000, 58.000], ["M9", 195.540, 58.000], ["M9", 205.540, 100.000], ["M9", 200.000, 100.000], ["M9", 195.540, 100.000], ["M9", 25.540, 33.840], ["M9", 21.540, 33.840], ["M9", 15.540, 33.840], ["M9", 67.540, 33.840], ["M9", 63.540, 33.840], ["M9", 57.540, 33.840], ["M9", 115.540, 33.840], ["M9", 109.540, 33.840], ["M9", 105.540, 33.840], ["M9", 157.540, 33.840], ["M9", 151.540, 33.840], ["M9", 147.540, 33.840], ["M9", 199.540, 33.840], ["M9", 193.540, 33.840], ["M9", 189.540, 33.840]]
