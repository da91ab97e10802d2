=================================
Carrier phase recovery: interface
=================================

This is what is seen at the ports and registers of the block in its three
configurations, ``cpr``, ``cpr16`` and ``cpr20``. The arithmetic and the
cycle-level timing behind it are given in the specification. ``N`` is the
number of subcarriers, 12 in ``cpr``, 16 in ``cpr16`` and 20 in ``cpr20``.
The three top modules have the same ports and behave alike, and only the
widths and values that depend on ``N`` differ. The levels built from them
differ in their registers only where `Levels`_ and a register below say so:
the frequency-limit flag and the frequency freeze.

Ports
=====

All ports are synchronous to ``clk`` except ``rst_n``. Lane ``k`` owns bits
``32k+31:32k`` of ``lane_data`` and subcarrier ``k`` owns bits ``16k+15:16k``
of ``phase_data``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - ``cpr``
     - ``cpr16``
     - ``cpr20``
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     - 1
     - 1
     - 1
     - east
     - core clock ``core_clk``, 889 ps
   * - ``rst_n``
     - in
     - 1
     - 1
     - 1
     - 1
     - east
     - asynchronous reset, active low
   * - ``lane_valid``
     - in
     - ``N``
     - 12
     - 16
     - 20
     - south
     - word present
   * - ``lane_ready``
     - out
     - ``N``
     - 12
     - 16
     - 20
     - south
     - low while the block is in reset, and in scan mode from a cycle after the logic enters reset to two cycles after it leaves
   * - ``lane_data``
     - in
     - ``32N``
     - 384
     - 512
     - 640
     - south
     - X error [31:20], Y error [19:8], energy [7:0]
   * - ``phase_valid``
     - out
     - ``N``
     - 12
     - 16
     - 20
     - north
     - high in every cycle out of reset
   * - ``phase_data``
     - out
     - ``16N``
     - 192
     - 256
     - 320
     - north
     - phase, a 16-bit binary angle
   * - ``cfg_in_valid``, ``cfg_in_data``
     - in
     - 1, 16
     - 1, 16
     - 1, 16
     - 1, 16
     - east
     - configuration packets
   * - ``cfg_in_ready``
     - out
     - 1
     - 1
     - 1
     - 1
     - east
     - configuration word accepted
   * - ``cfg_out_valid``, ``cfg_out_data``
     - out
     - 1, 16
     - 1, 16
     - 1, 16
     - 1, 16
     - east
     - read-back answers; data is 0 while valid is low, but for the first cycle of a reset
   * - ``cfg_out_ready``
     - in
     - 1
     - 1
     - 1
     - 1
     - east
     - read-back word taken
   * - ``scan_mode``, ``scan_en``
     - in
     - 1, 1
     - 1, 1
     - 1, 1
     - 1, 1
     - east
     - test mode and shift enable, both 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - 8, 8
     - 8, 8
     - 8, 8
     - east
     - scan chains

Pins
----

Every bit of a port has one pin. The lane pins stand on the south edge and
the phase pins on the north edge, both on M5, in subcarrier order with
subcarrier 0 at the west end. The other pins stand on the east edge on M4,
``clk`` southmost, on a 0.96 um pitch.

.. list-table::
   :header-rows: 1

   * - Pins
     - Layer
     - ``cpr``
     - ``cpr16``
     - ``cpr20``
   * - South edge, 34 a lane
     - M5
     - 408
     - 544
     - 680
   * - North edge, 17 a subcarrier
     - M5
     - 204
     - 272
     - 340
   * - East edge
     - M4
     - 56
     - 56
     - 56
   * - Lane pin pitch within a pair
     - M5
     - 0.240 um
     - 0.192 um
     - 0.144 um

The 68 lane pins of a pair stand in one row over the half channel beside the
pair's SRAM, so the pitch shrinks as the outline gains couples. In ``cpr20``
it is three M5 tracks, against four in ``cpr16``, in the final layout and LEF
abstract of run pass-20 (specification, Floorplan and clocking, Sizes).

Lane and phase links
====================

In mode ``func`` a lane word is accepted at a rising edge at which
``lane_valid`` and ``lane_ready`` are high. Scan mode differs at the entry
and the release of reset (specification, Reset). The block never stalls a
lane: ``lane_ready`` is high in every cycle out of reset. A cycle without a
word is a gap. The phase for a word accepted in cycle ``a`` appears in cycle
``a + D + 16``. ``phase_valid`` is high in every cycle out of reset, gaps
and refills included, and the derotator takes a phase in every cycle. The
phase return has no ready.

Configuration packets
=====================

