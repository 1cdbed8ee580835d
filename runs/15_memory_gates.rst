The compact outline with gated memory clocks
============================================

The level ``galingale_det_c65lp`` (release 3.1) is release 3.0's block with
every SRAM clock pin gated by its access. Its RTL is release 1.1's patched
copy with the patch ``eco/memgate/memgate.patch``, its settings are the
overlay ``flow/grades/c65lp.tcl`` over 3.0's, and its sign-off
configuration is ``signoff/galingale_det_c65lp.toml``. Runs 29 to 33 are
recorded here. Figures marked "router" come from the flow's stage logs,
those marked "clock report" from ``make c65lp-clock-report`` with the
extracted SPEF, and the others from sign-off's report of the run named.

.. image:: 15_memory_gates.png
   :width: 480
   :alt: Routed layout of the compact outline with gated memory clocks: the
         macros at release 3.0's places, with cells in both macro channels

The picture comes from ``make c65lp-image-routed`` of run 31 (a generated
file, reduced to 256 colours).

Memory gates
------------

Each SRAM wrapper gates its macro's clock pins with a ``det_clock_gate`` of
its own (``doc/spec.rst``, Memories), 14 gates in all. Synthesis keeps the
14 instantiated gates beside the 258 others. The locked bench passes on the
patched copy in every run below with 7,045 cycles a segment, as in 3.0.
``equiv``, ``rtl``, ``gatesim``, ``coverage`` and ``mutants`` pass in runs
29, 31 and 32.

The copy's idle checks (``make c65lp-idle``) probe the 14 gate enables.
They pass 12 of 12 runs on the patched copy. On a damaged copy with the
regfile read gate's enable tied high they failed 12 of 12:

.. code-block:: text

   13.659 ns  ERROR SRAM strobe or memory gate high 15 edges after rst_n fell: u_extr_bank.u_ram[0].u_sram.u_read_gate ...
   0 passed, 12 failed

Sign-off's mutant draw left a new survivor in ``all`` (survivor 10:
``u_sample_bank.u_ram[3].u_sram.u_clock_gate.enable`` stuck at 1), which
clocks a sample RAM with its ``ce_in`` low and changes no output. The
locked bench cannot see it. The idle checks catch that fault: with the
sample RAM gate's enable tied high in the wrapper (all four RAMs), they
failed 12 of 12 runs with ``SRAM strobe or memory gate high 15 edges after
rst_n fell``. The mutant check still passes (26 of 30 and 14 of 20 are the
bars). Scan shift and both four-state checks pass on run 31's layout.

Clock
-----

With ``macro_clock_gates`` set, the clock-tree stage takes the 14 gates'
clock pins off the tree, builds the trees, and then hangs each SRAM clock
pin as tap, gate, buffer, pin (``flow/memory_gates.tcl``). The gate and
its buffer stand on the free sites nearest the pin. The north and south
SRAMs of each unit share a branch buffer, whose input goes to the tree net
within three levels of the root that brings the unit's pins nearest the
lead, and then each branch buffer and each pin buffer is sized for the
least error. The error is counted against the SRAM's flip-flops as the tree
moves under the branch's load.

.. list-table::
   :header-rows: 1

   * - Run
     - Hookup
     - Lead at FF (clock report)
     - Worst clock-pin slew at TT
     - SRAM hold buffers
   * - Release 3.0 (run 26)
     - buffer on a tap near the pin
     - 14.8 to 53.9 ps (regfiles 14.8 to 39.3)
     - 71.8 ps
     - 50
   * - 29
     - one branch a unit, cells left to the legalizer
     - 39.3 to 73.8 ps, one pin off the lead
     - 60.7 ps
     - 2
   * - 30, F2
     - a branch for each unit's north and south SRAMs
     - 37.3 to 55.3 ps, seven pins off the lead
     - 55.0 ps
     - 0
   * - 30, F2
     - as above, cells fixed on the nearest free site
     - 47.7 to 63.7 ps
     - 58.9 ps
     - 0
   * - 31, L1 (final)
     - as above
     - 54.6 to 61.3 ps
     - 51.2 ps
     - 0

In run 29 the regfiles' pin buffers stood 34 um south of their pins. The
rows beside the pin edges were full, and the legalizer moved each new cell
to the nearest free site, in the row below the macro column. The wire from
that buffer to the pin cost 14.9 ps at FF. The same happened in release
3.0, whose buffer for ``u_extr_bank.u_ram[0]`` stands at (144.1, 23.5) um
against its pin at (144.2, 57.8) um, because 3.0's extrinsic channel holds
no row (Wire, below). This accounts for 3.0's late regfiles together with
the late taps. The stage now fixes the new cells on the nearest free site
and lets the legalizer move the cells under them.

The SRAM rows of run 31's clock report:

