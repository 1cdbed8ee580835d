Releases 3.1.1 and 4.1.1
========================

Run 53 is the release run of releases 3.1.1 and 4.1.1: ``make signoff`` from a
clean clone of commit ``f0f1d54``, with the project's lock copied beside it
read-only and ``SIGNOFF_RUN='signoff run -j 8 --release'``. It built releases
1.0 to 3.1.1 and the three clusters from the committed files, signed off all
nine configurations with the release bars, the block levels first, 3.1 before
3.1.1 and 4.1 before 4.1.1, and ran the project's own checks on each. It took
143.3 minutes, and make reported no error. DRC draws on 3.1.1's and 4.1.1's GDS shared
the machine with it.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS galingale_det: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS galingale_det_eco1: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS galingale_det_g1250: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS galingale_det_c65: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS galingale_det_c65lp: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS galingale_det_c65st: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS galingale_quad: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS galingale_quad_mid: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS galingale_quad_st: 31 passed; not applicable: antenna, rebuilt, faults

The ``record`` check of every configuration passed against
``runs/signoff.csv``, for 3.1.1 and 4.1.1 with the figures that runs 51 and 52
recorded. For release 4.1.1:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 53 s
   PASS  power        4 of 4 items passed, 232 s
           note: each galingale_det counts with the 58.12 mW of its own run
   PASS  ir           2 of 2 items passed, 330 s
   PASS  mutants      2 of 2 items passed, 928 s
           note: survivor 24 (all): det_bmu.v:101: u_det[1].g_lane[2].u_lane.u_acquisition_bmu.difference_next[8] stuck at 0 (Yosys's $sub, pin Y, bit 0 of 8)
           note: survivor 101 (control): det_drain.v:45: 'reserved == DEPTH' stuck at 1 in 'popped & reserved == DEPTH', in the logic of u_det[1].u_drain.read_enable
   PASS  drc          3 of 3 items passed, 1093 s
           note: the deck ran on 208 of the die's 1040 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_segment_cycles=7045 synth_cells=3134 die_area_um2=1.0037e+05 core_area_um2=97328 cell_area_um2=903.22 wire_length_um=1.2912e+05
            power_mw=233.49 period_ns=0.941 setup_slack_ns=0.058444 hold_slack_ns=0.009113 timed_endpoints=5471 exceptions=14 excepted_endpoints=523 max_delays_ns=14.941

``levels`` read the run of ``galingale_det_c65st`` from the same release run,
and ``frozen`` read 4.1's final DEF from the same build.

Views
-----

Each view manifest of the run was compared line by line with its release's
section of ``doc/releases.rst``. The views of releases 1.0, 1.1, 2.0, 3.0,
3.1, 4.0 and 4.1 equal their manifests in all 17 lines each. The 17 lines of
3.1.1's and of 4.1.1's views equal the builds of runs 51 and 52, and are the
manifests of those releases. The GDS of 3.1.1 (``ebeb4845...``) and of 4.1.1
(``06b0072e...``) are the files on which the DRC draws of
``runs/21_status_mends.rst`` ran.

Project checks on release 4.1.1
-------------------------------

.. code-block:: text

   9 passed, 0 failed   (cluster idle checks)
   PASS  scan shift: 32 chains shift exactly their length
   rail    cluster %  block %   sum %  limit %
   VDD         0.867    0.610   1.476     2.00  PASS
   VSS         0.704    0.622   1.326     2.00  PASS
   PASS  every rail's sum is within the limit
   clock clk SS pins 189.8 spread 4.8 insertion 259.5 registers 446.4 skew 26.8 aim -2.9
   clock clk TT pins 139.7 spread 3.6 insertion 181.8 registers 325.8 skew 18.5 aim +4.2
   clock clk FF pins 111.2 spread 3.0 insertion 139.6 registers 255.7 skew 15.3 aim +4.9
   clock reg_clk SS pins 351.6 spread 5.2 insertion 155.4 registers 507.6 skew 4.6 aim +0.6
   clock reg_clk TT pins 258.9 spread 4.4 insertion 108.8 registers 367.4 skew 4.1 aim -0.4
   clock reg_clk FF pins 206.2 spread 3.8 insertion 82.6 registers 290.3 skew 6.1 aim +1.5
   PASS: every class and crossing read for every mode and corner, every crossing within its bound
   PASS  slot pins: same layer, shape, place and edge order of 587 signal pins (269 west, 43 north, 208 east, 67 south), die 195.858 x 512.460 um, excepted none
   PASS: supply pins equal (VDD, VSS)

Every limit of the clock report passed, and the log of the run holds no
``FAIL`` line of any configuration's project checks. Release 3.1.1's checks
gave hold of +36.3 and +16.0 ps at SS and FF in both modes against the 10 ps
kept for integration, and its supply pins equal 3.1's.

CI
--

``.ci/run`` on commit ``f0f1d54``, in a fresh clone with an empty HOME,
passed 30 of 30 steps in 916 s, among them the bench, idle and early steps
of 3.1.1 and 4.1.1 and the two fault tests. The commits after it change
records and documents alone.
