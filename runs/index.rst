Runs
====

Each row is one run of the flow that decided something. Timing is at SS
(setup) and at SS and FF (hold), with 5% OCV and 28 ps of setup uncertainty.
Before the clock tree, clocks are ideal, and from run 3 on the figures are
sign-off's, with extracted parasitics. Slack is in ps, area in um2 of
standard cells (scan flip-flops included, macros not), and DRC counts the
router's violations. ``runs/signoff.csv`` holds the figures of the last
recorded sign-off run.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS (SS / FF)
     - Overflow
     - DRC
     - Area
     - Record
   * - 1
     - ``de163ce``
     - synthesis
     - -115 (estimate)
     - -4,078
     -
     -
     -
     - 4,522
     - ``runs/01_first_synthesis.rst``
   * - 2
     - ``de163ce``
     - detailed placement
     - +29
     - 0
     - +21.5 / -3.6
     -
     -
     - 5,288 at the floorplan
     - ``runs/02_placement.rst``
   * - 3
     - before ``d29acad`` (power grid and crossings not yet fixed)
     - routed, whole sign-off
     - +53.0
     - 0
     - 6.5 (worst corner)
     - 0
     - 0
     - 5,859.8
     - ``runs/03_routed_signoff.rst``
   * - 4
     - ``d29acad``
     - routed, whole sign-off (SIGNOFF PASS)
     - +40.5
     - 0
     - +21.8 / +6.2
     - 0
     - 0
     - 5,879.4
     - ``runs/03_routed_signoff.rst``
   * - 5
     - ``11de05a``
     - ``make signoff`` from a clean clone (SIGNOFF PASS, record check passed)
     - +40.5
     - 0
     - +21.8 / +6.2
     - 0
     - 0
     - 5,879.4
     - ``runs/03_routed_signoff.rst``
   * - 6
     - ``ea0b1d9``
     - routed with Vt recovery, whole sign-off (SIGNOFF PASS)
     - +30.2
     - 0
     - +22.9 / +6.2
     - 0
     - 0
     - 5,879.4
     - ``runs/05_vt_recovery.rst``
   * - 7
     - ``65575ab`` with the old hold margins
     - routed, sign-off ``slack`` only
     - +31.7
     - 0
     - +7.5 (worst corner)
     - 0
     - 0
     -
     - ``runs/07_closure.rst``
   * - 8
     - ``65575ab``
     - routed with spare cells and routed hold repair, whole sign-off
       (all passed but ``record``)
     - +28.7
     - 0
     - +34.8 / +16.1
     - 0
     - 0
     - 5,766.5
     - ``runs/07_closure.rst``
   * - 9
     - ``65575ab``
     - DRC of run 8's GDS, seeds 1 to 4 (each PASS)
     -
     -
     -
     -
     -
     -
     - ``runs/07_closure.rst``
   * - 10
     - ``c3c7bb2``
     - ``make signoff`` from a clean clone, figures recorded (SIGNOFF PASS)
     - +28.7
     - 0
     - +34.8 / +16.1
     - 0
     - 0
     - 5,766.5
     - ``runs/07_closure.rst``
   * - 11
     - ``e21c55a``
     - routed hold repair in OpenROAD's ECO commands, ``make signoff`` from
       a clean clone, figures recorded (SIGNOFF PASS)
     - +28.7
     - 0
     - +34.8 / +16.1
     - 0
     - 0
     - 5,766.6
     - ``runs/07_closure.rst``
   * - 12
     - ``e21c55a``
     - DRC of run 11's GDS, which is also the release GDS, seeds 1 to 4
       (each PASS)
     -
     -
     -
     -
     -
     -
     - ``runs/07_closure.rst``
   * - 13
     - ``f435f9c``
     - release 1.0: ``make signoff`` from a clean clone with
       ``--release`` (SIGNOFF PASS)
     - +28.7
     - 0
     - +34.8 / +16.1
     - 0
     - 0
     - 5,766.6
     - ``runs/08_release.rst``
   * - 14
     - ``e4d2f9d``
     - release 1.1's ECO on release 1.0's final database, whole sign-off
       of ``galingale_det_eco1``, figures recorded (SIGNOFF PASS)
     - +28.7
     - 0
     - +34.8 / +16.1
     - 0
     - 0
     - 5,766.6
     - ``runs/09_eco_llr31.rst``
   * - 15
     - ``e4d2f9d``
     - DRC of run 14's GDS, which is also release 1.1's, seeds 1 to
       14 (each PASS)
     -
     -
     -
     -
     -
     -
     - ``runs/09_eco_llr31.rst``
   * - 16
     - ``56c5c65``
     - releases 1.0 and 1.1: ``make signoff`` from a clean clone with
       ``--release`` (SIGNOFF PASS for both configurations)
     - +28.7
     - 0
     - +34.8 / +16.1
     - 0
     - 0
     - 5,766.6
     - ``runs/10_release_1_1.rst``
   * - 17
     - ``0138ea4`` with the grade's first flow (uncommitted)
     - 1.25 GHz grade: first build through GDS and whole sign-off of
       ``galingale_det_g1250`` (SIGNOFF FAIL: ``frozen``, 164 pins moved;
       ``record``, no rows)
     - +27.8
     - 0
     - +35.8 / +14.2
     - 0
     - 0
     - 5,881.2
     - ``runs/11_grade_g1250.rst``
   * - 18
     - ``429d270`` with a scratch overlay
     - 1.25 GHz grade with the core's M6 straps at half pitch, stopped at the
       leakage recovery (setup below its 25 ps margin)
     - +18.6 (router, before recovery)
     - 0
     - -
     - 0
     - -
     - -
     - ``runs/11_grade_g1250.rst``
   * - 19
     - ``429d270``
     - 1.25 GHz grade with 1.0's pins, whole sign-off (every check but
       ``record`` passed)
     - +31.1
     - 0
     - +33.8 / +14.4
     - 0
     - 0
     - 5,822.6
     - ``runs/11_grade_g1250.rst``
   * - 20
     - ``d017968``
     - 1.25 GHz grade with 1.0's M9 supply pins, whole sign-off, figures
       recorded (SIGNOFF PASS)
     - +24.9
     - 0
     - +31.0 / +15.2
     - 0
     - 0
     - 5,811.4
     - ``runs/11_grade_g1250.rst``
   * - 21
     - ``d017968``
     - DRC of run 20's GDS, which is also release 2.0's, seeds 1 to 8
       (each PASS)
     - -
     - -
     - -
     - -
     - -
     - -
     - ``runs/11_grade_g1250.rst``
   * - 22
     - ``e32880b``
     - releases 1.0, 1.1 and 2.0: ``make signoff`` from a clean clone with
       ``--release`` (SIGNOFF PASS for all three configurations)
     - +24.9 (2.0)
     - 0
     - +31.0 / +15.2 (2.0)
     - 0
     - 0
     - 5,811.4 (2.0)
     - ``runs/12_release_2_0.rst``
   * - 23
     - ``24123f2``
     - compact outline, floorplans F0, F1 and F2 (and F3 at ``c9bc908``)
       through global routing, each with no overflow; F2 taken (0.6% of
       the die above 100%)
     - +47.7 (F2, router)
     - 0
     - +24.4 / +12.1 (F2, router)
     - 0
     - \-
     - \-
     - ``runs/13_compact_c65.rst``
   * - 24
     - ``24123f2``
     - compact outline F1 routed; whole sign-off stopped after 13 passing
       checks, when F2 was taken
     - +34.6 (router)
     - 0
     - +40.7 / +15.9 (router)
     - 0
     - 0
     - \-
     - ``runs/13_compact_c65.rst``
   * - 25
     - ``24123f2``
     - compact outline F2, whole sign-off: FAIL on ``ir`` alone (VSS
       2.10% at the east regfiles)
     - +51.9
     - 0
     - +31.0 / +15.0
     - 0
     - 0
     - 5,839.3
     - ``runs/13_compact_c65.rst``
   * - 26
     - ``43556fc``
     - compact outline with the mesh moved 3 um east, whole sign-off,
       figures recorded (SIGNOFF PASS)
     - +41.8
     - 0
     - +39.1 / +13.5
     - 0
     - 0
     - 5,845.0
     - ``runs/13_compact_c65.rst``
   * - 27
     - ``43556fc``
     - DRC of run 26's GDS, seeds 1 to 9 (each PASS)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``runs/13_compact_c65.rst``
   * - 28
     - ``9e4ce7f``
     - releases 1.0, 1.1, 2.0 and 3.0: ``make signoff`` from a clean clone
       with ``--release`` (SIGNOFF PASS for all four configurations)
     - +41.8 (3.0)
     - 0
     - +39.1 / +13.5 (3.0)
     - 0
     - 0
     - 5,845.0 (3.0)
     - ``runs/14_release_3_0.rst``
   * - 29
     - ``a7ce346`` and the level's first files
     - the compact outline with gated memory clocks, release 3.0's
       floorplan: whole sign-off (SIGNOFF FAIL on ``faults``, which planted
       the clamp faults in 1.1's copy, and ``record``)
     - +46.5
     - 0
     - +33.8 / +13.0
     - 0
     - 0
     - 5,862.6
     - ``runs/15_memory_gates.rst``
   * - 30
     - as run 29, with the hookup and floorplans of ``3faa38f``
     - memory-gate hookup and floorplans L1 and L2, to global route and to
       the routed clock report
     - +41.0 to +47.7 (router)
     - 0
     - \-
     - 0
     - \-
     - \-
     - ``runs/15_memory_gates.rst``
   * - 31
     - ``3faa38f``
     - the level's final flow, whole sign-off (SIGNOFF FAIL on ``faults``
       and ``record`` only, the configuration of run 29)
     - +41.6
     - 0
     - +36.4 / +16.0
     - 0
     - 0
     - 5,803.6
     - ``runs/15_memory_gates.rst``
   * - 32
     - ``3faa38f``
     - run 31's layout: whole sign-off with ``--record`` (SIGNOFF PASS)
     - +41.6
     - 0
     - +36.4 / +16.0
     - 0
     - 0
     - 5,803.6
     - ``runs/15_memory_gates.rst``
   * - 33
     - ``3faa38f``
     - DRC of run 31's GDS, seeds 1 to 9 (each PASS; with run 32's draw,
       142 of 221 windows)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``runs/15_memory_gates.rst``
   * - 34
     - ``29fa33e``
     - releases 1.0, 1.1, 2.0, 3.0 and 3.1: ``make signoff`` from a clean
       clone with ``--release`` (SIGNOFF PASS for all five configurations)
     - +41.6 (3.1)
     - 0
     - +36.4 / +16.0 (3.1)
     - 0
     - 0
     - 5,803.6 (3.1)
     - ``runs/16_release_3_1.rst``
   * - 35
     - ``5d215f5``
     - cluster: first full layout and sign-off (structure, crossings,
       electrical, slack and IR failed; each fixed)
     - -4.2
     - \-
     - \-
     - 0
     - 0
     - \-
     - ``runs/17_cluster.rst``
   * - 36
     - ``5d215f5``
     - cluster: clock and repair trials from one placement
     - -74.6 to +15.5 (router)
     - \-
     - \-
     - 0
     - 0
     - \-
     - ``runs/17_cluster.rst``
   * - 37
     - ``5d215f5``
     - cluster: sign-off's ``ir`` at bump pitches of 60, 30, 27, 24, 20 um
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``runs/17_cluster.rst``
   * - 38
     - ``b7fe83f``
     - cluster: final layout, sign-off to ``ir`` (stopped in ``drc``) and
       ``--record``
     - +11.1
     - 0
     - +39.8 / +10.3
     - 0
     - 0
     - 965.1
     - ``runs/17_cluster.rst``
   * - 39
     - ``b7fe83f``
     - cluster: sign-off with ``--release``, ended without a result when the
       machine was replaced
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``runs/17_cluster.rst``
   * - 40
     - ``84eda37``
     - cluster: sign-off's ``coverage`` and ``mutants`` (seven survivors)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``runs/17_cluster.rst``
   * - 41
     - ``a1ac8de``
     - cluster: the same mutant draw on the new bench (two survivors)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``runs/17_cluster.rst``
   * - 42
     - ``84eda37``
     - rehearsal of release 4.0: ``make signoff`` from a clean clone, all six
       configurations pass
     - +11.1
     - 0
     - +39.8 / +10.3
     - 0
     - 0
     - 965.1
     - ``runs/18_release_4_0.rst``
   * - 43
     - ``84eda37``
     - cluster: DRC draws on the release layout's GDS (seeds 1 to 9 with run
       44's default draw: 836 of 1040 windows)
     - \-
     - \-
     - \-
     - \-
     - 0
     - \-
     - ``runs/17_cluster.rst``
   * - 44
     - ``a1ac8de``
     - release run of 4.0: ``make signoff`` from a clean clone, all six
       configurations pass
     - +11.1
     - 0
     - +39.8 / +10.3
     - 0
     - 0
     - 965.1
     - ``runs/18_release_4_0.rst``
   * - 45
     - ``20f802b``
     - cluster: flat timing with the port budgets' reference of the session
       with the views
     - +6.7 (flat)
     - \-
     - +40.4 / +11.6 (flat)
     - \-
     - \-
     - \-
     - ``runs/17_cluster.rst``
   * - 46
     - ``b778ed5``
     - cluster clocked from the middle: first layout and sign-off; power,
       ir, levels and goals without the block's run, 1,877 hold buffers
     - +29.5
     - 0
     - +36.4 / +13.8
     - 0
     - 0
     - 940.4
     - ``runs/19_quad_mid.rst``
   * - 47
     - ``4aa9203``
     - cluster clocked from the middle: global-route hold padding left out,
       sign-off with ``--record``, 1,401 hold buffers; ``levels`` passed
       alone after the block's run
     - +23.0
     - 0
     - +26.1 / +6.9
     - 0
     - 0
     - 909.6
     - ``runs/19_quad_mid.rst``
   * - 48
     - ``4aa9203``
     - DRC draws on run 47's GDS
     - \-
     - \-
     - \-
     - \-
     - 0
     - \-
     - ``runs/19_quad_mid.rst``
   * - 49
     - ``eb0917e``
     - release run of 4.1: ``make signoff`` from a clean clone, all seven
       configurations pass
     - +23.0
     - 0
     - +26.1 / +6.9
     - 0
     - 0
     - 909.6
     - ``runs/20_release_4_1.rst``
   * - 50
     - ``578aa07``
     - flat timing of 4.0 and 4.1 read again, the blocks' crossings bounded
       at one ``clk`` period: worst crossing +744.5
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``runs/21_status_mends.rst``
   * - 51
     - ``c588707``
     - release 3.1.1 laid out again and signed off (``galingale_det_c65st``)
     - +40.3
     - 0
     - +36.6 / +16.3
     - 0
     - 0
     - 5,772.9
     - ``runs/21_status_mends.rst``
   * - 52
     - ``1abbcab``
     - release 4.1.1 laid out again and signed off (``galingale_quad_st``)
     - +58.4
     - 0
     - +22.5 / +9.1
     - 0
     - 0
     - 903.2
     - ``runs/21_status_mends.rst``
   * - 53
     - ``f0f1d54``
     - release run of 3.1.1 and 4.1.1: ``make signoff`` from a clean clone,
       all nine configurations pass
     - +58.4
     - 0
     - +22.5 / +9.1
     - 0
     - 0
     - 903.2
     - ``runs/22_release_3_1_1.rst``

``runs/04_checks_seen_to_fail.rst`` records how each of the project's own
checks was seen to fail on a damaged input, and
``runs/06_surviving_mutants.rst`` the mutant runs with the idle checks.
