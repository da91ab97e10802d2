=====================================
Carrier phase recovery: specification
=====================================

The carrier phase recovery block recovers the common carrier phase of the
digital subcarriers of a 400G coherent receiver and returns a corrected phase
to each subcarrier's derotator in every cycle. It is one flat ASAP7 hard macro
with a single clock, ``core_clk`` on port ``clk``, at 889 ps (1.125 GHz), and
at 833 ps (1.2 GHz) in the speed grade of release 1.3 (Speed grade at 833 ps).
Release 1.4 is that grade laid out again with spare cells for changes in the
metal layers alone (Spare cells (release 1.4)), and release 1.5 adds a
frequency freeze to that layout in its metal layers (Frequency freeze
(ECO 2)). Level ``cpr20`` implements the block at twenty subcarriers and
889 ps for release 1.6 (Twenty subcarriers (release 1.6)). The chip has one
instance. It sits between the subcarrier equalizer lanes on its south edge
and their derotators on its north edge.

The number of subcarriers is the parameter ``SUBCARRIERS`` (even, 12 to 20),
written ``N`` where a figure depends on it. One SRAM serves each pair of
subcarriers. The block is one design, with one RTL, reference model and
testbench, built in three configurations.

.. list-table:: Configurations
   :header-rows: 1

   * - Item
     - ``cpr``
     - ``cpr16``
     - ``cpr20``
   * - Top module
     - ``cpr``
     - ``cpr16``, which holds ``cpr`` at ``SUBCARRIERS`` = 16 as ``u_core``
     - ``cpr20``, which holds ``cpr`` at ``SUBCARRIERS`` = 20 as ``u_core``
   * - Subcarriers
     - 12
     - 16
     - 20
   * - SRAMs
     - 6
     - 8
     - 10
   * - Equalizer lanes of the chip served
     - 12 of 16
     - all 16
     - all 20, on the chip with twenty lanes
   * - Ceiling of the synthesized netlist
     - 100,000 cells
     - 120,000 cells
     - 151,000 cells
   * - Cells synthesized and placed
     - 45,669 and 49,663 (run closure-12)
     - 60,593 and 66,722 (run closure-16)
     - 73,286 (run trial-20) and 83,211, of them 1,328 spare cells (run pass-20)
   * - Layout
     - release 1.0, run closure-12
     - release 1.1, run closure-16; release 1.2, ECO 1 on that layout (run eco-1); at 833 ps, release 1.3 (run closure-1200), release 1.4 with spare cells (run spare-1) and release 1.5, ECO 2 on the layout of release 1.4 (level ``cpr16_1200_eco2``, run eco-2)
     - level ``cpr20`` with spare cells from its first placement, for release 1.6; trial and outline in run trial-20, first full pass in run pass-20
   * - Frequency-limit flag (``status`` bit 1)
     - none
     - from release 1.2
     - from the first synthesis
   * - Frequency freeze (``loop_control`` bit 2)
     - none
     - release 1.5 only (level ``cpr16_1200_eco2``)
     - from the first synthesis

``cpr`` has 12 subcarriers, chosen after trial synthesis because that count
comes nearest the specified size of about 50,000 placed cells (the counts are
in the run records). The size is measured on the final layout. ``cpr16``
serves all sixteen lanes. Its top module has a name of its own, so its GDS
cell, LEF macro and Liberty cell never collide with those of ``cpr``, and
every instance name in it starts with ``u_core.``. ``cpr20`` serves a second
chip of the family, which has twenty lanes, the top of the block's range. Its
top module follows the same rule, and it carries release 1.5's function, the
flag and the freeze included. The synthesized netlist has a separate ceiling
of twice the planned size (50,000 placed cells for ``cpr``, 60,000
synthesized cells for ``cpr16`` and 75,500 for ``cpr20``), because synthesis
settings alone move the count by about half, and sign-off allows 1.5 times
that ceiling.

A figure below holds for every configuration unless it is given for each or
as a formula in ``N``. Ports, registers and the configuration packet format
are specified in the interface specification.

Data path
=========

Every cycle each lane may deliver a 32-bit word. The word holds the X and Y
decision-directed phase-error sums and an error energy.

.. list-table:: Lane word
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 31:20
     - X error
     - signed, two's complement
   * - 19:8
     - Y error
     - signed, two's complement
   * - 7:0
     - energy
     - unsigned

The words of each subcarrier pass through a programmable delay line that
realigns the streams, then through a noise estimator that weights each
subcarrier by its inverse noise variance. Two weighting multipliers per subcarrier and
a combining tree form the common phase error ``e``, a weighted mean of the
live errors (`Combining`_). A second-order loop filter integrates ``e`` into a phase and a
frequency, and a residual tracker per subcarrier adds that subcarrier's own
phase offset before the phase is returned.

Cycle numbering
---------------

Cycles are numbered from the first cycle after reset, cycle 0. A word is
accepted in cycle ``a`` when ``lane_valid`` and ``lane_ready`` are both high at
the rising edge that ends cycle ``a``. Its phase is on ``phase_data`` in cycle
``a + D + 16``, where ``D`` is the subcarrier's programmed delay. The phase
output is therefore 16 cycles later than the programmed delay, against a bound
of 18.

For the arithmetic below, the word accepted in cycle ``a`` leaves the delay
line in cycle ``t = a + D + 5``. All later stages are timed from ``t``.

Capture, gap code and gap flag
------------------------------

