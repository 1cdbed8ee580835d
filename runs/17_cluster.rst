Four-detector cluster
=====================

The cluster ``galingale_quad`` holds four copies of release 3.1's block as a
hardened macro, in one column, with a register slice on every sample and LLR
port and a registered register port (``doc/spec.rst``). This record covers
runs 35 to 41, 43 and 45 (``runs/index.rst``). Every run read the block's views from
release 3.1's build, whose 17 sums equal 3.1's manifest in
``doc/releases.rst``.

.. image:: 17_cluster.png
   :width: 300
   :alt: Routed cluster: four blocks in one column, the sample slices in the
         west strip beside each block's sample pins, the LLR slices in the
         east strip, the register port at the top and the clock and scan pins
         at the bottom

Floorplan
---------

The blocks stand at x = 13.824 um, every 125.28 um from y = 8.64 um. Both
numbers are multiples of the grids on which the site, the row and the M4 and
M5 pin tracks repeat (0.432 um in x, 2.16 um in y), so every block pin lies on
a track of the cluster. Rows after the taps stage, from the floorplan log of
run 38:

.. list-table::
   :header-rows: 1

   * - Area
     - Size
     - Rows
   * - West and east strips
     - 13.824 um wide each, with the core margin and halo
     - 9.664 um long, full height
   * - Gap under detector 0
     - 6.48 um
     - 16 rows of 168 um
   * - Channels between detectors
     - 5.13 um
     - 4 rows of 168 um each
   * - Gap over detector 3
     - 5.67 um
     - 13 rows of 168 um
   * - Die
     - 195.858 x 512.460 um, 100,369 um2
     - the blocks fill 80.5%

The grid continues each block's 30 M9 straps at the same x and width over the
whole core height, and they are the cluster's M9 pins. M8 straps run at one
twelfth of the block period (10.44 um), so that one VSS and VDD pair falls into
every channel and gap, and they are trimmed against the blocks' own M8 straps
over the blocks. M6 pairs run at one twenty-fourth of the period. The grid
generator draws no M9 over a block that has M9 pins, so the grid script draws
those straps itself and checks that each block strap is continued
(``tools/README.rst``).

First sign-off (run 35)
-----------------------

The first full layout ran through sign-off with every layout stage passing,
and four checks failed:

.. code-block:: text

   FAIL  structure    fail drivers: 32 nets with drivers that can fight: scan_out[0], ...
   FAIL  crossings    fail unlisted/func: 108 crossings with no [[crossing]] entry: reg_rst_n (asynchronous) to u_reg_port.u_request_gate.u_icg.ENA (reg_clk), ...
   FAIL  electrical   fail slew/func/SS: 2 pins over; worst reg_clk_block_leaf_3/A 0.413 ns (at most 0.32)
   FAIL  slack        fail output_setup/func/SS: -0.004193 ns, rst_n to det1_smp_ready
   FAIL  ir           fail drop/VDD: 4.5496 % (at most 2) at u_det[1]

* The repair stages gave detector 3's scan output net its old name
  ``scan_out[i]`` back after the chains had moved the port to the cluster's
  last flip-flop. A netlist then joins the two. The fill stage now renames any
  net that carries a port's name without reaching the port.
* Synthesis builds the reset synchronizers' test bypass as an OA222 with a
  consensus term on the raw reset. The crossing check and the timer see the
  raw reset at every gate behind it. With ``test_mode`` at 0 the term cannot
  change the output, so the constraints of ``func`` carry a false path from
  the raw resets to the port gates with that reason, and the configuration
  lists the crossings under ``other`` with it.
* The ``reg_clk`` branch of the blocks' clock pins ran 100 um of wire from the
  side strip to the outer leaves. A buffer now stands where each branch turns
  into its channel.
* The IR drop at a 60 um bump pitch is in `Bump pitch (run 37)`_.

The run also showed a fault in the flow's make rule for the cluster's stages:
a failing stage script was reported but did not stop make, so a stale
database from an earlier run went on to the later stages. The rule now stops.

Timing trials (run 36)
----------------------

