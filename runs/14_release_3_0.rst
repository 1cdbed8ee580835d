Release run 3.0
===============

Run 28 is the release run of Galingale-DET 3.0. It is ``make signoff`` from
a clean clone of commit ``9e4ce7f``, with sign-off's release bars:

.. code-block:: text

    make signoff THREADS=8 SIGNOFF_RUN='signoff run -j 8 --release'

The make call rebuilt release 1.0, the ECO of release 1.1, the 1.25 GHz grade
and the compact outline, each with its GDS and views, and ran
``signoff run -j 8 --release`` on all four configurations, each followed by
the project's own checks of that routed design. It took 123 minutes and
exited 0. The four reports have ``"release": true``, the verdict PASS and no
check left unrun.

Releases 1.0, 1.1 and 2.0, unchanged
------------------------------------

.. code-block:: text

    SIGNOFF PASS galingale_det: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS galingale_det_eco1: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS galingale_det_g1250: 31 passed; not applicable: antenna, rebuilt, levels
    python3 scripts/supply_pins.py build/flow/views/galingale_det.lef build/grades/g1250/flow/views/galingale_det.lef
    PASS: supply pins equal (VDD, VSS)

The record check of each passed (17, 17 and 18 items). The views of releases
1.0, 1.1 and 2.0 have the same 17 sizes and SHA-256 sums each as their
manifests in ``doc/releases.rst``. For release 2.0 this is the first
comparison of a second build with its manifest. The grade's GDS has run 20's
sum (``8093926...``), and the new supply-pin check finds its M9 pins equal
to release 1.0's.

Release 3.0
-----------

.. code-block:: text

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        36 of 36 items passed, 210 s
    PASS  frozen       2 of 2 items passed, 230 s
    PASS  bench        16 of 16 items passed, 314 s
    PASS  drc          3 of 3 items passed, 909 s
    PASS  ir           2 of 2 items passed, 972 s
    PASS  mutants      2 of 2 items passed, 1019 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       8 of 8 items passed, 243 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_segment_cycles=7045 synth_cells=30053 die_area_um2=20210 core_area_um2=18983 cell_area_um2=5845 wire_length_um=2.7786e+05 power_mw=86.698 period_ns=0.941 setup_slack_ns=0.041762 hold_slack_ns=0.013451 ...
    SIGNOFF PASS galingale_det_c65: 31 passed; not applicable: antenna, rebuilt, levels

Every figure equals run 26's. The derivative's GDS has the SHA-256 sum of run
26's (``01b0a3fe...``), so the DRC draws of run 27 apply to it, and its views
equal run 26's in every sum.

The project's checks of the derivative:

.. code-block:: text

    PASS  scan shift: 32 chains shift exactly their length
    PASS  four-state reset check: no control output unknown after reset
    PASS  four-state reset check: no control output unknown after reset
    12 passed, 0 failed
    PASS  vt mix: SLVT 0.1% (at most 32%), RVT 96.8% (at least 30%)
    PASS  leakage: 1294.391 uW at TT, 5.391 uW in standard cells and 1289.000 uW in macros
    PASS  hold buffers: 3999 in build/grades/c65/flow/15_final.odb
    PASS  hold func SS: 38.1 ps (at least 10)
    PASS  hold func FF: 14.6 ps (at least 10)
    PASS  hold shift SS: 38.1 ps (at least 10)
    PASS  hold shift FF: 14.6 ps (at least 10)

The clock report of the same run shows a miss against the plan. The four
extrinsic regfiles' clocks lead their flip-flops by 14.8 to 39.3 ps at FF,
where the flow aims at 60 ps and release 1.0 reaches 47.7 to 58.5 ps, and
the worst clock-pin slew at TT is 71.8 ps at
``u_extr_bank.u_ram[0]``'s ``rclk``, above the report's bound of 60 ps:

.. code-block:: text

    sram u_extr_bank.u_ram\[2\].u_sram.u_macro/wclk       FF: 159.7 ps, 14.8 ps ahead of the mean of 160 flip-flops (9.3 to 24.6) OFF THE LEAD
    clock pin slew TT: worst 71.8 ps at u_extr_bank.u_ram[0].u_sram.u_macro/rclk (bound 60 ps)

The sample and window-store RAMs lead by 42.7 to 53.9 ps. Sign-off's
``clocks`` check passed, and its hold check covers the regfiles' inputs,
which took the 50 hold buffers at SRAM inputs. The shortfall starts at the
clock tree stage: ``flow/cts.tcl`` hangs each SRAM on the nearest tap of the
register tree that arrives early enough, and for the regfiles its best
buffer still came out 30.6 to 72.6 ps later than aimed (release 1.0: 6.1 to
24.0 ps, from the ``11_cts`` logs of this run). No tap near the regfile
columns arrives early enough on the compact core. A fix was not tried in
this release.

Manifest of release 3.0
-----------------------

.. code-block:: text

   ae26c171881bede451661e4df55739bca087a3ad8fef22f217d1cc9e285613f7     41378171  galingale_det.FF.spef
   ae26c171881bede451661e4df55739bca087a3ad8fef22f217d1cc9e285613f7     41378171  galingale_det.SS.spef
   ae26c171881bede451661e4df55739bca087a3ad8fef22f217d1cc9e285613f7     41378171  galingale_det.TT.spef
   52cd855dd5594f8dac2e074722677af5a56240005d1bd19591a9263b913f2c0d       112085  galingale_det.func.sdc
   01b0a3fe77eaf987ed70af6bb09b68de91a074e917bd7e7d88edf087f1ed3688     48373578  galingale_det.gds
   904226e143dc61c4df03338b89f985ae990f8dba93365eded51abdf9a4b68025        38026  galingale_det.lef
   ef1b5c86662b98ae0ef713def25b20f981a3f87aa235dfdaa8fdc8e993dd7422     87762267  galingale_det.odb
   4ea084a912e5b4898b93cbfc991e748b518baa379acc5e4bd9d6bba938e883f0     11089348  galingale_det.physical.v
   c42c2b59b38baa70056d86fdab9d8c3d812aa124b7cd8c551c81fc5398e87198       112239  galingale_det.shift.sdc
   40760f7ad401ed686575c8be7dd765be5d73910a92ca52331f155077e742a605      4581879  galingale_det.v
   cbfb4a52bb9ea7572f271202cb8936479f377126f3f7a29a750ae41ddd4e3030       619367  galingale_det_FF.lib
   95a17ab0c7f6f4ed05dd74af807bb8eb5ce36cf6982d07aeaf986ae82f5f67f2       599321  galingale_det_SS.lib
   c49e8f1397efcaaa4fffe6f84509c1216af5215d2ccdfb2b815d2700208db00a       607613  galingale_det_TT.lib
   ca727f6f910cba0bf2668b7799fe0d5680a5d4b2ce21ddc18119ad212178829a          395  leakage.13_droute.rpt
   52b3b4f81666e8ec56449ddda315ce63eddcfe035bb162d01fd3d47acd896526          394  leakage.15_final.rpt
   ef9c985fc18f7c1a7d18618ea1e610ef67d113a467216d675363b59a3ff12430          416  vt_mix.13_droute.rpt
   69ae8ec5e1400eab79550e523d887a55225505c7822cee6782be2fabf57323c0          417  vt_mix.15_final.rpt

What was not run
----------------

DRC in this run drew its default 45 windows. The union with run 27's seeds,
134 of the 221 windows, is in ``runs/13_compact_c65.rst``. The views of no
release have been used at an SoC top.