A cycle in which a lane delivers no word is a gap. It is carried through the
delay line as the gap word, with both errors equal to -2048 (``12'h800``) and
energy 0. A delivered error of -2048 is changed to -2047 at capture, so the gap
code costs no SRAM bit.

Each word leaves the delay line with a gap flag. The flag is set when

* the word is the gap word,
* the word lies in a refill of the line (see `Delay line`_), or
* the subcarrier is disabled (its enable bit is 0 in cycle ``t``).

A flagged word gives a zero product, counts as energy 255 in its estimator, and
holds its residual tracker.

Delay line
----------

Subcarrier ``k`` of pair ``p = k/2`` uses SRAM ``p``. The word that leaves
the line in cycle ``t`` is the word accepted in cycle ``t - D - 5``, where
``D`` is the subcarrier's delay (0 to 127, so every 7-bit value is legal).

The line is refilled after reset and after every write that changes ``D``.
Let ``s`` be the first cycle in which the new ``D`` is in effect (cycle 0
after reset). Every word that leaves the line in cycles ``s`` to ``s + D + 3``
is flagged, and from cycle ``s + D + 4`` the line delivers the words accepted
from cycle ``s - 1`` onwards. A write of the current value of ``D`` changes
nothing. Stale or uninitialised SRAM rows are never delivered as data.

The SRAM schedule that gives these rules is given in `Implementation`_.

Noise estimator
---------------

Each subcarrier smooths its error energy with a first-order filter. The state
``S`` is 16 bits unsigned, in units of 1/256 of an energy step. With ``u`` the
energy of the word that leaves the line in cycle ``t`` (255 for a flagged
word) and ``alpha`` the smoothing shift in effect in cycle ``t``,

.. code-block:: text

   S(t+1) = S(t) + floor(((u << 8) - S(t)) / 2**alpha)

The division is an arithmetic right shift, so it rounds toward minus infinity.
``S`` stays within 0 to 65280. Reset sets ``S`` to 65280.

The weight is read from a table over the normalised mantissa of ``S``:

.. code-block:: text

   v = S + 256                      # 256 to 65536
   q = floor(log2(v))               # 8 to 16
   m = floor(v / 2**(q - 7))        # 128 to 255
   R = floor(32768 / m)             # 128 to 256
   weight(S) = min(255, floor(R / 2**(q - 8)))

A clean subcarrier (``S`` = 0) gets 255, and a silent one (``S`` = 65280)
gets 1.

Weight epochs
-------------

Weights change once per epoch of 32 cycles. The boundaries are cycles
``B(n) = 32 n`` for ``n`` = 1, 2 and so on.

1. At boundary ``n`` the shadow weight of each subcarrier is latched as
   ``weight(S(B(n)))``, or as 0 when every word that left its line in cycles
   ``B(n) - 32`` to ``B(n) - 1`` was flagged. A silent or disabled subcarrier
   therefore drops out of the sum.
2. The shadow weights are summed into ``W(n)``, and the reciprocal of
   ``W(n)`` is formed during epoch ``n``.
3. The words that leave the lines in cycles ``B(n+1)`` to ``B(n+2) - 1`` are
   multiplied by the shadow weights latched at boundary ``n`` and normalised
   with the reciprocal of ``W(n)``.

Before ``B(2)`` every weight in use and the weight sum are 0. A weight
therefore takes effect between 33 and 64 cycles after the energy that formed
it. Words leaving the line in cycle ``t`` are said to use the weights
``w(k, t)`` and sum ``W(t)``.

Combining
---------

The root sum for cycle ``t`` adds two products for each subcarrier:

.. code-block:: text

   P(k, t) = 0                                  if flagged
           = w(k, t) * (X(k, t) + Y(k, t))      otherwise
   Sum(t)  = sum over k of P(k, t)

Each polarisation product is an exact 12 by 8 bit product, and the sum is
exact (25 bits signed for up to 16 subcarriers, 26 bits at 20). The common
phase error is the weighted mean over both polarisations, so the normaliser
divides by twice the weight sum:

.. code-block:: text

   if W = 0:  e(t) = 0
   else:      z = floor(log2(W))
              r = floor((2**(16 + z) - 1) / W)      # 16 bits, 32767 to 65535
              e(t) = rnd(Sum(t) * r, 17 + z)

Here ``rnd(x, n)`` divides ``x`` by ``2**n`` and rounds to nearest with ties
away from zero: ``sign(x) * floor((|x| + 2**(n-1)) / 2**n)``. ``e`` lies
within -2047 to 2047 and is held in 12 bits.

``W`` counts every weight latched for the epoch, so while a subcarrier with a
nonzero weight in use is flagged, ``e`` is smaller than the mean of the live
errors by that weight's share, and the live trackers move. When the last live
word of a subcarrier leaves its line in cycles ``B(n) - 32`` to
``B(n) - 1``, its weight stays in use until cycle ``B(n+2) - 1``, so this
lasts up to 95 cycles after the subcarrier falls silent (a gap, the
``D + 4`` cycles of a refill after a write of ``D``, or a disable). ``e`` equals
the common error, and every ``r(k)`` stays still, only while every
subcarrier with a nonzero weight in use is live and has that error on both
polarisations.

Gain products
-------------

The loop gain ``kp``, the integral gain ``ki`` and the tracker gain ``g`` are
16-bit unsigned registers. With the values in effect in cycle ``t + 7``:

.. code-block:: text

   Kp(t) = rnd(kp * e(t), 8)
   Ki(t) = rnd(ki * e(t), 12)
   Ge(t) = rnd(g * e(t), 8)
   Go(k, t) = rnd(g * (X(k, t) + Y(k, t)), 9)   # g times the subcarrier's own mean error

Loop filter
-----------

The phase ``theta`` and the frequency ``f`` are 24-bit registers. ``theta``
is a binary angle and wraps. ``f`` is signed and saturates at -8388608 and
8388607. For the word that left the lines in cycle ``t``:

.. code-block:: text

   theta(t+9) = (theta(t+8) + f(t+8) + Kp(t)) mod 2**24
   f(t+9)     = sat(f(t+8) + Ki(t))

Both updates are single-cycle additions with no multicycle path and no
retiming across the registers.

Residual trackers
-----------------

Each subcarrier has a 24-bit accumulator ``r(k)`` that wraps. It answers the
same common error as ``theta``, one cycle later:

.. code-block:: text

   r(k, t+10) = (r(k, t+9) + Go(k, t) - Ge(t)) mod 2**24   if word (k, t) is not flagged
   r(k, t+10) = r(k, t+9)                                   otherwise

When ``e`` equals the common error of the live subcarriers (`Combining`_),
``Go`` and ``Ge`` are equal and every ``r(k)`` stays still.

Phase output
------------

The copy of ``theta`` delayed by one cycle is ``thetab``, and
``thetab(c) = theta(c - 1)``. The phase of subcarrier ``k`` is

.. code-block:: text

   phase(k, c+1) = bits 23:8 of (thetab(c) + r(k, c))

so the phase in cycle ``t + 11`` uses ``theta(t+9)`` and ``r(k, t+10)``, both
of which include ``e(t)``. ``phase_valid`` is high in every cycle out of
reset, gaps and refills included. The derotator takes one phase in every cycle.

Loop hold and clear
-------------------

The loop control register has a hold bit and a clear bit. While hold is 1 in
cycle ``c``, ``theta``, ``f`` and every ``r(k)`` keep their cycle ``c`` values
in cycle ``c + 1``. A write of 1 to clear makes ``theta``, ``thetab``, ``f``
and every ``r(k)`` zero in the cycle in which the write takes effect. Clear
overrides hold and the loop update in that cycle. Neither touches the
estimators, the weights or the epoch count.

Latency
=======

.. list-table:: Pipeline
   :header-rows: 1

   * - Stage
     - Cycles
     - Place
   * - Lane capture
     - 1
     - south band
   * - Delay line, fixed part (hold, write, read, window)
     - 4
     - columns
   * - Weighting multiply
     - 2
     - columns
   * - Column, half and root sums
     - 3
     - columns, quarter points, centre
   * - Normalise
     - 2
     - centre
   * - Gain products
     - 1
     - centre, trackers
   * - Loop registers and ``Ge`` broadcast
     - 1
     - centre, quarter points
   * - ``thetab`` broadcast and trackers
     - 1
     - quarter points, north band
   * - Phase output register
     - 1
     - north band
   * - Total beyond D
     - 16
     -

The two spare cycles against the bound of 18 are kept for timing repair.

Reset
=====

``rst_n`` is asynchronous and active low. It clears the first flip-flop of a
two-stage synchroniser asynchronously. The second stage has no clear: it
samples the first at every rising edge, so it takes both the assertion and
the release at a clock edge, and it is the only register that samples the
first stage. The synchronised reset is distributed through one register to
each region, and the port registers sample the second stage at the same
edge. Every region and every port therefore enters and leaves reset in the
same cycle.

* If ``rst_n`` is low at any time in cycle ``c``, the block is in reset in
  cycle ``c + 2``. A fall so close to the edge that ends cycle ``c`` that the
  second stage misses it there is taken at the next edge, and the block is
  then in reset from cycle ``c + 3``.
* If ``rst_n`` rises in cycle ``c``, before the edge that ends it, and stays
  high, then cycle ``c + 3`` is cycle 0, the first cycle out of reset.

A pulse of ``rst_n`` from cycle ``c`` to cycle ``r`` thus holds the block in
reset from cycle ``c + 2`` to cycle ``r + 2``, and a pulse that contains no
rising edge of ``clk`` gives one cycle in reset.

In reset, ``lane_ready``, ``phase_valid``, ``cfg_in_ready`` and
``cfg_out_valid`` are low, so no port accepts or delivers a transfer. Every
register is set to its reset value at each rising edge in reset. Reset clears
all state but the SRAM contents: the hold, window and capture registers hold
the gap word, estimators hold 65280, weights and weight sums are 0, ``theta``,
``f`` and every ``r(k)`` are 0, configuration registers take the reset values
given in the interface specification, the configuration parser expects a
header and the answer queue is empty. ``phase_data`` and ``cfg_out_data`` are
0 from the second cycle in reset.

In cycle 0 every port is ready. A word accepted in cycle 0 is delivered, and a
configuration header accepted in cycle 0 is decoded.

In scan mode the region resets are taken from ``rst_n`` directly at each
rising edge, while the port registers behind ``lane_ready``, ``phase_valid``,
``cfg_in_ready`` and ``cfg_out_valid`` still follow the synchroniser. The
logic then enters reset a cycle before the ports close and leaves it two
cycles before they open. The logic's cycle 0 is two cycles before the ports
open, and each lane captures any word offered in those two cycles, although
``lane_ready`` is low. In scan mode every pulse of ``rst_n`` must contain a
rising edge of ``clk``, because a shorter pulse closes the ports for a cycle
while the logic runs on.

These rules hold for the levels with ECO 3 (`Reset assertion (ECO 3)`_) and
for ``cpr20``. Releases 1.0 to 1.5 clear both stages of the synchroniser, so
the block enters reset in cycle ``c + 1`` and a pulse with no rising edge
gives two cycles in reset. Their port and region registers sample the
cleared second stage, so they can take a fall of ``rst_n`` at different
edges, and a port can be ready for a cycle in which its region is already in
reset.

Configuration
=============

The configuration stream and the read-back stream are 16-bit valid/ready
links. Packet formats, register addresses and reset values are in the
interface specification. Timing is as follows.

* A data word of a write packet accepted in cycle ``a`` takes effect in cycle
  ``a + 3`` for every register, global or per subcarrier.
* A read header accepted in cycle ``a`` returns every word of its answer as
  it stands in cycle ``a + 3``. A multi-word value such as ``theta`` is
  therefore one snapshot, and a read sees every write accepted before it.
* The answer enters the answer queue at the end of cycle ``a + 5``. The queue
  holds 8 words. Its oldest word is on ``cfg_out_data`` with ``cfg_out_valid``
  high from the next cycle, and the next word follows in the cycle after each
  transfer.
* ``cfg_in_ready`` is high in a cycle out of reset when the words in the queue
  plus the words of accepted reads not yet in the queue number 4 or fewer,
  counted at the start of the cycle. It never depends on ``cfg_out_ready`` in
  the same cycle.

A full answer queue stops every packet, writes included. The master must
drain ``cfg_out`` without waiting for ``cfg_in_ready``. When ``rst_n`` is
asserted, the master must drop its current packet and any partial answer and
start again with a header, because reset clears the parser and the queue.

Implementation
==============

This part is informative. It gives the structure that meets the rules above.

Delay line schedule
-------------------

SRAM ``p`` is a ``fakeregfile_128x64`` with both ports on ``core_clk``.
Address bit 6 selects the subcarrier of the pair and bits 5:0 the row. A row
holds two consecutive words, the earlier in bits 31:0. One free-running 7-bit
cycle count ``n`` (reset to 0 with cycle 0) gives every address.

* The even subcarrier holds its odd-cycle word for one cycle and writes the
  row ``{word(n), held word}`` at row ``n[6:1]`` at the edge that ends an even
  cycle. The odd subcarrier does the same on odd cycles. The write port is
  busy in every cycle and ``wmask_in`` is tied high.
* Each subcarrier reads on the parity opposite to its writes, row
  ``(n - 1)[6:1] - floor(D/2)``. At ``D`` = 0 it reads the row written in the cycle
  before, and no row is read in the cycle in which it is written.
* ``rdata_out`` is registered inside the macro and feeds a three-word window
  directly. The window delivers the earlier word one cycle after the read data
  for even ``D`` and two cycles after for odd ``D``.
* The largest delay is 127, because the row 63 rows back is read one cycle
  before it is written again.

The fixed part of the line is 4 cycles for every ``D``: hold, write, read and
window. A refill counter per subcarrier forces the gap flag for ``D + 4``
cycles after reset or a change of ``D``.

Weight epoch schedule
---------------------

A 5-bit epoch count marks the boundaries. At boundary ``n`` the estimator
weights are latched into shadow registers, an adder tree sums them, and a
sequential divider forms ``r`` and ``z`` from ``W(n)`` in 16 steps, starting 5
cycles after the boundary. A zero sum is carried as ``r`` = 0 and ``z`` = 0,
which gives ``e`` = 0 through the normal rounding. At
boundary ``n + 1`` the shadow weights move into the multiplier weight
registers, which are clock-gated and load once per epoch, and the normaliser
switches to the new reciprocal 5 cycles later, when the first products made
with those weights reach it. The clock-gate wrapper enables its clock while its
region is in reset, so gated registers reset like the others.

Sum widths
----------

The RTL sizes the weight sum and the root sum from ``N``, so that neither can
overflow. A column adds its pair's four products in 22 bits, and the half
sums and the root carry the root sum's width.

.. list-table::
   :header-rows: 1

   * - Sum
     - Width
     - ``cpr``
     - ``cpr16``
     - ``cpr20``
   * - Weight sum ``W``, unsigned
     - ceil(log2(255 N + 1)) bits
     - 12 bits, at most 3,060
     - 12 bits, at most 4,080
     - 13 bits, at most 5,100
   * - Root sum, signed
     - ceil(log2(2 N)) + 20 bits
     - 25 bits, magnitude at most 12,527,640
     - 25 bits, magnitude at most 16,703,520
     - 26 bits, magnitude at most 20,879,400

The largest magnitude of the root sum is 2N x 2047 x 255, since a flagged word
gives a zero product and every other error lies within -2047 to 2047. At 20
subcarriers it exceeds the 16,777,215 that 25 signed bits hold.

Floorplan and clocking
======================

Sizes
-----

The outline is a 1.5:1 rectangle, wide in x, sized for 48% starting
utilization. The core area is the placed cell area, taps included, plus the
SRAMs at 280.9 um2 each, divided by 0.48. Rows are 0.27 um high and sites
0.054 um wide, and the die has a 0.54 um margin around the core. The floorplan
derives the core from the netlist, and the flow settings then hold it as the
frozen core of each configuration.

.. list-table:: Outline
   :header-rows: 1

   * - Figure
     - ``cpr``
     - ``cpr16``
     - ``cpr20``
   * - Netlist
     - RTL freeze
     - run outline-16
     - run trial-20
   * - Cells after the scan swap
     - 7,166 um2
     - 9,380.5 um2
     - 11,432.6 um2
   * - Spare groups counted in the cells
     -
     -
     - 83 x 1.69 um2 = 140.4 um2
   * - Taps
     - 168 um2
     - 233.5 um2 (4,807 taps)
     - 305.0 um2 (5,556 taps)
   * - SRAMs
     - 6 x 280.9 um2
     - 8 x 280.9 um2
     - 10 x 280.9 um2
   * - Core area at 48%
     - 18,788 um2
     - 24,711 um2
     - 30,598 um2
   * - Rows and sites
     - 415 rows of 3,105 sites
     - 475 rows of 3,568 sites
     - 529 rows of 3,967 sites
   * - Core
     - 167.670 by 112.050 um (1.496:1)
     - 192.672 by 128.250 um (1.502:1)
     - 214.218 by 142.830 um (1.500:1)
   * - Die
     - 168.750 by 113.130 um (19,091 um2)
     - 193.752 by 129.330 um (25,058 um2, 1.498:1)
     - 215.298 by 143.910 um (30,984 um2, 1.496:1)

The RTL is frozen at commit e580b66, and the outline of ``cpr`` is fixed at
the core above from that commit on. A later RTL change needs a reason from a
report, a review or a failing test. The one change since, at commit eb3ddc0,
gives the configuration parser a held next state and keeps the answer-count
select within its sums, because the equivalence report named both as sources
of unknowns in the reference. The layout was rebuilt from that commit.

``cpr16`` adds only its top module to that RTL. Its floorplan derived the
core above from the ``cpr16`` netlist in run outline-16, and the outline was
fixed only after a trial on it with the released flow. The core stands in the
flow settings as the frozen core of ``cpr16`` from commit d240718 on, and the
locked limits of ``cpr16`` hold the die with a die-area goal of 25,058 um2.

A layout with spare cells counts its planned groups in the starting figure,
because they are placed after global placement and the netlist lacks them.
The outline of ``cpr20`` is therefore
(11,432.6 + 140.4 + 305.0 + 10 x 280.9) / 0.48 = 30,598 um2 of core, the
83 groups included, which the rows and sites round to 30,596.8 um2. It was
fixed only after a trial on it with the released flow (placement, clock tree
and hold repair, and the congestion and channel fill of a global route) and
after sign-off's own ir check at SS and FF with the workload activity
(`Power`_). That check cannot run on a placed DEF, because it extracts the
signal wires to take the workload's power and stops there ("extraction found
no routed net"). The drop was therefore taken on the trial's own placement
routed in detail, before the outline was fixed (run trial-20). No target was
missed, so the outline was fixed as derived. The core stands in the flow
settings as the frozen core of ``cpr20`` from commit c92fb08 on, and the
layout rebuilt on it wrote the same DEF as the trial at every stage. The die
area of 30,984 um2 becomes a goal of the level's locked limits at closure.

.. list-table:: Placement of the trial on the ``cpr20`` outline (run trial-20, flow reports)
   :header-rows: 1

   * - Figure
     - Value
   * - Cells, taps and SRAMs not counted
     - 80,412, of them 1,328 spare cells
   * - Cell area, and utilization with taps and SRAMs
     - 11,827.4 um2, 48.4%
   * - Threshold voltage mix
     - 21.1% LVT, 68.5% RVT and 10.4% SLVT cells
   * - Setup at SS before the tree (placement estimate of wires)
     - +22.9 ps
   * - Setup at SS of ``theta_q``, ``freq_q``, ``acc_q`` and ``shadow_q``
     - +32.1, +28.4, +25.4 and +25.2 ps

.. list-table:: Trial on the ``cpr16`` outline before it was fixed (run outline-16, flow reports)
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold at FF
     - Other results
   * - Placement
     - +24.2 ps (placement estimate of wires)
     - -9.2 ps, before the tree
     - 64,721 cells, 48.1%, 24.1% LVT, 65.9% RVT and 10.1% SLVT cells, no overflow in a trial global route
   * - Clock tree and hold repair, 5 ps kept at FF
     - +12.8 ps
     - +5.2 ps
     - insertion 227.8 ps and skew 11.8 ps at SS, 1,070 hold buffers, 66,053 cells
   * - Global route
     - +9.9 ps
     - +5.5 ps
     - no overflow, tightest area at 99% of what detailed routing can fill, none of the die above 100%
   * - Static drop on the placement
     -
     -
     - 0.65% on VDD and 0.92% on VSS at TT, with a flat activity of 0.2 and 3 mW in each SRAM

The trial drop comes from the flow's own analysis with a flat activity. The
drop that sign-off computes at the workload was taken on the routed layout of
this outline, and is given in `Power`_.

.. list-table:: Pins by edge
   :header-rows: 1

   * - Edge
     - Ports
     - ``cpr`` (12)
     - ``cpr16`` (16)
     - ``cpr20`` (20)
   * - South
     - ``lane_valid``, ``lane_ready``, ``lane_data``, 34 a lane
     - 408
     - 544
     - 680
   * - North
     - ``phase_valid``, ``phase_data``, 17 a subcarrier
     - 204
     - 272
     - 340
   * - East
     - ``clk``, ``rst_n``, configuration, scan
     - 56
     - 56
     - 56

Pins are on M5 on the south and north edges and on M4 on the east edge, in
subcarrier order with subcarrier 0 at the west end. ``clk`` is the southmost
pin of the east edge.

The 68 lane pins of a pair stand in one row, centred over the half of the
channel beside its SRAM's pin edge, from the macro's 1.08 um halo to the
middle of the channel or to the die edge. Each pin gets an equal share of
that room, rounded down to whole M5 tracks (0.048 um). In ``cpr20`` the room
is 11.78 to 12.47 um, a share of 0.173 to 0.183 um, so the lane pins stand
three tracks apart, where the 14.37 to 15.17 um of ``cpr16`` gave four.

.. list-table:: Pin pitch within a group
   :header-rows: 1

   * - Pins
     - ``cpr``
     - ``cpr16``
     - ``cpr20`` (run pass-20)
   * - Lane pins of a pair
     - 0.240 um (5 tracks)
     - 0.192 um (4 tracks)
     - 0.144 um (3 tracks)
   * - Phase pins of a subcarrier
     - 0.816 um (17 tracks)
     - 0.672 um (14 tracks)
     - 0.624 um (13 tracks)

The pitches of ``cpr`` and ``cpr16`` are read from the pin places of their
LEF abstracts (integration notes, Outline, pins and layers). Those of
``cpr20`` are the ``pin_pitch`` figures of the floorplan check on the final
DEF, which match its LEF abstract, and every pair has the same pitch. The
check fails where two lane or phase pins stand closer than three M5 tracks
(0.144 um) or off the M5 tracks, because a via and its end-of-line spacing
need that room at the pin. Its bad input ``crowded_lane_pin`` moves one lane
pin to two tracks from its neighbour and is caught (run pass-20).

Regions
-------

.. list-table::
   :header-rows: 1

   * - Region
     - Place
     - Contents
   * - South band
     - y 0 to 8 um
     - lane capture registers under their pin groups
   * - SRAM row
     - y 8 to 42 um
     - SRAMs ``2q`` and ``2q+1`` back to back, couple ``q`` centred at x = (2q + 1) W/6 in ``cpr``, (2q + 1) W/8 in ``cpr16`` and (2q + 1) W/10 in ``cpr20``, ``2q`` in R0 with pins facing west, ``2q+1`` in MY with pins facing east
   * - Columns
     - y 8 to 85 um
     - per pair, beside its SRAM's pins: hold and window registers, estimators, four multipliers, column sum
   * - Centre
     - x about W/2, y 60 to 90 um
     - half and root sums, reciprocal, normaliser, gains, loop filter
   * - North band
     - y 85 um to the top
     - residual trackers and phase output registers under their pins
   * - East end
     - x above 0.9 W, south half
     - reset synchroniser and configuration front end beside ``clk``

The floorplan places the SRAMs, the taps and the pins, and timing-driven
placement puts the logic in the regions that the data flow gives. The y
ranges above the SRAM row are those planned for ``cpr``.

In ``cpr`` the three couples stand at x = W/6, W/2 and 5W/6, about 56 um
apart, so the channel between two couples is about 39 um wide and is shared
by two facing pin edges. In ``cpr16`` the four couples leave channels of 30.9,
31.3 and 30.9 um between them, and 16.3 and 16.2 um from the end couples to
the west and east die edges, measured between macro edges before the 1.08 um
halos (run outline-16).

In ``cpr20`` the five couples stand about 43 um apart (W/5 is 42.84 um on
the 214.218 um core). The channels between them are 26.1, 25.7, 25.7 and
25.7 um wide, and 13.6 and 13.5 um lie between the end couples and the west
and east die edges, measured in the same way on the floorplan of run
trial-20, whose places the final layout of run pass-20 keeps. The channels
are narrower than those of ``cpr16``, but an inner channel still holds the
columns of the two pairs whose pin edges face it. The middle couple (pairs 4
and 5) stands at W/2 under the centre, as the middle couple of ``cpr`` does,
so the centre logic lies north of it, and each half sum gathers the columns of
five pairs (0 to 4 and 5 to 9).

.. list-table:: SRAM lower-left corners in ``cpr16`` (x in um, y = 8.64 um, run outline-16)
   :header-rows: 1

   * - Couple
     - SRAM ``2q``, R0
     - SRAM ``2q+1``, MY
   * - 0
     - 16.254
     - 24.948
   * - 1
     - 64.206
     - 72.900
   * - 2
     - 112.590
     - 121.284
   * - 3
     - 160.542
     - 169.236

.. list-table:: SRAM lower-left corners in ``cpr20`` (x in um, y = 8.64 um, runs trial-20 and pass-20)
   :header-rows: 1

   * - Couple
     - SRAM ``2q``, R0
     - SRAM ``2q+1``, MY
   * - 0
     - 13.554
     - 21.978
   * - 1
     - 56.430
     - 65.124
   * - 2
     - 99.198
     - 107.892
   * - 3
     - 141.966
     - 150.660
   * - 4
     - 184.734
     - 193.428

The SRAM inputs need hold buffers, because the macro's Liberty asks 50 ps
of hold at every corner. The plan estimated about five buffers for each of
the 80 live inputs of a macro, which gave about 800 for an inner channel of
``cpr20``, facing the pin edges of two macros, and about 400 for an end
channel. The layout of run pass-20 holds about half that. Counted by
scripts/hold_channels.py on the final DEF, by the channel in which each
buffer stands within the SRAM row (y up to 43.32 um), an inner channel holds
368 to 413 and the end channels 207 and 232:

.. list-table:: Hold buffers of ``cpr20`` by place (final DEF of run pass-20)
   :header-rows: 1

   * - Place
     - Hold buffers
   * - West end of the SRAM row
     - 207
   * - Between couples 0 and 1, 1 and 2, 2 and 3, 3 and 4
     - 386, 375, 413 and 368
   * - East end of the SRAM row
     - 232
   * - Under the couples, in the lane band
     - 209
   * - North of the SRAM row
     - 242
   * - All
     - 2,432

Rows beside a macro can be too short for the stock tap command, so taps are
placed in every row segment and the 30 um tap distance is checked on the
placed design.

Clock
-----

The clock enters at the south-east corner. A trunk of single buffers, wired
on M6 and M7, runs from the pin to the tree root at the centre of the register
mass, about 120 um in ``cpr`` and about 140 um in ``cpr16`` (the flow's tree
report of run closure-16), and a balanced tree of low-Vt buffers fans out from there.
In ``cpr20`` the middle of the die lies about 180 um from the corner
(107.6 um west and 70.9 um north of ``clk``), so its
trunk is the longest of the three.
Both SRAM clock pins hang on the register tree.

The trunk nets are routed under the rule ``clock_trunk``, which keeps twice
the minimum spacing (0.064 um) on M6 and M7 at the minimum width of those
layers (0.032 um). The rule covers every net from the ``clk`` pin up to and
including the output of the first buffer that drives more than one load. A
double-width trunk cannot be drawn in this PDK. The technology LEF allows M6
and M7 only the widths 0.032, 0.160, 0.288, 0.416 and 0.544 um, and a wire
wider than 0.032 um needs V5 and V6 cuts as long as the wire is wide, while
the kit's signal vias (``VIA56``, ``VIA67``) have a single small cut.

Below M6 the trunk reaches the buffer pins at each layer's own width and
spacing, and the routed DEF marks most of that wire as a taper. Every trunk
wire below M6 or without the rule must lie within 2.0 um of a pin of its own
net. The route stage fails when a trunk wire lies farther away, when a trunk
net has no route, or when no M6 or M7 wire keeps the rule.

.. list-table:: Trunk as routed (route stage, run closure-12)
   :header-rows: 1

   * - Net
     - M6 and M7 under the rule
   * - ``clk``
     - 10.0 um
   * - ``clknet_0_clk``
     - 101.1 um
   * - ``clknet_1_0_0_clk``
     - 143.1 um

No M6 or M7 trunk wire is a taper, and no trunk wire below M6 lies farther
than 0.36 um from a pin. In ``cpr16`` the route stage of run closure-16 drew
294.1 um of trunk under the rule on the same three nets, with no taper on M6
or M7 and no trunk wire below M6 farther than 0.80 um from a pin. In
``cpr20`` the route stage of run pass-20 drew 391.0 um, 212.8 um on M6 and
178.2 um on M7, with no taper and no trunk wire below M6 farther than
0.16 um from a pin.

The spacing that the router drew is measured on the routed layout by the own
check ``make trunk-spacing``, because the sign-off routing check holds a net
with a rule to the LEF spacing only. The check takes the M6 and M7 trunk
wires from the final DEF and every M6 and M7 shape from the GDS, fill
included. It fails where a trunk wire comes closer than 0.064 um to metal of
another net, except near a pin where the wire may leave the rule, as above.
The wire measured is the trunk wire outside those pin areas.

.. list-table:: Trunk spacing (runs closure-12, closure-16 and pass-20)
   :header-rows: 1

   * - Configuration
     - Layer
     - Trunk wire measured
     - Nearest other metal, at (x, y) in um
     - Places below 0.064 um
   * - ``cpr``
     - M6
     - 138.2 of 151.3 um
     - 0.096 um, ``clknet_0_clk`` at (131.628, 33.232)
     - none
   * - ``cpr``
     - M7
     - 95.3 of 102.8 um
     - 0.096 um, ``clknet_1_0_0_clk`` at (71.504, 39.248)
     - none
   * - ``cpr16``
     - M6
     - 158.0 of 170.0 um
     - 0.096 um, ``clknet_0_clk`` at (142.256, 6.096)
     - none
   * - ``cpr16``
     - M7
     - 116.2 of 124.1 um
     - 0.096 um, ``clknet_1_0_0_clk`` at (63.952, 40.240)
     - none
   * - ``cpr20``
     - M6
     - 204.0 of 212.8 um
     - 0.075 um, ``clknet_1_0_0_clk`` at (156.688, 61.019)
     - none
   * - ``cpr20``
     - M7
     - 165.9 of 178.2 um
     - 0.129 um, ``clknet_0_clk`` at (211.712, 62.750)
     - none

On both layers of ``cpr`` and ``cpr16`` the nearest metal is two tracks away,
with one free track between. Near the pins other metal comes to 0.083 um on M6
and 0.121 um on M7 in ``cpr``, and to 0.083 um on M6 and 0.480 um on M7 in
``cpr16``. In ``cpr20`` the nearest metal is 0.075 um from the M6 trunk and
0.129 um from the M7 trunk, and near the pins 0.096 and 0.138 um, all above
0.064 um.

.. list-table:: Clock budget at SS
   :header-rows: 1

   * - Item
     - Budget
   * - Trunk
     - 60 ps (estimate)
   * - Tree
     - 200 to 250 ps (estimate)
   * - Insertion from the ``clk`` pin
     - at most 350 ps
   * - Skew
     - at most 80 ps
   * - Port registers against the mean arrival
     - within 44 ps (5% of the period)
   * - Clock slew at typical
     - at most 60 ps

The clock latency must match that of the lane logic, because data is traded
in every cycle. The integration notes state the latency that the chip must
match.

Timing budget
-------------

.. list-table:: Port budgets in mode func
   :header-rows: 1

   * - Ports
     - Outside delay
     - Left inside the block
   * - ``lane_valid``, ``lane_data`` (in), ``lane_ready`` (out)
     - 400 ps
     - 889 - 400 - 27 = 462 ps
   * - ``phase_valid``, ``phase_data`` (out)
     - 445 ps
     - 417 ps
   * - ``cfg_in_*``, ``cfg_out_*``
     - 490 ps
     - 372 ps
   * - ``rst_n``
     - max delay 889 ps
     -

Every port is registered next to its pin, so each port path is one register
and its wire. ``cfg_in_ready`` cannot depend on ``cfg_out_ready``, because
889 - 490 - 490 - 27 leaves -118 ps for such a path. Scan shift runs at 10 ns
with 4 ns port budgets.

Power
-----

Rails are on M1 and M2, straps on M5 and M6, and a mesh on M8 and M9. M7
carries only via stacks. The SRAMs are strapped on M5 over their M4 supply
pins. The M8 and M9 straps stand on a 10.8 um pitch and are 1.6 um wide in
``cpr`` and 2.0 um wide in ``cpr16``, the widest M8 shape that the technology
LEF allows. In ``cpr16`` the couple bumps alone feed the SRAM band, and with
1.6 um straps the worst points of the band, beside the east SRAM of the
second couple, read 3.03% on VDD and 3.05% on VSS at SS (run pass-16).
``cpr20`` takes the grid of the spare layout of release 1.4: M8 straps
2.0 um wide on the 10.8 um pitch, and M9 straps 2.0 um wide with a VDD and a
VSS strap every 6.0 um, which keeps the 1.0 um that the kit asks between
straps of 1 um and wider (35 VDD and 36 VSS straps).

The plan took ``cpr`` at roughly 40 to 60 mW with 3 mW in each SRAM,
or about 2 to 3 W/mm2, with 3 to 4 W/mm2 over the SRAM band. For ``cpr16``
it scaled the released figures to about 106, 113 and 125 mW at SS, TT and FF,
with 9.2 mW in each SRAM as sign-off counts it, and about 11 W/mm2 over the
SRAM band. For ``cpr20`` it scaled the logic of ``cpr16`` by cell count to
about 132, 141 and 156 mW at SS, TT and FF, and sign-off measured 130.1,
138.6 and 152.7 mW on the first full pass, of which the ten SRAMs draw
92.1 mW. The band holds ten macros in 215 um where ``cpr16`` holds eight in
194 um, so about 12% more current flows along it. The M5 and M6 straps are
denser over the macros in every configuration.

Static drop is held to 3% of the supply per rail at SS, which is 18.9 mV at
0.63 V. It is computed from the chip's bump sites over the block down to the
cells, with ideal supplies at the bumps, and the power of the workload at the
same corner. The drop is also computed at TT (0.7 V) and at FF (0.77 V), where
the largest current flows, and each figure is given as a share of its own
corner's supply.

The feed points are the bump sites. VDD and VSS each have bumps on a 50 um
pitch, VSS offset from VDD by half a pitch in x and in y. A VDD and a VSS bump
stand over each SRAM couple, placed where the 16 um pad covers the most M9
straps of its net (two in ``cpr`` and ``cpr16``). A grid bump within 25 um of a couple's bump is left out, because
two 16 um pads would not fit beside each other there. Five grid bumps are
dropped in ``cpr`` and six in ``cpr16``, and in both the nearest two bumps of
the map are 17.4 um apart. The map is written by scripts/power_sources.tcl
from the outline and the straps.

The column band is the band north of the SRAM row that holds the columns'
estimators and multipliers. It runs from the SRAM tops one bump pitch up, at
y = 42.24 to 92.24 um in every configuration. The five couples of ``cpr20``
stand about 43 um apart, and the rule above would leave out all four VSS
grid bumps of the row at y = 50 um, 16 to 22 um from the couples' VSS bumps,
so that no VSS bump would stand over the band and its 20 estimators and
40 multipliers. Where the couples' clearance leaves a net with no bump over
the column band, the script therefore moves that net's left-out grid bumps of
the band north along their strap columns, in 1 um steps, to the first site
that clears every other bump by 25 um and whose pad still covers a strap of
its net. North leads away from the couple bumps, and the M9 straps run north,
so a moved pad keeps its straps.

In ``cpr20`` the four VSS grid bumps of y = 50 um move to (50, 54),
(100, 58), (150, 59) and (200, 58) um, each 25.1 to 25.4 um from its nearest
neighbour. The four VDD grid bumps of y = 25 um lie over the SRAM row, below
the band, and stay left out, since the VDD row at y = 75 um stands over the
band. The map has 13 VDD and 13 VSS bumps, four of each over the column
band. With a VDD and a VSS strap every 6.0 um each pad covers three straps
of its net, which gives 39 feed points on each net. Its nearest two bumps are
a couple's VDD and VSS bumps, 16.8 um apart. Under the released rule it would have
9 VSS bumps, none over the band. Every released configuration keeps a grid
bump of each net over its band, so its map and its sign-off sources are
unchanged. ``make power-sources`` fails where a net has no bump over the
column band (items ``column_band_VDD`` and ``column_band_VSS``), and on its
bad input ``bare_column_band``, which moves the SRAM row of ``cpr20`` north
and turns the move off, it reads 0 of 9 VSS bumps over the band and fails
(run pass-20). The integration notes give the sites (Twenty subcarriers,
Bump map).

The outline of ``cpr20`` was fixed on sign-off's own ir check at SS and at
FF, with the workload activity and 3 mW added to each SRAM's Liberty power.
The flow's own drop analysis at TT, with a flat activity of 0.2, does not
serve for it: on the outline of ``cpr16`` it read 0.65% and 0.92% (run
outline-16), where sign-off read 3.03% and 3.05% at SS on the first routed
layout (run pass-16). Sign-off's ir check extracts the signal wires to take
the workload's power, so it needs a routed layout. On the placed DEF it
stopped at extraction ("extraction found no routed net"). The drop was
therefore taken on the trial's own placement routed in detail, before the
outline was fixed, under the released rule and under the map for five
couples (run trial-20). The worst point of the column band is read from the
ir check's VSS voltage map by scripts/drop_band.py.

.. list-table:: Sign-off's drop on the routed trial of ``cpr20`` under both bump maps (run trial-20)
   :header-rows: 1

   * - Figure
     - Released rule, 9 VSS bumps
     - Map for five couples, 13 VSS bumps
   * - VDD at SS
     - 11.8 mV (1.87%)
     - 11.8 mV (1.87%)
   * - VSS at SS
     - 12.7 mV (2.01%)
     - 12.4 mV (1.96%)
   * - VDD at FF
     - 13.6 mV (1.77%)
     - 13.6 mV (1.77%)
   * - VSS at FF
     - 14.4 mV (1.87%)
     - 14.0 mV (1.82%)
   * - Worst VSS point in the column band, at (35.0, 74.5) um
     - 6.7 mV at SS, 8.4 mV at FF
     - 5.7 mV at SS, 7.3 mV at FF

No limit was missed under either map, and the map for five couples lowers the
column band's worst VSS point by 1.0 mV at SS. The outline was fixed as
derived (`Sizes`_), and the first full pass on it, whose final DEF is the
trial's byte for byte, gives the last table below.

.. list-table:: Power and static drop of ``cpr`` at the workload (run closure-12)
   :header-rows: 1

   * - Corner
     - Supply
     - Power
     - Drop on VDD
     - Drop on VSS
   * - SS
     - 0.63 V
     - 79.7 mW
     - 17.0 mV (2.70%)
     - 16.0 mV (2.54%)
   * - TT
     - 0.70 V
     - 85.1 mW
     - 16.8 mV (2.39%)
     - 15.9 mV (2.27%)
   * - FF
     - 0.77 V
     - 94.3 mW
     - 17.5 mV (2.28%)
     - 16.6 mV (2.16%)

.. list-table:: Power and static drop of ``cpr16`` at the workload (run closure-16, commit 0b88cb5)
   :header-rows: 1

   * - Corner
     - Supply
     - Power
     - Drop on VDD
     - Drop on VSS
   * - SS
     - 0.63 V
     - 105.76 mW
     - 16.4 mV (2.61%)
     - 16.6 mV (2.63%)
   * - TT
     - 0.70 V
     - 112.94 mW
     - 16.4 mV (2.34%)
     - 17.0 mV (2.42%)
   * - FF
     - 0.77 V
     - 124.90 mW
     - 17.5 mV (2.27%)
     - 18.3 mV (2.38%)

Every drop of ``cpr16`` is within 3%, and the largest share is at SS. At every
corner the worst points lie beside the east SRAM of the second couple, at
(83.2, 40.8) um on VDD and (82.7, 9.2) um on VSS, in the SRAM row. Run
pass-16 had the same cells on the 1.6 um mesh and read 19.1 mV (3.03%) and
19.2 mV (3.05%) at SS at those two points, over the limit. At TT the eight
SRAMs draw 73.66 mW of the total, 9.2 mW each as sign-off counts them.

.. list-table:: Power and static drop of ``cpr20`` at the workload (run pass-20 at TT; SS and FF from run trial-20 on the same final DEF)
   :header-rows: 1

   * - Corner
     - Supply
     - Power
     - Drop on VDD
     - Drop on VSS
   * - SS
     - 0.63 V
     - 130.1 mW
     - 11.8 mV (1.87%)
     - 12.4 mV (1.96%)
   * - TT
     - 0.70 V
     - 138.6 mW
     - 12.2 mV (1.74%)
     - 12.8 mV (1.83%)
   * - FF
     - 0.77 V
     - 152.7 mW
     - 13.6 mV (1.77%)
     - 14.0 mV (1.82%)

Every drop of ``cpr20`` is within 3%, with the map for five couples, and the
largest share is at SS on VSS. At every corner the worst points lie in the
SRAM row, in the channels that the west SRAMs of couples 3 and 4 face, at
(140.6, 28.4) um on VDD and (183.5, 18.4) um on VSS. The drop is lower than
that of release 1.2 (2.61% and 2.63% at SS), whose M9 straps stand a pair
every 10.8 um against 6.0 um here. At TT the ten SRAMs draw 92.1 mW of the
total.

The SRAM's power comes from its typical view and the 3 mW that the
specification adds for each macro at every corner, so the figures of every
configuration are estimates.

Frequency-limit flag (ECO 1)
============================

``cpr16`` from release 1.2 holds every cycle in which ``f`` is at a limit in
bit 1 of ``status``, ``freq_limit_seen``, until a read reports it. The rule
and its cycle numbering are in the interface specification (Registers,
Frequency-limit flag). ``cpr`` stays at release 1.0 without the flag. The
change was made after release as an ECO on the routed database of release
1.1, so that the signed-off placement, tree and routing stay as they are.
``cpr20`` is synthesized from a copy with the same patch, so it has the flag
from its first synthesis (Twenty subcarriers (release 1.6)).

RTL
---

The frozen RTL, model and testbench stay unchanged, and make still rebuilds
the databases of releases 1.0 and 1.1 from them. The change is the patch
eco/freq_limit_seen.patch, which make applies to a copy under
build/cpr16_eco1/src. In that copy ``cpr_registers`` gains the flag register
``freq_limit_seen_q``, which resets with the other global registers, and bit
1 of the ``status`` slot. The clear needs the count of the read in its
snapshot cycle, which ``cpr_config`` already holds in ``tag_count_q[1]`` and
now passes on. No new register stands in the count's path.

.. list-table:: Flag register
   :header-rows: 1

   * - Cycle
     - Next value of ``freq_limit_seen_q``
   * - reset
     - 0
   * - snapshot cycle of a read that covers ``status``
     - ``L``
   * - any other cycle
     - ``freq_limit_seen_q`` OR ``L``

Netlist edit
------------

The patched RTL is synthesized with the released settings, and its netlist
is the reference of the ECO's equivalence checks. The edit of the released
netlist is worked out by eco/patch_netlist.py. It simulates both netlists on
the same 8,192 random values of every register, macro output and input port,
biased per register towards zero, all ones, the top bit alone, all bits but
the top one and small values, so that compares with the limits and address
decodes are exercised. A register input whose function differs marks a
change.

* The new register's input cone is copied from the new netlist, backwards
  until a net whose function exists in the released netlist, which then feeds
  the copy.
* A changed read-back bit (``read_data_q`` bit 1 of each of the four answer
  slots) keeps its data net and takes an OR with the new term. The term is
  the AND of nets of the new cone whose function exists in the released
  netlist (the slot decode of address 0x07, the read enable, the reset), and
  of one new net, the flag OR the limit.
* Gates left without a load are removed. Nets of ``freq_q`` and ``theta_q``
  may not feed the edit, and the script fails if they would.
* The patched netlist is simulated again and must equal the new netlist at
  every register input, clock-gate enable, macro input and output port.

The edit adds 15 cells: the scan flop of the flag, eight gates of its set and
clear logic, two gates shared by the slots and one AO31 per slot. It removes
none. Its inputs are 19 nets of the released netlist, among them the limit
compare ``freq_limit`` and the four slot decodes of 0x07. Sign-off's
equivalence check proves the ECO's netlist equal to the new netlist, and the
project's own proof (``make equivalence``) proves it equal to the patched RTL.

Scan, clock and layout
----------------------

The flag's flop is a scan flop inserted between two neighbours on one chain
that share a leaf net of the tree, nearest its logic, and it is clocked from
that leaf net. One chain becomes one flop longer, and full scan in eight
chains still holds. No other cell of the tree changes.

The ECO stage (eco/eco1.tcl) starts from the released database, rebuilt by
make. It locks every start cell, clears fill around the new cells' places
and legalizes only the new cells. It runs hold repair at FF with the 5 ps
margin on the flow's constraints, in which ``scan_en`` is free, so that both
the functional paths and the new scan links are timed. That repair mends
only ends under the margin and moves no cell. Global routing runs
incrementally, the wires of every net whose pins changed are removed and
routed again, and the gaps are filled. The stage then reads hold at FF in
modes ``func`` and ``shift``, each in a session of its own on the extracted
wires, and fails under 5 ps.

Sign-off
--------

Level ``cpr16_eco1`` includes the locked limits of ``cpr16`` unchanged and
judges the ECO's netlist and layout. Its frozen check compares the layout
with release 1.1's and keeps ports, pins, pin order, outline, placement and
clock tree, with the flag's flop listed as the one new clock sink. Goals
bound the cells added and removed and the nets rerouted, each derived from
the edit, the scan link, the clock leaf net and the hold buffers. They
belong to that level and are not part of the locked limits.

The testbench run ``limit_flag`` (seed 12) checks the flag at 16 subcarriers,
bit-exact against the patched model in every cycle, with checks of its own:
a one-cycle saturation between two reads, a one-cycle saturation in each
cycle from a read's snapshot to the next read's, reads while ``f`` stays at a
limit, reads from each start address and count that reach 0x07 and reads
that stop short of it, writes to ``status``, a loop clear, and reset in
mid-traffic with a read in cycle 0. The eleven released runs pass on the
patched copy too. Coverage of the patched design reaches every line and
branch. The sign-off draw of 30 mutants over the design seldom reaches one
flop and a few gates, so no mutant figure is claimed for the change.

Speed grade at 833 ps (release 1.3)
===================================

A faster speed grade of the chip runs every block at 1.2 GHz. Configuration
``cpr16_1200`` implements ``cpr16`` again at 833 ps, with release 1.2's
function (the frequency-limit flag included), the die, pins, bump map and
SRAMs of ``cpr16``, and every other target of the requirements. It is a new
implementation from synthesis, not an ECO. Its sources are the patched copy of
release 1.2 under build/cpr16_1200/src, made by the same rule. No RTL line
changes: the phase still leaves in cycle ``a + D + 16``, and the testbench
checks exactly that latency, so no latency cycle is free in this grade.

Clock and port budgets
----------------------

``core_clk`` runs at 833 ps (1/1.2 GHz, rounded down) in mode ``func``. Setup
uncertainty stays 27 ps and hold uncertainty 10 ps, since jitter and margin do
not shrink with the period, and the derates stay 5% (10% on the SRAM's
typical-only view). Scan shift stays at 10 ns with 4 ns port budgets. The
chip's port budgets scale with the period and are rounded up, so that the
block never gains from the rounding:

.. list-table:: Port budgets of ``cpr16_1200`` in mode func
   :header-rows: 1

   * - Ports
     - At 889 ps
     - Scaled by 833/889
     - Outside delay
     - Left inside the block
   * - ``lane_valid``, ``lane_data`` (in), ``lane_ready`` (out), test ports
     - 400 ps
     - 374.80 ps
     - 375 ps
     - 833 - 375 - 27 = 431 ps
   * - ``phase_valid``, ``phase_data`` (out)
     - 445 ps
     - 416.97 ps
     - 417 ps
     - 389 ps
   * - ``cfg_in_*``, ``cfg_out_*``
     - 490 ps
     - 459.13 ps
     - 460 ps
     - 346 ps
   * - ``rst_n``
     - max delay 889 ps
     -
     - max delay 833 ps
     -

The budgets count from the mean clock arrival at the registers, as at
889 ps. A same-cycle path from ``cfg_out_ready`` to ``cfg_in_ready`` would now
have 833 - 460 - 460 - 27 = -114 ps, so that rule stands. The constraints are
constraints/cpr_1200_func.sdc and constraints/cpr_1200_shift.sdc, and the
flow's copy with ``scan_en`` free is constraints/cpr_1200_flow.sdc. The
released constraints stay as they are.

Path budgets by class
---------------------

Each path class closes with its own clock-to-output, setup time and clock
term (late launch and early capture under the derates, less the common path's
pessimism). From release 1.1's routed paths at SS, moved to 833 ps, where
833 - 27 = 806 ps is available:

.. list-table:: Path classes at 833 ps, release 1.1's routed figures at SS
   :header-rows: 1

   * - Class
     - Clock to output
     - Logic and wire
     - Setup
     - Clock term
     - Sum
     - Short by
   * - ``theta_q`` to ``theta_q``
     - 106.6 ps
     - 669.5 ps
     - 38.0 ps
     - 22.8 ps
     - 836.9 ps
     - 31 ps
   * - tracker ``go_q`` to ``acc_q``
     - 108.1 ps
     - 680.9 ps
     - 31.6 ps
     - 16.4 ps
     - 837.0 ps
     - 31 ps
   * - estimator ``smooth_q`` to ``shadow_q``
     - 113.4 ps
     - 710.8 ps
     - 17.7 ps
     - 8.7 ps
     - 850.6 ps
     - 45 ps

So 5 to 7% must come out of the logic and wire of each class. The clock tree
is no lever: after pessimism removal the clock term is 9 to 23 ps, and a
register that feeds itself gains nothing from skew. The gain comes from
threshold voltage and sizing after placement, with SLVT kept well under its
28% limit, and from sums built for speed on the ``theta_q`` and ``acc_q``
adders alone. The flow reports the slack of each class apart at every stage
(``theta_q``, ``freq_q``, ``acc_q`` and ``shadow_q``).

Synthesis and starting utilization
----------------------------------

The core of ``cpr16`` is fixed, and each 1% of cell area after the scan swap
adds about 0.38 points of utilization to the starting 48%, so synthesis may
add at most about 1% of cell area over release 1.1's 9,380 um2. Synthesis at
833 ps throughout added 2.2% after the scan swap and would start at 48.9%, and
with area as its goal 1.5% and 48.6% (run trial-1200). So ``cpr16_1200`` is synthesized on the released functional constraints,
with the paths into ``theta_q`` and into every tracker's ``acc_q`` bounded at
790 ps (constraints/cpr_1200_synth.sdc). Only those sums are built for the
new clock; every other path keeps the released mapping. These bounds only
tighten paths; synthesis relaxes none, and sign-off times the layout on the
833 ps constraints alone. The bounded netlist has 9,413.4 um2 after the scan
swap (0.35% over release 1.1) and starts at 48.1% on the core of ``cpr16``.

Sign-off
--------

Level ``cpr16_1200`` includes its locked limits unchanged, with the same
clock, modes and port prefixes as ``cpr16``, and the die of ``cpr16`` as a
goal. Release 1.3 is that level's layout with its hand-off views, whose
timing models are written at SS and FF at 833 ps.

The testbench runs unchanged on the patched sources, with its twelve runs
bit-exact against the patched model, latency 16 and throughput 100%.
Sign-off's draw of 30 mutants on this level caught 29, and 20 of 20 in
control logic; the survivor is number 16 of the reciprocal's divider, the
same mutant as in the draw of ``cpr16`` on the same RTL, which cannot be seen
at a port in mode ``func`` as the Test section shows (runs closure-1200 and
Release 1.3).

Spare cells (release 1.4)
=========================

Changes after a tape-out are made in the metal layers alone, so the next
tape-out base carries spare cells spread over the standard-cell area.
Configuration ``cpr16_1200_spare`` is release 1.3's function, sources,
synthesized netlist, constraints, outline, pins, bump map and power grid (M9
straps at 6.0 um a pair, with feed points written for this level), laid out
again with 66 spare groups, and it is release 1.4 for the 1.2 GHz grade. Its
use at 889 ps is not claimed without a sign-off run of the same layout at
889 ps. The figures of this section come from run spare-1, the level's first
layout.

Group
-----

A group is one run of 16 cells in one row, 6.264 um long and 1.69 um2 in
area, in the order of the table from west to east, with a spare flop at each
end. Every input of a gate sits on one of the group's two tie nets, so that no
input floats and every output rests at a known level. The NAND2, AND2, AOI22
and XOR2 take the tie-high net and the others the tie-low net, so both tie
cells drive loads.

.. list-table:: Cells of a spare group, west to east
   :header-rows: 1

   * - Cell
     - Count
     - Width
     - Inputs
     - Output at rest
   * - ``SDFHx1`` (one at each end)
     - 2
     - 1.350 um
     - D on tie-low, SE on ``scan_en``, CLK on ``clk``, SI from its chain
     - QN drives the next scan input of its chain
   * - ``TIELOx1``
     - 1
     - 0.162 um
     - none
     - drives the tie-low net
   * - ``INVx1``
     - 2
     - 0.162 um
     - tie-low
     - 1
   * - ``BUFx2``
     - 1
     - 0.270 um
     - tie-low
     - 0
   * - ``NOR2xp33``
     - 2
     - 0.216 um
     - tie-low
     - 1
   * - ``OR2x2``
     - 1
     - 0.324 um
     - tie-low
     - 0
   * - ``OAI22xp5``
     - 1
     - 0.324 um
     - tie-low
     - 1
   * - ``NAND2xp5``
     - 2
     - 0.216 um
     - tie-high
     - 0
   * - ``AND2x2``
     - 1
     - 0.324 um
     - tie-high
     - 1
   * - ``AOI22xp5``
     - 1
     - 0.324 um
     - tie-high
     - 0
   * - ``XOR2xp5``
     - 1
     - 0.486 um
     - tie-high
     - 0
   * - ``TIEHIx1``
     - 1
     - 0.162 um
     - none
     - drives the tie-high net
   * - Group
     - 16
     - 6.264 um
     -
     -

A metal-only change can neither resize nor swap a cell, so a spare is used at
the drive and threshold with which it was placed. Every spare is RVT, which
leaks far less than LVT and SLVT while the spares stand unused, and has a
small drive. ``SDFHx1``, ``BUFx2``, ``NOR2xp33``, ``AND2x2``, ``OR2x2`` and
``XOR2xp5`` are the smallest of their function in the library, and
``INVx1``, ``NAND2xp5``, ``AOI22xp5`` and ``OAI22xp5`` are one or two steps
above its ``xp33`` cells. A spare flop has no reset pin. Every register of the
block but the two synchroniser flops takes its reset value at a clock edge, so
a new state bit is a spare flop with a spare gate in front of its D that
forces the reset value while its region is in reset.

Sites
-----

The groups stand on an array of 10 columns and 7 rows over the core. The
column pitch is the core width over 10, 192.672 / 10 = 19.27 um, and column
``c`` is centred (``c`` + 0.5) pitches from the core's west edge. The rows are
20 um apart. Row 0 runs through the middle of the lane band, the 7.02 um of
rows between the core's south edge and the halos of the register file
couples, at 4.05 um from the die's south edge, so that the lane capture
registers under the couples have a group below them (Design review, case 33).
Row 6 runs 4.7 um inside the core's north edge. Row 1, at 24.05 um, crosses
the register file band, and its sites in columns 1, 3, 6 and 8 fall inside a
couple or its 1.08 um halo and are left out, so the array has 70 - 4 = 66
sites. Each group goes at the legal spot nearest its site, on
whole placement sites of the nearest row with room, clear of taps and of
groups placed before it.

In the open array a point lies at most half a column pitch and half a row
pitch from a site, 9.6 + 10.0 = 19.6 um (Manhattan), and the limit is 25 um
from any standard cell's centre to the nearest group's centre on the placed
layout. The largest distance is 21.3 um on both the placed and the final
layout, beside the fourth couple, where site 8_1 is left out. The groups hold
1,056 cells and 111.62 um2, 1.2% of the netlist's 9,413.4 um2, and add about
0.5 points of utilization, 48.3% against release 1.3's 47.8% after placement
and 49.3% against 48.6% on the routed layout (run closure-1200 for
release 1.3).

Most functional changes land in the configuration front end ``u_cfg``, the
register bank ``u_regs`` and the loop filter ``u_loop`` at the centre, so
each gets a group among its registers. An array site inside the middle half
of a unit's registers in x and in y serves it as it stands. Otherwise the
nearest free site moves to the median of the unit's registers and keeps its
array name. Site 5_4 lies among the registers of ``u_cfg``, and sites 6_4 and
5_3 move to the medians of ``u_regs`` and ``u_loop``. A unit is served when a
group's centre lies inside the middle 80% of its registers in x and in y,
which leaves room for the registers to move in repair. On the final
layout ``u_cfg`` and ``u_regs`` each hold groups 5_3, 5_4 and 6_4, and
``u_loop`` holds 5_3 and 5_4.

Connections and names
---------------------

Each group has a tie-low net, driven by its ``TIELOx1``, and a tie-high net,
driven by its ``TIEHIx1``, as the group table gives. Gate outputs are left
unconnected. A spare flop's D is on the tie-low net, its scan enable on
``scan_en`` through the scan-enable buffers, and its clock pin on ``clk``, so
that the tree builder makes it a leaf sink like any register. It takes a
place on the nearest chain when the chains are stitched by place, and its
inverting output drives the next scan input. A change that uses a spare flop
therefore rewires only its D and output, and keeps full scan, the chain order
and the tree. The 132 spare flops lengthen the chains to 1,366 and 1,367
flops. Chains 0 to 7 hold 20, 12, 20, 18, 0, 22, 20 and 20 of them.

The gates, the tie cells and both tie nets of every group have dont_touch, so
that repair neither sizes, buffers nor removes them. The spare flops do not,
because the tree builder stops at a dont_touch flop and would leave it off the
tree. Every spare cell, flops included, is placed locked, and the DEF shows it
as fixed.

.. list-table:: Names
   :header-rows: 1

   * - Object
     - Name
     - Example
   * - Cell
     - ``spare_<column>_<row>_<cell>_<n>``, with ``n`` counting from 0 for each cell of the group
     - ``spare_5_4_NAND2xp5_1``
   * - Tie-low net
     - ``spare_<column>_<row>_tie_low``
     - ``spare_5_4_tie_low``
   * - Tie-high net
     - ``spare_<column>_<row>_tie_high``
     - ``spare_5_4_tie_high``

Columns count from 0 in the west and rows from 0 in the south. The spare
cells stand at the top level of ``cpr16``, outside ``u_core``.

Flow
----

The groups go in within the global placement stage, after global placement
and before the chains are stitched, and only for the configurations that the
flow settings name (``cpr16_1200_spare`` alone). The sites are found by query
from the rows, taps, register files and halos. Stitching then takes the spare
flops with the other scan flops by place, and the stage legalizes the other
cells around the locked groups before it saves the placed layout. The
released configurations source nothing new in that stage.

A later metal-only change keeps every cell of this layout, fill included, of
the same type in the same place, and changes only wires and vias. It takes a
spare gate's inputs off their tie net and loads its output, or rewires a
spare flop's D and output, and it adds, removes, moves and resizes no cell.

Check
-----

``make check-spares CONFIG=cpr16_1200_spare SPARE_STAGE=<stage>`` reads the
database of stage ``4_global_place``, ``6_cts`` or ``final``, which keeps
dont_touch, and fails unless every item below holds.

.. list-table:: Items of the spare check
   :header-rows: 1

   * - Item
     - Holds when
   * - ``groups``, ``contents``
     - 66 groups, each of the 16 cells of the group table at RVT, all named as above
   * - ``ties``, ``gate_inputs``, ``gate_outputs``
     - each tie cell drives its group's net, every gate input is on one of its group's tie nets, and no gate output has a load
   * - ``dont_touch``
     - every gate and tie cell has dont_touch
   * - ``flop_data``, ``flop_enable``, ``flop_chain``
     - each spare flop has D on its group's tie-low net, its scan enable buffered from ``scan_en`` without inversion, and a place on a chain from a ``scan_in`` port, with its output reaching the next scan input or a ``scan_out`` port
   * - ``leaf``
     - each spare flop is clocked from a buffer or inverter of the tree that also clocks other registers, judged on the tree and final layouts only
   * - ``reach``
     - the largest distance from a standard cell's centre to the nearest group's centre is at most 25 um
   * - ``unit_u_cfg``, ``unit_u_regs``, ``unit_u_loop``
     - a group's centre lies inside the middle 80% of the unit's registers in x and in y

It passes on the placed layout (13 items, ``leaf`` skipped, since the tree
does not exist yet), on the tree layout and on the final layout (14 items).
``make spare-faults`` builds two bad inputs from a database and expects the
check to fail on each. With group 4_3 taken out and its flops bridged out of
their chain, it reads 65 groups and a largest distance of 27.6 um. With one
input of ``spare_4_3_NAND2xp5_0`` left floating, it reads one gate input off
its tie nets. Both were caught on the placed and the final layouts. The
sign-off command's structure, equivalence and crossings checks and the scan
shift through every chain run on the layout with spares.

Frequency freeze (ECO 2)
========================

Release 1.5 adds bit 2 of ``loop_control``, ``freeze``, to the 1.2 GHz grade.
While ``freeze`` is 1 and ``hold`` is 0, ``theta`` goes on tracking and ``f``
keeps its value. Firmware can then keep the frequency estimate while the
phase still tracks, for instance after a large frequency step has driven
``f`` to a limit. ``hold`` cannot do this, because it stops both. The
register, its write and read-back rules and the requests that meet on it are
in the interface specification (Registers, Frequency freeze). Of the
released levels only ``cpr16_1200_eco2`` has the bit, and ``cpr20`` has it
from its first synthesis (Twenty subcarriers (release 1.6)). It was added
after release 1.4 in the metal
layers alone, on that release's routed database with its spare cells, so
every cell of that layout keeps its type and place. Release 1.2 at 889 ps has
no spare cells and does not get the bit. The figures of this section come
from run eco-2.

Loop filter
-----------

``freeze`` acts on the frequency update in the cycle in which ``hold`` acts.
For the word that left the lines in cycle ``t``, with ``hold`` 0 and no clear
in cycle ``t + 8``:

.. code-block:: text

   theta(t+9) = (theta(t+8) + f(t+8) + Kp(t)) mod 2**24
   f(t+9)     = f(t+8)                    if freeze is 1 in cycle t+8
              = sat(f(t+8) + Ki(t))       otherwise

Hold and clear keep their rules (`Loop hold and clear`_), so hold wins over
``freeze`` and a clear zeroes ``f`` whatever ``freeze`` is. The bits written
with a clear take effect with it and act on the updates that follow, so after
a write of 0x0006 ``f`` stays at 0 and ``theta`` moves by ``Kp`` alone. The residual trackers, the estimators,
the weights and the epoch count do not see ``freeze``. In the patched RTL
``freq_q`` loads when ``hold`` and ``freeze`` are both 0, or in reset or a
clear, and ``theta_q`` keeps its own enable (``hold`` 0, or reset or clear).

Sources
-------

The frozen RTL, model and testbench stay unchanged, and make still rebuilds
release 1.4's database from them. The change is a second patch,
eco/loop_freeze.patch, which make applies after eco/freq_limit_seen.patch to
the copy under build/cpr16_1200_eco2/src. In that copy ``cpr_registers``
gains ``freeze_q``, which resets with the other global registers, is loaded
from bit 2 on every write to 0x06 and is read back in bit 2 of that address.
``cpr_loop_filter`` gives ``freq_q`` an enable of its own, ``cpr`` carries
the bit between the two, and the model follows the same rules.

The testbench already has twelve runs, the most that sign-off allows, so the
patch extends the run ``loop`` (seed 11) with the freeze cases instead of
adding a run. The run compares every output with the patched model in every
cycle, and checks ``theta``, ``f``, every ``r(k)``, ``loop_control`` and
``status`` by its own reads in these cases:

* freeze during traffic with ``f`` away from a limit,
* freeze with hold, then hold released with ``freeze`` kept,
* a write of ``freeze`` and one of its release in the cycle of a loop update,
  four times at random distances, each with ``f`` read in the cycle after
  the write takes effect,
* the clears 0x0006, 0x0002 and 0x0007 while frozen,
* ``loop_control`` read just before and just after each of seven writes, and
  in every read from 0x03 to 0x06 whose count reaches 0x06,
* freeze at each limit while the error pulls ``f`` the other way, with
  ``status`` read while frozen and after the release,
* reset alone in mid-traffic with ``freeze`` set and a read of
  ``loop_control`` in cycle 0, and a write of ``freeze`` accepted in cycle 0
  after a reset with ``hold`` and ``freeze`` set.

The twelve runs pass on the patched copy, and coverage of the patched design
reaches 512 of 512 lines and 219 of 219 branches (sign-off bench and
coverage of ``cpr16_1200_eco2``). The sign-off draw of mutants seldom reaches
so small a change, so no mutant figure is claimed for it.

Netlist edit
------------

The start is the final database of level ``cpr16_1200_spare``, rebuilt by
make from the committed files, whose DEF equals release 1.4's (SHA-256
0334e9a5...). The patched RTL is synthesized with release 1.3's settings.
That netlist shows the logic to add and is the reference of the edit's check,
but none of its cells is copied. eco/freeze_edit.py writes the change as a
small netlist of NAND2, NOR2 and INV gates with one AND2 and one OR2, and
maps it onto spare cells.

