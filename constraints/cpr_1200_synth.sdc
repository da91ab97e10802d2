# Synthesis of the 833 ps speed grade reads the released functional
# constraints (889 ps) first and then this file. At 833 ps throughout,
# synthesis adds 2.3% of cell area (1.6% with area as its goal), over the
# allowance of about 1% that keeps the starting utilization on the fixed core.
# So only the sums of the loop phase and of the trackers' accumulators are
# built for the new clock, here with their share of the layout's losses taken
# off: every other path keeps the released mapping, and gains its speed from
# threshold voltage and sizing after placement.
# These are tighter bounds only; synthesis relaxes no path.

# the loop phase, theta_q to theta_q through its three-input sum
set_max_delay 790 -to [get_pins {u_core.u_loop.theta_q[*]*/D}]
# the trackers' accumulators, go_q to acc_q
set_max_delay 790 -to [get_pins {*u_tracker.acc_q[*]*/D}]
