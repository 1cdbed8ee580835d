Closure on the frozen outline
=============================

Galingale-DET signed off in runs 4 to 6 with a hold margin of +6.2 ps at FF,
4,456 hold buffers, 199 SLVT clock gates and no spare cells. This record
covers the changes that followed, all in the layout flow, and the runs that
judged them. The RTL is unchanged since ``de163ce`` and the outline since
``4d8829a``.

Spare cells
-----------

A new stage, ``8_spares`` (``flow/spares.tcl``), runs after the scan chains
are stitched and before repair. It lays a grid of 22.0 x 20.8 um
(``spare_pitch``) over the core, drops the points within 2 um of a macro and
those with no logic within 15 um, and creates one group at each of the 29
points left. A group holds one TIELOx1 that ties every input low and ten RVT
cells: NAND2x1, NOR2x1, INVx2, BUFx2, AOI21x1, OAI21x1, AOI22x1, OAI22x1,
XOR2x1 and DFFHQNx1, the plain flip-flop of the reset synchronizers. The
library has no two-input multiplexer, so an AOI22 or OAI22 with the group's
inverter serves as one. Outputs are left open. Every instance is named
``spare_NN_KIND``, so an ECO script finds them with ``spare_*``. The gates, the
tie cells and the tie nets are marked dont_touch. The flip-flop is not,
because a dont_touch flip-flop stops the clock tree builder.

From ``build/flow/8_spares.log``:

.. code-block:: text

    spare groups: 32 at a pitch of 22.0 by 20.8 um
    no logic within 15.0 um of (13.2, 12.6) um, so no group there
    spare cells: 319 in 29 groups, 1.05% of 30426 cells, 38.9 um2 or 0.73% of the cell area
    groups within 15.0 um of g_lane[3]: 14
    groups within 15.0 um of u_window_store: 13
    groups within 15.0 um of u_sequencer: 12

Every lane, the three banks, the sequencer, the transpose unit, the drain,
the packer and the register file have groups within 15 um. In the final
layout the 319 spare cells are 0.9% of the 35,881 logic cells. The spare
flip-flops are not scan flip-flops, so the chains and their checks are
unchanged. Sign-off needed no entry for the spares, and ``structure``,
``equiv`` and ``rtl`` pass with them in the netlist.

Clock gates
-----------

The tree builder sizes the cells of the tree by their load, and in doing so
swapped 199 of the 258 ``ICGx1`` clock gates to SLVT and 47 to LVT (counted
in ``11_cts.def`` of the run 6 flow). Synthesis and the stages before the tree had
left all of them RVT. The SLVT and LVT clock gates are now barred in the
layout (``dont_use_layout``), so the trees are built with the RVT gate.
Setup after the tree was 33.3 ps at SS against 30.7 ps before, and every
clock gate in the final layout is RVT.

Hold buffers
------------

``make hold-report`` (``scripts/hold_buffers.tcl``) follows each hold buffer
to the pins that it pads and sorts it by the kind of endpoint. On the
layout of run 6 it read:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Run 6
     - Run 7
     - Run 8
   * - Scan input of a flip-flop
     - 1,487
     - 641
     - 1,212
   * - Other flip-flop or clock gate pin
     - 1,348
     - 1,200
     - 2,184
   * - SRAM input
     - 1,621
     - 0
     - 0
   * - Total
     - 4,456
     - 1,841
     - 3,396
   * - Area (um2)
     - 357.6
     - 113.0
     - 204.2
   * - Hold at FF, sign-off
     - +6.2 ps
     - +7.5 ps
     - +16.1 ps

Three causes were found, and each was treated where it arose.

* SRAM inputs. The fakeram views ask for about 50 ps of hold at every
  corner, and the SRAMs were clocked at the mean arrival of their
  flip-flops. Their inputs have over 300 ps of setup slack, and their
  outputs over 140 ps of hold. The clock tree stage now aims each SRAM clock
  60 ps (``macro_clock_lead``) ahead of that mean, hanging its buffer higher
  up the tree where the nearest leaf arrives too late. No SRAM input needs a
  hold buffer now. On the flow's extraction of run 8 the SRAM inputs keep
  282 ps or more of setup slack, and their outputs 32 ps or more of hold
  slack.
