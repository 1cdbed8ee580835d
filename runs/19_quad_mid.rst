Cluster clocked from the middle of the column
=============================================

``galingale_quad_mid`` is release 4.0's cluster with ``clk`` entering at the
middle of the west edge and each clock's trees rooted beside its port. Its
RTL, design description, bench, block views, outline, floorplan, grid,
slices and scan stitching are 4.0's. The overlay is
``flow/grades/quad_mid.tcl`` with the stage scripts in ``flow/quad_mid/``,
built by ``make quad-mid-TARGET`` in ``build/quad_mid``. This record covers
runs 46 to 48 (``runs/index.rst``). Every run read the block's views from
release 3.1's build, whose 17 sums equal 3.1's manifest.

.. image:: 19_quad_mid.png
   :width: 300
   :alt: Routed cluster clocked from the middle: the same column of four
         blocks as release 4.0, with the clk pin on the west edge between
         detector 0's and detector 1's sample pins

4.0's trees, measured
---------------------

``make quad-clock-stages`` (``scripts/quad_clock_stages.tcl``) traces both
clocks from their ports on the routed extraction and gives every stage its
delay, slew, wire length and layers. On release 4.0's layout it confirms the
plan's figures. The ``clk`` port net is 278.5 um long (84.2 um on M6 across
the bottom gap, 189.2 um on M7 and 5.0 um on M5 up the west strip), and the
farthest block pin, ``u_det[1]/clk``, lies 556.2 um of routed wire from the
port. The ``reg_clk`` port net is 293.9 um long. The measured stages show
where 4.0's 312.0 ps went:

* The port net itself took 86.8 ps at SS, and its 212.6 ps slew made the
  pin tree's root take 70.6 ps, against 30 ps for the same cell with a sharp
  edge.
* The leaf buffers were BUFx8, at 47.9 ps against 33 to 35 ps for a
  BUFx12f at the same load.
* The trunks on M7 (about 125 um, 14 ps of wire) and the channel runs on M6
  (84 um, 6 ps) cost little. They were kept, with double width and spacing.
* The register tree had 11 levels and took 449 ps at SS from the end of the
  aim chain. Its first three levels were single cells on 113 to 150 um of wire,
  from the south port up to the middle of the column.

Clock entry and trees
---------------------

``clk`` lands on the M4 track at 196.572 um (asked 196.560 um), at x = 0,
between detector 0's sample pins and detector 1's. The root of each clock
(BUFx12f) stands beside its port. The pin trees are still two-level binary
trees of BUFx12f: a branch for each pair of blocks on the strip's spine
(x = 6.0 um west, 189.858 um east), a corner buffer where each branch turns
into its channel, and a leaf beside each pin. ``reg_clk`` keeps 4.0's north
pin, so three repeaters, about 98 um apart, carry its trunk along the top
gap and down the east strip to the middle of its pins. The last one stands at
that middle. Non-leaf clock nets are routed on M6 and M7 only
(``min_clock_layer``), so every vertical trunk took M7 and every channel run M6
in the final layout:

.. list-table::
   :header-rows: 1

   * - Net (``clk``)
     - Length
     - Layers
   * - Trunk, from the strong buffer ahead of the pin tree
     - 254.2 um
     - M7 250.4, M6 4.2
   * - Branch to each corner
     - 126.3 um
     - M7 125.2
   * - Channel run from each corner
     - 83.6 to 84.3 um
     - M6 82.9
   * - ``reg_clk`` top gap, then repeaters down the east strip
     - 96.7, 95.6, 97.5, 252.2 um
     - M6 95.6, then M7 92.3, 96.3 and 249.5

The tree builder's options were tried on 4.0's placement, with the blocks'
pins off the nets. Mean arrival of the ``clk`` registers at SS, estimated
after placement: 504.0 ps as built for 4.0, 505 to 547 ps with a wider slew
aim, buffers 300 um apart, larger root cells or without timing, and 457.0 ps
with sink clusters of up to 64 registers and 150 um
(``-sink_clustering_size 64 -sink_clustering_max_diameter 150``), which the
derivative takes. Its register tree has 7 levels.

Aim at both corners
-------------------