Each operand of the change is a start net found by its function. Every net of
the start netlist is simulated on 8,192 random values of the registers, macro
outputs and input ports, and an operand is a net whose value equals its
definition over the registers, in either polarity: the hold bit, the reset, a
write to 0x06 and its data bits, the loop clear, the read strobe and the four
slot decodes of 0x06. Among equal nets the edit takes a gate output before a
register output or a hold buffer, then the driver with the most drive for each
load.

The change was planned with the frequency registers taking their update
enable from one OR2x4 fed by the inverted ``hold``, apart from the phase
registers. That is not so on release 1.4's database, nor in release 1.3's
synthesized netlist. The edit finds the enable by its function (``hold`` 0,
or reset or clear). The OR2x4 ``_108002_`` drives ``_056906_``, an INVx6
drives its complement ``_056907_``, and an INVx3 added by repair
(``rebuffer1189``) drives a second copy, ``net1189``. These three nets feed
both the frequency registers (71 pins, which keep the enable) and the phase
registers (31 pins, 4 of them on ``_056906_``, 20 on ``_056907_`` and 7 on
``net1189``). Rewiring the OR2x4's inverted-hold input alone would therefore
freeze ``theta`` as well. The edit rewires that input to a NOR2 of ``hold``
and ``freeze``, and moves the 31 phase-register pins to a new phase enable
(an OR2 of the inverted ``hold`` and the reset-or-clear net) and its
complement (an AND2 of ``hold`` and the complement of reset-or-clear). So
``theta`` keeps its old enable, and ``f`` gets (``hold`` 0 and ``freeze``
0) or reset or clear.