A packet is a header word followed, for a write, by its data words. Every
packet addresses ``count`` consecutive 16-bit registers starting at
``address``.

.. list-table:: Header
   :header-rows: 1

   * - Bits
     - Field
   * - 15
     - 1 for a write, 0 for a read
   * - 14:13
     - ``count - 1`` (1 to 4 words)
   * - 12:8
     - reserved, ignored
   * - 7:0
     - ``address`` of the first register

A write carries ``count`` data words, the first for ``address``. A read
carries no data, and its answer is ``count`` words on ``cfg_out`` in address
order, with no header. Answers leave in the order of their reads. A read of an
unmapped address returns 0, and a write to an unmapped or read-only address is
accepted and ignored. Addresses above 255 cannot be formed, and a packet that
runs past address 255 wraps to address 0.

Registers
=========

.. list-table:: Global registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x00
     - ``id``
     - read
     - 0x4350
     - block identifier
   * - 0x01
     - ``subcarriers``
     - read
     - ``N`` (12 in ``cpr``, 16 in ``cpr16``, 20 in ``cpr20``)
     - ``SUBCARRIERS``
   * - 0x02
     - ``kp``
     - read/write
     - 0x0040
     - loop gain, 15:0
   * - 0x03
     - ``ki``
     - read/write
     - 0x0004
     - integral gain, 15:0
   * - 0x04
     - ``g``
     - read/write
     - 0x0020
     - tracker gain, 15:0
   * - 0x05
     - ``alpha``
     - read/write
     - 4
     - smoothing shift, 3:0
   * - 0x06
     - ``loop_control``
     - read/write
     - 0
     - hold 0, clear 1 (reads 0), ``freeze`` 2 (levels with the freeze)
   * - 0x07
     - ``status``
     - read
     - 0
     - bit 0: ``f`` is at either limit; bit 1: ``freq_limit_seen`` (levels with the flag)
   * - 0x08
     - ``theta_low``
     - read
     - 0
     - ``theta`` 15:0
   * - 0x09
     - ``theta_high``
     - read
     - 0
     - ``theta`` 23:16 in 7:0
   * - 0x0A
     - ``freq_low``
     - read
     - 0
     - ``f`` 15:0
   * - 0x0B
     - ``freq_high``
     - read
     - 0
     - ``f`` 23:16 in 7:0

Each subcarrier ``k``, from 0 to ``N - 1``, has four registers at
``0x40 + 4k``. They span 0x40 to 0x6F in ``cpr``, 0x40 to 0x7F in ``cpr16``
and 0x40 to 0x8F in ``cpr20``. Every address from 0x0C to 0x3F and from
``0x40 + 4N`` to 0xFF is unmapped (0x90 to 0xFF in ``cpr20``), so a read of it returns 0 and a write
to it is ignored. A read that runs past ``0x3F + 4N`` returns the mapped
words and 0 for the rest. In ``cpr20`` a read of four words from 0x8E returns
``r(19)`` 15:0, ``r(19)`` 23:16 and two words of 0.

.. list-table:: Per-subcarrier registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x40 + 4k
     - ``control``
     - read/write
     - 0x8000
     - enable 15, ``D`` 6:0
   * - 0x41 + 4k
     - ``weight``
     - read
     - 0
     - weight in use, 7:0
   * - 0x42 + 4k
     - ``residual_low``
     - read
     - 0
     - ``r(k)`` 15:0
   * - 0x43 + 4k
     - ``residual_high``
     - read
     - 0
     - ``r(k)`` 23:16 in 7:0

Unused bits read 0 and are ignored on write. ``weight`` reads ``w(k, s)``
for the snapshot cycle ``s``, whether or not that word is flagged.

Levels
------

Each configuration is built as one or more levels, and a level's registers
are those of its configuration with the bits below. A level without the flag
reads 0 in bit 1 of ``status``, and a level without the freeze reads 0 in
bit 2 of ``loop_control`` and ignores a write to it. The levels with ECO 3
enter reset by the specification's rule (specification, Reset), and the
others a cycle earlier, with the race that the specification describes.