The cluster's registers aim at each block's pin arrival plus the views'
clock-tree-path insertion, as in 4.0. Wire delay is the same at every corner
and cell delay is not, so the delay is sized at SS and FF together. The
registers' chain mixes cells whose delay grows about 1.95 times from FF to
SS (RVT delay cells) with cells that grow 1.6 to 1.7 times (SLVT delay cells
and LVT buffers). Where the registers need more of their delay at SS than
any cell gives (a ratio of 2.04 for ``clk`` before the aim), one or two
strong buffers ahead of the pin tree add delay at a low ratio on the other
side. The tree stage builds one cell of each kind in place to measure each
kind's delay, solves the counts for both corners, builds and measures three
times, then tries single swaps, removals and insertions
(``flow/quad_mid/cts.tcl``). The stage aims at the errors that the first
build's routed extraction showed against its placement estimate
(``placement_aim_goals``). The routed stage (``flow/quad_mid/routed.tcl``)
then measures the aim on the extracted wires at SS, TT and FF, swaps cells
until no swap gains more than 0.5 ps, and routes the changed nets again.

.. list-table::
   :header-rows: 1

   * - Clock
     - Registers' chain
     - Ahead of the pin tree
   * - ``clk``
     - HB1xp67 (RVT), BUFx4f (LVT), 2 x BUFx12f (LVT), HB2xp67 (SLVT),
       BUFx4f (LVT): 134.0 ps at SS, 73.9 ps at FF
     - BUFx12f (LVT), then BUFx12f driving the trunk (LVT, RVT after the
       routed trim)
   * - ``reg_clk``
     - 6 x HB4xp67 (SLVT), BUFx12f (LVT): 328.0 ps at SS, 194.6 ps at FF
     - BUFx12f (LVT) driving the top gap

In run 47 the routed extraction read ``clk`` 9.2 ps late at SS, 4.3 ps at TT
and 2.9 ps at FF. The trim swapped the trunk's driver from LVT to RVT, which
left ``clk`` within 1.2 ps at every corner, and found no swap that gained on
``reg_clk``. Errors are the registers' lateness:

.. code-block:: text

   routed clk SS:     registers 488.2 ps, block pins 207.0 ps, insertion 272.0 ps, error +9.2 ps
   clk: clk_pin_aim_1 from BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_R, 9.2 to 2.4 ps from the aim at the worst corner
   trimmed clk SS:    registers 488.2 ps, block pins 217.4 ps, insertion 272.0 ps, error -1.2 ps
   trimmed clk TT:    registers 357.7 ps, block pins 158.1 ps, insertion 200.9 ps, error -1.2 ps
   trimmed clk FF:    registers 282.4 ps, block pins 124.7 ps, insertion 158.0 ps, error -0.3 ps
   trimmed reg_clk SS: registers 474.0 ps, block pins 329.5 ps, insertion 149.3 ps, error -4.8 ps
   trimmed reg_clk TT: registers 342.0 ps, block pins 244.4 ps, insertion 104.0 ps, error -6.5 ps
   trimmed reg_clk FF: registers 270.9 ps, block pins 195.9 ps, insertion  78.9 ps, error -3.9 ps

Before and after
----------------

Both columns come from ``make quad-clock-stages`` on the routed extraction:
4.0 from its release build, 4.1 from run 47. Delays are in ps at SS / FF.

.. list-table::
   :header-rows: 1

   * - Stage (``clk``)
     - 4.0
     - 4.1
   * - Port net: wire delay, slew at its end
     - 86.8 / 60.0, 212.6 / 165.3 ps, 278.5 um
     - 4.7 / 2.6, 19.4 / 9.9 ps, 2.6 um
   * - Root (pin tree): cell delay
     - 70.6 / 32.3 (BUFx12f, 252.4 um trunk)
     - 23.7 / 12.2 (BUFx12f beside the port)
   * - Ahead of the pin tree
     - none
     - 15.9 / 9.4 and 30.3 / 13.5, trunk wire 15.6 / 15.5
   * - Branch, corner, leaf: cell delay
     - 44.7, 33.4, 47.9 (BUFx8) / 21.9, 16.6, 25.1
     - 44.1, 32.7, 35.3 (BUFx12f) / 22.1, 16.3, 18.6
   * - Blocks' ``clk`` pins
     - 312.0 / 183.5, within 3.9 / 3.0
     - 217.4 / 124.7, within 2.0 / 1.7
   * - Aim chain
     - 3 x BUFx4f, 101.7 / 45.0
     - 6 cells of four kinds, 134.0 / 73.9
   * - Register tree from the chain's end
     - 11 levels, 449.2 / 259.3
     - 7 levels, 325.1 / 192.7
   * - Cluster's ``clk`` registers, mean
     - 588.4 / 317.6, skew 24.7 / 16.6
     - 488.4 / 282.5, skew 23.4 / 30.4
   * - Aim error
     - +0.6 / -24.9 (TT -17.4)
     - -1.1 / -0.3 (TT -1.1)