The state bit is spare flop ``spare_6_4_SDFHx1_0`` of group 6_4, the group
nearest the median of the 127 registers of ``u_regs`` (118.0, 77.9 um). Its
D takes the next state from five gates: bit 2 of the bus data on a write to
0x06, 0 in reset, and the bit itself otherwise. Its inverting output QN
carries the inverted ``freeze`` and keeps the chain link, and a spare INV
gives ``freeze``. For the read-back, the bit 2 register of each of the four
answer slots (``read_data_q[2]``, ``[18]``, ``[34]`` and ``[50]``) keeps its
old data and takes an OR with the AND of its slot's decode of 0x06, a read
outside reset, and ``freeze``. The read strobe, the reset and ``freeze`` are
combined once for the four slots. Where the old data net is driven by an
inverter (slots 0, 1 and 3), the inverter's input serves as the complement.

Of the ten kinds of gate and flop in a group, six occur once (``BUFx2``,
``AND2x2``, ``OR2x2``, ``AOI22xp5``, ``OAI22xp5``, ``XOR2xp5``), and a group
that gives one of them up no longer keeps a free cell of every kind. The logic
is therefore mapped onto ``NAND2xp5``, ``NOR2xp33`` and ``INVx1``, which every
group holds twice, with at most one cell of a kind taken from a group. The
AND2 and OR2 of the phase enable are the exception. They come from group 5_3
beside the phase registers, because a chain of the smallest NAND2, NOR2 and
INV cells missed setup at SS on the loop clear's path.

