================================
Sign-off checks on the first GDS
================================

The layout checks of the sign-off command were run on the first routed GDS.

Electrical. 352 ports met logic directly, with no buffer, and the check asks
for a buffer at every port that switches. The placement stage now buffers
every port (commit 9379fe6). Setup went to +26.3 ps, sign-off +27.4 ps.

DRC. The deck found 170 ``M6.W.2`` and 34 ``V7.M7.EN.1`` markers, all on the
M5 to M8 via stacks of the power mesh, whose M6 pads were 1.54 um tall against
a widest shape of 0.64 um. The stacks are now limited to seven cut rows, and
the check passes (commit c736e97). The trial static drop stayed at 0.82% on
VDD and 0.78% on VSS.

Crossings. ``rst_n`` reached ``u_cfg.ready_q`` and ``u_cfg.out_valid_q``
past the synchroniser, because synthesis merged the scan-mode reset bypass
into their logic. The port-side reset copies now follow the synchroniser
alone, and the check passes on a fresh netlist (commit e580b66).
