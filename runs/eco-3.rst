=======================================
ECO 3, the synchronised reset assertion
=======================================

Run eco-3 is ECO 3 on the routed databases of release 1.2 (level
``cpr16_eco3``) and release 1.5 (level ``cpr16_1200_eco3``), from commit
b559887. The sign-off runs, own checks and views read the functional
constraints in the form of commit eb91dbb, which names the first stage's
clear in place where b559887 held it in a Tcl variable that the hand-off
scripts refuse; the constraints are the same. ``make gds`` rebuilt each release
from the committed files, with the DEFs of releases 1.2 and 1.5 byte for
byte (``d16c78ee...`` and ``4967ddcc...``), made the change and streamed the
GDS. The final DEFs have SHA-256 ``5427a6d0104ba2a6...`` and
``29da8130968025c8...``, and a fresh clone of commit 55790e7 rebuilt both byte
for byte with ``make gds``. The whole sign-off run of each level with ``--record`` passed and wrote
its 16 figures to runs/signoff.csv.

Cause
=====

Releases 1.0 to 1.5 clear both flip-flops of the reset synchroniser
asynchronously, and the second one's output is the data of registers that
have no clear: the five region registers, the 32 port copies behind
``lane_ready`` and ``phase_valid``, and ``ready_q`` and ``out_valid_q`` of the
configuration unit. When ``rst_n`` falls shortly before an edge, the fall
reaches each of them after its own wire and gate delay, from the east edge
to the south-west lane pins, so at that edge ``config_reset_q`` can take it
while ``ready_q`` does not. ``cfg_in_ready`` is then high in a cycle in which
the parser is in reset, and the word offered there is acknowledged and lost.
The lanes and ``phase_valid`` race in the same way, and the regions can enter
reset a cycle apart. A zero-delay simulation samples every register at the
same edge and cannot show it. Sign-off passed because ``rst_n`` had a bound
and a hold false path, which keep the wire short but cannot put the fall in
step with the clock, and because the reset crossing's entry was true of the
release alone.

The reset check (``make reset-check``) shows the fault structurally. On the
final netlists of releases 1.1, 1.2 and 1.5 and on release 1.1's synthesized
netlist it reads:

.. code-block:: text

   FAIL  cleared u_core.u_reset.u_sync.second_q$_DFF_PN0_: DFFASRHQNx1_ASAP7_75t_R on RESETN,
         sampled by 39 registers that rst_n does not clear (u_core.u_cfg.out_valid_q..., ...)
   reset_assertion: FAIL, 2 registers cleared by rst_n, 1 items failed

Fix
===

The second stage loses its clear (eco/reset_assert.patch), so it takes the
assertion as well as the release at a clock edge, and every register behind
it samples a synchronous signal. The block is then in reset in cycle
``c + 2`` when ``rst_n`` is low in cycle ``c``, and the release is unchanged.
On the released databases the second stage is a ``DFFASRHQNx1`` whose set
is on a tie-high net, so the stage (eco/eco3.tcl) moves its ``RESETN`` to that
net and routes the two nets whose pins changed:

.. code-block:: text

   eco3: u_core.u_reset.u_sync.second_q$_DFF_PN0_ RESETN moves from net5447 (4 pins) to net6284,
         the tie-high net of its SETN                                    (release 1.2's database)
   eco3: u_core.u_reset.u_sync.second_q$_DFF_PN0_ RESETN moves from net7255 (4 pins) to net8092,
         the tie-high net of its SETN                                    (release 1.5's database)
   figure eco3 nets_touched 2, antenna_nets 0, drc_violations 0         (both)

After the change the reset check passes on both final netlists:

.. code-block:: text

   PASS  cleared u_core.u_reset.u_sync.first_q$_DFF_PN0_: DFFASRHQNx1_ASAP7_75t_R on RESETN,
         sampled by 1 register that rst_n does not clear (u_core.u_reset.u_sync.second_q$_DFF_PN0_)
   reset_assertion: PASS, 1 register cleared by rst_n, 0 items failed

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cpr16_eco3`` (release 1.2 with ECO 3)
     - ``cpr16_1200_eco3`` (release 1.5 with ECO 3)
   * - Sign-off, whole run with ``--record``
     - ``SIGNOFF PASS cpr16_eco3: 29 passed``
     - ``SIGNOFF PASS cpr16_1200_eco3: 29 passed``
   * - Setup at SS, hold at FF (sign-off, both modes)
     - +19.4 ps, +5.6 ps, release 1.2's
     - +20.2 ps, +5.4 ps, release 1.5's
   * - Hold at FF at the second stage and the registers behind it (stage's read)
     - +19.5 ps over 40 ends
     - +21.6 ps over 40 ends
   * - Recovery at ``first_q``'s clear from ``rst_n`` at SS (sign-off)
     - +864.0 ps
     - +808.2 ps
   * - Frozen check
     - 11 of 11: ports, pins, pin order, outline, base layers, clock tree, M8, M9, V7, V8, V9
     - 11 of 11
   * - Goals
     - 0 cells added, removed, moved or resized; 2 nets rerouted
     - the same
   * - Crossings
     - reset: 1 crossing (``first_q``); bypass gates: 5 crossings, listed with their reason
     - the same
   * - Bench and coverage
     - twelve runs, 506 of 506 lines, 216 of 216 branches
     - twelve runs, 512 of 512 lines, 219 of 219 branches
   * - Mutants
     - 29 of 30 (number 16 survives, as for the released levels) and 20 of 20
     - 29 of 30 and 20 of 20
   * - Power and drop at TT (sign-off)
     - 112.95 mW, 2.34% VDD, 2.42% VSS, release 1.2's
     - 118.77 mW, 2.36% VDD, 2.08% VSS, release 1.5's
   * - Power and drop at SS and FF (sign-off's ``--only power,ir``)
     - SS 105.76 mW, 2.61% and 2.63%; FF 124.90 mW, 2.27% and 2.38%; release 1.2's
     - not run again
   * - DRC in the changed windows
     - window 19:3, drawn by seed 10520, 0 markers (runs/drc-windows-eco3.csv)
     - windows 18:3 and 19:3, drawn by seeds 6111 and 2279, 0 markers (runs/drc-windows-eco3-1200.csv)
   * - Hand-off check
     - 35 of 35, Liberty models within 0.46 ps of the flat block, 874 LEF pins matched
     - 35 of 35, within 0.53 ps, 874 LEF pins matched
   * - Reset check on the final netlist
     - passes
     - passes

The scan shift through every chain, the four-state runs, the floorplan,
tree, trunk, Vt, loop-register, latency and worst-path checks passed on both
final layouts, and the spare check passed its 17 items on release 1.5's with
ECO 2's connection list, which ECO 3 leaves true. The project's own proof of each final netlist against the patched RTL
(``make equivalence NETLIST=.../final.v``) ended without an answer, and it
stays a listed miss. Before the proof's copy took the tied second stage as a
plain register, the tool paired it with no register; after it, the proof of
``cpr16_eco3`` left 104 compare points undecided when its 1,800 s ran out, and
that of ``cpr16_1200_eco3`` found no relation between the registers, also
with ``rst_n`` named as the reset for three cycles in a trial job. The final
netlists are tied to the RTL by two other proofs: the project's proof of each
resynthesized patched netlist against the patched RTL passes (``make
equivalence``, as CI runs it), and sign-off's equiv check proves each final
netlist equal to that netlist, register by register with their clocks,
resets and sets. Sign-off's rtl check also passed on both.

Not checked or open
===================

* The testbench is zero-delay and cannot show the race. The reset check
  reads structure and judges each gate alone; the timing of the first
  stage's release is sign-off's recovery check.
* A fall of ``rst_n`` so close to an edge that the second stage goes
  metastable is resolved within a cycle before any other register samples
  it. The mean time between failures of that stage is not computed.
* In scan mode the logic enters reset a cycle before the ports close
  (specification, Reset), a rule for the tester.
* ECO 3 has no mutant figure of its own, since sign-off's draw does not reach
  the synchroniser.
* The project's own proof of the final netlists gives no answer (above).
* Power and drop at SS and FF were not run again for ``cpr16_1200_eco3``. No
  cell or supply shape changed, and its TT figures equal release 1.5's.
* The open items of releases 1.2 and 1.5 stand.