The gates take their groups one at a time, in a fixed order of how little
slack their paths have. The four read-back NAND2s, whose old data already
arrives late, come first, then the inverter of slot 2's old data, the NOR2 of
the frequency enable, the slot terms, the gates of the state bit's next state
and the phase enable. The read strobe's NOR2 and NAND2 and the inverter of the
state bit come last. A ``NOR2xp33`` whose only load is an inverter takes one
group together with that inverter, where both kinds are free, so each slot's
term and the keep term sit beside their complements.

Each gate, or such a pair, takes the free group that gives the least weighted
wire to its drivers and loads. A wire is weighted by its driver, the more the
weaker it pulls: 3 for a ``NOR2xp33``, 1.5 for a ``NAND2xp5``, 1 for an
``INVx1``, 0.75 for the AND2 and OR2, and for a start cell 1.5 divided by its
drive, at most 4.5. The connections with the least slack count more. The
wires from the new flop's output and those from the old data and the term
into each read-back gate count three times, and the wires from the frequency
enable's NOR2 to the OR2x4 and from each read-back gate to its register count
twice.

Runs of the stage while the mapping was developed for run eco-2 showed the
phase registers at -9.3 ps with a NAND2 and an INV for the phase enable,
and the read-back and freeze paths at up to -272 ps where the mapping
had spread ``NOR2xp33`` cells over long wires. The mapping before the present
one, whose layout passed the sign-off command, failed the project's own
loop-register check, which estimates the wires from placement, with
``freq_q[15]`` at -0.7 ps. The new flop's output drove three far gates, and
the NOR2 of the frequency enable sat 27 um from its OR2x4. With the present
order and weights that NOR2 sits in group 5_3 beside the OR2x4, and the check
reads ``theta_q`` +52.0, ``freq_q`` +84.2 and ``acc_q`` +35.4 ps (run
eco-2).

