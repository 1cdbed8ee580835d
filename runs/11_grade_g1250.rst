The 1.25 GHz grade
==================

The grade ``g1250`` builds release 1.1's RTL at a core period of 0.800 ns on
release 1.0's outline, pins and macro places (``doc/spec.rst``, "Speed
grades"). Its settings are the overlay ``flow/grades/g1250.tcl``, read by
the same stage scripts as release 1.0, and its sign-off configuration is
``signoff/galingale_det_g1250.toml``. Runs 17 to 21 are recorded here, and
the release run, run 22, in ``runs/12_release_2_0.rst``.
Figures marked "router" come from the flow's own stage logs or from
``make path-classes`` with the router's extraction at SS. The others come
from sign-off's report of the run named.

.. image:: 11_grade_g1250.png
   :width: 480
   :alt: Routed layout of the grade: the same macro places as release 1.0,
         with the lanes' logic in the centre

The picture comes from ``make g1250-image-routed`` (a generated file,
reduced to 64 colours).

Starting point
--------------

Release 1.0's own databases, timed with the grade's functional constraints
at 0.800 ns (``make path-classes`` with ``GRADE=g1250`` on
``build/flow``), miss setup on up to 1,391 endpoints. Every class that the
plan names misses, and the worst path loses 116 ps, as the plan's estimate
of about 120 ps on about 1,400 endpoints has it:

.. list-table::
   :header-rows: 1

   * - Class
     - After placement (``10_detail``, ideal clocks)
     - At global route (``11_cts``)
     - Routed (``15_final``, router)
   * - LLR units
     - 12, -27.7 ps
     - 191, -108.8 ps
     - 210, -116.1 ps
   * - Branch-metric units
     - 44, -81.5 ps
     - 493, -109.5 ps
     - 576, -115.9 ps
   * - Acquisition recursions
     - 3, -5.2 ps
     - 27, -85.0 ps
     - 139, -116.0 ps
   * - Backward recursions
     - 0
     - 38, -50.8 ps
     - 142, -93.9 ps
   * - Forward recursions
     - 14, -35.9 ps
     - 22, -50.5 ps
     - 35, -79.8 ps
   * - Handoff registers
     - 0
     - 5, -50.0 ps
     - 85, -96.7 ps
   * - Ideal-sample registers
     - 0
     - 16, -24.9 ps
     - 71, -111.3 ps
   * - Transpose lane registers
     - 0
     - 25, -59.3 ps
     - 47, -116.3 ps
   * - Clock-gate enables
     - 0
     - 9, -44.5 ps
     - 22, -114.5 ps
   * - Drain and others
     - 1, -35.0 ps
     - 1, -0.7 ps
     - 64, -59.2 ps
   * - All
     - 74, WNS -81.5 ps
     - 827, WNS -109.5 ps
     - 1,391, WNS -116.3 ps

Each entry gives the missed endpoints and the worst slack. The paths into
and out of the SRAMs do not miss. The first reading of the routed database
gave -87.0 ps on 671 endpoints, because the script timed the extraction
without writing and reading it back as the stages do. The script now takes
it through a SPEF file, and its reading of the grade's ``13_droute``
(+27.8 ps) equals that of the flow's recovery stage.

The grade's own flow
--------------------

Synthesis at 0.800 ns mixes all three flavours, as for release 1.0, and
every repair after it works at the grade's period. The grade missed no
endpoint from placement on, so no class needed a fix of its own:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Missed endpoints
     - Utilization
   * - Synthesis (30,590 cells)
     - -70.9 ps (synthesis estimate)
     - \-
     - \-
   * - ``10_detail``, after repair, ideal clocks
     - +22.2 ps
     - 0
     - 56.89%
   * - ``11_cts``, global routes
     - +19.2 ps
     - 0
     - 57.71%
   * - ``12_groute``, after repair
     - +19.1 ps
     - 0
     - 58.08%
   * - ``13_droute``, router
     - +23.3 ps
     - 0
     - 58.08%
   * - ``15_final``, router
     - +23.3 ps
     - 0
     - 58.42%
   * - Sign-off, run 20
     - +24.9 ps
     - 0
     - \-

