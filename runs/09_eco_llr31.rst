ECO of release 1.1: LLR port narrowed to -31..+31
===================================================

Release 1.1 sends -31 for every final-pass LLR that release 1.0 sends as -32
(``doc/interface.rst``). The change is a metal-only ECO on release 1.0's
spare cells: ``eco/llr31/eco.tcl`` opens 1.0's final routed database,
rewires 27 spare cells and four output gates, routes the touched nets again
and saves a new database, from which the final stage writes the GDS and the
views. Run 14 is the whole sign-off of the ECO configuration
(``signoff/galingale_det_eco1.toml``) at commit ``e4d2f9d``, recorded into
``runs/signoff.csv`` at ``56c5c65``. It ended in SIGNOFF PASS. Run 15 holds
the DRC draws on the ECO's GDS. Figures marked "router" come from the ECO
script's own timing with the router's extraction (``build/eco/llr31/flow/
eco.log``). The others come from sign-off's report of run 14.

.. image:: 09_eco_llr31.png
   :width: 480
   :alt: The die with only the ECO's nets drawn: four small clusters, one
         at each lane's LLR unit, with one longer wire each to a second
         spare group

The picture comes from ``make eco-image``, which draws the ECO's final DEF
with only the wires of the 63 nets on wired spare cells (a generated file,
reduced to 64 colours).

Where the clamp goes
--------------------

``make eco-candidates`` reads release 1.0's final database with its
extraction. It reports the worst setup (SS) and hold (FF) slack into each
candidate register group, and the spare groups whose tie cell lies within
15 um (Manhattan) of the group's centre. The 15 um reach is the spare grid's
own rule, ``spare_reach`` in ``flow/settings.tcl``.

.. list-table::
   :header-rows: 1

   * - Candidate
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Spare groups within 15 um
   * - Lane 0, ``ext_value``
     - +60.2
     - +57.4
     - ``spare_13`` (12.7 um)
   * - Lane 1, ``ext_value``
     - +65.1
     - +55.9
     - ``spare_05`` (8.7 um)
   * - Lane 2, ``ext_value``
     - +36.0
     - +54.2
     - ``spare_27`` (8.2 um)
   * - Lane 3, ``ext_value``
     - +26.1
     - +59.5
     - ``spare_08`` (6.4 um)
   * - Drain, ``llr_data``, tracks 0 to 7
     - +102.4 to +131.2
     - +23.4 to +26.7
     - ``spare_10`` (tracks 0, 1, 3, 4, 5), ``spare_14`` (tracks 6, 7),
       both (track 2): two groups in all

The drain needs eight clamps of five or six cells. A group has one NAND2,
one NOR2 and one INV, so no two clamps can share a group, and eight groups
must lie in reach. Only two do, so the drain is not an option (review row
E5). The lanes need four clamps, one in each lane's LLR unit, and each lane
has one group in reach. The plan counts 14 groups within 15 um of lane 3.
The table measures from the centre of the output register instead, where
the clamp joins, and finds one.

The lanes have the smaller setup margin (+26.1 ps in lane 3), so the clamp
must add no gate level to the extrinsic path (review row E1). Bit 0 of
``ext_value`` is an AO331 gate in each lane's netlist, ``A1 & A2 & A3 |
B1 & B2 & B3 | C``. Its A term is the posterior's bit 0 (on A2 and A3) gated
on A1 by a final pass without low saturation. The B term carries the scaled
extrinsic of the other passes, and C the high saturation. The ECO rewrites
only the A term:

* A1 moves to a net that carries ``final_pass`` alone, taken from the
  buffered copy of ``final_pass`` nearest the gate.
* A2 and A3 move to a new net ``bit0 = P0 | low``, where ``low`` is 1 when
  the posterior is -32 or below. It is built from the posterior's bits and
  the low-saturation term already in the netlist.

The B and C pins keep their nets, so the extrinsic and the high-saturation
paths gain no gate level. The new gates do load the posterior's bit nets,
which the extrinsic's adders also read (see the lane table below).
``eco/llr31/plan.py`` finds the literal nets by their function in 1.0's
final netlist, simulating each lane's cone on all 524,288 patterns of its
19 inputs. It proves each lane's patched output stage equal to release 1.1
on all of them before it writes the plan (``make eco-plan``), and ``make
eco-check`` proves the ECO's final netlist the same way. The cone runs
from the D inputs of ``ext_value`` back to registers, so any reset or hold
term in it is part of the proof. Sign-off's ``equiv`` and ``rtl`` prove
every register's next state on the whole design (review row E3).