Once the gates are placed, the edit computes the reach, the largest distance
from a standard cell to a group that keeps a free cell of every kind, and refuses a mapping beyond
25 um. In run eco-2 the reach is 21.3 um over 65 of the 66 groups, the same
figure as release 1.4's, with group 5_3 the one group left incomplete.

.. list-table:: Spare cells used (run eco-2)
   :header-rows: 1

   * - Group
     - Centre (um)
     - Cells used
     - Functions
   * - 4_3
     - 87.1, 64.1
     - NOR2xp33, NAND2xp5
     - bit 2 of the bus data forced to 0 in reset, its load on a write to 0x06 or in reset
   * - 4_4
     - 87.1, 84.1
     - NAND2xp5, NOR2xp33, INVx1
     - next state of ``freeze``, slot 3's term and its complement
   * - 5_3
     - 107.5, 79.2
     - NOR2xp33, OR2x2, AND2x2, INVx1, NAND2xp5
     - frequency update (neither ``hold`` nor ``freeze``), phase enable and its complement, complement of the old read-back bit 34, read-back bit 34
   * - 5_4
     - 106.3, 84.1
     - NOR2xp33, INVx1, NAND2xp5
     - slot 2's term and its complement, read-back bit 50
   * - 5_5
     - 106.3, 104.1
     - INVx1, NOR2xp33, NAND2xp5
     - ``freeze`` from the flop's QN, a read with ``freeze`` set, and its complement outside reset
   * - 6_3
     - 125.6, 64.1
     - NOR2xp33, INVx1, NAND2xp5
     - slot 1's term and its complement, read-back bit 18
   * - 6_4
     - 117.6, 78.2
     - SDFHx1, NOR2xp33, INVx1, NAND2xp5
     - ``freeze`` register, slot 0's term and its complement, read-back bit 2
   * - 6_5
     - 125.6, 104.1
     - NOR2xp33, INVx1
     - keep a set ``freeze``, and its complement

The edit takes 24 gates and one flop from eight groups. Besides the used
flop's D it moves 36 start pins onto new nets: the OR2x4's input, the 31
phase-register pins and the D of the four read-back registers. It writes
the change for the layout stage as lines of plain words to
build/cpr16_1200_eco2/flow/eco2_edit.txt, and the operands, enable nets and
places that it chose to eco2_edit.rpt beside it. Its own check (``--check``)
applies the edit to the start netlist, simulates it with the spare flop
standing for ``u_core.u_regs.freeze_q``, and finds it equal to the
resynthesized patched netlist at all 12,290 endpoints (register inputs,
clock-gate enables, macro inputs and output ports) on 8,192 random patterns.

Layout
------

A change in the metal layers adds, removes, moves and resizes no cell, fill
included. Only wires and vias change. Signals are routed on M2 to M7 with
pins on M1, so M8, M9, the vias above M7 and the supply grid stay as they
are. A hold fix, where one is needed, uses spare buffers, inverter pairs or
a longer route, never a new cell. Run eco-2 needed none.

The used flop keeps its clock leaf net (``clknet_leaf_133_clk``), scan
enable, scan input and place on its chain, and only its D moves. The chains,
their lengths and the scan shift are therefore those of release 1.4, and no
cell of the tree changes.

The change is one make target, ``make eco CONFIG=cpr16_1200_eco2``. It first
builds release 1.4 to GDS from that release's configuration, and reruns each
step only when the content of its inputs changes. The steps are:

1. The mapping (eco/freeze_edit.py) and its check (``--check``).
2. The layout stage (eco/eco2.tcl) on the start database. Spare gates and
   tie nets carry dont_touch, and the database refuses to rewire a pin of a
   dont_touch cell or net, so the stage lifts it on exactly the used cells
   and their groups' tie nets, makes the connections and sets it again. It
   fails unless every cell keeps its master, place and orientation. Global
   routing then runs incrementally, and the wires of every net whose pins
   changed are destroyed and routed again. The router's checker must find
   no rule violation and no antenna net, and the wires are then extracted.
3. Hold at FF in modes ``func`` and ``shift``, each read in a session of its
   own on the extracted wires (eco/eco2_hold.tcl). The step fails under
   5 ps over the block or at the register ends of the change.
4. The connection list (eco/connections.py), written from the start and
   final DEFs.

eco/eco2.mk is read for this level alone.

.. list-table:: Figures of the ECO stage (run eco-2)
   :header-rows: 1

   * - Figure
     - Value
   * - Spare cells used
     - 24 gates and 1 flop in 8 groups
   * - Start pins moved onto new nets
     - 36
   * - Edit check
     - 12,290 of 12,290 endpoints equal on 8,192 patterns
   * - Reach over the groups that keep a free cell of every kind
     - 21.3 um over 65 of 66 groups, group 5_3 incomplete (at most 25 um)
   * - dont_touch lifted and set again
     - 40 objects: the 24 used gates and the 16 tie nets of their groups
   * - Nets whose pins changed, routed again
     - 63
   * - Rule violations and antenna nets after routing
     - 0 and 0
   * - Hold at FF in modes ``func`` and ``shift``
     - +6.2 ps over the block and +54.5 ps at the 27 register ends of the change in each mode (at least 5.0 ps)
   * - Setup at SS after extraction (flow report)
     - +12.5 ps, at an estimator shadow register, as on release 1.4
   * - ``theta_q`` and ``freq_q`` setup at SS (flow report)
     - +49.5 and +77.4 ps, against +51.4 and +77.7 ps in the same report on release 1.4's database (run spare-1)
   * - Cells, cell area, SLVT share
     - 69,744, 9,802.3 um2 and 13.1%, as on release 1.4

The flow's own hold report after extraction, on its constraints with
``scan_en`` free and both corners read together, gives +4.7 ps at the lane
input ``lane_data[130]``. It gives the same figure at the same end on
release 1.4's database, where sign-off read +5.5 ps (run spare-1).

Connection list
---------------

eco/connections.py compares the start and final DEFs net by net, pins and
wire shapes, and writes build/cpr16_1200_eco2/flow/eco2_connections.txt. The
list names every spare used with its function and connections, every start
pin moved, every net whose wires changed with its kind and reason, every
layer with a changed shape and the edit's reach. The script fails when a
component was added, removed, moved or changed, or when the special nets
(the supply grid) differ.

.. list-table:: Nets rerouted by kind (run eco-2)
   :header-rows: 1

   * - Kind
     - Nets
     - Reason
   * - new
     - 24
     - the output net of each used gate
   * - changed
     - 24
     - pins changed: the three enable nets lost the 31 phase-register pins, the inverted ``hold`` left the OR2x4's input, the old read-back data nets lost their registers, and operands, the used flop's QN among them, now also feed a spare
   * - tie
     - 15
     - a used spare's input left its group's tie net (both nets of seven groups, and the tie-low net of group 6_5, whose two used cells sit on it)
   * - moved
     - 3
     - pins unchanged, wires moved by the router beside a changed net
   * - hold
     - 0
     - no net was split or lengthened for hold
   * - Total
     - 66
     -

The changed shapes lie on M1 to M7 and V1 to V6. No shape changed on M8, M9
or the vias above M7.

Checks
------

The spare check runs on the final layout with the connection list
(``make check-spares CONFIG=cpr16_1200_eco2``). It takes the used cells from
the list and judges them by it. Three items are added and six read as below,
and the other items are those of release 1.4.

.. list-table:: Items of the spare check on the changed layout
   :header-rows: 1

   * - Item
     - Holds when
   * - ``connections``
     - every line of the list is read, with at least one spare line and at most one reach line
   * - ``used_cells``
     - each listed cell is a spare of its listed group
   * - ``used_pins``
     - every signal pin of a used cell is on its listed net, and a used flop's D is off its tie-low net
   * - ``ties``, ``gate_inputs``, ``gate_outputs``, ``flop_data``
     - as in release 1.4 for every unused spare, and no tie net drives a pin outside the spares
   * - ``dont_touch``
     - every gate and tie cell has dont_touch, the used gates included
   * - ``reach``
     - the largest distance from a standard cell's centre to the centre of a group that keeps a free cell of every kind is at most 25 um, with the used spares measured as standard cells

On the final layout of release 1.5 (the layout of run eco-2, rebuilt in the
release build) the check passed all 17 items: 25 used cells in 8 groups, all
70 of their signal pins on their listed nets, no unused gate input off its
tie nets and no unused output loaded, dont_touch on every gate and tie cell
with the 24 used gates among them, 132 spare flops on their chains and leaf
nets, and a reach of 21.3 um over 65 of 66 groups, group 5_3 incomplete.
``make spare-faults`` on this layout adds the bad input
``spare_used_unlisted``, the connection list with the first used spare gate
left off, on which the check must fail with one unused gate output loaded
(Release 1.5, Bad inputs).

Sign-off
--------

Level ``cpr16_1200_eco2`` (signoff/cpr16_1200_eco2.toml) includes the
locked limits of ``cpr16_1200`` unchanged, with the same clocks, modes and
port prefixes, and judges the ECO's netlist and layout with the patched
sources. Its frozen check takes release 1.4's final DEF as the start and
keeps ports, pins, pin order, outline, base layers and clock tree, and the
layers M8, M9, V7, V8 and V9. Its goals belong to the level and are not part
of the locked limits.