Release 1.0's final layout stands at 58.22% on the same core. The grade's
cell area is 5,811.4 um2 against 1.0's 5,766.6 um2 (+0.8%), and synthesis
gives 30,590 cells against 30,053 for release 1.1's RTL at 0.941 ns. The
price of the faster clock is in the flavours before recovery (2.9% SLVT and
11.8% LVT, against 2.1% and 4.6% in release 1.0) and in hold buffers (3,591
against 3,398), both from the release build (``runs/12_release_2_0.rst``).

No recursion is pipelined and the RTL is release 1.1's. No useful skew was
added, since no path class missed once the flow worked at the grade's
period.

Pins
----

The first build placed the pins with the placer's own assignment, as
release 1.0 does. Run 17, the first whole sign-off, failed ``frozen``:

.. code-block:: text

   FAIL  frozen       3 of 4 items passed, 228 s
           fail pins: 164 changes: clk (was M5 81.84 0.0 81.864 0.084, is M5 89.904 0.0 89.928 0.084), ...

The assignment follows the netlist, so the grade's netlist moved every pin
within its edge segment. The grade now sets ``pin_source`` to release 1.0's
``3_pins.def``, and ``flow/pins.tcl`` places each of the 228 signal pins at
that file's centre, layer and size. It stops when an entry is not read or
a port is left over. From run 19 on, ``frozen`` passes with 0 changes in
ports, pins, pin order and outline. The macros, the spare cells and their
names are also where release 1.0 has them (the DEFs agree line by line).

Leakage recovery
----------------

The grade's recovery may not lower the worst setup or hold slack of either
corner (``vt_keep_slack``). The first grade builds used release 1.0's rule,
which lets setup fall to the 25 ps margin. That gave back 2.8 ps of setup
at SS and 16.9 ps at FF. In the final build the routed design started at
+23.3 ps, below that margin, so the grade's rule holds the slack as the
recovery finds it. With it (router):

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - SS
     - +23.3 ps
     - +23.3 ps
     - +29.0 ps
     - +31.3 ps
   * - FF
     - +238.3 ps
     - +238.3 ps
     - +12.5 ps
     - +12.5 ps

856 cells went from SLVT to LVT and 2,861 from LVT to RVT. The flavours
and TT leakage of the release build's views, before and after recovery, are
in ``runs/12_release_2_0.rst`` beside release 1.1's.

Power grid and IR drop
----------------------

The M8 straps stand at 5.4 um, twice the density of release 1.0's 10.8 um
mesh, with a 1.0 um gap inside each pair so that the pair fits the pitch
(``m8_pitch``, ``m8_strap``). M8 carries no signal, so this costs no track.
The M9 mesh, the M7 straps and the M5 and M6 straps are release 1.0's.

The first dense M8 pattern (offset 2.0 um, runs 17 and 19) moved the M9
supply pins, which ``frozen`` does not judge. A comparison of the grade's
LEF with release 1.0's showed every VDD pin shape on M9 ending at 126.909
um instead of 127.360 um. The grid generator ends each M9 strap on the
outermost M8 strap of its net, and 1.0's topmost VDD strap (125.76 to
127.36 um) was no longer among the grade's. With an offset of 3.0 um every
VDD strap of release 1.0 is also one of the grade's, and the M8 and M9
shapes of the grade's grid, dumped from ``6_grid``, have the same M9 shapes
as release 1.0's. The VSS straps stand 1.0 um north of 1.0's. Two patterns
that kept all of release 1.0's M8 straps and added a second set between
them were tried first, on the grid stage alone, and the grid generator drew
neither second set (``tools/README.rst``). Sign-off's
``ir`` check, with the SRAMs' analysis power scaled to 2.95, 2.36 and
4.12 mW:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - Release 1.0 at 1.0625 GHz
     - 1.69%
     - 1.00%
   * - Release 1.0's 1.69% scaled by 1250/1062.5
     - 1.99%
     - \-
   * - M8 at 5.4 um, offset 2.0 um (run 19)
     - 1.93%, 13.5 mV
     - 1.03%, 7.2 mV
   * - M8 at 5.4 um, offset 3.0 um (run 20)
     - 1.77%, 12.4 mV
     - 1.08%, 7.6 mV

