Galingale-DET integration notes
===============================

Galingale-DET is a hard block of 180.738 x 129.060 um in ASAP7, and the SoC
carries four instances of it. Each instance is a flat layout with its own
clock trees, scan chains and power grid up to M9. The ports and their
behaviour are described in ``doc/interface.rst``, and this document gives what
you need to place, power, clock and test the block at the top level.

Every figure names the run it comes from. Runs are listed in
``runs/index.rst``. Run 13 is the release run of release 1.0
(``doc/releases.rst``): ``make signoff`` from a clean clone of commit
``f435f9c`` with sign-off's release bars. It built the layout, the views and
the project's own reports, and ended in SIGNOFF PASS. Release 1.1 is release
1.0 with a metal-only ECO on the spare cells. Its release run is run 16
(commit ``56c5c65``), in which both releases ended in SIGNOFF PASS. Figures
below are release 1.0's (run 13) unless they name release 1.1. Release
1.1's figures are in ``doc/releases.rst``, and its views are described in
`Views of each release`_. Release 2.0 is the 1.25 GHz grade of the same
block, in the same slot (`Speed grades`_). Its release run is run 22 (commit
``e32880b``), in which all three releases ended in SIGNOFF PASS. Release 3.0
is release 1.1's block on a smaller die with its own slot (`Compact
outline`_). Its release run is run 28 (commit ``9e4ce7f``), in which all four
releases ended in SIGNOFF PASS. Release 3.1 is release 3.0 with gated SRAM
clocks, in 3.0's slot (`Gated memory clocks`_).

Views
-----

``make views`` builds every view from the final database into
``build/flow/views/``. It empties the folder first, so each build is a clean
one, and it fails when a view is missing or empty. The logs and intermediate
files go to ``build/flow/views_work/``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``galingale_det.odb``
     - The routed database, a copy of ``15_final.odb``
   * - ``galingale_det.gds``
     - The layout. The ten SRAMs are black boxes without a layout, to be
       merged with the memory layouts at the top
   * - ``galingale_det.lef``
     - The abstract (see `Pins`_ and `Keep-outs`_)
   * - ``galingale_det_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - Timing models in functional mode, each written in a session with only
       its corner loaded, from the functional constraints without
       ``set_driving_cell``
   * - ``galingale_det.v``
     - The netlist without physical-only cells
   * - ``galingale_det.physical.v``
     - The netlist of every instance, with the supply connections
   * - ``galingale_det.SS.spef``, ``.TT.spef``, ``.FF.spef``
     - Parasitics of the routed wires
   * - ``galingale_det.func.sdc``, ``.shift.sdc``
     - The constraints of each mode as the timer reads them with the clock
       trees built, at SS and FF together
   * - ``vt_mix.13_droute.rpt``, ``vt_mix.15_final.rpt``
     - Cells by threshold-voltage flavour, before and after leakage recovery
   * - ``leakage.13_droute.rpt``, ``leakage.15_final.rpt``
     - Leakage by flavour at TT, before and after leakage recovery
   * - ``galingale_det.manifest``
     - Size and SHA-256 sum of every other file

Views of each release
~~~~~~~~~~~~~~~~~~~~~

``make views`` builds the views of every release, each folder with its own
manifest. Release 1.1 is release 1.0 with a metal-only ECO on the spare cells
(``doc/releases.rst``), so some views are equal in both:

.. list-table::
   :header-rows: 1

   * - View
     - Release 1.0, ``build/flow/views/``
     - Release 1.1, ``build/eco/llr31/flow/views/``
   * - ``galingale_det.lef``, ``galingale_det.func.sdc``,
       ``galingale_det.shift.sdc``
     - the same file in both releases
     - the same file in both releases
   * - ``galingale_det.gds``, ``galingale_det.odb``
     - release 1.0's layout
     - the ECO's layout: the same cells in the same places, 81 nets routed
       again
   * - ``galingale_det.v``, ``galingale_det.physical.v``
     - release 1.0's netlist
     - 27 spare cells wired into the four lanes' LLR units, and three pins
       of one AO331 in each lane moved
   * - Liberty at SS, TT and FF, SPEF at SS, TT and FF
     - release 1.0's timing
     - the ECO's timing. The Liberty files have the same pins and arcs as
       release 1.0's, and compared number by number they differ by at most
       0.99 (ps or fF) at SS, 0.20 at TT and 0.15 at FF
   * - ``vt_mix.*.rpt``, ``leakage.*.rpt``
     - before and after leakage recovery
     - the same report before recovery (release 1.0's routed database); after
       it, the ECO's database (Vt mix unchanged, 5.404 uW in standard
       cells at TT)

Take the views of one release together. The GDS, the netlists and the SPEF
of one release do not match the other's. The abstract and the constraints
are the same file in both, so an SoC floorplan built on release 1.0 stays
valid.

The manifests of release 1.1's views from two clean builds agree in every
sum (``doc/releases.rst``).

Taps and fillers (and decap cells, where a layout has them) are physical-only
and are left out of ``galingale_det.v``. Tie cells and the spare cells have
a logic function and a Liberty view, so both netlists keep them.

ASAP7 has one set of extraction rules, and sign-off extracts its SS, TT and FF
parasitics with it. The three SPEF files are therefore the same extraction,
copied under each corner's name.

The constraints name their reference registers by instance, so they apply to
the block's own netlist and parasitics. Their driving cells name the SS
library of ``BUFx4_ASAP7_75t_R``. Scan shift is timed by
``galingale_det.shift.sdc`` alone, because the Liberty views are of the
functional mode. No mode times capture on its own.

The hand-off folders of two clean builds, run 11 from commit ``e21c55a`` and
run 13 from ``f435f9c``, have the same size and SHA-256 sum for every file.
The writers put no date into any view, and the GDS is streamed without time
stamps. Each written file carries the version of the tool that wrote it, so
a new tool version changes the sums.

Speed grades
~~~~~~~~~~~~

The block comes in two speed grades with the same function, outline, pins
and power pins. Choose the grade by the throughput that each instance must
carry and by the core clock that the SoC can give it:

.. list-table::
   :header-rows: 1

   * - Grade
     - Release
     - ``clk`` in ``func``
     - Segment time
     - Throughput
     - Views
   * - 1.0625 GHz
     - 1.1 (``galingale_det_eco1``)
     - 0.941 ns
     - 7,045 cycles, 6.63 us
     - 618 Mb/s
     - ``build/eco/llr31/flow/views/``
   * - 1.25 GHz
     - 2.0 (``galingale_det_g1250``)
     - 0.800 ns
     - 7,045 cycles, 5.64 us
     - 727 Mb/s
     - ``build/grades/g1250/flow/views/``

Both grades take the same slot in the SoC floorplan. Sign-off's ``frozen``
check holds the 1.25 GHz grade to release 1.0's outline and to every signal
pin's place, layer and order, and its M9 supply pins are release 1.0's
shapes. The macros and the spare cells stand where release 1.0 has them, with
the same names. ``reg_clk`` stays 4.0 ns and scan shift 10 ns in both
grades, and the 1.25 GHz grade's port budgets are the same shares of its
shorter period (40% of 0.800 ns is 320 ps on the sample port, 45% is 360 ps
on the LLR port).

Every view of the 1.25 GHz grade is written from its own layout, so take the
views of one grade together:

.. list-table::
   :header-rows: 1

   * - View
     - 1.25 GHz grade against release 1.1
   * - ``galingale_det.lef``
     - The same pins and M9 supply pins. The M8 obstructions cover 46 supply
       straps instead of 24, because the grade's M8 straps stand at twice the
       density
   * - ``galingale_det.func.sdc``
     - ``clk`` at 800 ps, with the port budgets and crossing bounds scaled to
       it, and reference registers of the grade's own netlist
   * - ``galingale_det.shift.sdc``
     - The same constraints, with reference registers of the grade's own
       netlist
   * - Liberty at SS, TT and FF, SPEF, netlists, GDS, database
     - The grade's own timing, netlist and layout
   * - ``vt_mix.*.rpt``, ``leakage.*.rpt``
     - The grade's own recovery (``runs/11_grade_g1250.rst``)

The grade's clock insertion delays differ from release 1.0's (`Clocks and
timing`_). From ``make g1250-clock-report`` in run 22, the mean and the
spread over the register clock pins:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk``, 8,082 registers
     - 330.9 (315.7 to 350.1)
     - 230.0
     - 173.6 (161.7 to 189.2)
   * - ``reg_clk``, 150 registers
     - 167.0 (162.6 to 171.9)
     - 115.3
     - 86.3 (82.8 to 89.8)

The SoC's top must meet the grade's tighter port budgets and these insertion
delays, and its supply must carry the
grade's 100.9 mW on the workload (release 1.1: 86.0 mW).

Compact outline
~~~~~~~~~~~~~~~

Release 3.0 (``galingale_det_c65``) is the 1.0625 GHz block of release 1.1
on a smaller die, for SoCs whose die cost cannot carry release 1.0's slot.
Its function, clocks, port budgets, constraints and testbench are release
1.1's. Figures are from run 26 (``runs/13_compact_c65.rst``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 3.0
   * - Die
     - 180.738 x 129.060 um (23,326 um2)
     - 168.210 x 120.150 um (20,210 um2)
   * - Core, inside a 2.16 um margin
     - 176.418 x 124.740 um
     - 163.890 x 115.830 um
   * - Setup at SS in ``func``, hold at SS and FF
     - +28.7 ps, +34.8 ps and +16.1 ps
     - +41.8 ps, +39.1 ps and +13.5 ps
   * - Power on the workload
     - 86.0 mW
     - 86.7 mW
   * - Static IR drop, VDD and VSS
     - 1.69%, 1.00%
     - 1.01%, 1.02%

An SoC with four instances saves 12,462 um2. The ports stand on the same
edges and in the same order along each edge as in release 1.0, so the
top-level wiring and netlist carry over. Each pin keeps its layer and size,
and its position along the edge is release 1.0's scaled by 0.931 and set
on the 48 nm track grid, at least two tracks from its neighbours.
``doc/pins_c65.csv`` lists every pin's position beside release 1.0's (it is
written by ``make c65-pin-table`` from the final DEF). The pins' origin rule
is the one below for release 1.0, with the compact die's width and height.

The M7 and M9 mesh stands 3 um east of release 1.0's, so that both rails
cross the regfile columns, and its M9 supply pins are the derivative's own
(15 for each rail, 1.6 um wide, on a 10.8 um pitch, the first VSS strap
centred at x = 7.16 um and the first VDD strap at 10.76 um). The M8 straps stand at release 2.0's density.

Every view of release 3.0 is written from its own layout, so take its views
together:

.. list-table::
   :header-rows: 1

   * - View
     - Release 3.0 against release 1.1
   * - ``galingale_det.lef``
     - A 168.210 x 120.150 um macro with the same pins on the same edges in
       the same order, at the positions of ``doc/pins_c65.csv``. The M9
       supply pins and the M8 obstructions follow the derivative's grid
   * - ``galingale_det.func.sdc``, ``galingale_det.shift.sdc``
     - The same constraints, with reference registers of the derivative's
       own netlist
   * - Liberty at SS, TT and FF, SPEF, netlists, GDS, database
     - The derivative's own timing, netlist and layout
   * - ``vt_mix.*.rpt``, ``leakage.*.rpt``
     - The derivative's own recovery

From ``make c65-clock-report`` in runs 26 and 28, the mean insertion delay
of ``clk`` is 317.5 ps at SS, 221.7 ps at TT and 168.2 ps at FF, and that of
``reg_clk`` 194.2, 133.5 and 99.3 ps. The four extrinsic regfiles take their
clock 14.8 to 39.3 ps ahead of their flip-flops at FF, less than the 60 ps
of the other releases, and their inputs carry 50 hold buffers instead.

Gated memory clocks
~~~~~~~~~~~~~~~~~~~

Release 3.1 (``galingale_det_c65lp``) is release 3.0 with every SRAM clock
gated by its access, and it drops into 3.0's slot. Its function, clocks,
port budgets, constraints, testbench, outline, pins and supply pins are
3.0's, and its LEF abstract is the same file, byte for byte. Figures are
from run 31 (``runs/15_memory_gates.rst``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0
     - Release 3.1
   * - Power on the workload, one instance
     - 86.7 mW, 66.5 mW of it in the SRAM models
     - 58.4 mW, 38.5 mW of it in the SRAM models
   * - Power on the workload, four instances
     - 346.8 mW
     - 233.5 mW
   * - Standard cells' part, one instance
     - 20.2 mW
     - 19.9 mW
   * - Setup at SS in ``func``, hold at SS and FF
     - +41.8 ps, +39.1 ps and +13.5 ps
     - +41.6 ps, +36.4 ps and +16.0 ps
   * - Mean insertion delay of ``clk`` at SS, TT and FF
     - 317.5, 221.7 and 168.2 ps
     - 345.4, 244.3 and 188.1 ps
   * - Mean insertion delay of ``reg_clk`` at SS, TT and FF
     - 194.2, 133.5 and 99.3 ps
     - 170.5, 116.9 and 87.1 ps

The power figures use the SRAM models of the kit, which charge 1.345 pJ on
every clock edge whether the macro is accessed or not. A compiled SRAM
charges an access far more than an edge with its enable low, so on silicon
the gates will save less than the 28.3 mW shown here. Size the SoC's supply
for release 3.0's figure until the SRAMs' own models are in.

Every view except the LEF abstract is written from 3.1's own layout:

.. list-table::
   :header-rows: 1

   * - View
     - Release 3.1 against release 3.0
   * - ``galingale_det.lef``
     - The same file
   * - Liberty at SS, TT and FF
     - The same pins with 3.1's timing. The insertion delays above are
       longer, so rebalance the top's tree to them
   * - ``galingale_det.func.sdc``, ``galingale_det.shift.sdc``
     - The same constraints, with reference registers of 3.1's netlist
   * - SPEF, netlists, GDS, database
     - 3.1's own netlist and layout, with 14 more clock gates
   * - ``vt_mix.*.rpt``, ``leakage.*.rpt``
     - 3.1's own recovery

The memory gates' test enable is ``scan_en``, so in ``shift`` every SRAM
is clocked on every edge, as in release 3.0. Scan has the same 32 chains
with the same ports. Each core chain holds 260 or 261 flip-flops, but the
flip-flops on each chain differ from 3.0's, so regenerate the scan patterns
for 3.1.

Four-detector cluster
~~~~~~~~~~~~~~~~~~~~~

The cluster ``galingale_quad`` (``signoff/galingale_quad.toml``) is the
SoC's four detectors as one hard macro: release 3.1's block four times,
``u_det[0]`` to ``u_det[3]``, with registered ports. You place it, or copy
its arrangement, in place of four separate blocks. Its ports and their
behaviour are in ``doc/interface.rst`` and ``doc/spec.rst``. Figures are
from run 38 (``runs/17_cluster.rst``).

.. list-table::
   :header-rows: 1

   * - Item
     - Cluster
   * - Slot
     - 195.858 x 512.460 um (100,369 um2). The blocks stand unmirrored in
       one column at x = 13.824 um, detector k at y = 8.64 + 125.28k um
   * - Pins
     - Detector k's sample pins on the west edge and LLR pins on the east
       edge, on M4 at the heights of the block's own pins; the register port
       on the north edge and ``clk``, ``rst_n``, ``scan_en``, ``test_mode``,
       ``scan_in`` and ``scan_out`` on the south edge, on M5, under and over
       the blocks' own pins
   * - Supply pins
     - M9 straps of 1.6 um, VSS at x = 9.384 + 10.8n um and VDD at
       x = 12.984 + 10.8n um. The 30 over the blocks run the whole height on
       the blocks' own M9 straps, and M8 blocks the blocks' outlines in the
       abstract
   * - Bump pitch
     - Feed each rail from bumps of 16 um at a pitch of 27 um or less, the
       other rail's grid shifted by half a pitch. The cluster's drop is then
       0.87% on VDD and 0.86% on VSS, and with the block's own 1.02% and
       0.96% the sums are 1.89% and 1.82% against 2% (run 37)
   * - Insertion delay, ``clk``
     - The cluster's registers at 588.4, 415.0 and 317.6 ps at SS, TT and
       FF; the blocks' ``clk`` pins at 312.0, 229.8 and 183.5 ps, within
       3.9 ps of each other
   * - Insertion delay, ``reg_clk``
     - The cluster's registers at 503.2, 347.7 and 259.9 ps; the blocks'
       ``reg_clk`` pins at 325.9, 242.4 and 195.2 ps, within 3.7 ps
   * - Latency
     - One ``clk`` cycle in each sample and LLR slice, two ``reg_clk``
       cycles added to a register access (``reg_ack`` falls four edges after
       ``reg_req`` falls)
   * - Power on the workload
     - 234.59 mW: each block at the 58.37 mW of its own run, and 1.11 mW
       in the cluster's own cells

The port budgets are the block's, counted from the mean arrival at the
cluster's own registers. ``scan_in[i]`` goes straight to detector 0's chain
i, and the block's Liberty arcs time it there. The tree aims the cluster's
registers at each block's pin arrival plus the insertion delay of the views'
clock-tree-path arcs (mean of the minimum and maximum arc). The aim is met
within 0.6 ps at SS for ``clk``; at FF the registers come 24.9 ps early, and
for ``reg_clk`` 26.5 ps late at SS and 14.9 ps early at FF, because the delay
chain that sets the aim is cells while the blocks' branch is mostly wire.

The block's views were checked against flat timing of the cluster, with each
block's final netlist and SPEF under its instance (``make
quad-flat-timing``). Paths through the blocks' pins agree within 6 ps:

.. list-table::
   :header-rows: 1

   * - Path class
     - Views less flat, setup at SS
     - Views less flat, hold at FF
   * - Slice to block
     - +3.9 ps
     - -2.7 ps
   * - Block to slice
     - -5.7 ps
     - +2.4 ps
   * - Register port, at the blocks' pins (``func``)
     - -2.1 ps
     - -1.1 ps
   * - Scan links between detectors (shift)
     - -1.3 ps
     - -0.4 ps

With the port budgets counted from the same reference registers in the flat
session as in the session with the views, every path class agrees within
5.7 ps in both modes, the register port's and the scan inputs' port paths
included.

The views model ``func`` alone, because the block writes its Liberty from its
``func`` constraints, with ``scan_en`` and ``test_mode`` at 0. In ``shift``
they lack the reset bypass from ``reg_rst_n`` to ``reg_ack``, and they keep
the block's shortest ``func`` arc to ``smp_ready``, so two parts read more
than 10 ps from flat timing (``runs/17_cluster.rst``, run 45). Both lie on
the safe side for hold, and the setup part that the views read better has
7.5 ns of slack flat. If your SoC times ``shift`` through the blocks, time it
flat.

3.1's views are used as released.

Cluster clocked from the middle of the column
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 4.1, ``galingale_quad_mid``, is the same cluster in the same slot
with ``clk`` moved to the west edge and both clocks' trees rooted beside
their ports (``runs/19_quad_mid.rst``). Every other pin, the supply pins,
the outline, the latency and the port budgets are 4.0's, so it drops into
4.0's slot once the SoC's ``clk`` route is moved. Figures are from run 47.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 4.0
     - Release 4.1
   * - ``clk`` pin
     - South edge, M5, x = 90.012 um
     - West edge, M4, y = 196.572 um (the track nearest 196.56 um), between
       detector 0's and detector 1's sample pins
   * - ``clk`` insertion, cluster's registers at SS, TT and FF
     - 588.4, 415.0 and 317.6 ps
     - 488.4, 357.8 and 282.5 ps
   * - Blocks' ``clk`` pins at SS, TT and FF
     - 312.0, 229.8 and 183.5 ps
     - 217.4, 158.1 and 124.7 ps, within 2.0 ps of each other
   * - ``reg_clk`` insertion, cluster's registers at SS, TT and FF
     - 503.2, 347.7 and 259.9 ps
     - 474.0, 342.0 and 270.9 ps
   * - Blocks' ``reg_clk`` pins at SS, TT and FF
     - 325.9, 242.4 and 195.2 ps
     - 329.5, 244.4 and 195.9 ps, within 2.2 ps
   * - Aim error of the registers, ``clk`` at SS, TT and FF
     - +0.6, -17.4 and -24.9 ps
     - -1.1, -1.1 and -0.3 ps
   * - Aim error, ``reg_clk``
     - +26.5, +0.1 and -14.9 ps
     - -4.8, -6.4 and -3.9 ps
   * - Hold buffers
     - 2,409
     - 1,401
   * - IR sum at 27 um bumps, VDD and VSS
     - 1.89% and 1.82%
     - 1.89% and 1.67%
   * - Power on the workload
     - 234.59 mW
     - 234.61 mW

Your SoC's tree pays for the cluster's insertion delay, so 4.1 saves about
100 ps of ``clk`` latency at SS and keeps its registers on their aim at
every corner, which 4.0 does at SS alone. The views of each cluster carry
its own insertion delays. Take 4.1 unless your ``clk`` must enter at the
south edge.

Releases 3.1.1 and 4.1.1
~~~~~~~~~~~~~~~~~~~~~~~~

Releases 3.1.1 (``galingale_det_c65st``) and 4.1.1 (``galingale_quad_st``)
mend two faults that releases 1.0 to 4.1 carry, which the README lists: the
status crossing across a core reset, and the cluster's count of a segment
whose last beats still wait in its LLR slice (``doc/interface.rst``). Both
releases are laid out again from
3.1's and 4.1's settings, and each takes its predecessor's slot: sign-off's
``frozen`` holds 3.1.1 to 3.1's ports, pins, pin order and outline and 4.1.1
to 4.1's, and the abstracts' supply pins equal their predecessors'
(``runs/21_status_mends.rst``, runs 51 and 52). The views of both are their
own, so take each release's views together.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 3.1 or 4.1
     - Release 3.1.1 or 4.1.1
   * - Block's ``clk`` insertion in its views at SS, TT and FF, at the
       cluster's pin slew
     - 272.0, 200.9 and 158.0 ps
     - 259.5, 181.8 and 139.6 ps
   * - Block's ``reg_clk`` insertion in its views at SS, TT and FF
     - 149.3, 104.0 and 78.9 ps
     - 155.4, 108.9 and 82.6 ps
   * - Cluster's ``clk`` registers at SS, TT and FF
     - 488.4, 357.8 and 282.5 ps
     - 446.4, 325.8 and 255.7 ps
   * - Blocks' ``clk`` pins at SS, TT and FF
     - 217.4, 158.1 and 124.7 ps
     - 189.8, 139.7 and 111.2 ps
   * - Cluster's ``reg_clk`` registers at SS, TT and FF
     - 474.0, 342.0 and 270.9 ps
     - 507.6, 367.4 and 290.3 ps
   * - Aim error, ``clk`` and ``reg_clk``, at SS, TT and FF
     - -1.1, -1.1, -0.3 ps and -4.8, -6.4, -3.9 ps
     - -2.9, +4.2, +4.9 ps and +0.6, -0.4, +1.5 ps
   * - LLR port of the cluster
     - one beat per cycle while ``detk_llr_ready`` is high
     - the same within a segment, with at least two idle cycles after each
       ``llr_last`` beat
   * - Hold buffers of the cluster
     - 1,401
     - 1,235

A cluster's ``clk`` insertion now reaches its registers 42 ps sooner at SS,
and its ``reg_clk`` registers 34 ps later. Your SoC's trees pay for these,
and the cluster's views carry them. Take 3.1.1 and 4.1.1 in place of 3.1 and
4.1.

Choosing a release
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - You need
     - Take
   * - The LLR port at -31 to +31, at 1.0625 GHz, in release 1.0's slot
     - Release 1.1 (``galingale_det_eco1``)
   * - 727 Mb/s at 1.25 GHz, in release 1.0's slot and pins
     - Release 2.0 (``galingale_det_g1250``)
   * - Release 1.1's function and clock on the smallest die, at the lowest
       power
     - Release 3.1.1 (``galingale_det_c65st``), in release 3.0's and 3.1's
       slot
   * - Release 1.1's function and clock on the smallest die, with the
       power figure of ungated SRAM clocks
     - Release 3.0 (``galingale_det_c65``), with its own slot
   * - The LLR port down to -32
     - Release 1.0 (``galingale_det``)
   * - Four detectors as one macro, with registered ports
     - The cluster of release 4.1.1 (``galingale_quad_st``), in release
       4.1's slot
   * - The same, with ``clk`` at the south edge under detector 0
     - The cluster of release 4.0 (``galingale_quad``)

Only releases 3.1.1 and 4.1.1 are free of the status-crossing fault, and the
cluster of 4.0 also carries the fault of the count at its LLR slices
(`Releases 3.1.1 and 4.1.1`_). No release with the status crossing mended is
built at 1.25 GHz, in release 1.0's slot or with ``clk`` at the cluster's
south edge.

Outline and placement
---------------------

The die is 180.738 x 129.060 um (23,326 um2), and the core inside it has a
margin of 2.16 um on every side. Pins sit on the M4 and M5 tracks of the
block, at a pitch of 0.048 um and an offset of 0.012 um. Neither side of the
die is a whole number of pitches, so the rule for the origin depends on the
orientation. The table assumes the top's M4 and M5 tracks have the same
pitch and offset.

.. list-table::
   :header-rows: 1

   * - Orientation
     - Origin x (um)
     - Origin y (um)
   * - R0
     - a multiple of 0.048
     - a multiple of 0.048
   * - MY (west and east pins swap)
     - 0.006 above a multiple of 0.048
     - a multiple of 0.048
   * - MX (north and south pins swap)
     - a multiple of 0.048
     - 0.036 above a multiple of 0.048

The M9 supply straps repeat every 10.8 um. An origin that is also a multiple
of 10.8 um in x keeps them on a 10.8 um grid of the top's.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Span along the edge (um)
   * - West
     - M4
     - ``smp_valid``, ``smp_first``, ``smp_data[63:0]``, ``smp_ready``
     - 81.1 to 93.8 from the south
   * - East
     - M4
     - ``llr_valid``, ``llr_first``, ``llr_last``, ``llr_data[47:0]``,
       ``llr_ready``
     - 41.0 to 50.7 from the south
   * - North
     - M5
     - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_we``, ``reg_addr``,
       ``reg_wdata``, ``reg_ack``, ``reg_rdata``
     - 81.5 to 89.1 from the west
   * - South
     - M5
     - ``scan_en``, ``rst_n``, ``clk``, ``test_mode``
     - 81.5 to 82.0 from the west
   * - South
     - M5
     - ``scan_in[31:0]``, ``scan_out[31:0]``
     - 4.5 to 176.2 from the west, one pair under each chain's stripe
   * - Over the block
     - M9
     - ``VDD``, ``VSS``
     - See `Power`_

Signal pins are 0.024 um wide and reach 0.084 um into the block (0.096 um for
the scan pins). Spans are from the abstract of run 13.

Keep-outs
---------

.. list-table::
   :header-rows: 1

   * - Layer
     - In the abstract
   * - M1 to M7
     - Blocked over the whole block. Signal routing inside uses M2 to M7
   * - M8
     - Blocked over the block's 24 mesh straps, 1.6 um wide and horizontal
   * - M9
     - Only the supply pins

M8 and M9 carry the block's power mesh and no signal. A top signal that
crosses the block on M8 or M9 must keep clear of the straps and pins. The
block needs no placement halo for itself, because its rows and rails stop
2.16 um inside its edge. Leave room at the west and east pin spans for the
sample and LLR buses. A gap between two instances or between an instance and
another macro should either be too narrow for a row or wide enough for a row
of at least 14 um between the placement halos (18 um with 2 um halos), so
that its rows get tap cells.

Power
-----

The supplies are ``VDD`` and ``VSS``, as vertical straps on M9 that are 1.6
um wide.

.. list-table::
   :header-rows: 1

   * - Pin
     - Straps
     - Left edges, x (um)
     - Extent, y (um)
   * - ``VDD``
     - 16
     - 6.96 + 10.8 k, k = 0 to 15
     - 2.151 to 127.360
   * - ``VSS``
     - 17
     - 3.36 + 10.8 k, k = 0 to 16
     - 2.151 to 126.909

.. list-table::
   :header-rows: 1

   * - Figure, each instance
     - Value
     - Source
   * - Workload power at TT
     - 85.98 mW
     - Sign-off, run 13
   * - Of which the SRAM models
     - 66.43 mW
     - Sign-off, run 13
   * - Leakage at TT
     - 1,294.4 uW, of which 5.4 uW in standard cells
     - ``leakage.15_final.rpt``, run 13
   * - Static drop on ``VDD`` at 0.7 V, fed at the M9 pins
     - 1.69% (11.8 mV)
     - Sign-off, run 13
   * - Static drop on ``VSS`` at 0.7 V, fed at the M9 pins
     - 1.00% (7.0 mV)
     - Sign-off, run 13

Four instances draw 344 mW of workload power. The drop is the block's own
share, with every M9 pin shape held at the supply, and is held to 2% per
rail (``signoff/galingale_det.limits.toml``). Your grid's drop to the pins
comes on top of it. The SRAMs are fakeram models, so their power and the drop
are estimates.

Clocks and timing
-----------------

The top must balance its own registers against the insertion delay of each
clock inside the block. The Liberty views carry it as clock-tree-path arcs.
The figures below are the mean and the spread of the register clock pins,
from ``make clock-report`` with the flow's extraction (run 13).

.. list-table::
   :header-rows: 1

   * - Clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk``, 8,082 registers
     - 302.2 (289.6 to 319.0)
     - 212.0
     - 161.2 (151.9 to 178.1)
   * - ``reg_clk``, 150 registers
     - 170.3 (166.4 to 173.7)
     - 117.6
     - 88.1 (84.9 to 90.3)

Each SRAM clock is aimed 60 ps ahead of the mean arrival of its launching and
capturing flip-flops, because the SRAM inputs need about 50 ps of hold. At FF
the SRAMs arrive 47.7 to 65.7 ps ahead (run 13). The SRAM clocks are inside
the block, so this needs nothing from the top.

The port budgets are input and output delays outside the block, counted from
the mean clock arrival at the block's registers. Every input and clock has a
``BUFx4_ASAP7_75t_R`` driver in the constraints.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Load
   * - ``smp_*``
     - ``clk``
     - 40% (376.4 ps)
     - 40% (376.4 ps)
     - 2 fF
   * - ``llr_*``
     - ``clk``
     - 45% (423.5 ps)
     - 45% (423.5 ps)
     - 10 fF
   * - ``reg_*``
     - ``reg_clk``
     - 50% (2,000 ps)
     - 50% (2,000 ps)
     - 4 fF
   * - ``scan_in[0]``, ``scan_out[0]``
     - ``reg_clk``
     - 50% (2,000 ps)
     - 50% (2,000 ps)
     - 4 fF
   * - ``scan_in[31:1]``, ``scan_out[31:1]``
     - ``clk``
     - 50% (470.5 ps)
     - 50% (470.5 ps)
     - 4 fF
   * - Every port in shift mode
     - 10 ns on both clocks
     - 50% (5,000 ps)
     - 50% (5,000 ps)
     - 4 fF

``rst_n`` and ``reg_rst_n`` are asynchronous. Each is bounded to one period of
its clock from the port to its synchronizer, with no hold check. Minimum
delays are 0 on every port.

Hold slack inside the block is 16.1 ps at FF, 23.6 ps at TT and 34.8 ps at
SS in both modes (sign-off, run 13). The block keeps at least 10 ps, because
flat timing at a top can read hold inside a block 4 to 6 ps worse than the
block alone. The layout repaired hold to 12 ps before routing and to 13 ps
on the routed wires. Time hold flat with ``galingale_det.v`` and the SPEF if
the top's clock at ``clk`` differs from an ideal one.

Note these points when you time the top with the Liberty views:

* The views are written in functional mode, with ``scan_en`` and
  ``test_mode`` held at 0, so those two ports have no arcs. Time shift with
  ``galingale_det.shift.sdc`` on the netlist.
* The views leave out exceptions that use ``-through`` or ``-to``. In the
  functional constraints these are the bounds on the crossings between
  ``clk`` and ``reg_clk``, which lie inside the block.
* The views have no input driver, so your own driver and slew count once.
* The SRAMs are timed by fakeram models with 10% derates.

Resets
------

Each domain has its own reset, synchronized to its clock in assertion and
release by two flip-flops. At power-up you assert both resets and release
``rst_n`` no earlier than ``reg_rst_n``. Later either reset can be applied
alone. Hold each reset low for at least four cycles of its clock, with the
clock running. ``test_mode`` must be 0 in functional use, and you change it
only while both resets are held.

.. list-table::
   :header-rows: 1

   * -
     - Core domain
     - Register domain
   * - Reset and clock
     - ``rst_n``, ``clk``
     - ``reg_rst_n``, ``reg_clk``
   * - Ports in reset
     - ``smp_ready`` and ``llr_valid`` are low within two ``clk`` edges of
       ``rst_n`` falling
     - ``reg_ack`` is low within two ``reg_clk`` edges of ``reg_rst_n``
       falling
   * - State in reset
     - Segments in the sample pairs, in detection and in the drain are
       discarded, and the completed-segment count returns to 0. The
       registers keep their values
     - Every register returns to its reset value. The core keeps its settings
       while ``reg_rst_n`` is low, so a segment accepted then uses them, and
       holds the reset values within 100 ns after ``reg_rst_n`` rises
   * - After release
     - ``smp_ready`` stays low until the core has received the settings,
       within 32 ``clk`` cycles of ``rst_n`` rising while the register
       domain is out of reset.
       Beats are then dropped until one with ``smp_first``, and
       ``llr_valid`` stays low until a new segment has been detected
     - A ``reg_req`` that is high is served as a new request

No port accepts or offers a transfer while the logic behind it is in reset.
With ``test_mode`` at 1 the synchronizers are bypassed, so ``smp_ready``,
``llr_valid`` and ``reg_ack`` fall as soon as their reset does.

Scan
----

Every flip-flop is on a chain except the four of the two reset
synchronizers and the spare flip-flops. Chain 0 holds the ``reg_clk``
domain. Chains 1 to 31 each hold one stripe of the ``clk`` domain, from west
to east. A chain is first stitched up the west half of its stripe and down
its east half, and after the clock tree is built its flip-flops are grouped
by leaf net of the tree, which keeps most steps within one leaf net and
saves hold buffers. No chain ends on a synchronizer's first stage. The order
of the flip-flops is in the netlist, from each ``scan_in`` through the
``SI`` pins.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops each
     - ``scan_out`` against ``scan_in``
   * - 0
     - ``reg_clk``
     - 148
     - As shifted in
   * - 1, 3, 6, 9, 12, 15, 17, 20, 23, 26, 29
     - ``clk``
     - 260
     - As shifted in
   * - The other 20 of 2 to 31
     - ``clk``
     - 261
     - Inverted

The chain lengths come from the scan-stitching log (run 13). The scan
flip-flop (``SDFHx1`` to ``SDFHx3``) has only an inverting output ``QN``,
which drives the next ``SI``. The k-th flip-flop of a chain therefore holds
the shifted-in bit inverted k - 1 times, and a chain of odd length inverts
its pattern.

To shift, hold ``scan_en`` and ``test_mode`` at 1 and run both clocks at up
to 100 MHz. ``scan_en`` selects the scan input of every flip-flop and opens
every clock gate. ``test_mode`` bypasses the reset synchronizers, so the
resets act directly. In functional use you hold ``scan_en``, ``test_mode``
and every ``scan_in`` at 0.

Spare cells
-----------

The block holds 319 spare cells for metal-only ECOs, in 29 groups on a grid
of 22.0 x 20.8 um over the standard-cell area (run 13). Each group has
NAND2x1, NOR2x1, INVx2, BUFx2, AOI21x1, OAI21x1, AOI22x1, OAI22x1, XOR2x1
and DFFHQNx1, all RVT, with every input on the group's ``TIELOx1`` and every
output open. An AOI22 or OAI22 with the inverter serves as a multiplexer.
The instances are named ``spare_NN_KIND`` (for example ``spare_12_nand2``),
and ``flow/spares.tcl`` prints where each group stands and which modules lie
within 15 um of it. The spare flip-flop's clock is tied low, so it is on no
chain and no clock tree until an ECO wires it.

Rebuilding the views
--------------------

``make views`` rebuilds the whole folder whenever the final database, the
GDS, the constraints or the scripts have changed. It runs the layout flow
first if the final database is out of date. Check the result against
``galingale_det.manifest``, which lists every file with its size and SHA-256
sum.