.. list-table:: Goals of ``cpr16_1200_eco2``
   :header-rows: 1

   * - Figure
     - Bound
     - Reason
   * - ``cells_added``, ``cells_removed``, ``cells_moved``, ``cells_resized``
     - 0 each
     - a change in the metal layers keeps every cell, fill included
   * - ``nets_rerouted``
     - at most 66
     - the count of the connection list, each kind with its reason: 24 new, 24 changed, 15 tie and 3 moved nets, none for hold

Beside the command, ``make signoff`` runs the project's own checks on the
final layout, among them the scan shift through every chain, the proof of
the final netlist against the patched RTL (``make equivalence``) and the
spare check above. The sign-off equivalence pairs the spare flop with
``u_core.u_regs.freeze_q`` by itself. The project's own proof does not: it
ends with no answer, the new register and the spare flops without a partner,
unless the proof's copy of the netlist gives the spare flop the RTL
register's name. The stage writes that pair to eco2_registers.txt, and the
proof takes it (tools/README.rst).

Reset assertion (ECO 3)
=======================

Releases 1.0 to 1.5 clear both stages of the reset synchroniser, and the
second stage drives, as data, registers that have no clear: the five region
registers, the ``2N`` port copies behind ``lane_ready`` and ``phase_valid``,
and ``ready_q`` and ``out_valid_q`` of the configuration unit, 39 registers
in ``cpr16``. A fall of ``rst_n`` reaches them after their own wire and gate
delays, so at the edge after a late fall some of them take the assertion and
others do not. A port can then be ready for a cycle in which the logic
behind it is in reset, the regions can enter reset a cycle apart, and each of
these registers can go metastable. ECO 3 takes the clear off the second
stage, which then samples the first at every edge, so that every register
behind it samples a synchronous signal (`Reset`_). It is made in the metal
layers of release 1.2 as level ``cpr16_eco3`` (release 1.7) and of release
1.5 as level ``cpr16_1200_eco3`` (release 1.8), and ``cpr20`` is
synthesized with it.

Sources
-------

The change is a third patch, eco/reset_assert.patch, applied after ECO 1's
patch (``cpr16_eco3``) or after ECO 1's and ECO 2's (``cpr16_1200_eco3`` and
``cpr20``) to a copy of the frozen sources. In ``cpr_reset_sync`` the second
stage becomes a plain register. The model's synchroniser follows it, and the
testbench checks in every cycle of every run that the ports are closed in
exactly the cycles in which the model is in reset, two cycles after ``rst_n``
was low. The run ``reset`` adds the entry: a lane word and a configuration
header offered in the cycle after ``rst_n`` falls are taken and handled, and
every port is closed in the cycle after that. The run ``short_reset`` checks
that a pulse with no rising edge gives one cycle in reset, and the scan-mode
part checks its entry and release offsets. These runs fail on the unpatched
RTL.

Netlist edit
------------

In both released netlists the second stage is a ``DFFASRHQNx1_ASAP7_75t_R``
whose ``SETN`` is on the net of a ``TIEHIx1_ASAP7_75t_L`` that also holds the
first stage's ``SETN``. The edit moves its ``RESETN`` from the buffered
``rst_n`` net to that tie net, so the cell stays where it is, off the scan
chains, and acts as a plain register. No cell is added, removed, moved or
resized. eco/eco3.tcl finds the cell by name, refuses any other master or a
set pin on anything but one tie-high cell, makes the move on the released
database, and routes the two nets whose pins changed on M1 to M7. Hold at FF
is then read in each mode on the extracted wires, over the whole block and at
the second stage and every register behind it.

Constraints and crossings
-------------------------

The levels with ECO 3 use constraints of their own (cpr_sync_* at 889 ps and
cpr_1200_sync_* at 833 ps), equal to the released ones but for ``rst_n``. In
mode ``func`` the bound and the missing hold check of ``rst_n`` end at the
first stage's ``RESETN``, the only pin that it reaches there. In mode
``shift`` it still feeds the region registers through the scan bypass and
keeps the released exceptions. Synthesis reads the released functional
constraints, in which ``rst_n`` is a reset input. The reset crossing names the
first stage as its only receiver. Each region register's bypass gate is
synthesized as one ``OA222`` that takes ``rst_n`` on two inputs and is, with
``scan_mode`` low, the second stage's output alone. The crossing search
propagates constants but does not simplify the gate, so it finds a path from
``rst_n`` to the five region registers, which a second entry lists with that
reason.

Reset check
-----------

``make reset-check`` (scripts/reset_assertion.py) reads a gate-level netlist
with the slow corner's Liberty, holds ``scan_mode`` and ``scan_en`` at 0, and
works out for each gate whether an input can move its output with the others
as they are. It fails unless ``rst_n`` reaches no data, scan, enable or clock
pin of a register, and each register that ``rst_n`` clears is sampled by at
most one register that it does not clear. On the synthesized and final
netlists of release 1.1, and the final netlists of releases 1.2 and 1.5, the
second stage is sampled by the 39 registers and the check fails. On the
netlists with ECO 3 ``rst_n`` clears one register, the first stage, whose only
load is the second. Its bad inputs (``make reset-check-fault``) are release
1.1's synthesized netlist, and the same netlist with ``scan_mode`` free, where
``rst_n`` reaches the five region registers. The check reads structure only:
it does not judge recovery and removal timing, which the timing checks do,
and it judges each gate alone, so logic that splits and rejoins across gates
can make it fail a correct netlist but not pass a faulty one.

Sign-off
--------

Levels ``cpr16_eco3`` and ``cpr16_1200_eco3`` include the locked limits of
``cpr16`` and ``cpr16_1200`` unchanged. Their frozen checks take the final
DEF of release 1.2 or 1.5 as the start and keep ports, pins, pin order,
outline, base layers and clock tree, and the layers M8, M9, V7, V8 and V9.

.. list-table:: Goals of ``cpr16_eco3`` and ``cpr16_1200_eco3``
   :header-rows: 1

   * - Figure
     - Bound
     - Reason
   * - ``cells_added``, ``cells_removed``, ``cells_moved``, ``cells_resized``
     - 0 each
     - a change in the metal layers keeps every cell, fill included
   * - ``nets_rerouted``
     - 2 to 5
     - the reset net that loses the pin and the tie net that takes it, and up to three neighbours that the router moves beside them

Twenty subcarriers (release 1.6)
================================

