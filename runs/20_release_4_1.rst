Release 4.1
===========

Run 49 is release 4.1's release run: ``make signoff`` from a clean clone of
commit ``eb0917e``, with the project's lock copied beside it read-only and
``SIGNOFF_RUN='signoff run -j 8 --release'``. It built releases 1.0, 1.1,
2.0, 3.0 and 3.1 and both clusters from the committed files, signed off all
seven configurations with the release bars, the block levels first and 4.0's
cluster before 4.1's, and ran the project's own checks on each. It took 97.9
minutes, and make reported no error. The DRC draws of run 48 and a CI run
shared the machine with it for part of that time.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS galingale_det: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS galingale_det_eco1: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS galingale_det_g1250: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS galingale_det_c65: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS galingale_det_c65lp: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS galingale_quad: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS galingale_quad_mid: 31 passed; not applicable: antenna, rebuilt, faults

The ``record`` check of every configuration passed against
``runs/signoff.csv``, for ``galingale_quad_mid`` with the figures that run 47
recorded. For the cluster clocked from the middle:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 45 s
   PASS  power        4 of 4 items passed, 182 s
           note: each galingale_det counts with the 58.37 mW of its own run
   PASS  ir           2 of 2 items passed, 282 s
   PASS  mutants      2 of 2 items passed, 718 s
           note: survivor 21 (all): det_bmu.v:101: u_det[1].g_lane[2].u_lane.u_acquisition_bmu.difference_next[8] stuck at 0
           note: survivor 97 (control): det_drain.v:45: 'reserved == DEPTH' stuck at 1 in 'popped & reserved == DEPTH'
   PASS  drc          3 of 3 items passed, 829 s
           note: the deck ran on 208 of the die's 1040 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_segment_cycles=7045 synth_cells=3095 die_area_um2=1.0037e+05 cell_area_um2=909.62
            wire_length_um=1.3416e+05 power_mw=234.61 setup_slack_ns=0.023 hold_slack_ns=0.006899

``levels`` read the run of ``galingale_det_c65lp`` from the same release run,
and ``frozen`` read 4.0's final DEF from the same build.

Views
-----

Each view manifest of the run was compared line by line with its release's
section of ``doc/releases.rst``. The views of releases 1.0, 1.1, 2.0, 3.0,
3.1 and 4.0 equal their manifests in all 17 lines each, and 4.1's 17 lines
equal the manifest of run 47's build, which is release 4.1's manifest.

Project checks on the cluster clocked from the middle
-----------------------------------------------------

.. code-block:: text

   7 passed, 0 failed   (cluster idle checks)
   PASS  scan shift: 32 chains shift exactly their length
   rail    cluster %  block %   sum %  limit %
   VDD         0.871    1.021   1.892     2.00  PASS
   VSS         0.707    0.961   1.669     2.00  PASS
   clock clk SS pins 217.4 spread 2.0 insertion 272.0 registers 488.4 skew 23.4 aim -1.1
   clock clk TT pins 158.1 spread 1.8 insertion 200.9 registers 357.8 skew 29.1 aim -1.1
   clock clk FF pins 124.7 spread 1.7 insertion 158.0 registers 282.5 skew 30.4 aim -0.3
   clock reg_clk SS pins 329.5 spread 2.2 insertion 149.3 registers 474.0 skew 11.9 aim -4.8
   clock reg_clk TT pins 244.4 spread 2.0 insertion 104.0 registers 342.0 skew 5.0 aim -6.4
   clock reg_clk FF pins 195.9 spread 1.9 insertion 78.9 registers 270.9 skew 9.6 aim -3.9
   PASS: every class read for every mode and corner
   PASS  slot pins: same layer, shape, place and edge order of 586 signal pins (268 west, 43 north, 208 east, 67 south), die 195.858 x 512.460 um, excepted clk
   PASS: supply pins equal (VDD, VSS)

Every limit of the clock report passed. 4.0's cluster gave its released
figures again.

CI
--

``.ci/run`` on commit ``ec76058``, in a fresh clone with an empty HOME,
passed 22 of 22 steps in about ten minutes, with the early checks on both
clusters' synthesized netlists.

Not checked
-----------

DRC on every window of 4.1's GDS is covered only as far as run 48's draws
reach (``runs/19_quad_mid.rst``). Mutants 21 and 97 survive at both clusters.