.. list-table::
   :header-rows: 1

   * - Level
     - Release
     - Subcarriers
     - Clock
     - ``status`` bit 1, ``freq_limit_seen``
     - ``loop_control`` bit 2, ``freeze``
     - Reset assertion synchronised (ECO 3)
   * - ``cpr``
     - 1.0
     - 12
     - 889 ps
     - no
     - no
     - no
   * - ``cpr16``
     - 1.1
     - 16
     - 889 ps
     - no
     - no
     - no
   * - ``cpr16_eco1``
     - 1.2
     - 16
     - 889 ps
     - yes
     - no
     - no
   * - ``cpr16_1200``
     - 1.3
     - 16
     - 833 ps
     - yes
     - no
     - no
   * - ``cpr16_1200_spare``
     - 1.4
     - 16
     - 833 ps
     - yes
     - no
     - no
   * - ``cpr16_1200_eco2``
     - 1.5
     - 16
     - 833 ps
     - yes
     - yes
     - no
   * - ``cpr16_eco3``
     - 1.7
     - 16
     - 889 ps
     - yes
     - no
     - yes
   * - ``cpr16_1200_eco3``
     - 1.8
     - 16
     - 833 ps
     - yes
     - yes
     - yes
   * - ``cpr20``
     - 1.6, not yet released
     - 20
     - 889 ps
     - yes
     - yes
     - yes

Frequency-limit flag
--------------------

Bit 0 of ``status`` shows only whether ``f`` is at either limit (0x7FFFFF or
0x800000) in the snapshot cycle. The levels with the flag (`Levels`_) also
hold every cycle at a limit in bit 1, ``freq_limit_seen``, until a read
reports it, so that a saturation shorter than the polling interval is still
seen. ``cpr`` (release 1.0) and ``cpr16`` (release 1.1) have no flag, and
their bit 1 reads 0.

Let ``L(c)`` be 1 when ``f`` is at either limit in cycle ``c``, and let
``s`` be the snapshot cycle ``a + 3`` of a read header accepted in cycle
``a``. A read covers ``status`` when 0x07 is one of its ``count`` addresses,
counted with the wrap at 255.

* The flag is set in every cycle in which ``f`` is at a limit. Its value in
  cycle ``c + 1`` is ``flag(c)`` OR ``L(c)``.
* A read that covers ``status`` returns bit 0 as ``L(s)`` and bit 1 as
  ``flag(s)`` OR ``L(s)``, and clears the flag in its snapshot cycle, so that
  ``flag(s + 1)`` is ``L(s)``.
* A read that does not cover ``status`` neither reports nor clears the flag.
  Writes to 0x07 are ignored, and a loop clear leaves the flag as it is.
  Reset clears it.

A limit in the snapshot cycle is therefore reported by that read and again by
the next read that covers ``status``. A limit in any later cycle, up to and
including the next covering read's snapshot cycle, is reported by that read.
No cycle at a limit is lost between a read and its clear.

Frequency freeze
----------------

Releases 1.5 and 1.8 (levels ``cpr16_1200_eco2`` and ``cpr16_1200_eco3``)
and level ``cpr20`` have bit 2 of ``loop_control``, ``freeze``, which keeps
``f`` while ``theta`` goes on tracking. It serves a loop whose ``f`` has run to a limit after a large
frequency step, where ``hold`` would stop the phase as well. No other level
has the bit (`Levels`_), so there bit 2 reads 0 and is ignored on write.
Releases 1.2 and 1.7 (``cpr16_eco1`` and ``cpr16_eco3``, 889 ps) do not have it.

* Every write to 0x06 loads ``hold`` from bit 0 and ``freeze`` from bit 2. A
  1 in bit 1 clears the loop in the cycle in which that write takes effect,
  and is not stored. A write accepted in cycle ``a`` takes effect in cycle
  ``a + 3``.
* A read that covers 0x06 returns ``hold`` in bit 0 and ``freeze`` in bit 2
  as they stand in its snapshot cycle. Bit 1 reads 0.
* While ``freeze`` is 1 and ``hold`` is 0, ``theta`` takes its usual update,
  ``theta`` + ``f`` + the ``kp`` term (specification, Loop filter), every
  ``r(k)`` takes its own, and ``f`` keeps its value.
* ``hold`` wins. While ``hold`` is 1, ``theta``, ``f`` and every ``r(k)``
  keep their values whatever ``freeze`` is.
* A clear zeroes ``theta``, ``f`` and every ``r(k)``. The ``hold`` and
  ``freeze`` bits written with it take effect with it and act on the
  updates that follow. So 0x0006 clears the loop and keeps ``f`` frozen at
  0, 0x0002 clears it and releases the freeze, and 0x0007 clears it and
  holds both.
* Reset clears ``freeze``.
* Bit 0 of ``status`` and ``freq_limit_seen`` keep their rules. An ``f``
  frozen at a limit is at that limit in every cycle, so the flag is set in
  every cycle.

The residual trackers, the estimators and the weights do not see
``freeze``.

Timing
======

