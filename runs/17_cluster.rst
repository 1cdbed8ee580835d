Four-detector cluster
=====================

The cluster ``galingale_quad`` holds four copies of release 3.1's block as a
hardened macro, in one column, with a register slice on every sample and LLR
port and a registered register port (``doc/spec.rst``). This record covers
runs 35 to 39 (``runs/index.rst``). Every run read the block's views from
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
* The IR drop at a 60 um bump pitch is in `Bump pitch`_.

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
in the first layout), so those port budgets count from another time. The
idle checks were seen to fail with ``u_spare_gate`` held open in a damaged
copy (0 passed, 5 failed), and the scan shift with a cut link and two
swapped chains.

Run 39 is the configuration's run with the release bars on the same layout,
with the bump grid at 27 um. It had not ended when this record was
committed.

Not checked
-----------

* DRC: no draw on the cluster's GDS has ended yet. Run 38 was stopped in
  ``drc``, and run 39 draws one.
* The flat timing's port classes differ from the views' by more than 10 ps,
  because the port budgets' reference register in a flat session is picked
  among the blocks' registers too. Their block-pin parts agree within 6 ps.
