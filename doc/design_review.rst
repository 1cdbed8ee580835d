Galingale-DET design review
===========================

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. Each fault below was shown
with a concrete failing case. The plan and then the specification were fixed
for every one, and each row names the test or run that covers it. A second
reading of the plan added the cases C1 to C3.

Bench runs are named as the testbench's plusargs (``+test=NAME``), and
results are those of the runs recorded in ``runs/index.rst``. Run 4 was the
first whole sign-off that passed, and run 13 is the release run of release
1.0, on the layout with spare cells and the raised hold margin. Every bench
run named below passed in both.

.. list-table::
   :header-rows: 1
   :widths: 5 26 7 24 20 18

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - R1
     - Backward and acquisition compares assumed that the prior cancels. With
       equal backward metrics, BM 30 for b = 0, BM 15 for b = 1 and La = +20,
       the true candidates are 30 and 35, but a compare on branch metrics
       alone picks b = 1.
     - high
     - Backward and acquisition differences include La (8 signed bits). The
       bound on candidate differences is 221, so 9-bit modulo stays exact.
     - Bench run ``extreme`` (priors at +31 and -32, taps at 127 and -128)
       against the model, and the model's own assertion on every compare.
     - Passes in run 4. The model's largest candidate difference over all cases is 221.
   * - R2
     - The single-port window store has one legal backward lag. A backward
       two cycles late asks RAM 0 for a write and a read at different
       addresses in one cycle, and one access is lost.
     - medium
     - The backward reads with the forward's offset from its slot start in
       both passes, and the acquisition's final metrics pass through a
       handoff register.
     - The SRAM wrapper assertions, active in every bench run.
     - No assertion fired in any run of run 4.
   * - R3
     - With three lanes, tracks 3 and 7 and 128 columns were never detected,
       and column 3 went to the wrong RAM.
     - high
     - Track ``LANES*g + l``, column ``LANES*j + l`` and extrinsic RAM
       ``c mod 4`` through a lane-to-RAM select.
     - The three-lane run (``tests/lanes3``) against the model in CI.
     - Passes, 9,610 cycles a segment with three lanes.
   * - R4
     - A reset could let a port complete a transfer while the logic behind it
       was already in reset, and a gated register file missed its reset.
     - high
     - The port gates of ``smp_ready``, ``llr_valid`` and ``reg_ack`` use the
       domain's synchronized reset, and the reset is ORed into every
       clock-gate enable.
     - Bench runs ``core_reset_segment``, ``core_reset_drain`` and
       ``reg_reset``.
     - Pass in run 4, with ``test_mode`` as well.
   * - R5
     - A registered ``llr_ready`` sends a beat twice, and a registered
       ``reg_req`` after a one-cycle acknowledge replays a request.
     - medium
     - ``llr_ready`` drives the output register's load enable directly, and
       the register port is a four-phase handshake.
     - Bench runs ``stalls`` and ``reg_access``, and the workload's
       ``segment_cycles`` figure.
     - Pass in run 4, 7,045 cycles a segment.
   * - R6
     - A core reset in mid-segment leaves the packer misframed, and one in
       mid-drain leaves a frame without ``llr_last``.
     - medium
     - ``smp_first`` and ``llr_first`` mark column 0, and after a core reset
       the packer drops beats until ``smp_first``.
     - Bench runs ``core_reset_segment`` and ``core_reset_drain``.
     - Pass in run 4.
   * - R7
     - SRAM clock arrival was not budgeted, so hold repair could need about
       16,000 buffers.
     - high
     - SRAM clock pins hang on the register tree after clock tree synthesis,
       60 ps ahead of the mean of their flip-flops at the fast corner,
       because their inputs need hold and have setup to spare.
     - The clock report (``make clock-report``) and ``make hold-report``.
     - Every SRAM 48 to 66 ps ahead of its flip-flops at FF, no hold buffer
       at an SRAM input, 3,398 hold buffers in all (run 13). Run 4 had the
       SRAMs within 18.9 ps and 4,456 hold buffers.
   * - R8
     - Fifteen core chains of at most 300 cannot hold about 4,700 core
       flip-flops.
     - medium
     - The chain count is set at the first synthesis so that no chain exceeds
       300.
     - The floorplan and scan check in CI, and the scan shift simulation.
     - 32 chains, the longest 261; the shift simulation passes on the routed netlist.
   * - R9
     - Inferred clock gates had no test enable, so a chain through them stops
       in shift mode.
     - medium
     - Every clock gate's test enable is ``scan_en``.
     - The floorplan and scan check in CI, and the scan shift simulation.
     - 258 clock gates have ``scan_en`` on their test pin; the shift simulation passes.
   * - R10
     - The three taps take three writes, and a segment starting between them
       runs on a mix of old and new taps.
     - medium
     - Staging registers and an apply bit that copies them all at once.
     - Bench run ``staging``.
     - Passes in run 4.
   * - R11
     - One column register per lane is overwritten before use in the column
       pass.
     - medium
     - Two column registers per lane, and each backward's mask and start
       selection travel with its pipeline.
     - Bench runs ``workload`` and ``iters`` against the model, and the SRAM
       wrapper assertions.
     - Pass in run 4.
   * - C1
     - The asynchronously asserted reset reached ``smp_ready``,
       ``llr_valid`` and ``reg_ack`` through their AND gates and could change
       them inside a running neighbour's setup window.
     - medium
     - Each reset is synchronized in both assertion and release, and the port
       gates and the logic use that reset, so both change on one clock edge
       and the path to the port is timed.
     - Bench runs ``core_reset_segment``, ``core_reset_drain`` and
       ``reg_reset`` (outputs low within two edges), and the timed paths from
       the reset flip-flops to the ports in sign-off timing.
     - Pass in run 4, and sign-off times the paths from the reset flip-flops to the ports.
   * - C2
     - A segment already received into the other sample pair was detected
       with taps applied afterwards for a later segment, because the settings
       were taken when detection started.
     - medium
     - The packer snapshots the settings per sample pair when it accepts the
       ``smp_first`` beat, and an apply is acknowledged only after the core
       has taken the settings.
     - Bench run ``staging`` and the ordering table of the interface
       document.
     - Passes in run 4.
   * - C3
     - The lane-count rule (nearest to 48,000 cells) could choose three lanes,
       which need about 9,630 cycles a segment against the limit of 7,800.
     - medium
     - The throughput limit decides the lane count before the cell count, so
       ``LANES`` is 4 for the implemented block.
     - The workload's ``segment_cycles`` figure in sign-off, and the
       first-synthesis run record of both cell counts.
     - 7,045 cycles; run 1 records both cell counts.