.. code-block:: text

   drop/VDD | 1.7671 % (at most 2), 12.4 mV at u_extr_bank.u_ram[2].u_sram.u_macro (174.334, 47.472)
   drop/VSS | 1.0784 % (at most 2), 7.55 mV at u_extr_bank.u_ram[3].u_sram.u_macro (174.334, 81.648)

Why the second pattern reads 0.16 points lower on VDD was not analysed. The
hottest places in both are the two extrinsic regfiles at the east edge
(12.4 and 12.3 mV in run 20). The two regfiles west of them read 5.8 mV,
and no standard cell reads more than 4.0 mV (0.57%).

Two further steps were tried on the first pattern and are not in the grade:

* Run 18: the core's M6 straps at half their pitch (2.7 um) over the whole
  core, in a scratch overlay. Global routing lost 17% of its M6 tracks
  (541,784 to 448,329), M6 demand moved to M4 (15.2% to 16.5% used), and
  setup at SS before recovery fell from +27.8 to +18.6 ps (router). The
  flow stopped at the recovery, whose margin was then 25 ps. In the lanes'
  area the routed occupancy hardly changed (M6 mean 9.9% against 8.8%, M3
  highest 55.8% against 58.8%), so the cost is in detours and not in
  congestion. No IR figure was taken.
* Extra M6 straps over the four regfiles only, each in a macro grid of its
  own aligned to the core's straps. The grid generator accepted the grids
  but found none of the instances when it built them, with the names given
  either with or without the escapes of their brackets. One grid for all
  four regfiles by cell name cannot be aligned to the core's straps,
  because the two rows of regfiles sit 34.56 um apart, which is not a
  multiple of the 5.4 um pitch. A first try of that grid showed the core's
  straps cut at the grid's edge without joining the regfiles' own, so it
  was not taken further.

The drop meets the limit with 0.23 points to spare on VDD, on SRAM power
that is a fakeram estimate.

Congestion around the lanes
---------------------------

Global routing of the grade ends with no overflow, as release 1.0's does.
Its first routes left 18,302 tracks short on 1,089 gcell edges (release
1.0: 17,433 on 1,237), and its tightest area, 114% of what detailed routing
can fill, lies at (102.6, 62.7) um, in the channel west of the window-store
RAMs. 0.8% of the die is above 100%, as in release 1.0.

``make g1250-route-density`` gives the routed wire occupancy of each layer
in the lanes' area (x 54.9 to 145.6 um, y 6.2 to 118.3 um, the 5th to 95th
percentile of the lanes' named cells), in 80 windows of 10.8 um:

.. list-table::
   :header-rows: 1

   * - Layer
     - Release 1.0, mean and highest
     - Grade, mean and highest
   * - M2
     - 8.2%, 18.8%
     - 8.1%, 20.1%
   * - M3
     - 15.1%, 47.2%
     - 14.6%, 58.1%
   * - M4
     - 13.3%, 37.8%
     - 13.0%, 37.6%
   * - M5
     - 11.9%, 70.5%
     - 11.1%, 65.2%
   * - M6
     - 9.0%, 33.3%
     - 9.8%, 40.6%
   * - M7
     - 6.2%, 58.4%
     - 5.8%, 58.9%

The busiest column of windows in both layouts is the channel west of the
window-store RAMs (x 97 to 108 um), where the lanes' words enter the RAMs'
pin edge: up to 65% in the grade and 70% in release 1.0.

