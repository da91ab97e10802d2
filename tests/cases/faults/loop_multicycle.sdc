source constraints/cpr_func.sdc

# deliberate test bug: the phase update given two cycles
# (the leading * takes the instance prefix of either configuration)
set_multicycle_path 2 -setup -to [get_pins -hierarchical *u_loop.theta_q*/D]