Spare cells used
----------------

27 spare cells from 8 of the 29 groups. Where the plan needs a gate that the
group has already given out, a four-input cell stands in with its pins in
pairs (an AOI22 for an AOI21 or a NOR2, an OAI22 for a NAND2). The distances
are Manhattan, from the spare cell to the lane's AO331.

.. list-table::
   :header-rows: 1

   * - Lane
     - Gates of the clamp
     - Spare cells (group)
     - Distance
   * - 0
     - NOR2, NOR2, AOI21, NAND2, AOI21, INV, NAND2
     - ``spare_13``: nand2, oai22, aoi21, aoi22, nor2, inv;
       ``spare_17``: nor2
     - 12.3 to 15.7 um; 16.4 um
   * - 1
     - the same seven
     - ``spare_05``: nand2, oai22, aoi21, aoi22, nor2, inv;
       ``spare_04``: nor2
     - 8.7 to 10.9 um; 23.7 um
   * - 2
     - NAND2, AOI21, NOR2, NOR2, NOR2, OAI21
     - ``spare_27``: aoi21, nand2, oai21, nor2, aoi22;
       ``spare_26``: nor2
     - 8.4 to 11.0 um; 19.0 um
   * - 3
     - the same seven as lane 0
     - ``spare_08``: nand2, oai22, aoi21, aoi22, nor2, inv;
       ``spare_02``: nor2
     - 4.2 to 6.2 um; 19.4 um

In lane 2 the netlist carries the posterior's bit 7 only inverted, so its
clamp takes another form, of six gates. The final pass comes from ``_11373_``
(lane 0), ``net7621`` (lane 1), ``net7624`` (lane 2) and ``net7623``
(lane 3), each driven about 2 um from the AO331.

Nets and wire
-------------

* The script touched 79 nets: 27 new ones, the literals that the spare
  inputs read, the nets that the four AO331 gates left, the four final-pass
  nets and the tie nets of the eight groups. It destroyed their wires and
  routed them again with incremental global routing and detailed routing.
  The detailed router ended with 0 violations, and the router's check of
  the whole design afterwards found none.
* Sign-off's ``frozen`` check counts 81 nets routed differently from 1.0
  (``nets_rerouted``). So does ``scripts/drc_windows.py --changed`` on the
  two final DEF files. The two nets beyond the script's 79 are ``_11452_``
  and ``_11508_``, which the detailed router moved to clear its own
  violations.
