Release 4.0
===========

Run 44 is release 4.0's release run: ``make signoff`` from a clean clone of
commit ``a1ac8de``, with the project's lock copied beside it read-only and
``SIGNOFF_RUN='signoff run -j 8 --release'``. It built releases 1.0, 1.1,
2.0, 3.0 and 3.1 and the cluster ``galingale_quad`` from the committed
files, signed off all six configurations with the release bars, the block's
level before the cluster's, and ran the project's own checks on each. It
took 103.5 minutes, and make reported no error. Two DRC draws of run 43 and
a CI run shared the machine with it for part of that time.

Run 42 was the same command on a clean clone of commit ``84eda37``, before
the cluster's bench gained the runs of ``runs/17_cluster.rst`` (section
"Surviving mutants"). It took 100 minutes and passed all six configurations
as well, with seven mutant survivors at the cluster. Its views have the same
sums as run 44's.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS galingale_det: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS galingale_det_eco1: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS galingale_det_g1250: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS galingale_det_c65: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS galingale_det_c65lp: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS galingale_quad: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The ``record`` check of every configuration passed against
``runs/signoff.csv`` (16 of 16 items for ``galingale_quad``, whose figures
run 38 recorded). For the cluster:

.. code-block:: text

   PASS  bench        11 of 11 items passed, 151 s
   PASS  gatesim      14 of 14 items passed, 213 s
   PASS  power        4 of 4 items passed, 239 s
           note: each galingale_det counts with the 58.37 mW of its own run
   PASS  ir           2 of 2 items passed, 364 s
           note: static, with ideal supplies: VDD at the 792 points of power.sources; VSS at the 603 points of power.sources
   PASS  mutants      2 of 2 items passed, 859 s
           note: survivor 21 (all): det_bmu.v:101: u_det[1].g_lane[2].u_lane.u_acquisition_bmu.difference_next[8] stuck at 0
           note: survivor 97 (control): det_drain.v:45: 'reserved == DEPTH' stuck at 1 in 'popped & reserved == DEPTH'
   PASS  drc          3 of 3 items passed, 1078 s
           note: the deck ran on 208 of the die's 1040 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_segment_cycles=7045 synth_cells=3095 die_area_um2=1.0037e+05 cell_area_um2=965.06
            wire_length_um=1.353e+05 power_mw=234.59 setup_slack_ns=0.011094 hold_slack_ns=0.010287

``levels`` read the run of ``galingale_det_c65lp`` from the same release run,
on the GDS and RTL that the cluster's macro entry names.

Views
-----

Each view manifest of the run was compared line by line with its release's
section of ``doc/releases.rst``. The views of releases 1.0, 1.1, 2.0, 3.0
and 3.1 equal their manifests in all 17 lines each, and the cluster's 17
lines equal the manifest of run 38's build, which is release 4.0's manifest.

Project checks on the cluster
-----------------------------

.. code-block:: text

   7 passed, 0 failed   (cluster idle checks)
   PASS  scan shift: 32 chains shift exactly their length
   rail    cluster %  block %   sum %  limit %
   VDD         0.871    1.021   1.892     2.00  PASS
   VSS         0.861    0.961   1.822     2.00  PASS
   PASS  clk pin spread at SS: 3.9 ps (at most 10)
   PASS  clk pin spread at FF: 3.0 ps (at most 10)
   PASS  reg_clk pin spread at SS: 2.9 ps (at most 20)
   PASS  reg_clk pin spread at FF: 3.7 ps (at most 20)
   PASS: every class read for every mode and corner

The block's checks gave release 3.1's figures again: 3,185 hold buffers, hold
of 13.9 ps at FF, and the supply pins equal to 3.0's.

The flat timing of this run still took the port budgets' reference among
all registers, so its register-port and scan-input classes read up to 88.5 ps
from the views, as in run 38. Run 45 (``runs/17_cluster.rst``) repeats it on
the same layout with the views' reference registers, and every class then
agrees within 5.7 ps.

Not checked
-----------

DRC on every window of the cluster's GDS was not run (``runs/17_cluster.rst``,
run 43). Mutants 21 and 97 survive at the cluster, for the reasons given
there.