A second chip of the family has twenty subcarrier equalizer lanes, the top of
the block's range. Level ``cpr20`` implements the block for it at 889 ps
(1.125 GHz), with every target of the requirements, on an outline of its own.
Its top module ``cpr20`` holds ``cpr`` at ``SUBCARRIERS`` = 20 as
``u_core``, so its GDS cell, LEF macro and Liberty cell never collide with
those of ``cpr`` or ``cpr16``. It carries the function of release 1.5 and is
laid out with spare groups from its first placement, so that it can serve as
a tape-out base for changes in the metal layers. Release 1.6 will be this
level's layout with its hand-off views. The trial synthesis, floorplan,
placement and drop of run trial-20 fixed the outline, and run pass-20 is the
first full pass on it, whose final DEF equals the trial's. Run reset-20 laid
the level out again on the same outline with ECO 3's patch (`Reset assertion
(ECO 3)`_), and its layout is the level's now. Each figure of this section
names its run.

Sources
-------

``make`` builds ``cpr20`` from a copy of the RTL, model and testbench under
build/cpr20/src, patched with eco/freq_limit_seen.patch, eco/loop_freeze.patch
and eco/reset_assert.patch, the patches of the ECO levels. ``status`` bit 1,
``loop_control`` bit 2 and the synchronised reset assertion are therefore in
the netlist from its synthesis, and no netlist edit is made. The committed RTL, model and testbench stay as
they are.

The parameterised RTL and model had not run at 20 subcarriers before this
level. The twelve testbench runs at 20 pass bit-exact against the patched
model, with a latency of 16 cycles and a throughput of 100%, and coverage of
the patched design reaches 512 of 512 lines and 219 of 219 branches
(sign-off bench and coverage of ``cpr20``, run pass-20). A fault that showed only at 20
would be fixed by a third patch in eco/, applied after the two released
patches to the copy of ``cpr20`` alone, with the failing run as its reason. A
change to the shared RTL would resynthesize ``cpr`` and ``cpr16`` and break
the edits of the ECO levels, which are tied to their start netlists
(Design review, case 40). No patch was needed for 20 alone. The reset
repair, ECO 3's patch, serves every level that a chip takes.

Function at twenty subcarriers
------------------------------

``cpr20`` has ten SRAMs, 40 weighting multipliers, a combining tree of 40
operands, 20 estimators and 20 trackers. Each half sum adds five columns
(pairs 0 to 4 in the west and 5 to 9 in the east) in its one stage. The
weight sum is 13 bits and the root sum 26 bits wide (`Sum widths`_). The
pipeline keeps its 16 cycles beyond ``D``, because its register stages do not
depend on the operand count, and the testbench checks the phase at exactly
``a + D + 16``. The per-subcarrier registers run from 0x40 to 0x8F
(interface specification, Registers).

Size
----

The size was planned at about 75,500 synthesized cells, since the count grows
from 45,669 at 12 subcarriers to 60,593 at 16, about 3,730 a subcarrier. The
trial synthesis with the released settings at 889 ps comes 2.9% under that.
The ceiling of the synthesized netlist is 151,000 cells, twice the estimate.

.. list-table:: Trial synthesis of ``cpr20`` at 889 ps (run trial-20)
   :header-rows: 1

   * - Kind
     - Cells
   * - Logic gates
     - 46,201
   * - Registers
     - 13,297
   * - Clock gates
     - 40
   * - Buffers
     - 302
   * - Inverters
     - 13,426
   * - Tie cells
     - 10
   * - SRAM macros
     - 10
   * - Total
     - 73,286
   * - Area
     - 13,215.3 um2, of it 2,751.9 um2 of SRAM at the area of its Liberty view

The floorplan's 11,432.6 um2 of cells (`Sizes`_) is this netlist's
10,463.5 um2 of standard cells after the scan swap, which replaces the
13,295 flops outside the synchroniser by scan flops and adds about 969 um2.
The placement of the trial is given in `Sizes`_ as well. The final layout of
run pass-20 has 83,211 cells, with the 1,328 spare cells and 2,432 hold
buffers among them.

Floorplan
---------

The outline is derived from the netlist at 48% starting utilization on a
1.5:1 rectangle with the 83 spare groups counted in the cell area
(`Sizes`_). It was fixed at commit c92fb08, after the trial of run trial-20
and sign-off's drop on the trial's own placement routed in detail, since the
ir check does not run on a placed DEF (`Power`_). The core of 214.218 x
142.830 um stands in the flow settings as the frozen core of ``cpr20``, and
the die area of 30,984 um2 becomes a goal of the level's locked limits at
closure.

The ten SRAMs stand in five back-to-back couples at x = (2q + 1) W/10, the
scheme of ``cpr`` (three couples) and ``cpr16`` (four), so each inner
channel is shared by the two pin edges that face it (`Regions`_). The
channels are narrower than in ``cpr16``. The global route of the trial had
no overflow and used at most 22% of any layer's resources (M4), and the
inner channels hold 368 to 413 hold buffers on the final layout. The pins
keep the edges, layers and order of the other configurations, with the lane
pins three M5 tracks apart within each pair (`Sizes`_). The floorplan check
passed its 14 items on the final DEF of run pass-20, at 49.1% utilization.

Spare cells
-----------

``cpr20`` takes the group of release 1.4 with its connections, names, flow
and check (`Spare cells (release 1.4)`_). Only the array follows the outline.
It has 11 columns at a pitch of 214.218 / 11 = 19.47 um, and rows 20 um apart
from row 0, which runs through the middle of the lane band at 4.05 um from
the die's south edge, to row 6 at 124.05 um. Row 6 stands 19.32 um below the
core's top, more than half a row pitch, so the north band gets a row of its
own, row 7, at 139.86 um, as far below the core's top as row 0 stands above
its bottom. Row 1 loses its sites in columns 1, 3, 5, 7 and 9 to the couples
and their halos, which leaves 88 - 5 = 83 groups, 1,328 cells and 140.4 um2,
1.2% of the cell area after the scan swap.

In the open array a point lies at most 9.74 + 10.0 = 19.7 um (Manhattan) from
a site. Site 5_4 lies among the registers of ``u_cfg``, and sites 6_4 and 5_5
move to the medians of the registers of ``u_regs`` and ``u_loop``.

.. list-table:: Spare check of ``cpr20``
   :header-rows: 1

   * - Layout
     - Items passed
     - Largest distance from a standard cell to a group
   * - Placed trial (run trial-20)
     - 13, ``leaf`` skipped because the tree does not exist yet
     - 20.8 um, at ``_105531_`` (40.5, 94.1) um
   * - Tree and final layouts (run pass-20)
     - 14 on each
     - 20.7 um, at ``_083056_`` (40.5, 114.1) um

The limit is 25 um. On every layout ``u_cfg`` holds groups 5_4 and 5_5,
``u_regs`` holds 5_5, 6_4 and 6_5, and ``u_loop`` holds 5_5, and on the tree
and final layouts every one of the 166 spare flops lies on a scan chain and
on a leaf net of the tree.

Scan
----

The final layout has 13,461 scan flops, 166 spare flops among them, in eight
chains of 1,682 and 1,683 flops, stitched by place as in the other
configurations. Chains 0 to 7 hold 22, 26, 12, 18, 20, 15, 24 and 29 spare
flops. Chains 1, 3, 4, 6 and 7 invert, and the integration notes give the
inverters of each (Scan). The scan shift simulation of the final netlist
shifted 1,811 or 1,812 bits through every chain with none wrong and read
back each length and inversion (run pass-20). The two synchroniser flops stay
off the chains, and the 40 clock gates take ``scan_en`` on their test
enable.

Clock, timing and power
-----------------------

The targets are those of release 1.2 at 889 ps: setup at SS with 5% OCV and
27 ps of uncertainty, hold at FF with 10 ps of uncertainty and 5 ps kept for
the parent in both modes, the port budgets of `Timing budget`_ counted from
the mean clock arrival, SLVT at most 28% of cells, insertion at most 350 ps
and skew at most 80 ps from the corner entry, port registers within 44.45 ps
(5% of the period) of the mean arrival, and static drop within 3% per rail
at SS. The constraints are those of ``cpr`` (constraints/cpr_func.sdc and
cpr_shift.sdc). The clock keeps the south-east entry, the trunk rule and the
tree structure of `Clock`_.

The first full pass on the fixed outline (run pass-20) meets every target.
Its whole sign-off run with ``--record`` ended on ``SIGNOFF PASS cpr20: 28
passed``, after a first whole run on the same layout that failed only its
record check, because runs/signoff.csv had no row for ``cpr20`` yet.

.. list-table:: First full pass of ``cpr20`` (run pass-20)
   :header-rows: 1

   * - Figure
     - Value
   * - Setup at SS, sign-off
     - +23.3 ps, from ``smooth_q`` to ``shadow_q`` of the estimator ``u_core.g_pair[3].u_column.u_est1``, 18 cells with 3.7 ps of 666.7 ps in wires (1%), so logic depth
   * - Hold at FF in modes ``func`` and ``shift``, sign-off
     - +6.5 ps against the 5 ps kept for the parent, on the scan link from ``u_core.u_recip.reciprocal_q[2]`` to ``u_core.u_combine.root_q[13]``; the five worst hold paths at FF are scan links of +6.5 to +7.7 ps (``make worst-paths``)
   * - Clock insertion and skew at SS from ``clk``, late arrivals with 5% OCV (``make clock-tree``)
     - 243.7 ps, at the clock pin of the SRAM of pair 8, and 16.3 ps
   * - Mean clock latency from ``clk`` (``make clock-latency``)
     - 210.3 ps at SS and 136.4 ps at FF
   * - Port registers from the mean arrival, sign-off
     - within 6.7, 6.5 and 6.6 ps at SS, TT and FF
   * - Clock slew at the registers at TT, sign-off
     - 31.8 ps (limit 60 ps)
   * - Threshold voltage mix (``make vt-mix``)
     - 20.1% LVT, 69.3% RVT and 10.5% SLVT of 83,211 cells
   * - Cells and utilization
     - 83,211 placed with 1,328 spare cells, 12,065.0 um2, 49.1%
   * - Power at SS, TT and FF, sign-off (estimates)
     - 130.1, 138.6 and 152.7 mW, with the drop per rail in `Power`_
   * - Routing
     - no router violation and no antenna net, signals on M2 to M7
   * - DRC, sign-off
     - no marker judged in the 66 of the die's 330 windows drawn; 28,334 markers in 13 rules that stock blocks also break are not judged

At 16 subcarriers the worst paths are logic depth (+19.4 ps at SS in
release 1.2). The new outline adds wire to the fifth column of each half sum,
to the configuration bus and to the broadcasts of ``theta`` and ``Ge`` along
the 215 um north band. The loop registers and the tracker accumulators close
in one cycle with no multicycle exception and no retiming across them, and the
flow reports ``theta_q``, ``freq_q``, ``acc_q`` and ``shadow_q`` apart at
every stage.

.. list-table:: Path classes of ``cpr20`` at SS, setup slack (run pass-20)
   :header-rows: 1

   * - Class
     - Flow report, final stage
     - Own check or sign-off
   * - ``theta_q`` to ``theta_q``
     - +40.6 ps
     - +31.4 ps (``make loop-timing``)
   * - ``freq_q`` to ``freq_q``
     - +45.2 ps
     - +40.2 ps (``make loop-timing``)
   * - Tracker ``acc_q``
     - +35.9 ps
     - +25.5 ps, in ``u_core.g_sub[2]`` (``make loop-timing``)
   * - Estimator ``smooth_q`` to ``shadow_q``
     - +16.4 ps
     - +23.3 ps (sign-off)
   * - Half sums of five columns
     -
     - +46.8 ps (``make class-timing``)
   * - Configuration bus
     -
     - +74.7 ps (``make class-timing``)
   * - Broadcasts into the quarter points
     -
     - +460.5 ps (``make class-timing``)
   * - Broadcasts into the trackers
     -
     - +40.5 ps (``make class-timing``)

``make loop-timing`` times the final layout at SS with the propagated clock
and estimates the wires from the cells' places with the kit's wire
resistance and capacitance, as for the released levels, instead of
extracting the routed wires. It found the 48 loop bits and the 480 tracker
accumulator bits kept by name, each still fed back from its own register and
captured one period after launch, and neither of the two exceptions of the
constraints reaching them. ``make class-timing`` times the other classes on
sign-off's extracted parasitics. Every class that crosses the five-column
half sums or the north band keeps more than 40 ps, so the worst path of the
block stays an estimator's logic depth, as in the other configurations.

Sign-off
--------

Level ``cpr20`` (signoff/cpr20.toml including the locked
signoff/cpr20.limits.toml) has the same clocks, modes and port prefixes as
``cpr16``. Its configuration judges the final DEF under build/cpr20/flow and
takes the power and drop at TT, or at SS or FF with ``-D power_corner=SS`` or
``FF``. ``-D layout_def`` can name another DEF of that folder, but the power
and ir checks need a routed one, because they extract the signal wires to
take the workload's power. On the placed DEF (``5_place.def``) they stop at
extraction, which is why the drop that fixed the outline was taken on the
trial's routed layout (run trial-20).

Release 1.6 will be this level's final layout with its hand-off views: timing
models at SS and FF at 889 ps, the abstract, the netlist, the GDS and a README
with the threshold voltage mix and the clock latency. It is not released yet.
The views of the first full pass (integration notes, Twenty subcarriers) have
not been through a release run (``signoff run --release``), and the die area
is not yet a goal of the level's locked limits.

The flow settings, the floorplan and the spare scripts changed for ``cpr20``,
so the released levels were rebuilt from a fresh clone at commit c92fb08 with
an empty build folder. ``make gds`` wrote the final DEFs of releases 1.0 to
1.5 byte for byte (SHA-256 ``9468fdf7...``, ``7ab3c80e...``,
``d16c78ee...``, ``01782809...``, ``0334e9a5...`` and ``4967ddcc...``), and
in the same clone the frozen checks of ``cpr16_eco1`` (7 of 7 items) and
``cpr16_1200_eco2`` (11 of 11) passed (run pass-20). No patch was needed for
20 alone, so no shared RTL changed. ECO 3's patch, which serves every level
that a chip takes, is applied to the copy of ``cpr20`` after the two released
patches, and run reset-20 laid the level out again with it. The layout
scripts did not change for it, and a fresh clone of commit 55790e7 rebuilt
the final DEFs of releases 1.1, 1.2, 1.4 and 1.5 on the way to the ECO 3
levels byte for byte (run eco-3).

Test
====

Modes are ``func`` (``scan_mode`` = ``scan_en`` = 0, 889 ps) and ``shift``
(``scan_mode`` = ``scan_en`` = 1, 10 ns). Full scan uses eight chains of
balanced length, stitched by placement. ASAP7 scan flip-flops have only an
inverted output, so the chains invert. Clock gates are ICG cells behind a
wrapper with ``scan_en`` on the test enable. SRAM writes are blocked while
``scan_en`` is high. The scan ports stand in the RTL with ``scan_out`` tied
low until scan insertion.

Sign-off draws its mutants for each configuration from the same RTL. One
mutant survives in the draw of ``cpr`` (number 104, the reset value of the
answer queue's head pointer). In the draw of ``cpr16``, sign-off's mutant
check with the testbench of commit 639854c caught 29 of 30 mutants, and 20 of
20 in control logic (run closure-16). Its survivor is number 16, a bit of the reciprocal's
divider. Neither survivor can be seen at a port in mode ``func``, as shown
below. In the draw of ``cpr20`` the check caught 30 of 30 mutants, and 20 of
20 in control logic, with no survivor (sign-off's mutant check of level
``cpr20`` on the bench of the patched copy, run pass-20).

Answer queue head
-----------------

The answer queue in ``u_cfg`` (``u_core.u_cfg`` in ``cpr16``) is a ring of eight 16-bit entries (``ring_q``)
with a 3-bit head pointer (``head_q``), a fill count (``fill_q``) and an
output register (``out_q``) that holds the word at the head. The reset value
of ``head_q`` cannot be seen at any port in mode ``func``, so no test of the
RTL can check it. A mutant that changes that value survives the mutant check
for this reason. The proof follows.

Take a copy of ``cpr_config`` whose ``head_q`` resets to ``h`` instead of 0,
and drive it with the same inputs as the original. Index arithmetic on the
ring is modulo 8. From the end of the first reset cycle on, the two are
related as follows.

.. list-table:: Relation between the original and the copy
   :header-rows: 1

   * - Register
     - Copy
   * - ``head_q``
     - original ``head_q`` + ``h``
   * - ``ring_q``
     - entry ``i`` + ``h`` equals original entry ``i``, for every ``i``
   * - every other register of ``cpr_config``
     - equal to the original

A reset cycle sets up the relation whatever the state before it. Reset loads
0 and ``h`` into ``head_q``, clears every entry of ``ring_q`` in both, and
loads the same value into every other register. A ring of zeros is unchanged
by any rotation.

A cycle out of reset keeps the relation, because ``head_q`` and ``ring_q``
are used only in these places:

* The ring is written at ``tail`` + ``j`` for each word ``j`` of an inserted
  answer, where ``tail`` is ``head_q`` + ``fill_q[2:0]``. The copy writes the
  same word of ``gathered_q`` at an index ``h`` higher, and leaves the same
  entries untouched.
* The ring is read only at ``next_head`` (``head_q`` + 1), into
  ``out_shift``. The copy reads entry ``next_head`` + ``h``, which holds the
  same word.
* ``head_q`` takes ``next_head`` on a transfer (``pop``) and holds otherwise.
  ``pop`` comes from ``out_valid_q`` and ``cfg_out_ready``, which are equal in
  both, so the offset ``h`` stays.

No other logic reads ``head_q`` or ``ring_q``. The parser, the bus registers,
the read tags, ``gathered_q``, ``fill_q``, ``total_q``, ``out_q``,
``out_valid_q`` and ``ready_q`` are computed from equal registers and equal
inputs, so they stay equal. ``cfg_in_ready``, ``cfg_out_valid`` and
``cfg_out_data`` are driven by ``ready_q``, ``out_valid_q`` and ``out_q``, and
the configuration bus by the bus registers. Every port therefore carries the
same sequence from the first reset cycle on, for every input sequence and
every ``h``. The argument makes no assumption on the inputs or on the fill
level, so it covers a full queue, a wrap of the ring, back-pressure on
``cfg_out`` and a reset in the middle of an answer.

The proof covers the RTL in mode ``func``. After scan insertion the flops of
``head_q`` sit on the scan chains, and a shift after reset shows their value
on ``scan_out``. The RTL ties ``scan_out`` low, and the scan shift run
flushes the chains before it checks them, so that value is not tested there
either.

Reciprocal mask bit
-------------------

Survivor 16 of the ``cpr16`` draw holds the operand ``below[1]`` at 1 in the
expression ``below[i+1] | weight_sum[i+1]`` of ``cpr_reciprocal`` (line 47,
instance ``u_core.u_recip``), in the iteration that forms ``below[0]``. No
test of the RTL can see it at a port. The proof follows. It rests on the RTL
of ``cpr_reciprocal`` and holds for any width ``w`` of the weight sum, which
is 12 bits in ``cpr`` and ``cpr16`` and 13 bits in ``cpr20`` (`Sum widths`_).

The divider loads ``divisor_q`` with the weight sum ``W``, ``remainder_q``
with ``below``, ``quotient_q`` with 0, ``exponent_next_q`` with the index
``z`` of the leading one of ``W`` and ``live_q`` with ``W != 0`` in its load
cycle, and then makes 16 restoring steps. Bit ``i`` of ``below`` is 1 when a
bit of ``W`` above ``i`` is set, and bit ``w - 1`` is always 0. For a nonzero
``W``, ``below`` is therefore 2**z - 1, the top ``z`` bits of the dividend
2**(16 + z) - 1, and it is less than ``W``. Each step shifts a 1 into the
trial ``{remainder_q, 1}``, which is ``w + 1`` bits wide and at most
2W - 1, and leaves a remainder below ``W``. No step loses a bit at either
width, and the 16 steps give the reciprocal ``r`` of `Combining`_. ``z`` is
at most 11 at 12 bits and 12 at 13 bits, within the 4 bits of the exponent.
In the design, bit 0 of ``below`` is ``below[1] | weight_sum[1]``, which is 1
exactly when ``W`` is 2 or more.

The mutant changes that one operand, so it changes ``below[0]`` only. The
load of ``remainder_q[1]`` still takes the design's ``below[1]``, and every
other bit of ``below`` is unchanged. The mutant therefore always loads
``remainder_q[0]`` with 1, where the design loads 1 only for weight sums of 2
or more, so the two differ only for sums of 0 and 1, whatever the width.

* At a sum of 0, ``live_q`` is loaded with 0, so ``fits`` is 0 on every step
  and the quotient is 0 in both.
* At a sum of 1, ``divisor_q`` is 1. Every trial ``{remainder_q, 1}`` has its
  low bit set and is at least 1, so all 16 steps fit and the quotient is
  0xFFFF in both.

``remainder_q`` is read only by the trial, which gives ``fits`` and the next
remainder, and every load overwrites it. ``divisor_q``, ``live_q`` and
``exponent_next_q`` are loaded from the weight sum and its leading one, which
the mutant does not reach. At every ``swap`` the two therefore hold the same
``quotient_q`` and ``exponent_next_q``, so ``reciprocal_q`` and
``exponent_q``, the only outputs of the unit, are equal in every cycle. Reset
gives both the same state. Every port therefore carries the same sequence for
every input sequence.

Run ``extremes`` checks a weight sum of 0, at which ``f`` must stand still,
the largest weight sum of each configuration (every weight at 255, which is
5,100 in ``cpr20``), and the slope of ``theta`` at a weight sum of 3, the
smallest sum whose reciprocal is not all ones. A mutant that held the signal
``below[1]`` itself at 1 would load ``remainder_q[1]`` with 1 as well, and at
a sum of 3 it would give a quotient of 0xFFFF instead of 0xAAAA, which changes
that slope. The draw of ``cpr20`` places such a mutant in the same expression
(number 15, the operand ``below[2]`` held at 1 in the iteration that forms
``below[1]``), and run ``extremes`` catches it at that slope.

As for the answer queue head, the proof covers the RTL in mode ``func``.
After scan insertion ``remainder_q[0]`` sits on a scan chain, but the RTL
ties ``scan_out`` low.
