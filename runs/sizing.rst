==============================
Sizing by the subcarrier count
==============================

The specified size is about 50,000 placed cells, with 12 to 20 subcarriers
acceptable. The RTL at commit b57634c was synthesized at high effort for every
even count (make synth SUBCARRIERS=N).

.. list-table::
   :header-rows: 1

   * - Subcarriers
     - Cells
     - Flip-flops
     - Area (um2)
   * - 12
     - 45,449
     - 8,310
     - 8,180
   * - 14
     - 52,237
     - 9,554
     - 9,454
   * - 16
     - 59,714
     - 10,798
     - 10,741
   * - 18
     - 65,304
     - 12,051
     - 11,878
   * - 20
     - 73,242
     - 13,295
     - 13,218

The 16-subcarrier netlist placed at 62,551 cells, 4.7% above synthesis, and
reached 64,809 cells after the trial tree and hold repair. At that growth 12
subcarriers place near 47,600 cells before the tree and 14 near 54,700. The
count was set to 12, which comes nearest 50,000, and the block holds six SRAMs
in three couples instead of eight. The routed 12-subcarrier block has 50,080
cells (run final-12).

Not checked: the counts at 14 to 20 were not placed, and only 12 and 16 were
simulated.
