The compact outline
===================

The derivative ``c65`` builds release 1.1's RTL at 0.941 ns on an outline at
65% starting utilization (``doc/spec.rst``, "Compact outline"). Its settings
are the overlay ``flow/grades/c65.tcl``, read by the same stage scripts as
release 1.0, and its sign-off configuration is
``signoff/galingale_det_c65.toml``. Runs 23 to 27 are recorded here, and the
release run in ``runs/14_release_3_0.rst``. Figures marked "router" come from
the flow's own stage logs or from ``make path-classes`` with the router's
extraction at SS. The others come from sign-off's report of the run named.

.. image:: 13_compact_c65.png
   :width: 480
   :alt: Routed layout of the compact outline: sample RAMs at the west with a
         narrower channel, the lanes' band in the centre, window-store and
         extrinsic RAMs at the east

The picture comes from ``make c65-image-routed`` of run 26 (a generated
file, reduced to 256 colours).

Outline and pins
----------------

The floorplan stage reads 5,275.6 um2 of standard cells after scan
replacement and 7,044.7 um2 of macros in release 1.1's netlist. The rule
at 65% gives 429 rows, and 3,035 sites keep the die at 1.400:1 (168.210 x
120.150 um, 20,210 um2). The floorplan check holds both, with 65.04% of
the core used at ``8_spares``.

``flow/pins.tcl`` takes release 1.0's 228 signal pins from its
``3_pins.def`` and scales each position along its edge (0.9307 on the
north and south edges, 0.9310 on the west and east). In release 1.0, six
scan pins on the south edge stand one track from the pin before them (the
``scan_in`` and ``scan_out`` pins of chains 15, 16 and 17). The first build
stopped on them (``scan_in[15] stands 0.048 um from scan_in[14]``). They now
move on to two tracks, in their order:

.. code-block:: text

   south edge: 68 pins in the source's order, 6 moved on to two tracks from the one before
   east edge: 52 pins in the source's order, 0 moved on to two tracks from the one before
   north edge: 41 pins in the source's order, 0 moved on to two tracks from the one before
   west edge: 67 pins in the source's order, 0 moved on to two tracks from the one before

Sign-off's ``frozen`` holds ports and pin order against release 1.0's final
DEF, and passes in runs 24 to 26.

Floorplans
----------

Release 1.0's west-to-east budget is 53.4 um for the sample RAMs and their
channel, 51.9 um for the lanes' band and 71.1 um for the window-store and
extrinsic RAMs. The core loses 12.5 um of width. Each floorplan below was
taken through global routing (run 23), and ``make floorplan-bands`` gives
each band's width and its fill of the rows outside the macros' halos after
detailed placement:

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Release 1.0
     - F0
     - F1
     - F2
     - F2, moved mesh (final)
   * - Reason
     - \-
     - 1.0's macro rules kept: the band takes the whole loss
     - band at 1.0's width, channels sized from their logic
     - F1 with a partial blockage (6 um deep, 50%) in front of the
       window-store pin edge, where F1 was tightest
     - mesh 3 um east, for IR (below)
   * - Sample channel
     - 20.0 um, 29.3%
     - 20.0 um, 55.0%
     - 14.0 um, 18.5%
     - 14.0 um, 19.1%
     - 14.0 um, 19.2%
   * - Lanes' band
     - 51.9 um, 55.1%
     - 39.4 um, 57.7%
     - 51.9 um, 62.3%
     - 51.9 um, 60.9%
     - 51.9 um, 60.9%
   * - Extrinsic channel
     - 19.9 um, 33.3%
     - 19.9 um, 54.4%
     - 13.5 um, 29.0%
     - 13.5 um, 30.9%
     - 13.5 um, 30.6%
   * - First routes short of tracks
     - 17,433 on 1,237 edges
     - 21,113 on 1,709 edges
     - 18,272 on 1,400 edges
     - 20,694 on 1,668 edges
     - 20,118 on 1,758 edges
   * - Tightest area
     - 115% at (102.6, 46.7)
     - 116% at (91.2, 59.3)
     - 117% at (99.2, 41.0)
     - 114% at (99.2, 77.5)
     - 116% at (99.2, 60.4)
   * - Die above 100%
     - 0.8%
     - 0.8%
     - 1.0%
     - 0.6%
     - 0.7%
   * - Setup at SS after the global-route repair (router)
     - +32.4 ps
     - +43.5 ps
     - +24.6 ps
     - +47.7 ps
     - +35.2 ps
   * - Global routes' length
     - 284,823 um
     - 300,541 um
     - 330,190 um
     - 342,666 um
     - 345,484 um

Every floorplan ended global routing with no overflow. The gate for
detailed routing is at most 1% of the die above 100% and +5 ps of setup
after the repair. F1 met it at the limit and F2 with margin. The grade's
tightest area was 114%.