.. code-block:: text

   sram u_extr_bank.u_ram\[0\].u_sram.u_macro/wclk       FF: 138.4 ps, 60.6 ps ahead of the mean of 160 flip-flops (57.7 to 64.4)
   sram u_extr_bank.u_ram\[0\].u_sram.u_macro/rclk       FF: 139.3 ps, 59.6 ps ahead of the mean of 160 flip-flops (56.8 to 63.5)
   sram u_extr_bank.u_ram\[1\].u_sram.u_macro/wclk       FF: 138.2 ps, 60.8 ps ahead of the mean of 160 flip-flops (57.9 to 65.0)
   sram u_extr_bank.u_ram\[1\].u_sram.u_macro/rclk       FF: 138.4 ps, 60.6 ps ahead of the mean of 160 flip-flops (57.6 to 64.7)
   sram u_extr_bank.u_ram\[2\].u_sram.u_macro/wclk       FF: 137.7 ps, 61.3 ps ahead of the mean of 160 flip-flops (58.4 to 66.0)
   sram u_extr_bank.u_ram\[2\].u_sram.u_macro/rclk       FF: 138.9 ps, 60.1 ps ahead of the mean of 160 flip-flops (57.2 to 64.8)
   sram u_extr_bank.u_ram\[3\].u_sram.u_macro/wclk       FF: 137.3 ps, 60.6 ps ahead of the mean of 160 flip-flops (58.7 to 64.2)
   sram u_extr_bank.u_ram\[3\].u_sram.u_macro/rclk       FF: 138.2 ps, 59.8 ps ahead of the mean of 160 flip-flops (57.9 to 63.4)
   sram u_sample_bank.u_ram\[0\].u_sram.u_macro/clk      FF: 137.4 ps, 57.5 ps ahead of the mean of 146 flip-flops (54.4 to 63.7)
   sram u_sample_bank.u_ram\[1\].u_sram.u_macro/clk      FF: 135.6 ps, 57.7 ps ahead of the mean of 146 flip-flops (52.7 to 65.3)
   sram u_sample_bank.u_ram\[2\].u_sram.u_macro/clk      FF: 137.6 ps, 57.7 ps ahead of the mean of 146 flip-flops (55.2 to 63.4)
   sram u_sample_bank.u_ram\[3\].u_sram.u_macro/clk      FF: 137.6 ps, 57.7 ps ahead of the mean of 146 flip-flops (55.1 to 63.3)
   sram u_window_store.u_ram\[0\].u_sram.u_macro/clk     FF: 134.0 ps, 54.6 ps ahead of the mean of 414 flip-flops (50.0 to 57.2)
   sram u_window_store.u_ram\[1\].u_sram.u_macro/clk     FF: 129.6 ps, 56.9 ps ahead of the mean of 414 flip-flops (54.1 to 59.2)
   clock pin slew TT: worst 51.2 ps at u_sample_bank.u_ram[3].u_output_gate.u_icg/CLK (bound 60 ps)