A write data word accepted in cycle ``a`` takes effect in cycle ``a + 3``. A
read header accepted in cycle ``a`` returns the registers as they stand in
cycle ``a + 3``, and its answer enters the 8-word answer queue at the end of
cycle ``a + 5``. ``cfg_in_ready`` is high when the queued and pending answer
words number 4 or fewer. The master must drain ``cfg_out`` without waiting for
``cfg_in_ready``, because a full queue stops writes as well as reads. The
master may withdraw or change a word until it is taken.

Requests that meet
==================

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Write to ``theta``, ``f`` or ``r(k)`` in the cycle of a loop update
     - The registers are read-only. The write is accepted and ignored, and the update proceeds.
   * - Write of ``D`` during traffic
     - The new ``D`` is in effect 3 cycles after the data word is accepted, and the line refills for ``D + 4`` cycles. Words accepted in the cycle before the new ``D`` takes effect and later are delivered at the new delay. Earlier words still in the line are delivered as gaps.
   * - Write of the same ``D`` or of the enable bit alone
     - No refill.
   * - Loop clear at an epoch boundary
     - The clear zeroes ``theta``, ``f`` and every ``r(k)``. The epoch boundary latches and moves weights as usual.
   * - Loop clear with hold set
     - Clear wins in its cycle, and hold applies from the next.
   * - Read while ``cfg_out_ready`` is low
     - The read is accepted while ``cfg_in_ready`` is high. Its answer waits in the queue.
   * - Write to a register that is being read back
     - A read returns the value in cycle ``a + 3`` of its header. A write accepted before the header is seen, and one accepted after it is not, whatever the state of the queue.
   * - Read of ``status`` while ``f`` stays at a limit (levels with the flag)
     - Every read that covers ``status`` returns bits 0 and 1 set. The read after ``f`` leaves the limit returns bit 1 alone.
   * - Write to ``status``, or loop clear, with the flag set (levels with the flag)
     - The write is accepted and ignored. The clear zeroes ``f`` and keeps the flag. The next read that covers ``status`` returns bit 1.
   * - Freeze with hold set (levels with the freeze)
     - Hold wins. ``theta``, ``f`` and every ``r(k)`` keep their values, and ``loop_control`` reads 0x0005. A later write of 0x0004 releases hold alone, so ``theta`` and every ``r(k)`` update again from the cycle in which it takes effect while ``f`` keeps its value.
   * - Loop clear 0x0006 while frozen (levels with the freeze)
     - For a data word accepted in cycle ``a``, ``theta``, ``f`` and every ``r(k)`` are 0 in cycle ``a + 3``, and ``freeze`` stays 1. ``f`` stays at 0 while ``theta`` and every ``r(k)`` update from 0, and ``loop_control`` reads 0x0004.
   * - Loop clear 0x0002 while frozen (levels with the freeze)
     - For a data word accepted in cycle ``a``, ``theta``, ``f`` and every ``r(k)`` are 0 in cycle ``a + 3``, and the write loads ``freeze`` with 0. ``f`` tracks again from 0, with its first update in cycle ``a + 4``, and ``loop_control`` reads 0.
   * - Loop clear 0x0007 while frozen (levels with the freeze)
     - For a data word accepted in cycle ``a``, ``theta``, ``f`` and every ``r(k)`` are 0 in cycle ``a + 3``, and ``hold`` and ``freeze`` are 1. The loop stays at 0 until a write releases hold, and ``loop_control`` reads 0x0005.
   * - Write of ``freeze`` in the cycle of a loop update (levels with the freeze)
     - The write takes effect in cycle ``a + 3`` like any write. The update of cycle ``a`` and those of the next two cycles proceed as before the write, and ``f`` keeps its cycle ``a + 3`` value from then on. A write that releases the freeze takes effect in the same way, and ``f`` has its next update in cycle ``a + 4``.
   * - Freeze with ``f`` at a limit (levels with the freeze)
     - While ``f`` stays frozen at the limit, every read that covers ``status`` returns bits 0 and 1 set. After the release, the first read after ``f`` leaves the limit returns bit 1 alone.
   * - Reset in the middle of a packet or an answer
     - The packet and the answer are lost. The first word accepted after reset is a header, so the master must drop its packet and any partial answer.
   * - Reset of the block alone
     - The block has one clock and one reset. Reset clears all state but the SRAM contents, and no port accepts a transfer in reset.

Integration notes
=================

What the chip needs to place, power, clock and time the block is given in the
integration notes: the hand-off views, the clock latency that the lane logic
must match, the port budgets, the outline and layers, the power and the bump
sites, reset and scan. The configuration master keeps the rules of `Timing`_
and of the reset cases in `Requests that meet`_.
