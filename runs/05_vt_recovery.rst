Leakage recovery by threshold voltage
=====================================

Galingale-DET closed timing with 989 SLVT and 2,200 LVT cells among its
36,573 standard cells. A layout stage, ``13_vt`` (``flow/vt_recovery.tcl``),
now runs between detailed routing and fill. It swaps cells that have slack
to a slower flavour of the same function and size, and fill reads its
database in place of ``13_droute``. In run 6 the flow was rebuilt with it
through GDS (``make route``), and the whole sign-off (``make signoff``) ended
in SIGNOFF PASS. You can run the stage alone with ``make vt``. Its log is
``build/flow/13_vt.log``.

Method
------

The stage loads SS and FF together, extracts the routed wires and reads the
extraction at both corners. It swaps SLVT cells to LVT first and then LVT
cells to RVT. The three flavours share footprints and pins, so the routing
stays as it is. Candidates are sorted by their worst setup slack, most slack
first, and swapped with ``replace_cell`` in batches of up to 128
(``vt_batch_size``). After each batch the design is timed again. The batch is
kept if setup WNS stays at or above ``vt_setup_margin`` (25 ps) at both
corners, hold WNS stays at or above ``hold_margin`` (5 ps) at SS and FF, and
no slew or capacitance violation is added. Otherwise the batch is swapped
back and tried again at half its size, and a single cell that fails keeps
its flavour. The clock trees and every clock gate keep their flavour,
because the trees were balanced with them, and so do the flip-flops of both
reset synchronizers.

The margin is read on the router's extraction. In run 6 sign-off read setup
5.2 ps better than the stage (30.2 against 25.0 ps at SS).

From ``build/flow/13_vt.log`` of run 6:

.. code-block:: text

    before recovery SS setup WNS 35.9 TNS 0.0, hold WNS 21.3 TNS 0.0
    before recovery FF setup WNS 304.2 TNS 0.0, hold WNS 5.4 TNS 0.0
    kept in their flavour: 901 cells, of which 897 on the clock trees and 4 reset synchronizer flip-flops
    SLVT to LVT: 790 swapped, 0 refused, in 7 batches
    LVT to RVT: 2189 swapped, 754 refused, in 2014 batches
    == summary of the recovery, 34 s
    corner   setup before    setup after    hold before     hold after
    SS               35.9           25.0           21.3           24.3
    FF              304.2          303.4            5.4            5.4

The stage took 37 s on 8 threads. Every SLVT cell outside the clock trees
became LVT, and 2,189 of the 2,943 LVT candidates became RVT. The rebuild
reproduced the earlier ``13_droute`` exactly (the same DEF checksum), so the
figures before recovery belong to the same routed design.

Leakage and Vt mix
------------------

Leakage at TT comes from ``make leakage`` on ``13_droute`` (before) and on
``15_final`` (after), both in run 6.

.. list-table::
   :header-rows: 1

   * - Group
     - Cells before
     - Leakage before (uW)
     - Cells after
     - Leakage after (uW)
   * - SLVT
     - 989
     - 11.195
     - 199
     - 5.579
   * - LVT
     - 2,200
     - 1.799
     - 801
     - 0.764
   * - RVT
     - 33,384
     - 4.075
     - 35,573
     - 4.241
   * - Standard cells
     - 36,573
     - 17.069
     - 36,573
     - 10.583
   * - SRAM models
     - 10
     - 1,289.000
     - 10
     - 1,289.000
   * - Total
     -
     - 1,306.069
     -
     - 1,299.583

Standard-cell leakage fell by 6.486 uW (38%). Because the SRAM models
dominate, the total fell by 0.5%.

The 199 SLVT cells left are all ``ICGx1`` clock gates, and they now carry
53% of the standard-cell leakage. Recovering them means rebalancing the
trees, so that belongs to the clock tree stage and was not tried here.

The Vt mix from ``make vt-mix``, by cell count (the limits are SLVT at most
32% and RVT at least 30%):

.. list-table::
   :header-rows: 1

   * - Flavour
     - Before
     - After
     - Area share after
   * - SLVT
     - 2.7%
     - 0.5%
     - 0.9%
   * - LVT
     - 6.0%
     - 2.2%
     - 2.4%
   * - RVT
     - 91.3%
     - 97.3%
     - 96.7%

Sign-off
--------

The timing groups (``signoff run signoff/galingale_det.toml --only
slack,clocks,electrical,sdc,constrained``, output in
``build/signoff_vt``) passed first. The whole run then passed:

.. code-block:: text

    PASS  electrical   13 of 13 items passed, 114 s
    PASS  slack        36 of 36 items passed, 118 s
    PASS  clocks       16 of 16 items passed, 350 s
    PASS  power        4 of 4 items passed, 462 s
    PASS  drc          3 of 3 items passed, 609 s
    SIGNOFF PASS galingale_det: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks that ``make signoff`` runs afterwards (scan shift,
both four-state reset checks, Vt mix and leakage) passed. Both sign-off runs
gave these slacks:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup slack (ps)
     - Hold slack (ps)
   * - func
     - SS
     - 30.2
     - 22.9
   * - func
     - TT
     - 261.4
     - 13.9
   * - func
     - FF
     - 325.7
     - 6.2
   * - shift
     - SS
     - 4,612.5
     - 22.9
   * - shift
     - TT
     - 4,734.9
     - 13.9
   * - shift
     - FF
     - 4,802.7
     - 6.2

Against run 4 the recovery gave back 10.3 ps of setup slack at SS (40.5 to
30.2 ps). Hold at FF stayed at 6.2 ps. The worst setup path now runs from
``g_lane[0].u_lane.acquisition_sample_1[1]`` to
``g_lane[0].u_lane.u_acquisition_bmu.branch_metric[42]``. The clock report
gave the same insertion delays, port skews and SRAM clock arrivals as run 4's
record, since the trees were not touched. Sign-off's power on the workload
at TT was 86.32 mW, of which 1.30 mW is leakage.

What was not checked
--------------------

* Leakage was measured at TT only. It was not measured at SS or FF.
* Only the 25 ps margin was tried. A smaller margin would free more of the
  754 refused LVT cells, at the cost of setup slack.
* ``runs/signoff.csv`` was not rewritten with ``--record``. It still holds
  the setup slack of 40.5 ps from before the recovery, which the record check
  accepts because its tolerance is 18.8 ps.
* DRC ran on 50 of the die's 247 windows, the tool's default sample, so most
  places where cells of different flavours now abut were not checked.