Every branch went to the root buffer's output net (``clknet_0_clk``)
except the north window-store RAM's, which went to a first-level net. The
mean insertion delay of ``clk`` is 345.4, 244.3 and 188.1 ps at SS, TT and
FF (3.0: 317.5, 221.7 and 168.2 ps), and that of ``reg_clk`` 170.5, 116.9
and 87.1 ps. Sign-off's ``slack`` check times each gate's enable as a
clock-gating check. In run 31 the worst of the 14 enables had +345.8 ps of
setup at SS and +154.2 ps of hold at FF in ``func``
(``timing/func/*/sta.tsv``).

Hold buffers
------------

With ``scan_reassign`` set, the clock-tree stage moves flip-flops between
the 31 core chains after the tree (``flow/scan_reassign.tcl``). The leaf
nets are taken in depth-first order of the clock tree, the branches under
each net nearest first from the leaf net taken last, and the chains are
filled in that order. A chain thus leaves a leaf net once, consecutive leaf
nets share a parent buffer and stand side by side, and a leaf net is split
only where one chain ends and the next begins. The register domain's chain,
the scan pins and each chain's last flip-flop stay as they were, and the
core chains hold 260 or 261 flip-flops. A first version took the leaf nets
in a sweep by place alone. On release 3.0's placement it ended at 3,334
hold buffers (686 scan, 2,593 data, 55 at SRAM inputs). On 3.0's final
layout a step between leaf nets under one parent needed about 0.04 hold
buffers, and a step between nets that meet five or more levels up 1.2 to
2.4, so the order follows the tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0 (run 26)
     - Run 29
     - Run 31
   * - Steps between leaf nets, from placement and after the tree stage
     - 4,664 and 1,634
     - 4,533 and 1,586
     - 4,289 and 743
   * - Hold buffers at the tree stage (router)
     - 1,172
     - 1,465
     - 650
   * - Hold buffers in the final layout: scan, data, SRAM inputs
     - 1,504, 2,445, 50
     - 1,249, 3,054, 2
     - 186, 2,999, 0
   * - Hold buffers in all
     - 3,999
     - 4,305
     - 3,185
   * - Hold at SS and FF, both modes (``make c65lp-hold-margin``)
     - +38.1 ps, +14.6 ps
     - \-
     - +40.3 ps, +13.9 ps

The data paths keep most of the hold buffers, and their count rose from
2,445 to 2,999. The cause was not found. On release 3.0's placement the
reassignment alone also raised them, from 2,445 to 2,779, and there the
setup repair after the tree resized 1,860 cells against 1,030 without it.
The total of 3,185 is 15 below the aim of 3,200.

Wire
----

Release 3.0's global routes were 21% longer than release 1.0's. The growth
was in the functional data nets next to the macro channels. Routed wire by
the driver's unit (``make wire-by-unit STAGE=13_droute``, routed length
from each DEF) against release 1.0's:

.. list-table::
   :header-rows: 1

   * - Unit or class
     - Release 1.0
     - Release 3.0
     - Run 31
   * - ``u_extr_bank``
     - 20,824 um
     - 37,639 um (+80.7%)
     - 20,429 um (-1.9%)
   * - ``u_sample_bank``
     - 19,842 um
     - 31,900 um (+60.8%)
     - 21,599 um (+8.9%)
   * - ``g_lane[*].u_lane``
     - 96,042 um
     - 104,669 um (+9.0%)
     - 106,826 um (+11.2%)
   * - ``u_window_store``
     - 38,606 um
     - 44,713 um (+15.8%)
     - 41,408 um (+7.3%)
   * - ``u_packer``, ``u_drain``
     - 5,406 um, 5,488 um
     - 8,157 um, 7,318 um
     - 6,085 um, 5,882 um
   * - Data nets
     - 114,611 um
     - 159,753 um (+39.4%)
     - 129,321 um (+12.8%)
   * - Hold-buffer nets
     - 18,389 um
     - 20,425 um
     - 8,673 um
   * - All nets, routed
     - 219,371 um
     - 276,379 um (+26.0%)
     - 240,724 um (+9.7%)

The buses that grew most in 3.0 were the SRAMs' read data
(``u_sample_bank.u_ram[*]/rd_out`` +184%, ``u_extr_bank.u_ram[*]/rdata_out``
+255%) and the extrinsic bank's write data (+696%).

The cause is the floorplan's. 3.0's sample channel is 14.0 um and its
extrinsic channel 13.5 um wide, which leaves 10.0 and 9.5 um of row between
the 2 um halos. The taps stage drops every row shorter than
``tap_row_min`` (14 um), so neither channel held a row: 527 rows after
the taps stage against 1,125 on the same core with rows in the channels.
The logic at the SRAMs' pins then stood in the strips north and south of
the macro columns, and the placer, with 8,442 um2 of free area, spread
every cell at a density of 0.63 for the target of 0.62. The 19% fill of
the sample channel in ``runs/13_compact_c65.rst`` counted the strips, not
the channel. The derivative's overlay sets ``tap_row_min`` to 9.0, so the
channels keep their rows with a tap at each end, and the macros stay at
3.0's places.

Each floorplan was taken to global route and held to 3.0's gate (no
overflow, at most 1% of the die above 100%, setup at SS at least +5 ps after
the repair):

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Release 3.0 (F2)
     - L1 (run 30)
     - L2 (run 30)
     - L1 (run 31, final)
   * - Change
     - \-
     - rows in the channels
     - L1 without the partial blockage
     - L1 with the scan chains reassigned
   * - Sample and extrinsic channels' fill
     - no rows
     - \-
     - \-
     - 59.5%, 51.6%
   * - Tightest area, die above 100%
     - 116%, 0.7%
     - 116%, 0.5%
     - 117%, 0.9%
     - 116%, 0.6%
   * - Setup at SS after the repair (router)
     - +35.2 ps
     - +47.7 ps
     - +41.0 ps
     - +27.7 ps
   * - Global routes' length
     - 345,484 um
     - 303,294 um
     - 293,982 um
     - 308,575 um

L2 is 3% shorter but leaves 0.9% of the die above 100%, at the gate's edge,
so L1 was taken. The lanes' band is 54.9% full after detailed placement
(3.0: 60.9%). The lanes' own nets stay about 11% longer than 1.0's, and
the cause of that was not looked into.

Power
-----

Sign-off's power on the workload at TT, by class (``make c65lp-sram-power``),
beside release 3.0's run 26:

.. list-table::
   :header-rows: 1

   * - Class
     - Release 3.0
     - Run 31
   * - Clock
     - 4.46 mW
     - 4.27 mW
   * - Sequential
     - 9.55 mW
     - 9.55 mW
   * - Combinational
     - 6.17 mW
     - 6.07 mW
   * - Macro
     - 66.52 mW
     - 38.48 mW
   * - Leakage
     - 1.29 mW
     - 1.29 mW
   * - Total (goal at most 65.0)
     - 86.70 mW
     - 58.37 mW
   * - Standard cells (goal at most 20.5)
     - 20.18 mW
     - 19.89 mW

The macro class holds the requirements' 25.0 mW of analysis power in both.
The gates, buffers and branch buffers of the memory clocks take 0.149 mW.
Each SRAM's Liberty power and access duty in the workload, from sign-off's
activity (the duty of ``ce_in``, ``ren_in`` or ``wen_in``, and the share of
clock edges that reach the pin):

.. list-table::
   :header-rows: 1

   * - SRAM
     - Access duty (plan)
     - Clock edges
     - Release 3.0
     - Run 31
   * - Sample RAMs, each
     - 26.8% (about 28%)
     - 26.8%
     - 3.00 mW
     - 0.90 mW
   * - Extrinsic regfiles, each
     - reads 20.2% (about 21%), writes 15.8% (about 16%)
     - 20.2%, 15.8%
     - 5.85 mW
     - 1.17 mW
   * - Window-store RAMs, each
     - 84.3% (about 87%)
     - 84.3%
     - 3.05 mW
     - 2.60 mW
   * - All ten
     - \-
     - \-
     - 41.52 mW
     - 13.48 mW

The 1.29 mW of the SRAMs' leakage (1,289 uW at TT) is in each figure. The
saving rests on the SRAM models, which charge 1.345 pJ on every clock edge
whether the macro is accessed or not. A compiled SRAM charges an access
far more than an edge with its enable low, so it would save less.

Vt mix and leakage
------------------

From run 31's layout, after the recovery: SLVT 0.1%, LVT 3.1%, RVT 96.7% of
cells (before 3.2%, 5.5% and 91.3%). The recovery kept setup at SS at
+35.3 ps (+35.4 after) and hold at FF at +11.5 ps (+12.9 after). By unit,
the branch-metric units and the LLR units keep the most LVT (4.6 to 7.3%),
and every clock, hold and memory-gate cell is RVT. TT leakage in standard
cells is 14.795 uW before the recovery and 5.500 uW after (3.0: 22.9 and
5.391 uW), 1,294.5 uW with the SRAM models.

Sign-offs
---------

Run 29 (the first build, release 3.0's floorplan) passed 29 checks and
failed ``faults`` and ``record``. The clamp faults were planted in 1.1's
copy, which this level's bench does not read, so each changed nothing
(0 of 8). ``make memgate-tree`` now writes them for the level's own copy.
``record`` had no row for the level yet. Run 31 (commit ``3faa38f``, the
final flow) failed the same two for the same reasons, with every other
check passing: setup +41.6 ps at SS, hold +36.4 ps at SS and +16.0 ps at
FF, power 58.37 mW, standard cells 19.89 mW, 7,045 cycles. Run 32 signed off
run 31's layout again with ``--record`` and the level's own faults: SIGNOFF
PASS with 30 checks, the eight clamp faults each caught by the bench, and
the same figures, which ``runs/signoff.csv`` now holds.

.. code-block:: text

   PASS  faults       8 of 8 items passed, 261 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_segment_cycles=7045 ... power_mw=58.369 ... setup_slack_ns=0.041566 hold_slack_ns=0.015993 ... std_cell_power_mw=19.894
   SIGNOFF PASS galingale_det_c65lp: 30 passed; not applicable: antenna, rebuilt, levels, record

DRC
---

Run 33 holds the DRC draws on run 31's final GDS, which the release run
rebuilt with the same sum. Run 32's default draw and seeds 1 to 9
(``signoff run ... --only drc --seed N``) all passed, and
``scripts/drc_windows.py`` unites them:

.. code-block:: text

   union of 10 runs: 142 of 221 windows checked, 79 unchecked
   windows by standard cells held (taps, fill and decap aside), in the new DEF
     0              60 windows,    6 checked
     1 to 99        46 windows,   25 checked
     100 or more   115 windows,  111 checked

As for release 3.0, the draw favours windows with logic, and 54 of the 60
windows without standard cells were never checked. The router's check of
the final database and sign-off's ``routing`` check found no violation.

Not checked
-----------

DRC on every window was not run (above). The cause of the lanes' longer
nets and of the data paths' added hold buffers was not looked into. The power figures
rest on the SRAM models and on a workload run without cell delays, so
glitch power is left out.
