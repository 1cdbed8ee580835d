Release run 1.0
===============

Run 13 is the release run of Galingale-DET 1.0. It is ``make signoff`` from a
clean clone of commit ``f435f9c``, with sign-off's release bars:

.. code-block:: text

    make signoff THREADS=6 SIGNOFF_RUN='signoff run -j 6 --release'

The make call rebuilt synthesis, every layout stage, the GDS and the views,
ran ``signoff run -j 6 --release signoff/galingale_det.toml``, and then the
project's own checks of the routed design. It took 16 minutes 18 s. The
report (``build/signoff/galingale_det/report.json``) has ``"release": true``,
and no check was left unrun.

Verdict
-------

.. code-block:: text

    PASS  slack        36 of 36 items passed, 182 s
    PASS  drc          3 of 3 items passed, 727 s
            note: the deck ran on 50 of the die's 247 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 811 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS galingale_det: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks after it:

.. code-block:: text

    PASS  scan shift: 32 chains shift exactly their length
    PASS  four-state reset check: no control output unknown after reset
    PASS  vt mix: SLVT 0.1% (at most 32%), RVT 97.2% (at least 30%)
    PASS  leakage: 1294.404 uW at TT, 5.404 uW in standard cells and 1289.000 uW in macros
    PASS  hold buffers: 3398 in build/flow/15_final.odb

Slack by mode and corner
------------------------

Worst slack in ps, with extracted parasitics, 5% OCV, 28 ps of setup and
8 ps of hold uncertainty. Each figure is the report's
``setup_slack_MODE_CORNER_ns`` or ``hold_slack_MODE_CORNER_ns``. The setup
figure is the worse of two items of the ``slack`` check: ``setup/MODE/CORNER``
(paths that end at registers and clock-gate enables) and
``output_setup/MODE/CORNER`` (paths that end at output ports):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - SS
     - +28.7
     - +34.8
   * - func
     - TT
     - +240.9
     - +23.6
   * - func
     - FF
     - +306.6
     - +16.1
   * - shift
     - SS
     - +4,521.2
     - +34.8
   * - shift
     - TT
     - +4,676.2
     - +23.6
   * - shift
     - FF
     - +4,761.8
     - +16.1

At commit ``5311fac`` this table gave the ``setup/MODE/CORNER`` items
alone: +254.6 ps for func at TT and +4,636.5, +4,744.1 and +4,806.0 ps for
shift at SS, TT and FF. The ``output_setup`` items are worse there. In shift
mode the worst path is ``u_packer.ready`` to the ``smp_ready`` port, and in
func mode at TT it is ``u_drain.llr_valid`` to the ``llr_valid`` port. The
figures above are the report's. A clean rebuild of ``5311fac`` gave the
same figures.

Goals
-----

.. list-table::
   :header-rows: 1

   * - Goal
     - Bound
     - Release run
   * - ``bench_segment_cycles``
     - at most 7,800
     - 7,045
   * - ``die_area_um2``
     - at most 23,326.1
     - 23,326
   * - ``die_aspect_ratio``
     - 1.39 to 1.41
     - 1.4004

Other figures of the report: 35,883 placed cells of 5,766.6 um2, 58.6%
utilization with the macros, 85.98 mW on the workload at TT (66.43 mW in the
SRAM models), static drop 1.69% on VDD and 1.00% on VSS, 28.1 ps of clock
skew, and coverage of 100% of lines and branches.

The hand-off folder of this build has the same size and SHA-256 sum for
every file as that of run 11, a clean build of ``e21c55a``. The manifest is
in ``doc/releases.rst``.
