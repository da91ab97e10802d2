include = "signoff/cpr.limits.toml"
design = "design.json"

# -D synth_dir=... -D layout_dir=... judge a netlist and layout kept elsewhere
[vars]
synth_dir = "build/synth"
layout_dir = "build/flow"
# -D power_corner=SS or FF takes the power and drop at that corner
power_corner = "TT"

[files]
synth = "$synth_dir/cpr.v"
def = "$layout_dir/final.def"
gds = "$layout_dir/cpr.gds"

[[mode]]
name = "func"
sdc = ["constraints/cpr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cpr_shift.sdc"]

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
modes = ["func"]
reason = "asynchronous reset pin, released through the two-flop synchroniser in u_reset"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "scan mode takes the internal resets from rst_n directly, and the tester holds it steady while shifting"

# Feed points at the bump sites over the block, written by scripts/power_sources.tcl
# from the layout's outline and straps; make power-sources fails once they are stale.
[power]
corner = "$power_corner"
sources.VDD = [["M9", 28.740, 75.000], ["M9", 19.540, 75.000], ["M9", 82.740, 75.000], ["M9", 73.540, 75.000], ["M9", 125.940, 75.000], ["M9", 28.740, 17.040], ["M9", 19.540, 17.040], ["M9", 93.540, 17.040], ["M9", 84.340, 17.040], ["M9", 147.540, 17.040], ["M9", 138.340, 17.040]]
sources.VSS = [["M9", 55.740, 50.000], ["M9", 46.540, 50.000], ["M9", 55.740, 100.000], ["M9", 46.540, 100.000], ["M9", 100.000, 100.000], ["M9", 152.940, 100.000], ["M9", 143.740, 100.000], ["M9", 34.140, 33.840], ["M9", 24.940, 33.840], ["M9", 88.140, 33.840], ["M9", 78.940, 33.840], ["M9", 142.140, 33.840], ["M9", 132.940, 33.840]]
