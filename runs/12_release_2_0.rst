Release run 2.0
===============

Run 22 is the release run of Galingale-DET 2.0. It is ``make signoff`` from
a clean clone of commit ``e32880b``, with sign-off's release bars:

.. code-block:: text

    make signoff THREADS=8 SIGNOFF_RUN='signoff run -j 8 --release'

The make call rebuilt release 1.0 (synthesis, every layout stage, GDS and
views), the ECO of release 1.1 with its final stage, GDS, views and the
resynthesis of the patched RTL, and the 1.25 GHz grade (its constraints and
design description, synthesis, every layout stage, GDS and views). It ran
``signoff run -j 8 --release`` on ``signoff/galingale_det.toml``,
``signoff/galingale_det_eco1.toml`` and ``signoff/galingale_det_g1250.toml``,
each followed by the project's own checks of that routed design. It took 82
minutes and exited 0. The three reports have ``"release": true``, the
verdict PASS and no check left unrun.

Releases 1.0 and 1.1, unchanged
-------------------------------

.. code-block:: text

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS galingale_det: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  faults       8 of 8 items passed, 231 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS galingale_det_eco1: 31 passed; not applicable: antenna, rebuilt, levels

The views of releases 1.0 and 1.1 have the same 17 sizes and SHA-256 sums
each as their manifests in ``doc/releases.rst``. Release 1.1 gains the
``faults`` check, whose eight clamp mutants each fail its bench.

Release 2.0
-----------

.. code-block:: text

    PASS  frozen       4 of 4 items passed, 221 s
    PASS  slack        36 of 36 items passed, 231 s
    PASS  ir           2 of 2 items passed, 1014 s
    PASS  drc          3 of 3 items passed, 1139 s
    PASS  mutants      2 of 2 items passed, 1231 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       8 of 8 items passed, 266 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_segment_cycles=7045 synth_cells=30580 die_area_um2=23326 core_area_um2=22006 cell_area_um2=5811.4 wire_length_um=2.1865e+05 power_mw=100.86 period_ns=0.8 setup_slack_ns=0.024893 hold_slack_ns=0.015173 ... segment_throughput_mbps=726.76 die_aspect_ratio=1.4004
    SIGNOFF PASS galingale_det_g1250: 31 passed; not applicable: antenna, rebuilt, levels

Every figure equals run 20's. The grade's GDS has the SHA-256 sum of run
20's (``8093926...``), so the DRC draws of run 21 apply to it.

The project's checks of the grade:

.. code-block:: text

    PASS  scan shift: 32 chains shift exactly their length
    PASS  four-state reset check: no control output unknown after reset
    PASS  four-state reset check: no control output unknown after reset
    12 passed, 0 failed
    PASS  vt mix: SLVT 0.4% (at most 32%), RVT 93.7% (at least 30%)
    PASS  leakage: 1296.933 uW at TT, 7.933 uW in standard cells and 1289.000 uW in macros
    PASS  hold buffers: 3591 in build/grades/g1250/flow/15_final.odb
    PASS  hold func SS: 31.3 ps (at least 10)
    PASS  hold func FF: 15.3 ps (at least 10)
    PASS  hold shift SS: 31.3 ps (at least 10)
    PASS  hold shift FF: 15.3 ps (at least 10)

``12 passed, 0 failed`` is the idle and reset checks on the grade's design
description. The 3,591 hold buffers pad 1,275 scan paths and 2,311 data
paths (release 1.0: 3,398). The SRAM clocks lead their flip-flops by 43.3 to
56.6 ps at FF (release 1.0: 47.7 to 65.7 ps), and the worst clock-pin slew
at TT is 52.1 ps (bound 60 ps).

Vt mix and leakage
~~~~~~~~~~~~~~~~~~

From the grade's views, by cell count, with TT leakage:

.. list-table::
   :header-rows: 1

   * - Layout
     - SLVT
     - LVT
     - RVT
     - Standard cells at TT
     - With the SRAM models
   * - Grade, before recovery (``13_droute``)
     - 2.9%
     - 11.8%
     - 85.3%
     - 14.479 uW
     - 1,303.5 uW
   * - Grade, after recovery (``15_final``)
     - 0.4%
     - 5.9%
     - 93.7%
     - 7.933 uW
     - 1,296.9 uW
   * - Release 1.1
     - 0.1%
     - 2.7%
     - 97.2%
     - 5.404 uW
     - 1,294.4 uW

By unit (``make g1250-vt-mix``, ``build/grades/g1250/checks/vt_mix.log``),
after recovery, with logic counted with the register or SRAM that it feeds:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - SLVT
     - LVT
     - RVT
   * - LLR units (4)
     - 3,163
     - 1.2%
     - 18.5%
     - 80.3%
   * - Branch-metric units (12)
     - 11,645
     - 0.5%
     - 10.5%
     - 89.0%
   * - Acquisition, forward and backward recursions (12)
     - 2,771
     - 0.1%
     - 3.7%
     - 96.2%
   * - Other lane logic
     - 2,663
     - 2.1%
     - 7.2%
     - 90.7%
   * - Transpose, banks, window store, drain, packer, sequencer, registers
     - 8,417
     - 0.0%
     - 0.2%
     - 99.8%
   * - Hold buffers
     - 3,591
     - 0.0%
     - 0.0%
     - 100.0%
   * - Clock tree, clock gates, reset synchronizers, port and repair
       buffers, spares, and logic that feeds only ports
     - 4,109
     - 0.0%
     - 0.7%
     - 99.2%

The 36,359 cells include the hold buffers that the routed repair adds after
the recovery. The LLR units keep the most LVT.

Views and what was not run
~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade's views are in ``build/grades/g1250/flow/views`` with their
manifest, which ``doc/releases.rst`` gives. Against release 1.0's views the
LEF keeps every pin and supply pin and differs only in its M8 obstructions
(46 straps for 24). The grade's views were built once in this run. Run 28,
the release run of 3.0, built them again from a clean clone, and all 17
sums equal this manifest (``runs/14_release_3_0.rst``).

DRC in this run drew its default 50 windows. The union with run 21's eight
seeds, 136 of the 247 windows, is in ``runs/11_grade_g1250.rst``. The
views of no release have been used at an SoC top.