.. list-table::
   :header-rows: 1

   * - Stage (``reg_clk``)
     - 4.0
     - 4.1
   * - Port net: wire delay, length
     - 95.9 / 67.4 ps, 293.9 um
     - 5.3 / 2.9 ps, 4.3 um
   * - Trunk to the middle of the pins
     - unbuffered port net, then the root
     - root, BUFx12f (LVT), three BUFx12f repeaters
   * - Blocks' ``reg_clk`` pins
     - 325.9 / 195.2, within 2.9 / 3.7
     - 329.5 / 195.9, within 2.2 / 1.9
   * - Cluster's ``reg_clk`` registers
     - 503.2 / 259.9
     - 474.0 / 270.9
   * - Aim error
     - +26.5 / -14.9 (TT +0.1)
     - -4.8 / -3.9 (TT -6.5)

The clock report's limits (``clock_report_limits``) fail on 4.0's layout,
which shows that the check can fail: ``clk`` pins 312.0 ps against 230,
registers 588.4 ps against 510, and the aim 17.4 ps at TT, 24.9 ps at FF for
``clk`` and 26.5 and 14.9 ps for ``reg_clk`` against 10
(``GRADE=quad_mid BUILD_DIR=build/quad/flow``, exit 1).

Hold buffers
------------

``make quad-hold-classes`` (``scripts/quad_hold_buffers.tcl``) sorts every
hold buffer by the start and end of the path that it pads. Where a buffer's
cone reaches several starts or ends, the worst hold path through it decides.
The first build of the derivative (run 46) had 1,877. Its global-route repair
met hold at 6.4 ps and still padded 838 ends that met it, for coupling, with
977 buffers. Run 47 sets that stage's margin just under 0, and the routed
stage repairs hold on the extracted wires to 6 ps as before.

.. list-table::
   :header-rows: 1

   * - Class
     - 4.0
     - 4.1, run 46
     - 4.1, run 47
   * - Ports to slices
     - 1,219
     - 1,142
     - 1,033
   * - Slices to blocks
     - 613
     - 0
     - 0
   * - Blocks to slices
     - 346
     - 520
     - 251
   * - Scan links
     - 129
     - 87
     - 81
   * - Register port
     - 39
     - 30
     - 33
   * - Slices to ports
     - 1
     - 87
     - 1
   * - Inside the cluster
     - 62
     - 11
     - 2
   * - Total
     - 2,409
     - 1,877
     - 1,401

The slices now meet the blocks' registers at FF as at SS, so no buffer stands
between a slice and a block. Most of those left stand on the port paths into
the slices. A port's input delay counts from the reference register's early
clock, and the slice captures at the late clock, with no common clock path
between them. At FF the 5% derates on about 280 ps of register latency cost
about 30 ps, and the port path's own 16 ps with the 8 ps of uncertainty does
not cover it. The remaining block-to-slice buffers pad ends that the routed
repair found under its 6 ps margin.

Scan inputs
-----------

The scan inputs run straight into detector 0's chains, and their ``func``
port paths count from the cluster's registers (``scripts/quad_scan_inputs.tcl``,
with the blocks' views):

.. list-table::
   :header-rows: 1

   * - 
     - 4.0
     - 4.1, run 47
   * - Setup at SS
     - +10.6 ps (``scan_in[31]``; sign-off +11.1 ps)
     - +60.4 ps (``scan_in[30]``)
   * - Hold at SS
     - +126.1 ps
     - +55.7 ps
   * - Setup at FF
     - +257.7 ps
     - +272.5 ps
   * - Hold at FF
     - +23.8 ps
     - +25.9 ps

4.0's paths carried hold buffers that had been sized for the FF miss of its
aim and cost setup at SS. With the aim met at FF, fewer buffers stand there.

Sign-off (runs 46 and 47)
-------------------------

Run 46 was the first layout, on the committed flow of ``b778ed5``. Every
check that could read its inputs passed: lock, size, structure, equiv,
placement, ``frozen`` (4 of 4, with ``clk`` excepted), design, crossings,
parasitics, slack (36 of 36), electrical, corners, grid, routing, clocks,
constrained, exceptions, sdc, rtl, bench, lvs, macros, coverage, gatesim,
mutants and drc. Power, ir, levels and goals failed because the block's own
sign-off run was not yet in this build folder (``macro.report: there is no
file``), and record because the level had no row yet.

