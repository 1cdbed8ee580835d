Release run 1.1
===============

Run 16 is the release run of Galingale-DET 1.1. It is ``make signoff`` from
a clean clone of commit ``56c5c65``, with sign-off's release bars:

.. code-block:: text

    make signoff THREADS=8 SIGNOFF_RUN='signoff run -j 8 --release'

The make call rebuilt synthesis, every layout stage of release 1.0, its GDS
and views, then the ECO of release 1.1 on 1.0's final database, its final
stage, GDS and views, and the resynthesis of the patched RTL. It ran
``signoff run -j 8 --release`` on ``signoff/galingale_det.toml`` and on
``signoff/galingale_det_eco1.toml``, each followed by the project's own
checks of that routed design. It took 49 minutes. Both reports
(``build/signoff/galingale_det/report.json`` and
``build/signoff/galingale_det_eco1/report.json``) have ``"release": true``
and the verdict PASS, and no check was left unrun.

Release 1.0, unchanged
----------------------

.. code-block:: text

    PASS  drc          3 of 3 items passed, 1073 s
            note: the deck ran on 50 of the die's 247 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 1175 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS galingale_det: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The views of this build have the same 17 sizes and SHA-256 sums as the 1.0
manifest in ``doc/releases.rst``.

Release 1.1
-----------

.. code-block:: text

    signoff run -j 8 --release signoff/galingale_det_eco1.toml --out build/signoff/galingale_det_eco1
    PASS  equiv        6 of 6 items passed, 213 s
    PASS  slack        36 of 36 items passed, 232 s
    PASS  frozen       7 of 7 items passed, 244 s
    PASS  rtl          6 of 6 items passed, 636 s
    PASS  drc          3 of 3 items passed, 1196 s
            note: the deck ran on 50 of the die's 247 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 1298 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS galingale_det_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The project's own checks of the ECO after it:

.. code-block:: text

    PASS release 1.1 output stage in every lane
    PASS  scan shift: 32 chains shift exactly their length
    PASS  four-state reset check: no control output unknown after reset
    PASS  four-state reset check: no control output unknown after reset
    PASS  vt mix: SLVT 0.1% (at most 32%), RVT 97.2% (at least 30%)
    PASS  leakage: 1294.404 uW at TT, 5.404 uW in standard cells and 1289.000 uW in macros
    PASS  hold buffers: 3398 in build/eco/llr31/flow/15_final.odb

The goals of the ECO configuration: ``cells_added``, ``cells_removed`` and
``cells_moved`` are 0 (at most 0). ``frozen`` reads 0 changes to ports, pins,
pin order, outline, placement, base layers and clock tree, and 81 nets routed
again.

Slack by mode and corner
------------------------

Worst slack in ps from the two reports of this run, with extracted
parasitics, 5% OCV, 28 ps of setup and 8 ps of hold uncertainty. Setup is
the report's ``setup_slack_MODE_CORNER_ns``, the worse of the register and
the output-port paths:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, 1.0
     - Setup, 1.1
     - Hold, 1.0
     - Hold, 1.1
   * - func
     - SS
     - +28.7
     - +28.7
     - +34.8
     - +34.8
   * - func
     - TT
     - +240.9
     - +242.7
     - +23.6
     - +23.6
   * - func
     - FF
     - +306.6
     - +306.7
     - +16.1
     - +16.1
   * - shift
     - SS
     - +4,521.2
     - +4,523.6
     - +34.8
     - +34.8
   * - shift
     - TT
     - +4,676.2
     - +4,678.1
     - +23.6
     - +23.6
   * - shift
     - FF
     - +4,761.8
     - +4,761.6
     - +16.1
     - +16.1

Other figures of release 1.1's report: 35,883 placed cells of 5,766.6 um2
(as in 1.0), 220,823 um of wire (1.0: 220,236 um), 86.00 mW on the workload
at TT (66.43 mW in the SRAM models), static drop 1.69% on VDD, 28.1 ps of
clock skew, coverage of 100% of lines and branches, mutants 100% and 75% in
control logic. The resynthesized patched RTL has 30,053 cells (1.0's
synthesis: 30,107).

Views
-----

The hand-off folder of release 1.1 (``build/eco/llr31/flow/views``) of this
build has the same size and SHA-256 sum for every file as the folder built
before run 14, in a checkout whose build folder started empty. The
manifest is in ``doc/releases.rst``.