* Wire: 220,489.1 um before and 221,076.0 um after, +586.9 um (the
  database's wire length, measured by the script). The touched nets held
  112.7 um before and 699.2 um after.
* ``frozen``: ports, pins, pin order, outline, placement, base layers and
  clock tree have 0 changes, and no cell was added, removed, resized or
  moved (the configuration's goals).

Loads and slews
---------------

At SS (router), the new nets' drivers see 1.1 to 6.8 fF. The largest loads
are on the NOR2 in the second group (the 16 to 24 um wire), which drives
4.3 to 6.8 fF with slews of 86.6 to 141.0 ps. The others stay under 81 ps.
The literals that gained a spare input are mostly full-adder sum outputs
(FAx1 ``SN``, a weak drive). Their slew rose from 54 to 90 ps to 136 to
239 ps, and their load from 0.5 to 1.6 fF to 2.9 to 5.3 fF. Sign-off's
``electrical`` check passed with no pin over its limit. The worst slew in
the design is 314.1 ps against 320 ps, on ``_34379_/Y``, a pin that the ECO
did not touch.

Timing before and after
-----------------------

Sign-off's figures, in ps, from release 1.0's report (run 13, whose slack
figures a rebuild of ``5311fac`` gave again) and from run 14. Setup is the
report's ``setup_slack_MODE_CORNER_ns``, the worse of register and
output-port paths:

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

The worst paths of the block lie elsewhere, so the lanes' own paths are
given from the router's timing in the ECO script, worst endpoint of
``ext_value``:

.. list-table::
   :header-rows: 1

   * - Lane
     - Setup at SS, before
     - Setup at SS, after
     - Hold at FF, before
     - Hold at FF, after
   * - 0
     - +60.2
     - +32.7 (bit 0)
     - +57.4
     - +67.7
   * - 1
     - +65.1
     - +58.9 (bit 0)
     - +55.9
     - +62.9
   * - 2
     - +36.0
     - +36.1
     - +54.2
     - +64.6
   * - 3
     - +26.1
     - +23.1 (bit 1)
     - +59.5
     - +66.1

Lane 3 lost 3.0 ps on bit 1. That bit shares the full-adder outputs that
now also drive the clamp. The router's design-wide setup WNS at SS went from
+24.7 to +23.1 ps, and its hold WNS stayed at +32.6 (SS) and +16.1 ps (FF).

Tests
-----

* Release 1.0 sends 16,694 LLRs of -32 on the bench's cases
  (``make eco-count``): 4,082, 4,137, 4,202 and 4,273 in lanes 0 to 3
  (column mod 4 in the final column pass). By iteration count, 2,312 (one
  iteration), 2,709 (two), 8,877 (three) and 2,796 (four). The third
  segment of ``extreme`` has none. Every lane and every iteration count
  sends -32, so no case was added. The patched cases have none, and they
  differ from 1.0's at exactly those 16,694 places.
* The ECO bench checks each beat bit-exact against the patched model and
  fails on any port value of -32. On release 1.0's RTL all 12 runs fail
  (``runs/04_checks_seen_to_fail.rst``), for example::

      ERROR llr_data of iters 0 column 0 track 3 is -32, below the port's minimum of -31
      BENCH FAIL: 40 errors in run iters

* Run 14: bench 16 of 16 items, 12 runs at BENCH PASS; gate simulation of
  the resynthesized and the final netlist, 24 of 24 runs, core-reset runs
  included; coverage 100% of lines and branches; mutants 30 of 30 caught,
  and 15 of 20 control mutants. The five survivors (99, 100, 103, 104 and
  105) are those of release 1.0 (``runs/06_surviving_mutants.rst``). The
  mutant draw is the same as 1.0's, and no drawn mutant touches the clamp.
  Eight mutants of the clamp were written by hand into copies of the
  patched RTL in a scratch folder, and the bench caught each of them in all
  12 runs. Those copies are not committed, so that result cannot be rerun
  from the repository.
* ``equiv`` proved the final netlist against the resynthesized patched RTL
  (``make eco-synth``, 30,063 cells), and ``rtl`` against the patched
  Verilog: 69 of 69 outputs and 8,232 of 8,232 registers' next states,
  clocks and resets in each.
* The project's checks on the ECO (``make eco-signoff-scripts``): the
  lanes' proof, scan shift (32 chains), both four-state checks, Vt mix
  (SLVT 0.1%, RVT 97.2%), leakage (5.404 uW in standard cells at TT) and
  hold buffers (3,398), all PASS.

Earlier tries
-------------

The clamp was first joined after the saturation term (C), through an OAI21
and an INV ahead of the AO331. With the first cell assignment that gave
-46.5 ps at SS (router), and -14.3 ps with the nearest groups. Lane 2 bound,
since it needs two levels after an OA33 that shares C with bits 1 to 4.
Taking every lane's final pass from the one net ``_11373_`` slowed its
buffer tree, and lane 1 fell to +21.7 ps. A long wire on the weak full-adder
output of ``~P6`` cost about 50 ps. The A-term rewrite above adds no level
to the extrinsic or the saturation path.

DRC on every window
-------------------

Run 15. Sign-off's DRC checks 50 of the die's 247 windows (a grid of 19 x 13
windows of 9.51 x 9.93 um) each run. ``--seed N`` draws others.
``scripts/drc_windows.py`` (``make drc-windows DRC_RUNS=...``) maps each
clip that a run cut to its window and unites the runs. Every run below
judged the same GDS, and its ``drc`` check passed. The reports do not record
the seed. Each seed below is that of the run's command, and its output
folder is named after it (``build/drc_eco_seedN``). The map counts the
default draw twice, once for run 14 and once for run 16:

.. list-table::
   :header-rows: 1

   * - Seed
     - Run
     - ``drc`` (time at ``-j 3``)
   * - default (no ``--seed``)
     - run 14, and again in run 16 (the same 50 windows)
     - PASS
   * - 1
     - run 15
     - PASS, 15 min
   * - 2
     - run 15
     - PASS, 16 min
   * - 3
     - run 15
     - PASS, 15 min
   * - 4
     - run 15
     - PASS, 15 min
   * - 5
     - run 15
     - PASS, 18 min
   * - 6
     - run 15
     - PASS, 19 min
   * - 7
     - run 15
     - PASS, 19 min
   * - 8
     - run 15
     - PASS, 18 min
   * - 9
     - run 15
     - PASS, 15 min
   * - 10
     - run 15
     - PASS, 16 min
   * - 11
     - run 15
     - PASS, 19 min
   * - 12
     - run 15
     - PASS, 18 min
   * - 13
     - run 15
     - PASS, 19 min
   * - 14
     - run 15
     - PASS, 21 min

The default draw of run 14 also ran at ``-j 8`` inside the whole sign-off.
``make drc-windows`` over these runs (``build/eco/llr31/drc_windows.log``):

.. code-block:: text

    union of 16 runs: 144 of 247 windows checked, 103 unchecked
      coverage map, row 12 on top (digit: runs that checked the window, .: none)
       12  1..1.4577585321....
       11  2.2..46997851932...
       10  ..11..199851...2...
        9  1.65..677773....2..
        8  1.82.29969631..186.
        7  ..45..999.43....63.
        6  ..67..499567...192.
        5  ..74..899793..1.66.
        4  .138..991.72....93.
        3  ..361.893993..1.631
        2  ...5..999851...945.
        1  ....179999963643...
        0  .1....4473.27821...
           0123456789012345678

    windows by standard cells held (taps, fill and decap aside), in the new DEF
      0              89 windows,   12 checked
      1 to 99        47 windows,   21 checked
      100 or more   111 windows,  111 checked

    81 nets routed differently between build/flow/final/galingale_det.def and build/eco/llr31/flow/final/galingale_det.def, in 21 windows, 21 of them checked
      (8,1)    checked by 9 runs, 4 changed nets
      (8,2)    checked by 12 runs, 13 changed nets
      (8,3)    checked by 3 runs, 16 changed nets
      (10,5)   checked by 10 runs, 15 changed nets
      (10,6)   checked by 6 runs, 13 changed nets
      (10,7)   checked by 4 runs, 4 changed nets
      (10,11)  checked by 8 runs, 4 changed nets
      (10,12)  checked by 8 runs, 1 changed nets
      (11,7)   checked by 3 runs, 1 changed nets
      (11,11)  checked by 5 runs, 3 changed nets
      (11,12)  checked by 5 runs, 1 changed nets
      (12,1)   checked by 3 runs, 3 changed nets
      (12,11)  checked by 1 runs, 7 changed nets
      (12,12)  checked by 3 runs, 12 changed nets
      (13,1)   checked by 6 runs, 4 changed nets
      (13,11)  checked by 9 runs, 14 changed nets
      (13,12)  checked by 2 runs, 4 changed nets
      (14,0)   checked by 2 runs, 14 changed nets
      (14,1)   checked by 4 runs, 4 changed nets
      (15,0)   checked by 1 runs, 7 changed nets
      (15,1)   checked by 3 runs, 15 changed nets

Fifteen draws (the default and seeds 1 to 14) checked 144 of the 247
windows, and every draw passed. All 111 windows with 100 or more standard
cells were checked, and so were all 21 windows in which the ECO changed a
net's routing. The draw favours windows with standard cells: 77 of the 89
windows without any (over the SRAMs, in their halos and channels, at the
die's edges) and 26 of the 47 with fewer than 100 were never drawn. Seeds
13 and 14 added 4 windows, so covering the rest this way would take many
more runs. DRC on every window therefore stays open. The router's own check
of the whole ECO database (0 violations) and sign-off's ``routing`` check
of every net against the technology LEF's rules, which passed in runs 14 and
16, cover the metal of every window, but neither runs the kit's DRC deck.