* Scan steps between leaf nets. Chains were stitched by location before the
  tree, and 3,797 of 8,148 steps joined flip-flops on different leaf nets.
  No step within a leaf net needed a buffer, and 1,356 of the others did.
  After the tree is built, each chain is now ordered leaf net by leaf net,
  keeping its last flip-flop, which cut the steps between leaf nets from
  4,104 to 1,463. The scan flip-flops sit on 655 leaf nets, the 258 clock
  gates starting leaf nets of their own, and the chains are stripes by
  location, so most leaf nets are shared by two or three chains. The scan
  hold buffers that remain follow from that count of steps.
* Delay per cell. The platform bars every ``*xp*`` cell, which includes the
  HB delay cells. They are now freed for hold repair alone. In a probe of
  the tree stage at the old margin they took the stage's hold buffers from
  3,048 to 2,268.

Run 7 is the flow with these changes at the old margins (5 ps in placement
and global-route repair, no routed repair). It shows what the changes give
by themselves: 1,841 hold buffers and +7.5 ps of hold at FF.

Hold margin
-----------

Flat timing at an SoC top read hold inside a block 4 to 6 ps worse than the
block alone, and the block goes in four times, so sign-off must read at
least +10 ps at FF and SS in both modes. The flow now repairs hold to 12 ps
after the tree and at global route, with the delay cells freed. The global
routes read hold about 8 ps worse than placement, and the detailed routes a
few picoseconds worse again. A last stage on the routed database,
``13_hold`` (``flow/hold_eco.tcl``), therefore extracts the wires, pads the
endpoints under 13 ps, routes the changed nets and extracts again. It runs
after the leakage recovery, which now keeps hold at or above its margin or
its routed value, whichever is lower. Sign-off reads hold about 2 ps below
the router's extraction.

Against run 7, the margin costs 1,555 hold buffers and 91.2 um2, 1.6% of the
cell area, for 8.6 ps of hold. The routed stage alone added 1,327 cells.

In runs 8 and 10 the routed stage used a command of the router's own. From
run 11 on it is written with OpenROAD's ECO commands: an incremental global
route, ``repair_timing -hold``, legalization, the wires of every net of a new
or moved cell destroyed, and ``detailed_route``. Run 11 is ``make signoff``
from a clean clone at ``e21c55a`` with ``--record``, and it ended in SIGNOFF
PASS with the same timing as run 10 to 0.005 ps. The stage added 1,329
cells, and the final layout holds 3,398 hold buffers and 35,883 logic cells
(5,766.6 um2).

Leakage recovery on the new layout
----------------------------------

With the clock gates RVT, the recovery stage starts from far less SLVT.
Leakage at TT from ``make leakage``, and the mix from ``make vt-mix``, on
``13_droute`` (before the recovery) and ``15_final`` (after it and after the
routed hold repair) of run 8. The views of runs 10 and 11 carry the same
reports with the same figures, except that run 11 has two more RVT cells
(34,884) after the recovery.

.. list-table::
   :header-rows: 1

   * - Group
     - Cells before
     - Leakage before (uW)
     - Cells after
     - Leakage after (uW)
   * - SLVT
     - 736 (2.1%)
     - 4.572
     - 42 (0.1%)
     - 0.563
   * - LVT
     - 1,582 (4.6%)
     - 1.315
     - 957 (2.7%)
     - 0.793
   * - RVT
     - 32,236 (93.3%)
     - 3.918
     - 34,882 (97.2%)
     - 4.049
   * - Standard cells
     - 34,554
     - 9.806
     - 35,881
     - 5.404
   * - SRAM models
     - 10
     - 1,289.000
     - 10
     - 1,289.000