The slices' port paths end on clock gates and on the output entries'
multiplexers, and the cluster's registers are clocked about 590 ps after the
clock port (SS), because they aim at the blocks' pin arrival (312 ps) plus
the views' insertion delay (276 ps). The 5% derates on that latency cost
about 30 ps on every port path at FF and more at SS. The trials, each from the
same placement:

.. list-table::
   :header-rows: 1

   * - Trial
     - Setup at SS after routing (router's extraction)
     - Result
   * - Slices' data gates on the downstream ready (first RTL)
     - -74.6 ps on ``u_det[3]/smp_ready`` to an output gate's enable
     - The gate's clock comes early and the block's ready late. The data
       gates now leave out the ready, and the output entry holds a stalled
       beat through its own multiplexer
   * - Synthesis inferring gates on those multiplexers
     - 36 inferred gates for 200 bits, the late ready on their enables
     - Inference off for the cluster (``infer_clock_gates``)
   * - Slices aimed 15 ps behind the blocks
     - -31.1 ps
     - Worse on the ports' paths, dropped
   * - Tree builder with the blocks' pins on the tree
     - pins 12.8 ps apart at FF, slices 64.9 ps off their aim
     - Dropped; the pins hang on branches of their own
   * - Cloned clock gates in the tree
     - +0.4 ps
     - No gain, dropped
   * - Threshold-voltage recovery on the routed cluster
     - recovery ends at its margin, sign-off then read -6.5 ps
     - Left out; the routed stage repairs setup with a 15 ps margin, then
       hold
   * - Hold margins of 5 ps in place of the block's 12 ps, the above kept
     - +15.5 ps
     - Taken (run 38)

Bump pitch (run 37)
-------------------

Sign-off's IR analysis fed each rail at a regular grid of 16 um bumps, the
ground grid shifted by half a pitch in x and y, with feed points on every M9
strap of the rail under each bump (``scripts/bump_sources.py``). The block's
own drop, fed at all its M9 pins, is 1.02% on VDD and 0.96% on VSS (release
3.1's run). Each trial ran sign-off's ``ir`` alone on the same layout:

.. list-table::
   :header-rows: 1

   * - Pitch
     - Cluster VDD
     - Cluster VSS
     - Sum VDD
     - Sum VSS
   * - 60 um
     - 4.55%
     - under 2% (not read)
     - 5.57%
     - \-
   * - 30 um
     - 0.62%
     - 1.39%
     - 1.64%
     - 2.35%
   * - 27 um
     - 0.87%
     - 0.86%
     - 1.89%
     - 1.82%
   * - 24 um
     - 0.64%
     - 0.66%
     - 1.66%
     - 1.62%
   * - 20 um
     - 0.53%
     - 0.65%
     - 1.55%
     - 1.61%

The drop does not fall evenly with the pitch, because the worst node moves
between the blocks' pins and the clock buffers in the west strip as the grid
shifts against the straps. 27 um is the largest pitch tried at which both
sums stay within 2%, and it is the cluster's bump pitch in the configuration
(``QUAD_BUMP_PITCH``). Pitches between 27 and 30 um were not tried.

Final layout and sign-off (run 38)
----------------------------------

Run 38 built the cluster from placement on with the scripts of commit
``5d215f5``: 8,467 cells, 2,409 of them hold buffers, 135,301 um of routed
wire, no router violation, setup +15.5 ps and hold +11.6 ps on the router's
extraction. Sign-off passed every check that ended:

.. code-block:: text

   PASS  lock, size, structure, design, equiv, crossings, placement,
         parasitics, electrical, slack (36 of 36), corners, rtl, grid,
         clocks, constrained, exceptions, gatesim (10 of 10), sdc,
         coverage, power, lvs, ir (at 24 um)

It was stopped while ``drc`` and ``mutants`` ran, because the first figures
of a configuration must be recorded in a run of their own. That run
(``--record``, the checks with figures) wrote the cluster's rows of
``runs/signoff.csv``:

.. code-block:: text

   figures: setup_slack_ns=0.011094 hold_slack_ns=0.010287 power_mw=234.586
            macro_power_mw=233.478 die_area_um2=100369 placed_cells=8467
            synth_cells=3095 wire_length_um=135301 bench_segment_cycles=7045

The project's checks on the same layout:

.. code-block:: text

   PASS  clk pin spread at SS: 3.9 ps (at most 10)
   PASS  clk pin spread at FF: 3.0 ps (at most 10)
   PASS  reg_clk pin spread at SS: 2.9 ps (at most 20)
   PASS  reg_clk pin spread at FF: 3.7 ps (at most 20)
   clock clk SS pins 312.0 spread 3.9 insertion 275.8 registers 588.4 skew 24.7 aim +0.6
   clock clk FF pins 183.5 spread 3.0 insertion 159.1 registers 317.6 skew 16.6 aim -24.9
   clock reg_clk SS pins 325.9 spread 2.9 insertion 150.8 registers 503.2 skew 9.2 aim +26.5
   clock reg_clk FF pins 195.2 spread 3.7 insertion 79.6 registers 259.9 skew 6.6 aim -14.9
   PASS  scan shift: 32 chains shift exactly their length
   5 passed, 0 failed   (cluster idle checks)
   PASS: every class read for every mode and corner

Flat timing against the views, slack in ps (views less flat):

.. list-table::
   :header-rows: 1

   * - Class
     - Setup SS, func
     - Hold FF, func
   * - Slice to block
     - 137.8 / 133.9 (+3.9)
     - 29.4 / 32.1 (-2.7)
   * - Block to slice
     - 15.5 / 21.2 (-5.7)
     - 65.0 / 62.6 (+2.4)
   * - Register port, at the blocks' pins
     - 2,605.6 / 2,607.7 (-2.1)
     - 62.5 / 63.6 (-1.1)
   * - Scan links between detectors (shift, SS setup and FF hold)
     - 9,015.4 / 9,016.7 (-1.3)
     - 166.6 / 167.0 (-0.4)

The register port's port paths and the scan inputs read up to 88.5 ps apart.
A flat session's ``at_mean_arrival`` picks its reference register among the
blocks' registers too (``clk`` 612.5 ps against the cluster's 579.0 ps at SS
in the first layout), so those port budgets count from another time. Run 45
below removes that difference. The idle checks were seen to fail with ``u_spare_gate`` held open in a damaged
copy (0 passed, 5 failed), and the scan shift with a cut link and two
swapped chains.

Run 39 was the configuration's run with the release bars on the same layout.
The machine was replaced while it ran, so it gave no result. Run 42, the
rehearsal of the release run from a clean clone of commit ``84eda37``, then
made the same layout and passed every check of the configuration
(``runs/18_release_4_0.rst``).

Surviving mutants (runs 40 and 41)
----------------------------------

Sign-off's mutant check at the cluster draws its mutants over all four
copies of the block and the cluster's own RTL, and runs the cluster's bench
on each. Run 40 (commit ``84eda37``, ``--only coverage,mutants``) passed the
bars but left seven survivors, all in the block's RTL:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 747 s
     survivor 10 (all): det_lane.v:232: u_det[2].g_lane[0].u_lane.acquisition_first_1 stuck at 0
     survivor 17 (all): det_reset_sync.v:20: u_det[0].u_core_reset.test_mode stuck at 1 ... in the logic of u_det[3].u_reg_reset.rst
     survivor 21 (all): det_bmu.v:101: u_det[1].g_lane[2].u_lane.u_acquisition_bmu.difference_next[8] stuck at 0
     survivor 23 (all): det_packer.v:70: u_det[3].u_packer.head_first stuck at 0 in '~head_first'
     survivor 96 (control): det_regs.v:62: u_det[1].u_regs.taken inverted
     survivor 97 (control): det_drain.v:45: 'reserved == DEPTH' stuck at 1 in 'popped & reserved == DEPTH'
     survivor 104 (control): det_packer.v:110: u_det[0].u_packer.take stuck at 1 in 'take & head_first'

The cluster's bench drove only the ``base`` and ``iters`` cases, and its
resets run did not cover an apply or a held ``smp_first`` during a reset.
Commit ``a1ac8de`` adds two runs and three checks, all at the ports:

* ``extreme``: every detector streams all four ``extreme`` segments, each
  with its own settings applied before its first beat.
* ``staging``: every detector is restarted by ``smp_first`` on the beat where
  column 511 was due, has the next target staged one register at a time
  during two segments without apply, and then applies it.
* ``resets``: an apply written to each detector during a core reset must
  not be acknowledged before the core leaves reset (``doc/interface.rst``,
  section "Resets"). ``smp_first`` stays high on idle ports through a core
  reset, and the 520 beats without ``smp_first`` that follow must all be
  dropped. ``reg_ack`` for a held request stays high through the first
  ``reg_clk`` edge after ``reg_rst_n`` falls, which the specification now
  states, since every synchronizer on the way has two flip-flops.

Run 41 is the same check, with the same draw, on the new bench:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Run 40
     - Run 41, first message
   * - 10
     - survived
     - ``extreme``: ``det2 mismatch extreme 3 column 32 track 2: got -19 expected -31``
   * - 17
     - survived
     - ``resets``: ``det3 reg_ack is 0 1 edge after reg_rst_n fell, high until edge 2 expected``
   * - 21
     - survived
     - survived
   * - 23
     - survived
     - ``staging``: ``det3 mismatch staging 0 column 0 track 2: got -28 expected -7``
   * - 96
     - survived
     - ``resets``: ``det1 apply acknowledged before the core left reset``
   * - 97
     - survived
     - survived
   * - 104
     - survived
     - ``resets``: ``det0 mismatch base 3 column 0 track 0: got 31 expected -19``

The ``all`` draw rose from 26 to 29 of 30 caught and the ``control`` draw
from 17 to 19 of 20. The seven runs take 8 s of wall time together, the
slowest 1.7 s, and the mutant step took 645 s at four threads.

The two survivors change no port, as read from the RTL. Mutant 21 clears the
low bit of an acquisition difference, which lowers the compare offset by one.
That can change a decision only where the two candidate metrics are equal,
and then both choices give the same metric. The other case, a difference of
256, cannot occur, because the candidates differ by at most 221. Mutant 97
drops ``reserved == DEPTH`` from the drain's read enable. ``reserved`` grows
by at most one a cycle below ``DEPTH`` (5) and, at ``DEPTH``, a read is
issued only together with a pop, so it never exceeds 5, in the original or
in the mutant. No stimulus can reach the states where the term matters.

Flat timing with the views' reference (run 45)
----------------------------------------------

A flat session's ``at_mean_arrival`` picks the port budgets' reference among
the blocks' registers too. From commit ``20f802b`` the flat session reads a
run-time copy of the constraints that names the reference registers which
the same constraints chose in the session with the views, by mode and
corner. A first attempt (commit ``6443b19``) took the register nearest the
cluster's own mean arrival instead. That equalled the register port's port
paths, but its ``clk`` reference at SS arrived 8.1 ps later than the views'
one, and the scan inputs still read 12 ps apart, flat setup on
``scan_in[31]`` then missing by 1.4 ps.

Run 45 is ``make quad-flat-timing`` at ``20f802b`` on the release run's
layout (the same GDS sum as run 44's). The worst flat path of each class:

.. code-block:: text

   mode  corner side  class              flat ps  path
   func  SS     setup slice_to_block       133.9  u_core_reset.stage_2 -> u_det[3]/u_drain.u_output_gate.u_icg/ENA
   func  SS     setup block_to_slice        21.2  u_det[2]/u_packer.ready -> u_smp_slice_2.output_data[16]/D
   func  SS     setup register_port       1238.5  u_reg_port.reg_rdata[13] -> reg_rdata[13]
   func  SS     setup inside_blocks         35.2  u_det[2]/g_lane[1].u_lane.ideal[13] -> u_det[2]/...u_backward_bmu.branch_metric[15]/D
   func  FF     hold  slice_to_block        32.1  u_smp_slice_2.output_data[29] -> u_det[2]/u_packer.in_data[29]/D
   func  FF     hold  block_to_slice        62.6  u_det[2]/u_drain.llr_data[46] -> u_llr_slice_2.output_data[46]/D
   func  FF     hold  register_port         21.6  reg_wdata[13] -> u_reg_port.det_wdata[13]/D
   func  FF     hold  inside_blocks         16.6  u_det[3]/g_lane[0].u_lane.backward_tag_line[8] -> ...backward_tag_line[6]/SI
   shift SS     setup scan_links          4536.2  scan_in[31] -> u_det[0]/u_transpose...history[22]/SI
   shift FF     hold  scan_links            26.5  scan_in[9] -> u_det[0]/g_lane[1].u_lane.u_llr.llr[10]/SI

Every class agrees within 5.7 ps in both modes at SS and FF, the register
port's port paths exactly and the scan inputs within 4.8 ps. Over all paths,
flat timing reads +6.7 ps of setup at SS (``scan_in[31]`` into detector 0,
+10.6 ps through the views) and +11.6 ps of hold at FF, as the views do.

Two parts of ``shift`` differ by more than 10 ps:

.. code-block:: text

   mode   corner part                       side    view ps   flat ps  view-flat
   shift  SS     block_to_slice.smp_ready   hold      302.9     378.2      -75.3
   shift  SS     register_port.block_pins   setup    8605.6    7506.1     1099.5
   shift  FF     block_to_slice.smp_ready   hold      180.0     215.3      -35.3
   shift  FF     register_port.block_pins   setup    9291.5    8813.9      477.6

The cause is the block's views, which model ``func`` alone. The block writes
its Liberty from its ``func`` constraints, with ``scan_en`` and ``test_mode``
at 0, and sign-off reads one Liberty a corner for both modes. In ``shift``
the flat session holds ``test_mode`` at 1, so the reset bypass joins
``reg_rst_n`` to ``reg_ack`` through each block. The worst flat
``register_port.block_pins`` path runs that way, from ``reg_rst_n`` through
``u_det[0]`` to ``u_reg_port.reg_rdata[0]``, and the view has no such arc.
Flat, the worst ``smp_ready`` hold path in ``shift`` runs from
``u_det[0]/u_packer.ready`` through eight cells to a slice. The views keep
the block's shortest ``func`` arc to ``smp_ready``, which the constants of
``shift`` appear to disable flat, so they read hold worse. Both
differences lie on the safe side for hold, and the setup part that the views
read better has 7.5 ns of slack flat, so no view was changed. A ``shift``
view of the block would need a second Liberty a corner, which the sign-off
configuration cannot take.

DRC draws (run 43)
------------------

Run 43 holds the DRC draws on the cluster's GDS of commit ``84eda37``, whose
sum equals the release run's. Seeds 1 to 9 (``signoff run ... --only drc
--seed N``) and run 44's default draw all passed, with no violation, and
``scripts/drc_windows.py`` unites them:

.. code-block:: text

   die 195.858 x 512.460 um: 20 columns of 9.7929 um x 52 rows of 9.8550 um = 1040 windows
   union of 10 runs: 836 of 1040 windows checked, 204 unchecked

The union script first failed to map the cluster's clips (``window0.gds:
maps to no grid cell``): it took the clip margin from the median span,
0.589 um, while shapes reach 0.60 um. It now takes the widest filled clip
(commit ``6e459af``), and the block's runs still read 0.60 um. Of the 320
windows that reach the strips, channels or the die's edges, where the
cluster's own cells and wires lie, 299 were checked. Of the 720 windows
wholly over a block, 537 were checked. Each draw took 19 to 28 minutes at
three or four threads.

Not checked
-----------

* DRC has not been run on every window of the cluster's GDS: 204 of the
  1040 windows were never drawn, 21 of them at the cluster's own area
  (run 43).
* Two parts of ``shift`` differ from flat timing by more than 10 ps,
  because the block's views model ``func`` alone (run 45). The cause of the
  ``smp_ready`` part was inferred from the flat path and not traced in
  the block's own session.
* Mutants 21 and 97 survive the cluster's bench. The reasons above are read
  from the RTL. Sign-off's proof of each (``mutants/proofs/proof21.log`` and
  ``proof97.log`` of run 41) ended with an empty log, so neither is proved.
