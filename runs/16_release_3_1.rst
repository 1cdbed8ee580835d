Release 3.1
===========

Run 34 is release 3.1's release run: ``make signoff`` from a clean clone of
commit ``29fa33e``, with the project's lock copied beside it read-only and
``SIGNOFF_RUN='signoff run -j 8 --release'``. It built releases 1.0, 1.1,
2.0, 3.0 and 3.1 from the committed files, signed off all five
configurations with the release bars, and ran the project's own checks on
each. It took 130 minutes and ended with exit 0.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS galingale_det: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS galingale_det_eco1: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS galingale_det_g1250: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS galingale_det_c65: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS galingale_det_c65lp: 31 passed; not applicable: antenna, rebuilt, levels

The ``record`` check of each configuration passed against
``runs/signoff.csv`` (18 of 18 items for ``galingale_det_c65lp``, whose
figures run 32 recorded). For the level:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 160 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       8 of 8 items passed, 295 s
   figures: bench_segment_cycles=7045 synth_cells=30317 die_area_um2=20210 core_area_um2=18983 cell_area_um2=5803.6 wire_length_um=2.4182e+05 power_mw=58.369 period_ns=0.941 setup_slack_ns=0.041566 hold_slack_ns=0.015993 timed_endpoints=35984 exceptions=20 excepted_endpoints=1038 max_delays_ns=14.941 die_aspect_ratio=1.4 std_cell_power_mw=19.894

Views
-----

The views of releases 1.0, 1.1, 2.0 and 3.0 equal their manifests in
``doc/releases.rst`` in all 17 sums each. Release 3.1's views equal, in all
17 sums, those of run 31's build of commit ``3faa38f`` in the working
build folder, and their manifest is now in ``doc/releases.rst``. 3.1's LEF
abstract has the same sum as 3.0's.

Project checks on release 3.1
-----------------------------

.. code-block:: text

   PASS  scan shift: 32 chains shift exactly their length
   PASS  four-state reset check: no control output unknown after reset
   12 passed, 0 failed
   PASS  vt mix: SLVT 0.1% (at most 32%), RVT 96.7% (at least 30%)
   PASS  leakage: 1294.500 uW at TT, 5.500 uW in standard cells and 1289.000 uW in macros
   PASS  hold buffers: 3185 in build/grades/c65lp/flow/15_final.odb
   PASS  hold func SS: 40.3 ps (at least 10)
   PASS  hold func FF: 13.9 ps (at least 10)
   PASS  hold shift SS: 40.3 ps (at least 10)
   PASS  hold shift FF: 13.9 ps (at least 10)
   clock pin slew TT: worst 51.2 ps at u_sample_bank.u_ram[3].u_output_gate.u_icg/CLK (bound 60 ps)
   PASS: supply pins equal (VDD, VSS)

The clock report's SRAM rows equal run 31's (54.6 to 61.3 ps ahead at FF).
The supply-pin check compares 3.1's abstract with 3.0's from the same run.

Power
-----

``scripts/sram_power.py`` on the run's own sign-off folders of 3.1 and 3.0:

.. code-block:: text

   class                   mW  reference   change
   clock                 4.27       4.46    -0.19
   sequential            9.55       9.55    -0.00
   combinational         6.07       6.17    -0.10
   macro                38.48      66.52   -28.04
   leakage               1.29       1.29    +0.00
   total                58.37      86.70   -28.33
   standard cells       19.89      20.18    -0.29

The saving rests on the SRAM models, which charge every clock edge whether
the macro is accessed or not, so a compiled SRAM would save less.

CI
--

Beside the release run, ``.ci/run`` on ``29fa33e`` in a fresh clone with an
empty HOME passed 18 of 18 steps in 11 min 46 s, among them
``c65lp-bench-runs``, ``c65lp-idle`` and ``c65lp-flow-ci``. A first attempt
with the whole environment cleared failed 11 steps, because the flow's
settings read the platform's folder from ``FLOW_HOME``, which the machine
sets; it is not a project fault, and the run above keeps the machine's
environment as CI does.