The recovery swapped 694 SLVT cells to LVT and 1,319 LVT cells to RVT.
The 42 SLVT cells left are cells whose swap broke the setup margin, and one
reset synchronizer flip-flop, which the stage keeps. Standard-cell leakage
after the recovery is 5.4 uW, against 10.6 uW in run 6.

Sign-off
--------

Run 8 is the whole ``signoff run signoff/galingale_det.toml`` on the layout
of commit ``65575ab`` (output in ``build/signoff/full2``). Every check passed
except ``record``, which failed because ``runs/signoff.csv`` held no
``die_aspect_ratio`` yet. Both outline goals passed:

.. code-block:: text

    PASS  slack        36 of 36 items passed, 129 s
    PASS  clocks       16 of 16 items passed, 509 s
    PASS  drc          3 of 3 items passed, 641 s
    PASS  ir           2 of 2 items passed, 715 s
    PASS  goals        4 of 4 items passed, 0 s
    FAIL  record       15 of 16 items passed, 0 s
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): die_aspect_ratio

.. list-table::
   :header-rows: 1

   * - Item
     - Run 8
   * - Setup, func, SS
     - +28.7 ps
   * - Hold, func and shift, SS
     - +34.8 ps
   * - Hold, func and shift, FF
     - +16.1 ps
   * - Die area
     - 23,326 um2 (goal at most 23,326.1)
   * - Aspect ratio
     - 1.4004 (goal 1.39 to 1.41)
   * - Cell area
     - 5,766.5 um2
   * - Power on the workload
     - 85.99 mW
   * - Static IR drop
     - 1.69% on VDD, 1.00% on VSS

DRC beyond one sample
---------------------

Sign-off's DRC splits this die into 247 windows and runs the deck on 50 of
them, drawn by seed. Run 9 is four more draws on the GDS of run 8, started
side by side with three cores each (``signoff run signoff/galingale_det.toml
--only drc --seed N --out build/signoff/drc_seedN``). Every draw passed:

.. list-table::
   :header-rows: 1

   * - Draw
     - Verdict
     - Time
     - Stock markers not judged
   * - Default (run 8)
     - PASS, 3 of 3 items
     - 641 s
     - 35,113 in 14 rules
   * - Seed 1
     - PASS, 3 of 3 items
     - 557 s
     - 36,611 in 15 rules
   * - Seed 2
     - PASS, 3 of 3 items
     - 597 s
     - 35,509 in 14 rules
   * - Seed 3
     - PASS, 3 of 3 items
     - 552 s
     - 36,920 in 15 rules
   * - Seed 4
     - PASS, 3 of 3 items
     - 557 s
     - 35,116 in 14 rules

The routed hold repair was then rewritten (run 11), which changed the GDS,
so run 12 repeated the four draws on the GDS of run 11, with two cores each.
That GDS has the same SHA-256 sum as the release build's (run 13), whose
own default draw passed as well.

.. list-table::
   :header-rows: 1

   * - Draw on the release GDS
     - Verdict
     - Time
     - Stock markers not judged
   * - Default (run 13)
     - PASS, 3 of 3 items
     - 727 s
     - 35,102 in 14 rules
   * - Seed 1 (run 12)
     - PASS, 3 of 3 items
     - 876 s
     - 36,605 in 15 rules
   * - Seed 2 (run 12)
     - PASS, 3 of 3 items
     - 925 s
     - 35,504 in 14 rules
   * - Seed 3 (run 12)
     - PASS, 3 of 3 items
     - 888 s
     - 36,639 in 15 rules
   * - Seed 4 (run 12)
     - PASS, 3 of 3 items
     - 879 s
     - 35,116 in 14 rules

Each draw also printed the notes that the fakeram black boxes were taken as
their LEF pins and that 50 of the 247 windows were run. The draws can
overlap, and which windows they shared was not worked out, so five draws
on one GDS cover 250 window runs and an unknown number of distinct windows.
No violation was found in any of the ten draws, so nothing in the flow was
changed for DRC.

Not checked here: the abstract and timing views at an SoC top, and whether
an ECO can in fact be routed to the spare cells in metal only.
