include = "signoff/cpr16_1200.limits.toml"
# release 1.4's layout with ECO 2 made in its metal layers from the spare cells
design = "designs/cpr16_1200_eco2.json"

# -D synth_dir=... -D layout_dir=... judge a netlist and layout kept elsewhere
[vars]
synth_dir = "build/cpr16_1200_eco2/synth"
layout_dir = "build/cpr16_1200_eco2/flow"
# -D layout_def=5_place.def judges the power and drop of the placed design before the outline is fixed
layout_def = "final.def"
# -D power_corner=SS or FF takes the power and drop at that corner
power_corner = "TT"

[files]
synth = "$synth_dir/cpr16.v"
def = "$layout_dir/$layout_def"
gds = "$layout_dir/cpr16.gds"

# ECO 2 on release 1.4's database, in the metal layers alone: the start is
# that release's layout, rebuilt by make from the committed files
[frozen]
start = "build/cpr16_1200_spare/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["M8", "M9", "V7", "V8", "V9"]
reason = "ECO 2 wires spare cells of release 1.4 on M1 to M7 and keeps every cell in its place, the pins, the outline, the clock tree, and M8, M9 and the vias above M7 with the supply grid"

# Bounds of the change, from the stage's connection list
# (build/cpr16_1200_eco2/flow/eco2_connections.txt). No cell is added,
# removed, moved or resized, fill included.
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

# Nets rerouted: 24 new nets of the used spares; 24 start nets whose pins
# changed (the phase registers' 31 enable pins leave the three enable nets,
# the frequency enable's driver takes the freeze on its inverted-hold input,
# the four read-back bits leave their old data nets, and the operands that
# now also feed a spare); 15 tie nets of the used groups, whose spare inputs
# left them; and 3 nets whose pins are unchanged and whose wires the router
# moved beside a changed net. No net was split or lengthened for hold.
[[goal]]
figure = "nets_rerouted"
max = 66

[[mode]]
name = "func"
sdc = ["constraints/cpr_1200_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cpr_1200_shift.sdc"]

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
sources.VDD = [["M9", 28.540, 75.000], ["M9", 24.540, 75.000], ["M9", 18.540, 75.000], ["M9", 28.540, 125.000], ["M9", 24.540, 125.000], ["M9", 18.540, 125.000], ["M9", 82.540, 75.000], ["M9", 76.540, 75.000], ["M9", 72.540, 75.000], ["M9", 82.540, 125.000], ["M9", 76.540, 125.000], ["M9", 72.540, 125.000], ["M9", 130.540, 75.000], ["M9", 125.000, 75.000], ["M9", 120.540, 75.000], ["M9", 130.540, 125.000], ["M9", 125.000, 125.000], ["M9", 120.540, 125.000], ["M9", 178.540, 75.000], ["M9", 174.540, 75.000], ["M9", 168.540, 75.000], ["M9", 178.540, 125.000], ["M9", 174.540, 125.000], ["M9", 168.540, 125.000], ["M9", 28.540, 17.040], ["M9", 24.540, 17.040], ["M9", 18.540, 17.040], ["M9", 76.540, 17.040], ["M9", 72.540, 17.040], ["M9", 66.540, 17.040], ["M9", 124.540, 17.040], ["M9", 120.540, 17.040], ["M9", 114.540, 17.040], ["M9", 172.540, 17.040], ["M9", 168.540, 17.040], ["M9", 162.540, 17.040]]
sources.VSS = [["M9", 55.540, 50.000], ["M9", 50.000, 50.000], ["M9", 45.540, 50.000], ["M9", 55.540, 100.000], ["M9", 50.000, 100.000], ["M9", 45.540, 100.000], ["M9", 103.540, 50.000], ["M9", 99.540, 50.000], ["M9", 93.540, 50.000], ["M9", 103.540, 100.000], ["M9", 99.540, 100.000], ["M9", 93.540, 100.000], ["M9", 157.540, 100.000], ["M9", 151.540, 100.000], ["M9", 147.540, 100.000], ["M9", 31.540, 33.840], ["M9", 25.540, 33.840], ["M9", 21.540, 33.840], ["M9", 79.540, 33.840], ["M9", 73.540, 33.840], ["M9", 69.540, 33.840], ["M9", 127.540, 33.840], ["M9", 121.540, 33.840], ["M9", 117.540, 33.840], ["M9", 175.540, 33.840], ["M9", 169.540, 33.840], ["M9", 165.540, 33.840]]