F0 did not fill its narrow band as the estimate of 103% had it. The placer
moved about 1,000 um2 of logic into each of the 20 um channels, which
filled to 55%, and the band reached 57.7%. F0 passed the gate, but it puts
lane logic on both sides of the sample and regfile columns, so it was not
taken. In F1 and F2 the sample channel holds only 19% of its rows, and the
regfile strips north and south of the columns hold the rest of the
packer's and the drain's logic. (Found later, in ``runs/15_memory_gates.rst``: the
channels of F1 to F3 hold no row at all, because the taps stage drops rows
shorter than 14 um, and the 19% counts the strips north and south of the
channel.)

The tightest area of every floorplan lies in the last 2.3 um before the
window-store RAMs' pin edge, where the lanes' 216-bit words enter the RAMs.
``make c65-congestion-map`` shows a column of high demand along that edge
and nothing as high elsewhere. F2 keeps the cells in front of the edge to
at most half of the rows' sites over the RAMs' height, which took the share
above 100% from 1.0% to 0.6%:

.. image:: 13_compact_c65_congestion.png
   :width: 480
   :alt: Demand over track capacity of the final layout's global routes,
         highest along the window-store RAMs' west edge

The map (run 26's layout) is the route guides' demand against track
capacity, not the router's own measure, and reads about 20 points lower
(107% at its highest in the lanes' band). Its hot spots fall where the
router's tightest areas are.

The global routes of the compact floorplans are 16 to 21% longer than
release 1.0's on a smaller die. F3, F2 with a placement density of 0.70 in
place of 0.62 (the placer had raised 0.62 to 0.63, the least that fits),
routed at the same length (341,861 um), with 0.8% above 100% and +45.4 ps,
so it was not taken. The cause of the longer wires was not found. Setup
and power did not suffer from it (below).

Power grid and IR drop
----------------------

The grid is release 2.0's: M8 straps at 5.4 um, twice the density of the
10.8 um M7 and M9 mesh. Run 25, F2's whole sign-off, failed only ``ir``:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 908 s
           fail drop/VSS: 2.0954 % (at most 2), 14.7 mV at u_extr_bank.u_ram[3].u_sram.u_macro (161.806, 77.04)

VDD dropped 0.85% at the same regfile. At release 1.0's mesh offset on the
narrower core, the last VSS strap stood at x = 155.36 um, west of the east
regfile column (157.6 to 166.0 um; x is a strap's centre), while a VDD strap crossed it, and no
VSS strap crossed the west column either. The regfiles drew their VSS
current over up to 6 um of M6. The overlay moves the M7 and M9 mesh 3 um
east, so that a VDD and a VSS strap cross both columns. In run 26:

.. list-table::
   :header-rows: 1

   * - Rail
     - Run 25 (1.0's offset)
     - Run 26 (moved mesh)
   * - VDD
     - 0.85%
     - 1.01% at ``clkbuf_leaf_6_clk`` (52.5, 94.2)
   * - VSS
     - 2.10% at the east regfiles
     - 1.02% at the east regfiles

Each rail is fed over its 15 M9 pin shapes, as sign-off's ``ir`` check
does without bump positions. No M6 straps were added.

Timing by path class
--------------------

The derivative missed no endpoint from the clock tree's repair on
(router):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Utilization
   * - ``10_detail``, ideal clocks
     - +84.9 ps
     - 65.91%
   * - ``11_cts``, after repair
     - +35.3 ps
     - 67.04%
   * - ``12_groute``, after repair
     - +35.2 ps
     - 67.49%
   * - ``13_droute`` and ``13_vt``
     - +38.1 ps
     - 67.49%
   * - ``15_final``
     - +38.0 ps
     - 67.90%
   * - Sign-off, run 26
     - +41.8 ps
     - \-

``SLACK_MAX=60 make path-classes`` on F2's ``13_droute`` found two
endpoints below 60 ps, both in the lanes' LLR units (+49.5 ps at worst).
No class needed a fix, and the RTL is release 1.1's without a patch.

Leakage recovery
----------------

The recovery may not lower the worst setup or hold slack of either corner,
as in release 2.0. It swapped 3,017 cells from LVT to RVT and the SLVT
cells down to 35 (router):

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - SS
     - +38.1 ps
     - +38.1 ps
     - +19.0 ps
     - +19.0 ps
   * - FF
     - +320.0 ps
     - +320.0 ps
     - +11.3 ps
     - +11.3 ps

From the views of run 26 (``make c65-views``), against release 1.1's:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Compact outline
   * - Cells SLVT / LVT / RVT before recovery
     - 2.1% / 4.6% / 93.3%
     - 5.4% / 6.5% / 88.1%
   * - Cells SLVT / LVT / RVT after recovery
     - 0.1% / 2.7% / 97.2%
     - 0.1% / 3.1% / 96.8%
   * - TT leakage in standard cells, before and after
     - 9.8 uW, 5.4 uW
     - 22.9 uW, 5.4 uW (5.391)
   * - TT leakage with the SRAM models
     - 1,294 uW
     - 1,294.4 uW

By unit (``make c65-vt-mix``), the branch-metric units and the LLR units
keep the most LVT (5.4 to 7.8%), and every added hold buffer and clock
buffer is RVT.

Hold, power and area
--------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 or 1.1
     - Compact outline, run 26
   * - Hold at SS and FF, both modes (sign-off)
     - +34.8 ps, +16.1 ps
     - +39.1 ps, +13.5 ps
   * - Hold buffers (scan, data, macro)
     - 3,398 (1,211, 2,187, 0)
     - 3,999 (1,504, 2,445, 50)
   * - Power on the workload
     - 86.0 mW
     - 86.7 mW, 66.5 mW of it in the SRAM models
   * - Placed cells, cell area
     - 35,883, 5,766.6 um2
     - 36,596, 5,845.0 um2
   * - Final utilization
     - 58.22%
     - 67.90% (sign-off: 68.13%)
   * - Global routes' length, routed length
     - 284,823 um, 220,236 um
     - 345,484 um, 277,861 um

The spare cells follow release 1.0's grid rule, kinds and names: 20 groups
(220 cells) stand at the grid points that are clear of the macros and have
logic within reach, against 29 groups on release 1.0's larger core. The
derivative has 601 more hold buffers than release 1.0, 50 of them at
SRAM inputs. Its setup at SS stands 13 ps higher than 1.1's, and its power
on the workload 0.7 mW higher.

Routed occupancy around the lanes
---------------------------------

``make route-density`` over the lanes' band of each layout (release 1.0:
x 55.6 to 107.5 um, y 2.2 to 126.9 um; compact outline: x 49.6 to
101.5 um, y 2.2 to 118.0 um), in windows of 10.8 um:

.. list-table::
   :header-rows: 1

   * - Layer
     - Release 1.0, mean and highest
     - Compact outline, mean and highest
   * - M2
     - 11.7%, 18.8%
     - 14.6%, 21.7%
   * - M3
     - 21.5%, 47.2%
     - 25.3%, 33.2%
   * - M4
     - 19.3%, 37.8%
     - 26.3%, 49.9%
   * - M5
     - 13.6%, 70.5%
     - 17.1%, 59.1%
   * - M6
     - 7.2%, 27.3%
     - 10.1%, 36.1%
   * - M7
     - 6.4%, 58.4%
     - 8.8%, 46.0%

The band carries 18 to 40% more wire per window on each layer. The highest
windows on M3, M5 and M7, at the window-store pin edge, are lower than in
release 1.0. That is where the partial blockage thins the cells.

Sign-off
--------

Run 24 took F1 to a routed layout. Its whole sign-off passed every check
that it reached (13, through ``lvs``) and was stopped there when F2 passed
the gate with more margin. Run 25, F2's whole sign-off, failed ``ir`` alone.
Run 26, with the moved mesh, ended in SIGNOFF PASS with 30 checks and
recorded the derivative's figures:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1056 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: bench_segment_cycles=7045 synth_cells=30053 die_area_um2=20210 core_area_um2=18983 cell_area_um2=5845 wire_length_um=2.7786e+05 power_mw=86.698 period_ns=0.941 setup_slack_ns=0.041762 hold_slack_ns=0.013451 timed_endpoints=35956 exceptions=20 excepted_endpoints=1038 max_delays_ns=14.941 die_aspect_ratio=1.4
   SIGNOFF PASS galingale_det_c65: 30 passed; not applicable: antenna, rebuilt, levels, record

The project's own checks of run 26's layout (``make c65-signoff-scripts``)
pass: scan shift on all 32 chains (longest 261), both four-state checks,
the idle checks on release 1.1's design description, the Vt mix, leakage,
hold buffers and the hold margin (+38.1 ps at SS and +14.6 ps at FF in
both modes, router).

DRC
---

Run 27 holds the DRC draws on run 26's final GDS (SHA-256 ``01b0a3fe...``).
Sign-off's DRC checks 45 of the compact die's 221 windows a run. Run 26's
default draw and seeds 1 to 9 (``signoff run ... --only drc --seed N``)
all passed, and ``scripts/drc_windows.py`` unites them:

.. code-block:: text

   union of 10 runs: 134 of 221 windows checked, 87 unchecked
   windows by standard cells held (taps, fill and decap aside), in the new DEF
     0              87 windows,   12 checked
     1 to 99        21 windows,   13 checked
     100 or more   113 windows,  109 checked

As for releases 1.1 and 2.0, the draw favours windows with logic. The
windows over the SRAMs, in their halos and at the die's edges were seldom
drawn, and 75 of the 87 windows without standard cells were never checked.
Seeds 8 and 9 added 7 windows, none of them with 100 or more cells.
The router's own check of the final database and sign-off's ``routing``
check found no violation.

Not checked
-----------

* The cause of the longer global routes was not found.
* The four extrinsic regfiles' clocks lead their flip-flops by only 14.8 to
  39.3 ps at FF, against the 60 ps that the flow aims at, and their clock-pin
  slew reaches 71.8 ps at TT (``make c65-clock-report``, in run 26 and in
  the release run). At the clock tree stage their hookup already came out
  30.6 to 72.6 ps later than aimed, because no tap near the regfile columns
  arrives early enough. No fix was tried (``runs/14_release_3_0.rst``).
* IR drop is fed over all M9 pins, and the SRAMs' power is a fakeram
  estimate.
* The layout's views have not been tried at a top.