Sign-off
--------

Run 19 is the whole sign-off of ``galingale_det_g1250`` at commit
``429d270``, on the first dense M8 pattern. Every check passed but
``record``, which had no rows for the grade yet (30 passed). Run 20 is the
whole sign-off with ``--record`` at ``d017968``, with release 1.0's M9 pins
and the grade's recovery rule, and it wrote the grade's rows into
``runs/signoff.csv``:

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  ir           2 of 2 items passed, 1024 s
   PASS  mutants      2 of 2 items passed, 1061 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       8 of 8 items passed, 242 s
   figures: bench_segment_cycles=7045 synth_cells=30580 die_area_um2=23326 core_area_um2=22006 cell_area_um2=5811.4 wire_length_um=2.1865e+05 power_mw=100.86 period_ns=0.8 setup_slack_ns=0.024893 hold_slack_ns=0.015173 ... segment_throughput_mbps=726.76 die_aspect_ratio=1.4004
   SIGNOFF PASS galingale_det_g1250: 30 passed; not applicable: antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit or goal
     - Run 19
     - Run 20
   * - Setup, func at SS
     - at least 0 at 0.800 ns
     - +31.1 ps
     - +24.9 ps (``u_packer.pair_full[0]`` to a clock-gate enable)
   * - Setup, shift at SS
     - at least 0
     - +4,619.4 ps
     - +4,573.6 ps
   * - Hold, both modes
     - at least 0, and +10 ps kept for integration
     - +33.8 ps at SS, +14.4 ps at FF
     - +31.0 ps at SS, +15.2 ps at FF
   * - Segment time
     - at most 7,800 cycles, at least 656 Mb/s
     - 7,045 cycles, 726.8 Mb/s
     - 7,045 cycles, 726.8 Mb/s
   * - Static IR drop
     - 2% per rail
     - 1.93% on VDD
     - 1.77% on VDD, 1.08% on VSS
   * - Power on the workload at TT
     - reported
     - 101.0 mW
     - 100.9 mW, of which 78.1 mW in the SRAM models (release 1.1:
       86.0 mW)
   * - Coverage
     - 90% of lines and branches
     - 100% and 100%
     - 100% and 100%
   * - Mutants
     - 85% of 30, 70% of 20 in control logic
     - 100% and 75%
     - 100% and 75% (the same five survivors as in release 1.1)
   * - Faults
     - each fails the bench
     - 8 of 8
     - 8 of 8 clamp mutants caught
   * - Cells
     - at most 96,000
     - 30,547
     - 30,547 from synthesis, buffers and ties aside

The setup figure is the worse of sign-off's register and output items in
each mode. The bench ran ``clk`` at 0.799 ns, and the power check signed
that off against the mode's 0.800 ns. Run 17's figures (setup +27.8 ps,
101.7 mW) came from a layout whose recovery still gave back slack.

DRC
---

Run 21 holds the DRC draws on the grade's final GDS, the GDS of run 20,
which the release run built again with the same SHA-256 sum (``8093926...``).
Sign-off's DRC checks 50 of the die's 247 windows a run. Run 20's default
draw and seeds 1 to 8 (``signoff run ... --only drc --seed N``) all passed,
and ``scripts/drc_windows.py`` unites them:

.. code-block:: text

   union of 9 runs: 136 of 247 windows checked, 111 unchecked
   windows by standard cells held (taps, fill and decap aside), in the new DEF
     0              94 windows,   13 checked
     1 to 99        37 windows,   11 checked
     100 or more   116 windows,  112 checked

As for release 1.1, the draw favours windows with logic. The windows over
the SRAMs, in their halos and at the die's edges were seldom drawn, and 81
of the 94 windows without standard cells were never checked. Every window
of the grade is new layout, so no window is covered by release 1.0's or
1.1's draws. The router's own check of the final database and sign-off's
``routing`` check found no violation.
