===================
First routed layout
===================

The first detailed route ended with 322 router markers, and the global route
at first overflowed by one on M6.

SRAM pins. 311 markers sat at the pins of the SRAM of ``g_pair[4]`` on M4.
That macro's pin centres fell exactly on an M5 track, so the router dropped a
via on each pin and its M4 patch reached the macro's VDD bar. Each macro now
steps outward by placement sites until the nearest M5 track lies 12 to 30 nm
outside its pin centres.

Couples. The back-to-back macros stood 10 nm apart, closer than the M1 to M3
spacing between their obstructions. They now keep a 50 nm gap, and routing
ends with no marker.

M6 overflow. It came back at reserves of 0.25 and 0.15 on M6 and M7. M6 and M7
reach no pins, so their reserve is now 0.10, and M2 to M5 keep 0.25.

Clock slew. With the SRAM clock pins hung on a leaf, its slew reached
116.5 ps, because each SRAM's two clock pins load the leaf like about 80
flops. Each SRAM now gets its own copy of the nearest leaf buffer, and the
slew fell to 38 ps.

After these fixes the layout reached a GDS with no router marker, setup
+15.8 ps and hold +2.4 ps on extracted wires (commit 92b3fae).
