include = "signoff/cpr20.limits.toml"
design = "designs/cpr20.json"

# -D synth_dir=... -D layout_dir=... judge a netlist and layout kept elsewhere
[vars]
synth_dir = "build/cpr20/synth"
layout_dir = "build/cpr20/flow"
# -D layout_def=5_place.def judges the power and drop of the placed design before the outline is fixed
layout_def = "final.def"
# -D power_corner=SS or FF takes the power and drop at that corner
power_corner = "TT"

[files]
synth = "$synth_dir/cpr20.v"
def = "$layout_dir/$layout_def"
gds = "$layout_dir/cpr20.gds"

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
reason = "asynchronous reset pin, released through the two-flop synchroniser in u_core.u_reset"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "scan mode takes the internal resets from rst_n directly, and the tester holds it steady while shifting"

# Feed points at the bump sites over the block, written by scripts/power_sources.tcl
# from the layout's outline and straps; make power-sources fails once they are stale.
[power]
corner = "$power_corner"
sources.VDD = []
sources.VSS = []