Run 47 is the layout of ``4aa9203``, after the block's run, with
``--record``. It passed 29 checks. Levels failed because the block's run was
being made again in the same folder at that time (``frozen`` of the block
needed release 3.0's final DEF, which had not been built). After that run had
passed, ``--only levels`` passed on the same layout. Figures of run 47:

.. code-block:: text

   figures: bench_segment_cycles=7045 synth_cells=3095 die_area_um2=1.0037e+05 core_area_um2=97328 cell_area_um2=909.62
            wire_length_um=1.3416e+05 power_mw=234.61 period_ns=0.941 setup_slack_ns=0.023 hold_slack_ns=0.006899
   setup/func/SS 0.023 ns, u_det[3]/smp_ready to u_smp_slice_3.output_valid$_DFFE_PP_/D
   hold/func/FF 0.006899 ns, u_smp_slice_1.spare_data[31]$_DFF_P_/QN to u_smp_slice_1.output_data[38]$_DFFE_PP_/SI
   mutants: 29 of 30 and 19 of 20 caught; survivors 21 and 97, as in 4.0
   PASS  levels  1 of 1 items passed

The project's checks on run 47's layout:

* Slot: ``frozen`` keeps ports, pins and outline against 4.0's final DEF
  with ``clk`` excepted. It cannot keep ``pin_order`` with ``clk`` excepted,
  since it compares each pin with its neighbour and ``clk``'s neighbours at
  both places fail, so ``scripts/slot_pins.py`` holds each edge's order with
  ``clk`` left out: ``PASS  slot pins: same layer, shape, place and edge order
  of 586 signal pins``. ``scripts/supply_pins.py`` finds the abstract's 92
  VDD and 93 VSS shapes on M9 equal to 4.0's. Both were seen to fail on
  copies of 4.0's files: a pin moved by 0.048 um, two pins swapped, a layer,
  a shape, the die and a name changed, and one VDD shape moved by 0.1 um.
* IR sum at 4.0's 27 um bumps: 0.871% + 1.021% = 1.892% on VDD and
  0.707% + 0.961% = 1.669% on VSS (4.0: 1.892% and 1.822%).
* Flat timing by path class: every class within 4.7 ps of the views in
  both modes at SS and FF. Flat setup +35.2 ps at SS and hold +7.0 ps at FF.
  The two ``shift`` parts that differ in 4.0, for the same reason, differ here
  too (``doc/integration.rst``).
* Scan shift passes through all 32 chains.
* Clock report: every limit passed (section above).

DRC draws (run 48)
------------------

Run 48 holds the DRC draws on run 47's GDS (sha256 ``e2225395...``, equal
to the release run's, checked before and after every draw): sign-off's
default draw of run 47 and seeds 1 to 9 (``signoff run ... --only drc --seed
N -j 3``), two at a time, 20 to 23 minutes each. Every draw passed with no
violation. ``scripts/drc_windows.py --macros`` unites them and counts the
windows wholly over a block apart:

.. code-block:: text

   die 195.858 x 512.460 um: 20 columns of 9.7929 um x 52 rows of 9.8550 um = 1040 windows
   union of 10 runs: 828 of 1040 windows checked, 212 unchecked
   windows wholly over a macro: 720, 528 checked
   windows reaching past the macros: 320, 300 checked, 20 unchecked

The 20 windows that reach the strips, channels or edges and were never drawn
lie on the west and east edges, in the channels between detectors 1 and 2
and between 2 and 3 (rows
26, 38 and 39) and on the top edge: (0,0) (0,1) (0,2) (12,26) (18,29) (10,38)
(11,38) (3,39) (6,39) (8,39) (15,39) (19,40) (18,41) (19,41) (0,43) (18,44)
(18,47) (19,48) (18,50) (10,51), as (column, row) from the lower left. Ten
draws ended the series. Two earlier draws, made before the layout's last
change (on ``b8fe63fb...``), also passed and are not counted.

Not checked
-----------

* DRC has not been run on every window: 20 of the 320 windows that reach
  the strips, channels or edges were not drawn in run 48's ten draws.
* The aim at TT is not sized, only checked: ``reg_clk`` reads -6.4 ps there
  in the clock report.
* The placement goals of the aim come from the first build's routed
  extraction. A change of the layout needs them measured again, or the
  routed trim has more to do.
* The count of hold buffers that each class needs was estimated from each
  buffer's worst path less the buffers' delay on it, not by removing them.