Release 1.1: the LLR port ECO
-----------------------------

The plan's section on release 1.1 (the LLR port narrowed to -31 to +31 by a
metal-only ECO) was read by one reviewer who had no part in it, with the
requirements, the plan and sign-off's description of its frozen,
equivalence and RTL checks. Each fault below was shown with a failing case,
and the plan was fixed for each. Run 14 is the whole sign-off of the ECO
configuration (``signoff/galingale_det_eco1.toml``), and its record is
``runs/09_eco_llr31.rst``. Run 16 is the release run of both releases
(``runs/10_release_1_1.rst``), in which every sign-off check and project
check named below passed again with the same figures.

.. list-table::
   :header-rows: 1
   :widths: 5 26 7 24 20 18

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - E1
     - A clamp after the posterior/extrinsic select lengthens the extrinsic
       path in every pass: in a row pass timing still sees ``llr`` through
       scale, round, saturate, select and three x1 spare levels into
       ``ext_value[0]``.
     - medium
     - Detect -32 on the posterior branch ahead of the select, AND it with
       ``final_pass``, and join bit 0 through one gate at the end. In the
       netlist the join is the A term of bit 0's AO331: A1 takes a plain
       final pass, A2 and A3 take ``P0 | low``. The extrinsic (B) and high
       saturation (C) pins keep their nets.
     - Sign-off slack per mode and corner before and after the ECO, and the
       lanes' own paths, in the ECO's run record.
     - Run 14: setup at SS +28.7 ps before and after; the lanes' worst
       setup at SS (router) +23.1 to +58.9 ps after, against +26.1 to
       +65.1 ps before. The extrinsic path gains no gate level; lane 3 lost
       3.0 ps on bit 1 from the added load on shared posterior nets.
   * - E2
     - A clamp justified by the decoder's sign-magnitude input contradicts
       a two's complement port: an LLR of -40 would leave as 6'b100001,
       which sign-magnitude reads as -1.
     - medium
     - The port stays two's complement in -31 to +31. The decoder converts
       at its input, where a magnitude of 32 has no code.
     - ``doc/interface.rst``'s format and range for each release, and the
       ECO bench against the patched model.
     - Both releases' ranges are stated. The ECO bench passes its 12 runs
       in run 14, and fails all 12 on release 1.0's RTL.
   * - E3
     - An OR at the flip-flop's D pin can bypass a reset or hold term
       merged into the D logic: a core reset in the final pass with
       ``ext_next`` = 6'b100000 gives 0 in the RTL and 6'b000001 in such a
       netlist.
     - medium
     - The join is made ahead of any reset or hold term of the D input, in
       the AO331's A term, so the next state equals the patched RTL's in
       every cycle.
     - Sign-off's ``equiv`` and ``rtl`` on the ECO's netlist; gate
       simulation of the core-reset runs on the ECO's final netlist;
       ``make eco-check``, which proves each lane's whole ``ext_value``
       cone on all 524,288 patterns.
     - Run 14: ``equiv`` and ``rtl`` prove 8,232 of 8,232 registers' next
       states; ``core_reset_segment`` and ``core_reset_drain`` pass in gate
       simulation of the final netlist; ``eco-check`` passes in all four
       lanes.
   * - E4
     - The plan's scan rule left no room for the spare flip-flops: "only
       the reset synchronizers stay off the chains", while the 29 spare
       flip-flops are tied, unclocked and on no chain.
     - low
     - The plan states that spare flip-flops stay off the chains. The ECO
       uses no spare flip-flop.
     - The project's flow and scan checks and the scan shift simulation on
       both builds.
     - The flow check counts the 29 spare flip-flops apart (CI); scan shift
       passes on 1.0 (run 13) and on the ECO (run 14's checks): 32 chains
       shift exactly their length.
   * - E5
     - The drain alternative was undercounted: each clamp needs five to six
       cells, and with one NAND2, NOR2 and INV a group no two clamps share
       a group, so eight groups must be in reach of ``llr_data``.
     - low
     - The drain is an option only if eight groups lie in reach. Count
       them before choosing.
     - The ECO's run record: groups in reach of each candidate and the
       reason for the choice (``make eco-candidates``).
     - Two groups (``spare_10``, ``spare_14``) lie within 15 um of the
       drain's ``llr_data`` flip-flops, so the clamp went into the four
       lanes, each with one group in reach.

Release 2.0: the 1.25 GHz grade
-------------------------------

The plan's section on the 1.25 GHz grade was read by one reviewer who had no
part in it, with the requirements, the whole plan, both limits files and the
project's documents and constraints. Each fault below was shown with a
failing case, and the plan was fixed for each. The grade's configuration is
``signoff/galingale_det_g1250.toml``, and its record is
``runs/11_grade_g1250.rst``. Run 20 is the grade's whole sign-off, which
recorded its figures and ended in SIGNOFF PASS, and run 22 is the release
run of all three configurations (``runs/12_release_2_0.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 26 7 24 20 18

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - G1
     - The locked testbench was release 1.0's while the grade runs release
       1.1's. The root ``tb/galingale_tb.sv`` expects the 16,694 LLRs of -32
       that the grade sends as -31, and a change in the patch's bench hunk
       would pass ``lock``.
     - high
     - Lock release 1.1's patch beside the root bench file. Together they
       are the grade's bench.
     - Sign-off's ``lock`` on every configuration, and the grade's bench
       runs, which its design description names from the patched copy.
     - ``lock`` finds none of the 4 locked files missing or changed (run
       20). The 12 bench runs read their cases from
       ``build/eco/llr31/tree/tests/cases`` and pass in runs 19 and 20.
   * - G2
     - The bench would simulate the grade at 1.0's period, or at an exact
       5:1 ratio to ``reg_clk``. At 0.941 ns workload power and IR read
       about 15% low. At exactly 0.800 ns every ``reg_clk`` edge falls at
       one phase of ``clk``.
     - high
     - The grade's design description gives the bench's period, 1 ps short
       of the target (0.799 ns), with the reason in ``doc/spec.rst``.
     - Sign-off's ``bench``, ``power`` and ``ir`` on the grade.
       ``scripts/grade_design.py`` refuses a bench period outside 1% of the
       target and an exact ratio to ``reg_clk``.
     - Run 20: ``bench`` applied 0.799 ns, ``power`` reads the workload at
       0.799 ns against the mode's 0.800 ns (100.9 mW), and ``ir`` 1.77%.
       The generator stopped on a
       bench period equal to the target (``reg_clk is exactly 5 bench
       periods of clk``) and on 0.790 ns (``runs/04_checks_seen_to_fail.rst``).
   * - G3
     - IR drop had no headroom, and moving the grid could move the supply
       pins. 1.69% scales to 1.99% at 1.25 GHz before SLVT, upsizing and
       hold buffers add, and a changed M9 mesh changes the abstract's pins.
     - high
     - Strengthen the grid below M9 from the first run: M8 first, then M5
       and M6 over the hottest regions with their track cost read at
       global route. The M9 mesh and pins stay 1.0's.
     - Sign-off's ``ir`` on the grade, and the grade's congestion around
       the lanes in its run record.
     - M8 straps at twice the density: 1.77% on VDD in run 20, the worst
       at the east regfiles. M6 at half pitch over the core cost 9.2 ps of
       setup and 17% of the M6 tracks at global route and was not taken.
       M6 straps over the regfiles alone could not be built. A first M8
       pattern moved the M9 VDD pin shapes by 0.451 um, which the LEF
       showed; the final pattern keeps release 1.0's M9 shapes.
   * - G4
     - Slot compatibility was left to a project script that would copy a
       check that sign-off makes, and it stood outside SIGNOFF PASS.
     - medium
     - The grade's configuration has a ``[frozen]`` table from release
       1.0's final DEF that keeps ports, pins, pin order and outline.
     - Sign-off's ``frozen`` on the grade.
     - Run 17 failed it with 164 pins moved by the placer's own
       assignment. Since the grade takes 1.0's pins, it passes with 0
       changes (runs 19, 20 and 22).
   * - G5
     - The clock was not a setting, so an overlay of the flow's settings
       would still build and time the grade at 0.941 ns.
     - high
     - The period is one setting of the grade, ``clk_period`` in
       ``flow/grades/g1250.tcl``. The grade's functional constraints are
       written from release 1.0's file at that period, and 1.0's files and
       views keep their sums.
     - Sign-off's ``sdc`` and ``slack`` on the grade, and release 1.0's
       views against its manifest.
     - Run 20: ``sdc`` 21 of 21 (period 0.800 ns, target met), setup
       +24.9 ps at SS. The views of releases 1.0 and 1.1, rebuilt with the
       overlay in the flow, equal their manifests in every sum.

Release 3.0: the compact outline
--------------------------------

The plan's section on the compact outline was reviewed against the
requirements, the whole plan, both limits files and the project's
floorplan, macro, pin and grid scripts and run records. Each fault below
was shown with a failing case, and the plan was fixed for each. The
derivative's configuration is ``signoff/galingale_det_c65.toml``, and its
record is ``runs/13_compact_c65.rst``. Run 26 is its whole sign-off, which
recorded its figures and ended in SIGNOFF PASS.

.. list-table::
   :header-rows: 1
   :widths: 5 26 7 24 20 18

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - D1
     - With the macro script's rules kept, the lanes' band takes the whole
       width loss and falls from 51.9 to 39.4 um, and the lane logic would
       fill 103% of its rows before the clock tree and hold buffers.
     - high
     - A west-to-east budget: the band keeps about 1.0's width and fill,
       and the width comes from the sample and extrinsic channels, sized
       from their logic, with the rest of it in the strips north and south
       of the macro columns.
     - The derivative's floorplan record, with each band's width and fill
       and the global-route gate.
     - Run 23: F0 (1.0's rules) filled its 39.4 um band to 57.7%, because
       the placer moved lane logic into both channels (55%). The chosen
       floorplan keeps the band at 51.9 um (60.9% against 1.0's 55.1%),
       with channels of 14.0 and 13.5 um at 19% and 31%.
   * - D2
     - The global-route gate could not be measured: routed occupancy
       exists only after detailed routing, and 1.0's peak was not on
       record.
     - medium
     - Pass at global route with no overflow, at most 1% of the die above
       100% in the first routes and +5 ps of setup after the repair; the
       peak recorded beside the grade's 114%; routed occupancy compared
       after detailed routing.
     - The derivative's stage table and congestion figures in its record.
     - Runs 23 and 26: no overflow, 0.7% above 100%, tightest 116%
       (release 1.0: 0.8% and 115%, the grade 114%), +35.2 ps after the
       repair. Routed occupancy in the lanes' band is compared with 1.0's
       layer by layer.
   * - D3
     - The IR fallback named M5 or M6 straps over single regions, which
       the grid generator cannot build.
     - low
     - Start from release 2.0's dense M8. The known further step is M6 at
       half pitch over the core.
     - Sign-off's ``ir`` on the derivative.
     - Run 25 (2.0's M8 on 1.0's mesh offset) failed ``ir`` with 2.10% on
       VSS, because no VSS strap crossed the regfile columns. Moving the
       mesh 3 um east gave 1.01% on VDD and 1.02% on VSS in run 26,
       without M6 straps.
   * - D4
     - The pin-edge wording would have moved ``reg_clk`` and ``reg_rst_n``
       south, and ``frozen``'s ``pin_order`` would fail.
     - low
     - ``reg_clk`` and ``reg_rst_n`` north in the register port's group,
       the core clock, reset and test ports south.
     - Sign-off's ``frozen`` (ports and pin order against release 1.0's
       final DEF).
     - The pins keep release 1.0's edges and order along each edge.
       ``frozen`` passes in runs 24 to 26.
   * - D5
     - Reusing release 1.1's design description would break once the
       derivative patched its RTL.
     - low
     - With an RTL patch of its own, the derivative gets its own design
       description, written from 1.1's as 2.0's is.
     - Sign-off's ``design``, ``bench`` and ``rtl`` on the derivative.
     - The derivative needed no RTL patch, so it builds release 1.1's
       patched copy and names 1.1's design description. ``design``,
       ``bench`` and ``rtl`` pass in run 26.

Release 3.1: the compact outline with gated memory clocks
---------------------------------------------------------

The review of the plan's section on release 3.1 read it against the
requirements, the whole plan, the compact outline's limits, the project's
specification, SRAM wrappers, clock-gate wrapper, memory models, clock-tree
stage and run records, and the kit's ICG and SRAM Liberty. It found four
faults, and the plan was fixed for each. The level's configuration is
``signoff/galingale_det_c65lp.toml``, and its record is
``runs/15_memory_gates.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 26 7 24 20 18

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - L1
     - The memory gate could not take the place of the buffer at the macro
       clock pin. On a settings-only overlay the new gates would drive
       nothing, the macros would run ungated and the netlist would no
       longer match the RTL. The x1 RVT ICG gives about 220 ps of slew at
       TT on a 25 fF pin.
     - high
     - The chain is tap, gate, buffer, pin, with a gate and a buffer for each
       of a regfile's ``rclk`` and ``wclk``. The clock-tree stage takes the
       gates' clock pins off the tree and hangs them under a setting, from
       a branch of their own near the root, and counts the gate's and the
       buffer's delay in the lead.
     - Sign-off's ``power``, ``equiv``, ``electrical`` and ``clocks``, and
       the project's clock report on every SRAM clock pin.
     - Run 31: every SRAM clock pin 54.6 to 61.3 ps ahead of its
       flip-flops at FF, clock-pin slew at most 51.2 ps at TT, no hold
       buffer at an SRAM input, power 58.37 mW. ``power``, ``equiv``,
       ``electrical`` and ``clocks`` pass in runs 31 and 32.
   * - L2
     - The hold-buffer remedy was already in the flow: the stage has
       ordered each chain by leaf net since before release 1.0, so 3.0's
       1,504 scan-path hold buffers were counted after it, and a target of
       3,000 had no means.
     - medium
     - Reassign flip-flops between the core chains after the tree, leaf net
       by leaf net, with the register domain's chain, the scan pins, the
       300 limit and the balance kept. At most 3,200 hold buffers in all,
       by kind.
     - The project's hold-buffer report and scan shift simulation, and
       sign-off's hold timing in ``slack``. Sign-off has no check of the
       scan chains on this block.
     - Run 31: steps between leaf nets 743 after the tree stage (3.0:
       1,634), 3,185 hold buffers (186 scan, 2,999 data, 0 at SRAM inputs;
       3.0: 3,999), hold +40.3 ps at SS and +13.9 ps at FF in both modes,
       scan shift passes. The leaf nets are taken in depth-first order of
       the tree, which is also an order of place, because a sweep by place
       alone ended at 3,334 on 3.0's placement.
   * - L3
     - The release's power targets were not locked, and the Vt mix was
       listed under SIGNOFF PASS, though sign-off has no Vt-mix goal.
     - medium
     - The locked ``signoff/galingale_det_c65lp.limits.toml`` holds
       ``power_mw`` at most 65.0 and ``std_cell_power_mw`` at most 20.5.
       The Vt mix and the +10 ps hold margin are project checks.
     - Sign-off's ``lock`` and ``goals``, and the project's Vt-mix and
       hold-margin checks.
     - Run 32: ``lock`` and ``goals`` pass with 58.37 mW and 19.89 mW. The
       Vt mix (SLVT 0.1%, RVT 96.7%) and hold margin pass on run 31's
       layout.
   * - L4
     - The macros' power split was misstated: 14 clock pins at two edges of
       1.345 pJ at 1.0625 GHz is 40.0 mW, not the whole 41.4 mW of the
       macros' Liberty power.
     - low
     - 40.0 mW on the clock pins and 1.3 mW of leakage, shown in the
       per-SRAM report.
     - The level's run record: each SRAM's power, access duty and leakage
       beside the plan's estimate.
     - ``runs/15_memory_gates.rst``: 41.52 mW of Liberty power in 3.0's
       ten SRAMs, 1.29 mW of it leakage, and 13.48 mW in run 31.

Release 4.0: the four-detector cluster
--------------------------------------

The review of the plan's section on the cluster read it against the
requirements, the whole plan, the block's limits, integration notes,
interface, pin table and view scripts, release 3.0's Liberty views, and the
sign-off command's help on levels, timing, layout and closing. It found five
faults, and the plan was fixed for each. The level's configuration is
``signoff/galingale_quad.toml``, and its record is ``runs/17_cluster.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 26 7 24 20 18

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - Q1
     - With no registers of its own, the cluster's port budgets would count
       from the ideal clock edge. 3.1's SS view gives about 492 ps from
       ``clk`` to ``llr_data[5]`` against 489.5 ps at 45%, and the FF view's
       hold arc of about 106 ps at ``smp_data`` fails every sample input
       with a minimum delay of 0.
     - high
     - A two-entry register slice on every sample and LLR port and the
       register port registered both ways, so that every stream and register
       port starts or ends at a cluster register. The tree aims the slices at
       each block's ``clk`` pin arrival plus the views' insertion delay.
     - Sign-off's ``sdc``, ``slack`` and ``clocks`` on the cluster, and the
       project's flat timing by path class and clock report.
     - Runs 38 and 44: ``sdc``, ``slack`` and ``clocks`` pass. The slices
       lie 0.6 ps from their aim at SS and 24.9 ps before it at FF. In run
       45 every path class reads within 5.7 ps of flat timing at SS and FF,
       and flat timing meets setup (+6.7 ps) and hold (+11.6 ps).
       ``scan_in`` goes to detector 0 unregistered and is timed by the
       views' arcs there.
   * - Q2
     - The IR split was checked against a drop of zero by construction,
       with every block pin a feed point.
     - high
     - Sign-off's IR at the cluster runs with ``power.sources`` on a
       regular bump grid, and the project adds the block's own drop rail by
       rail. The largest pitch that keeps the sum within 2% goes into the
       integration notes as a requirement on the SoC.
     - Sign-off's ``ir`` with the bump sources, and ``make quad-ir-sum``.
     - Run 37: at 60 um the cluster alone dropped 4.55% on VDD, at 30 um
       1.39% on VSS (2.35% with the block's). At 27 um it drops 0.87% and
       0.86%, 1.89% and 1.82% with the block's 1.02% and 0.96%, again in
       the release run (run 44).
   * - Q3
     - IR at 65 mW a block and the 240 mW power goal could not both hold.
     - medium
     - No ``macro_mw`` for the block, so each copy counts with its own run's
       58.37 mW in power and in IR.
     - Sign-off's ``power`` goal and ``ir`` on the cluster.
     - Runs 38 and 44: ``power`` counts each copy at 58.37 mW, 234.59 mW
       in all with the cluster's 1.11 mW, against 240 mW.
   * - Q4
     - The throughput figure was taken from a run with mixed iteration
       counts, which gives about 9,200 cycles.
     - medium
     - The workload run sets all four detectors to three iterations. The run
       with each detector's own targets and iteration count is a separate
       test (``+test=registers``).
     - Sign-off's ``bench_segment_cycles`` goal and the cluster's register
       test.
     - Runs 38 and 44: 7,045 cycles for the slowest detector. The register
       run passes with one, two, four and three iterations on detectors 0
       to 3.
   * - Q5
     - The example outline left the side strips without legal rows (8.47 um
       between the core margin and the halo).
     - medium
     - Strips of at least 13.2 um, the die at most 101,000 um2.
     - The floorplan record: rows after the taps stage in every strip and
       channel.
     - Runs 38 and 44: strips of 13.824 um with rows of 9.664 um, channels of
       5.13 um with rows of 1.13 um (four rows), gaps of 6.48 and 5.67 um,
       all tapped; die 195.858 x 512.460 um, 100,369 um2, the blocks fill
       80.5%.

Release 4.1: the cluster clocked from the middle of the column
--------------------------------------------------------------

The review of the plan's section on release 4.1 read it against the
requirements, the whole plan, the cluster's locked limits, its pin,
clock-tree, grid and clock-report scripts, its constraints and sign-off
configuration, its run record and integration notes, and the sign-off
command's help. It found four faults, and the plan was fixed for each. The
level's configuration is ``signoff/galingale_quad_mid.toml``, and its record
is ``runs/19_quad_mid.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 26 7 24 20 18

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - T1
     - Moving ``reg_clk`` to the east edge broke the register port's north
       edge, and its tree would have run about 190 um up and 100 um across to
       the register port.
     - high
     - ``reg_clk`` stays at 4.0's north pin, with its root beside the port
       and its trunk down the east strip through repeaters. ``clk`` alone
       moves.
     - The project's slot pin comparison and sign-off's ``frozen`` on the
       derivative.
     - Run 47: ``frozen`` 4 of 4 with ``clk`` excepted, and 586 signal pins
       at 4.0's place, layer, shape and edge order; ``reg_clk`` root beside
       its pin, three repeaters about 98 um apart.
   * - T2
     - ``frozen`` judges signal pins alone, so with ``clk`` excepted nothing
       compared the cluster's M9 supply pins with 4.0's.
     - medium
     - The project compares the derivative's abstract supply pins with
       4.0's in every case, and its pin comparison holds each edge's order,
       which ``frozen`` cannot keep with ``clk`` excepted.
     - ``make quad-mid-slot`` in ``make signoff``, each comparison seen to
       fail on a moved pin.
     - Run 47: 92 VDD and 93 VSS shapes on M9 equal to 4.0's; slot pins
       PASS.
   * - T3
     - The aim was sized at SS on placement parasitics, and wire delay is
       the same at every corner, so a one-corner delay left 24.9 ps at FF
       for ``clk`` and 26.5 ps at SS for ``reg_clk``.
     - medium
     - The aim delay is sized at SS and FF together from cells of high and
       low SS-to-FF ratio, with strong buffers ahead of the pin tree where the
       registers need a higher ratio than any cell gives; TT is checked, and
       the routed stage trims it on the extraction.
     - The project's clock report on the routed extraction at SS, TT and FF.
     - Run 47: ``clk`` -1.1, -1.1 and -0.3 ps, ``reg_clk`` -4.8, -6.4 and
       -3.9 ps at SS, TT and FF, against 10 ps.
   * - T4
     - A 188 um vertical trunk on M6 would cross about 36 of the grid's M6
       pairs.
     - low
     - Vertical trunks on M7, clear of the grid's M7 pairs, and the runs
       along the channels on M6, by the layer range of the non-leaf clock
       nets, at double width and spacing.
     - The derivative's clock record: the layers of each tree stage.
     - Run 47: trunks and branches 98 to 99% on M7, channel runs 98 to 99%
       on M6.
