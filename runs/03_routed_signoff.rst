Routed design and the first whole sign-off
==========================================

The flow ran from the placed design of run 2 through clock tree synthesis,
repair at SS and FF, global and detailed routing, fill, the final database
and the GDS, in about 70 s on 8 threads from synthesis on. Two whole
sign-off runs followed. The first failed four checks, and the second, after
the fixes below, gave SIGNOFF PASS.

First run
---------

.. code-block:: text

    FAIL  structure    5 of 6 items passed
            fail unread_input: 8 unread inputs not listed under [[allow]] what = "unread_input": reg_wdata[10], ...
    FAIL  crossings    1 of 2 items passed
            fail unlisted/func: 64 crossings with no [[crossing]] entry: reg_rst_n (asynchronous) to u_reg_reset.stage_1 ...
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 6.402 % (at most 2), 44.8 mV at u_extr_bank.u_ram[2].u_sram.u_macro (174.334, 47.472)
            fail drop/VSS: 2.9921 % (at most 2), 20.9 mV at u_extr_bank.u_ram[0].u_sram.u_macro (146.038, 47.088)
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for galingale_det

The causes and fixes:

* ``reg_wdata[15:8]`` is unread because every register holds eight bits or
  fewer. It is listed under ``[[allow]]`` with that reason.
* The configuration had no ``[[crossing]]`` entries. The two synchronizers of
  the settings handshake, the settings and status words as qualified data and
  both resets were listed from the check's drafts.
* No M7 or M9 strap lay within 15 um of the east extrinsic RAMs, and their
  macro straps were sparse. The mesh pitch was halved to 10.8 um and the
  macro straps placed every 2.7 um, starting 1.32 um from each macro edge
  so that they keep clear of the pin edge.
* The figures were recorded with ``--record`` into ``runs/signoff.csv``.

The east extrinsic column was also moved one site in from the core edge. At
the edge an M5 track ran through every register-file pin, and the first
detailed route left 663 violations there.

Second run
----------

.. code-block:: text

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  crossings    2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
            note: black boxes with no layout, taken as their LEF pins: fakeram7_64x256, fakeram_256x64, fakeregfile_128x64
            note: the deck ran on 50 of the die's 247 windows; --seed draws others
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS galingale_det: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup slack (ps)
     - Hold slack (ps)
   * - func
     - SS
     - 40.5
     - 21.8
   * - func
     - TT
     - 275.3
     - 13.9
   * - func
     - FF
     - 325.4
     - 6.2
   * - shift
     - SS
     - 4,642
     - 21.8
   * - shift
     - FF
     - 4,812
     - 6.2

The worst setup path at SS runs from ``g_lane[0].u_lane.u_backward_bmu.branch_metric[18]``
to ``g_lane[0].u_lane.u_llr.merged[13]``, a branch-metric register into the
LLR unit's first adder stage. The worst hold path at FF runs from
``u_window_store.store_word_1[193]`` to
``g_lane[0].u_lane.u_llr.forward_delayed[21]``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the fixes
     - Sign-off
   * - Static drop, VDD
     - 6.40%
     - 1.69% (11.8 mV)
   * - Static drop, VSS
     - 2.99%
     - 1.00%
   * - Setup slack at SS
     - 53.0 ps
     - 40.5 ps
   * - Hold slack
     - 6.5 ps
     - 6.2 ps
   * - Router violations
     - 0
     - 0
   * - Cells placed (with buffers, without fill and taps)
     - 36,421
     - 36,573

Clock tree
----------

From ``make clock-report`` on the routed database with the router's
extraction:

.. code-block:: text

    insertion clk      SS: mean 297.3 ps, 281.3 to 307.4 ps over 8082 registers
    insertion clk      FF: mean 163.1 ps, 154.1 to 170.5 ps over 8082 registers
    port skew clk      SS: worst +10.1 ps from the mean over 63 registers (bound 47 ps)
    sram u_extr_bank.u_ram\[3\].u_sram.u_macro/wclk       FF: 180.4 ps, +17.0 ps from the mean of 160 flip-flops, 18.9 ps from the farthest
    clock pin slew TT: worst 40.6 ps at u_extr_bank.u_ram[3].u_sram.u_macro/wclk (bound 60 ps)
    hold buffers: 4456, clock tree buffers: 629

Every SRAM's clock arrives within 20 ps of its flip-flops at FF, as the
floorplan plans. Extrinsic RAM 3 is the closest to the bound, at 18.9 ps; the
others are at 12.9 ps or less. Most of the 4,456 hold buffers sit on the scan
paths from one flip-flop's output to the next one's scan input.

Global routing removed its first pass's overflow of 10,739 tracks and
finished with none. Detailed routing left no violation.

What is left to do
------------------

* The IR drop is read with the block fed over all its M9 pin shapes. With
  1.69% against 2%, the real bump positions of the SoC should be given to
  sign-off as feed points once they are known.
* DRC ran on 50 of the die's 247 windows, which is the tool's default sample.
* The SRAMs are black boxes with fakeram timing, so their power and IR drop
  are estimates.
* Hold slack at FF is 6.2 ps. A hold margin above the flow's 5 ps would buy
  more room at the cost of more buffers.
