First synthesis and the lane count
==================================

Synthesis ran at the SS corner (0.63 V, 100 C) with LVT, RVT and SLVT cells,
the registers kept as written, and 0.941 ns on ``clk``. The same RTL was
synthesized again from a build copy whose top defaults to three lanes.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Registers
     - Area with macros (um2)
     - Segment cycles (bench)
   * - 4
     - 30,254
     - 8,232
     - 11,559
     - 7,045
   * - 3
     - 24,148
     - 6,737
     - 10,656
     - 9,610

Both counts lie below the 48,000 cells of the estimate, and four lanes lie
nearer. The throughput limit decides first in any case, because three lanes
need 9,610 cycles a segment against 7,800. ``LANES`` is therefore 4.

The four-lane netlist holds 8,232 flip-flops, of which about 150 are on
``reg_clk``. Twenty-eight scan chains would be the least that keeps every
chain at 300 or fewer, but they fill to exactly 300. ``SCAN_CHAINS`` was set
to 32, which gives 261 at most.

Synthesis's own estimate showed -115 ps of worst slack (-88 ps in the run
with 28 chains). The paths are the lanes' add-compare-select loops and the LLR
unit's adders, and placement with repair met them (see the placement record).

The synthesized standard-cell area is 4,522 um2 (11,566 um2 with the
7,045 um2 of macros). It was not checked for the Vt mix, which comes after
timing closure.
