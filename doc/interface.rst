=================================
Carrier phase recovery: interface
=================================

This is what is seen at the ports and registers of the block in both of its
configurations, ``cpr`` and ``cpr16``. The arithmetic and the cycle-level
timing behind it are given in the specification. ``N`` is the number of
subcarriers, 12 in ``cpr`` and 16 in ``cpr16``. The two top modules have the
same ports and behave alike, and only the widths and values that depend on
``N`` differ. The releases of ``cpr16`` have the same ports, and their
registers differ only where a register below names a release: the
frequency-limit flag from release 1.2, and the frequency freeze of release
1.5 alone (level ``cpr16_1200_eco2``, in the 1.2 GHz grade).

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
     - Edge
     - Description
   * - ``clk``
     - in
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
     - east
     - asynchronous reset, active low
   * - ``lane_valid``
     - in
     - ``N``
     - 12
     - 16
     - south
     - word present
   * - ``lane_ready``
     - out
     - ``N``
     - 12
     - 16
     - south
     - low only while the block is in reset
   * - ``lane_data``
     - in
     - ``32N``
     - 384
     - 512
     - south
     - X error [31:20], Y error [19:8], energy [7:0]
   * - ``phase_valid``
     - out
     - ``N``
     - 12
     - 16
     - north
     - high in every cycle out of reset
   * - ``phase_data``
     - out
     - ``16N``
     - 192
     - 256
     - north
     - phase, a 16-bit binary angle
   * - ``cfg_in_valid``, ``cfg_in_data``
     - in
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
     - east
     - configuration word accepted
   * - ``cfg_out_valid``, ``cfg_out_data``
     - out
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
     - east
     - read-back word taken
   * - ``scan_mode``, ``scan_en``
     - in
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
     - east
     - scan chains

Lane and phase links
====================

A lane word is accepted at a rising edge at which ``lane_valid`` and
``lane_ready`` are high. The block never stalls a lane: ``lane_ready`` is high
in every cycle out of reset. A cycle without a word is a gap. The phase for a
word accepted in cycle ``a`` appears in cycle ``a + D + 16``. ``phase_valid``
is high in every cycle out of reset, gaps and refills included, and the
derotator takes a phase in every cycle. The phase return has no ready.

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
     - ``N`` (12 in ``cpr``, 16 in ``cpr16``)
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
     - hold 0, clear 1 (reads 0), ``freeze`` 2 (release 1.5 only)
   * - 0x07
     - ``status``
     - read
     - 0
     - bit 0: ``f`` is at either limit; bit 1: ``freq_limit_seen`` (``cpr16`` from release 1.2)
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
``0x40 + 4k``. They span 0x40 to 0x6F in ``cpr`` and 0x40 to 0x7F in
``cpr16``. Addresses from ``0x40 + 4N`` up are unmapped.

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

Unused bits read 0 and are ignored on write. ``weight`` reads the weight by
which the word leaving the line in the snapshot cycle is multiplied.

Frequency-limit flag
--------------------

Bit 0 of ``status`` shows only whether ``f`` is at either limit (0x7FFFFF or
0x800000) in the snapshot cycle. ``cpr16`` from release 1.2 also holds every
cycle at a limit in bit 1, ``freq_limit_seen``, until a read reports it, so
that a saturation shorter than the polling interval is still seen. ``cpr``
(release 1.0) has no flag, and its bit 1 reads 0.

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

Release 1.5 (level ``cpr16_1200_eco2``) has bit 2 of ``loop_control``,
``freeze``, which keeps ``f`` while ``theta`` goes on tracking. It serves a
loop whose ``f`` has run to a limit after a large frequency step, where
``hold`` would stop the phase as well. No other level has the bit, so there
bit 2 reads 0 and is ignored on write. Release 1.2 (``cpr16_eco1``, 889 ps)
does not have it.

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
``cfg_in_ready``, because a full queue stops writes as well as reads.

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
   * - Read of ``status`` while ``f`` stays at a limit (``cpr16`` from release 1.2)
     - Every read that covers ``status`` returns bits 0 and 1 set. The read after ``f`` leaves the limit returns bit 1 alone.
   * - Write to ``status``, or loop clear, with the flag set (``cpr16`` from release 1.2)
     - The write is accepted and ignored. The clear zeroes ``f`` and keeps the flag. The next read that covers ``status`` returns bit 1.
   * - Freeze with hold set (release 1.5, ``cpr16_1200_eco2``)
     - Hold wins. ``theta``, ``f`` and every ``r(k)`` keep their values, and ``loop_control`` reads 0x0005. A later write of 0x0004 releases hold alone, so ``theta`` and every ``r(k)`` update again from the cycle in which it takes effect while ``f`` keeps its value.
   * - Loop clear 0x0006 while frozen (release 1.5, ``cpr16_1200_eco2``)
     - For a data word accepted in cycle ``a``, ``theta``, ``f`` and every ``r(k)`` are 0 in cycle ``a + 3``, and ``freeze`` stays 1. ``f`` stays at 0 while ``theta`` and every ``r(k)`` update from 0, and ``loop_control`` reads 0x0004.
   * - Loop clear 0x0002 while frozen (release 1.5, ``cpr16_1200_eco2``)
     - For a data word accepted in cycle ``a``, ``theta``, ``f`` and every ``r(k)`` are 0 in cycle ``a + 3``, and the write loads ``freeze`` with 0. ``f`` tracks again from 0, with its first update in cycle ``a + 4``, and ``loop_control`` reads 0.
   * - Loop clear 0x0007 while frozen (release 1.5, ``cpr16_1200_eco2``)
     - For a data word accepted in cycle ``a``, ``theta``, ``f`` and every ``r(k)`` are 0 in cycle ``a + 3``, and ``hold`` and ``freeze`` are 1. The loop stays at 0 until a write releases hold, and ``loop_control`` reads 0x0005.
   * - Write of ``freeze`` in the cycle of a loop update (release 1.5, ``cpr16_1200_eco2``)
     - The write takes effect in cycle ``a + 3`` like any write. The update of cycle ``a`` and those of the next two cycles proceed as before the write, and ``f`` keeps its cycle ``a + 3`` value from then on. A write that releases the freeze takes effect in the same way, and ``f`` has its next update in cycle ``a + 4``.
   * - Freeze with ``f`` at a limit (release 1.5, ``cpr16_1200_eco2``)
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
