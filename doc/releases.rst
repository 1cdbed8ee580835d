Galingale-DET releases
======================

Release 1.0
-----------

Release 1.0 is commit ``f435f9c``. It is the first hand-off of the block to
chip integration. The release run (run 13 in ``runs/index.rst``) is ``make
signoff`` from a clean clone of that commit with the ``signoff`` command's
release bars (``signoff run signoff/galingale_det.toml --release``). It
ended in SIGNOFF PASS with nothing on a pending list. Its excerpt is
``runs/08_release.rst``.

Contents
~~~~~~~~

The commit holds the specification (``doc/spec.rst``, ``doc/interface.rst``),
the bit-exact reference model and its cases (``model/``, ``tests/cases/``),
the RTL frozen at ``de163ce``, the testbench and the project's own checks,
the constraints of both modes, the layout flow from synthesis to GDS with
the outline fixed at 180.738 x 129.060 um, the sign-off configuration and
the run records.

Netlists, databases, GDS, SPEF and logs are not committed. ``make views``
builds the hand-off folder ``build/flow/views`` from the final database, and
``make signoff`` builds it as part of the whole run. The manifest of the
release build:

.. code-block:: text

   9669aa0500b78fd35b11ecdfb4f82af9006ea40bd1d72df7a5f12cbb5ba0a941     35481569  galingale_det.FF.spef
   9669aa0500b78fd35b11ecdfb4f82af9006ea40bd1d72df7a5f12cbb5ba0a941     35481569  galingale_det.SS.spef
   9669aa0500b78fd35b11ecdfb4f82af9006ea40bd1d72df7a5f12cbb5ba0a941     35481569  galingale_det.TT.spef
   1e2d510bd5088a7f910554c19595707c1b7b7912a463db885dd997948af648b8       106961  galingale_det.func.sdc
   7771bb3748f84446b4cf691b6632ede07abe9da9bdccdd5d4a46bbde19e2ceb5     59178362  galingale_det.gds
   c362968bd70015beb74a35e8e50d39b9260511806d3ee303e680580b3d80fc84        37562  galingale_det.lef
   6a7f9b1424bcc54833e129882f8f37a461114018b69a9f083bd08760efd86287    127840919  galingale_det.odb
   63ffb5ca654ba6e759bf0800a7d59b0e45850e4099a5c410f8bf07596af40b90     22395084  galingale_det.physical.v
   3d35ca77f9536b5c96d53a3e23682a793dca4a6633358795930d0bd0c4832d5c       107115  galingale_det.shift.sdc
   d16199d69c4ce3b5341fb70b15234428ea67b3ddbdec58f9ff6794e5fa5c4150      4514803  galingale_det.v
   384285978b1aa59076146cc1f8ceba0ca59834ba58ea18b0fa6ea153ff9df19a       607916  galingale_det_FF.lib
   d4859a4b25d15823f208d635dd154d1dcc3f6e51d8e95fef1110afcd15836a07       600826  galingale_det_SS.lib
   865dbe48d4a3d88aafd8261f853463d4dc4c04aac22396d53d6540ab0f919ec3       590533  galingale_det_TT.lib
   b6f6ee3e81b71d1c6d1f8673f8791e72b9546faaac631934bdde5325fb930614          394  leakage.13_droute.rpt
   605786a2316aaf1e85ffc812a0f263afe4e9181321b6035b8a2e510cd403a20a          394  leakage.15_final.rpt
   3e58419f823c6ec04d414901f3788eb311e7add5a2c752b15606b413dab581ad          416  vt_mix.13_droute.rpt
   0ca87d28fc9a6982588e08e254db88163d07c9d649256f2e29a42cd5cf2f93c8          418  vt_mix.15_final.rpt

The run that recorded the figures (run 11, a clean clone of ``e21c55a``)
built the same folder. Every file has the same size and SHA-256 sum in both
builds. The two commits differ only in a flow check and in run records, which
no view reads.

Figures
~~~~~~~

From the release run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit or goal
     - Release 1.0
   * - Setup, func at SS
     - at least 0 at 0.941 ns
     - +28.7 ps
   * - Hold, both modes, at SS and FF
     - at least 0, and 10 ps kept for integration
     - +34.8 ps at SS, +16.1 ps at FF
   * - Segment time, three iterations
     - at most 7,800 cycles
     - 7,045 cycles
   * - Die area
     - at most 23,326.1 um2
     - 23,326 um2
   * - Die aspect ratio
     - 1.39 to 1.41
     - 1.4004
   * - Standard-cell area
     - reported
     - 5,766.6 um2 in 35,883 cells
   * - Cells after synthesis, buffers and ties aside
     - at most 144,000
     - 30,074
   * - Power on the workload at TT
     - reported
     - 85.98 mW, 66.43 mW of it in the SRAM models
   * - Static IR drop
     - 2% per rail
     - 1.69% on VDD, 1.00% on VSS
   * - Leakage at TT, standard cells
     - reported, before and after recovery
     - 9.806 uW before, 5.404 uW after
   * - Vt mix after recovery
     - SLVT at most 32%, RVT at least 30%
     - SLVT 0.1%, LVT 2.7%, RVT 97.2%
   * - Mutants caught
     - 85% of 30, 70% of 20 in control logic
     - 100% and 75%

Open at release 1.0
~~~~~~~~~~~~~~~~~~~

These items are not part of sign-off's verdict, and each stays open for the
reason given:

* The static IR drop is read with the block fed over all its M9 pin shapes,
  because the SoC's bump positions are not known to the project.
* DRC ran on draws of 50 of the die's 247 windows: the default draw in the
  release run and four more seeds on the same GDS (run 12). Which windows the
  draws shared was not worked out, so some windows may never have been
  checked.
* The SRAMs are fakeram black boxes with typical timing views only, so their
  timing, power and IR figures are estimates.
* The abstract and the timing views have not been used at an SoC top, and no
  ECO has been routed to the spare cells.
* Five control mutants survive in sign-off. The idle checks (``make idle``)
  catch all five inside the design, but sign-off's bench may only watch the
  ports.

Release 1.1
-----------

Release 1.1 is commit ``56c5c65``. It narrows the LLR port to -31 to +31 by
a metal-only ECO on release 1.0's spare cells. The release run (run 16 in
``runs/index.rst``) is ``make signoff`` from a clean clone of that commit
with the release bars. Both configurations, ``galingale_det`` (release 1.0)
and ``galingale_det_eco1`` (release 1.1), ended in SIGNOFF PASS with nothing
on a pending list. Its excerpt is ``runs/10_release_1_1.rst``, and the ECO's
record is ``runs/09_eco_llr31.rst``.

The change
~~~~~~~~~~

A final-pass LLR that release 1.0 sends as -32 (every a posteriori LLR of
-32 or below) is sent as -31. Extrinsics between passes keep -32 to 31, so
detection is unchanged up to the final write. On the bench's cases release
1.0 sends 16,694 such LLRs, in every lane and for every iteration count.

* ``eco/llr31/llr31.patch`` changes the RTL (``det_llr``), the model, the
  cases and the testbench. make applies it to a copy of the tree under
  ``build/eco/llr31/tree``. The committed sources stay those of 1.0.
* ``eco/llr31/eco.tcl`` opens 1.0's final routed database, finds the spare
  cells by their names, wires 27 of them (in 8 of the 29 groups) into the
  four lanes' LLR units, moves three pins of one AO331 in each lane, and
  routes the touched nets incrementally. No cell is added, removed or
  moved. Sign-off's ``frozen`` check keeps ports, pins, pin order, outline,
  placement, base layers and clock tree, and counts 81 nets routed again
  and +587 um of wire.

What the SoC sees
~~~~~~~~~~~~~~~~~

* ``llr_data`` never carries -32 (6'b100000). Every other value, and the
  port's protocol and timing, are as in 1.0 (``doc/interface.rst``).
* The abstract (LEF) and both modes' constraints are the same files as in
  1.0. The GDS, the database, both netlists, the SPEF and the Liberty views
  are new. The Liberty views keep their pins and arcs and differ from 1.0's
  by at most 0.99 (ps or fF) at SS (``doc/integration.rst``).
* Slack is as in 1.0 within 2.4 ps in every mode and corner, and hold is
  unchanged: +34.8 ps at SS and +16.1 ps at FF.

Manifest
~~~~~~~~

``make views`` (or ``make eco-views``) builds the hand-off folder
``build/eco/llr31/flow/views``. The manifest of the release build:

.. code-block:: text

   f02be59cd95c1f619b32e62713df30019742058924f96e874b4cdc6b4bc133b4     35538584  galingale_det.FF.spef
   f02be59cd95c1f619b32e62713df30019742058924f96e874b4cdc6b4bc133b4     35538584  galingale_det.SS.spef
   f02be59cd95c1f619b32e62713df30019742058924f96e874b4cdc6b4bc133b4     35538584  galingale_det.TT.spef
   1e2d510bd5088a7f910554c19595707c1b7b7912a463db885dd997948af648b8       106961  galingale_det.func.sdc
   33bec431d314ab1404d34a9682b0e6988a1d26ea26c9a66b8e1546f7ee36278e     59211626  galingale_det.gds
   c362968bd70015beb74a35e8e50d39b9260511806d3ee303e680580b3d80fc84        37562  galingale_det.lef
   f6bed65aca2989899b13b0388399eead10d71bad7b8dd4070df0ceea81f6d076    127887980  galingale_det.odb
   750d93efdec0c03723b59b3c6221ee2d906ddeaab59bc187173e34a052496a84     22397030  galingale_det.physical.v
   3d35ca77f9536b5c96d53a3e23682a793dca4a6633358795930d0bd0c4832d5c       107115  galingale_det.shift.sdc
   4f45248a1d683aeec489f124582e5c21317e69fe0c1649c38e6401d80c7fd2e5      4516749  galingale_det.v
   98ec40e80dce53728bd2de3f92be571c9ee2b2c451146176bb9b9a78a338dbae       608121  galingale_det_FF.lib
   9650727e38187c75ab57f183f288213545a351bd51ddd0280a70cf410a4e1abf       600791  galingale_det_SS.lib
   13a8aaacfb95ba83cfaedb385552822518773c7a155028a11b3ee4b40ab1f32f       590743  galingale_det_TT.lib
   b6f6ee3e81b71d1c6d1f8673f8791e72b9546faaac631934bdde5325fb930614          394  leakage.13_droute.rpt
   2f5777bf3ed3c2b0c86eaca02ccbc4d6bcb5378a26b345add338f887c57c92cc          394  leakage.15_final.rpt
   3e58419f823c6ec04d414901f3788eb311e7add5a2c752b15606b413dab581ad          416  vt_mix.13_droute.rpt
   0ca87d28fc9a6982588e08e254db88163d07c9d649256f2e29a42cd5cf2f93c8          418  vt_mix.15_final.rpt

The views of the ECO from an earlier build in a checkout whose build folder
started empty have the same sums. The views of release 1.0 in the same
release run equal the 1.0 manifest above.

Figures
~~~~~~~

From the release run, ``galingale_det_eco1``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit or goal
     - Release 1.1
   * - Setup, func at SS
     - at least 0 at 0.941 ns
     - +28.7 ps
   * - Setup, shift at SS
     - at least 0
     - +4,523.6 ps
   * - Hold, both modes, at SS and FF
     - at least 0, and 10 ps kept for integration
     - +34.8 ps at SS, +16.1 ps at FF
   * - Cells added, removed, moved
     - 0 each (the ECO configuration's goals)
     - 0, 0, 0
   * - Segment time, three iterations
     - at most 7,800 cycles
     - 7,045 cycles
   * - Die area, aspect ratio
     - at most 23,326.1 um2; 1.39 to 1.41
     - 23,326 um2; 1.4004
   * - Standard-cell area
     - reported
     - 5,766.6 um2 in 35,883 cells
   * - Power on the workload at TT
     - reported
     - 86.00 mW, 66.43 mW of it in the SRAM models
   * - Static IR drop
     - 2% per rail
     - 1.69% on VDD
   * - Leakage at TT, standard cells
     - reported
     - 5.404 uW
   * - Vt mix
     - SLVT at most 32%, RVT at least 30%
     - SLVT 0.1%, LVT 2.7%, RVT 97.2%
   * - Mutants caught
     - 85% of 30, 70% of 20 in control logic
     - 100% and 75%

Open at release 1.1
~~~~~~~~~~~~~~~~~~~

* DRC on every window is not complete. Sign-off's DRC checks 50 of the die's
  247 windows a run and ``--seed`` draws others, but the draw favours windows
  with standard cells. Fifteen draws (runs 14 to 16), all passing, checked 144
  of the 247 windows, among them all 111 that hold 100 or more standard cells.
  77 of the 89 windows without standard cells were never drawn
  (``runs/09_eco_llr31.rst``). Every window in which the ECO changed a net's
  routing is among those checked.
* The static IR drop is read with the block fed over all its M9 pin shapes,
  because the SoC's bump positions are not known to the project.
* The SRAMs are fakeram black boxes with typical timing views only, so their
  timing, power and IR figures are estimates.
* The abstract and the timing views of neither release have been used at an
  SoC top.
* Five control mutants survive in sign-off, as in release 1.0.

Release 2.0
-----------

Release 2.0 is commit ``e32880b``. It adds the 1.25 GHz speed grade of the
block: release 1.1's function, laid out again at a core period of 0.800 ns on
release 1.0's outline, pins, M9 supply pins and macro places, so that it takes
the same slot in the SoC floorplan. The release run (run 22 in
``runs/index.rst``) is ``make signoff`` from a clean clone of that commit with
the release bars. All three configurations, ``galingale_det`` (release 1.0),
``galingale_det_eco1`` (release 1.1) and ``galingale_det_g1250`` (release
2.0), ended in SIGNOFF PASS with nothing on a pending list. Its excerpt is
``runs/12_release_2_0.rst``, and the grade's record is
``runs/11_grade_g1250.rst``.

The grade
~~~~~~~~~

* ``flow/grades/g1250.tcl`` is an overlay on ``flow/settings.tcl`` that the
  same stage scripts read when ``GRADE=g1250`` is set. It holds the core
  period (800 ps), the grade's build folder, release 1.0's pins as the pin
  source, the M8 straps at twice the mesh's density, the floorplan check's
  utilization as reported rather than held, and a leakage recovery that
  gives back no slack.
* The functional constraints are written from release 1.0's file at the
  grade's period by ``scripts/grade_sdc.tcl``. The design description is
  written from release 1.1's patched copy by ``scripts/grade_design.py``,
  with ``clk``'s target at 0.800 ns and the bench's period at 0.799 ns.
* The RTL is release 1.1's. No RTL patch was needed, and no recursion is
  pipelined.
* ``signoff/galingale_det_g1250.toml`` includes the grade's locked limits,
  the shared macros, scan and crossings, the grade's constraint files and
  the clamp's faults. Its ``frozen`` table holds release 1.0's ports, pins,
  pin order and outline.

What the SoC sees
~~~~~~~~~~~~~~~~~

* The same ports, protocol and register map as release 1.1, with
  ``llr_data`` never carrying -32.
* ``clk`` at up to 1.25 GHz in ``func``, with port budgets that are the same
  shares of 0.800 ns (``doc/integration.rst``). ``reg_clk`` and scan shift
  are unchanged.
* The same outline, signal pins and M9 supply pins as releases 1.0 and 1.1.
  The LEF differs only in its M8 obstructions. Every other view is the
  grade's own.

Manifest
~~~~~~~~

``make g1250-views`` builds the hand-off folder
``build/grades/g1250/flow/views``. The manifest of the release build, which
the release run of 3.0 (run 28) built again with all 17 sums equal:

.. code-block:: text

   311b7e69ffdfd3b821f9422c6d0f8bb070fe1ab7e8f9634156c92f40a7106df6     35431399  galingale_det.FF.spef
   311b7e69ffdfd3b821f9422c6d0f8bb070fe1ab7e8f9634156c92f40a7106df6     35431399  galingale_det.SS.spef
   311b7e69ffdfd3b821f9422c6d0f8bb070fe1ab7e8f9634156c92f40a7106df6     35431399  galingale_det.TT.spef
   0cc167a81a1442ade0f78741e14d26c868189a1b2bbb9fc13b1e81feca55dc63       105863  galingale_det.func.sdc
   8093926932b9c39293d4efc6cf079cc5b2e8f86ae6c3c8e4c4e83e0767613aa5     59610712  galingale_det.gds
   1e4c611c8e9057befb600f2b7ca153a296398b2378a12a0c8b86e3e14bbc8556        38384  galingale_det.lef
   172c5f9dd8abb7704a114863d6a6a3828449510d485a296517747d80c56a78e9    127879936  galingale_det.odb
   cc382468b72d05cf8ce9fe44e460b4d04edbfa259f1b89fe9af80ec8fb0910e4     22343479  galingale_det.physical.v
   71bea2de19f70b55bf7d9b9e42a9b6516b2177507aa3c2a5e152e84e4cbbea47       106017  galingale_det.shift.sdc
   1359c18792622644717c68bdeef76bd4467e621352ac19b4f6578576e82e2f26      4530793  galingale_det.v
   f19216c5c43c93b7a53a9f700c15d55f6e22cba23c9226177c1a354d33274c84       589334  galingale_det_FF.lib
   fa0d3cffd17503b8c8fc7162bff60e2586f21a25280cdd73215571f3d6747d69       581949  galingale_det_SS.lib
   6702c542f3ef57724cf3f1af1b0e14089ae684737d68213d756cdc58b5316afa       578000  galingale_det_TT.lib
   52c0b2608594965b5a65c295e98cf7685a8ae435dc24c3907c34fee5f7228fc8          395  leakage.13_droute.rpt
   918013081a17a4d431a09e7671cf863c0807a1a330918f20839ba99b9db09812          394  leakage.15_final.rpt
   0d310cd96b8111f2223f91417eb7319f2b6a5324a8ad1f6b2b70e7eced2f67f6          416  vt_mix.13_droute.rpt
   e9e92f5820e2dfb12b3714715daf1105cd48ad6a28dbcb3780b8ef5eb2641afb          418  vt_mix.15_final.rpt

Figures
~~~~~~~

From the release run, ``galingale_det_g1250``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit or goal
     - Release 2.0
   * - Setup, func at SS
     - at least 0 at 0.800 ns
     - +24.9 ps
   * - Setup, shift at SS
     - at least 0
     - +4,573.6 ps
   * - Hold, both modes, at SS and FF
     - at least 0, and 10 ps kept for integration
     - +31.0 ps at SS, +15.2 ps at FF
   * - Segment time and throughput
     - at most 7,800 cycles, at least 656 Mb/s
     - 7,045 cycles, 726.8 Mb/s
   * - Die area, aspect ratio, pins
     - release 1.0's (``frozen``, outline goals)
     - 23,326 um2, 1.4004; 0 changes in ports, pins, pin order and outline
   * - Standard-cell area
     - reported
     - 5,811.4 um2 in 36,359 cells
   * - Power on the workload at TT
     - reported
     - 100.86 mW, 78.11 mW of it in the SRAM models
   * - Static IR drop
     - 2% per rail, SRAM power scaled to 1.25 GHz
     - 1.77% on VDD, 1.08% on VSS
   * - Leakage at TT, standard cells
     - reported, before and after recovery
     - 14.479 uW before, 7.933 uW after
   * - Vt mix
     - SLVT at most 32%, RVT at least 30%
     - SLVT 0.4%, LVT 5.9%, RVT 93.7%
   * - Mutants caught, faults caught
     - 85% of 30, 70% of 20 in control logic; every fault
     - 100% and 75%; 8 of 8

Open at release 2.0
~~~~~~~~~~~~~~~~~~~

* DRC on every window is not complete: nine draws on the grade's GDS, all
  passing, checked 136 of the 247 windows, among them 112 of the 116 that
  hold 100 or more standard cells, and 13 of the 94 without standard cells
  (``runs/11_grade_g1250.rst``).
* The static IR drop is read with the block fed over all its M9 pin shapes,
  and the SRAMs' power is a fakeram estimate. VDD reads 1.77% against 2%,
  at the east extrinsic regfiles.
* The abstract and the timing views have not been used at an SoC top.
* Five control mutants survive in sign-off, as in releases 1.0 and 1.1.

Release 3.0
-----------

Release 3.0 is commit ``9e4ce7f``. It adds the compact outline of the
block: release 1.1's function and 1.0625 GHz clock, laid out again on a
die of 168.210 x 120.150 um at 65% starting utilization, with release
1.0's ports on the same edges and in the same order. The release run (run
28 in ``runs/index.rst``) is ``make signoff`` from a clean clone of that
commit with the release bars. All four configurations, ``galingale_det``
(release 1.0), ``galingale_det_eco1`` (release 1.1),
``galingale_det_g1250`` (release 2.0) and ``galingale_det_c65`` (release
3.0), ended in SIGNOFF PASS with nothing on a pending list. Its excerpt is
``runs/14_release_3_0.rst``, and the derivative's record is
``runs/13_compact_c65.rst``.

The derivative
~~~~~~~~~~~~~~

* ``flow/grades/c65.tcl`` is an overlay on ``flow/settings.tcl`` that the
  same stage scripts read when ``GRADE=c65`` is set. It holds the outline
  (429 rows of 3,035 sites) and its starting utilization, which the
  floorplan check holds, release 1.0's pins with positions scaled to the
  compact edges, the floorplans tried with F2 as the default, release 2.0's
  dense M8 straps, the M7 and M9 mesh 3 um east of release 1.0's, and a
  leakage recovery that gives back no slack.
* The constraints and the design description are release 1.1's, and so is
  the RTL. No RTL patch was needed.
* ``signoff/galingale_det_c65.toml`` includes the derivative's locked
  limits (release 1.0's with the die area at 20,220 um2), the shared
  macros, scan and crossings, release 1.0's modes and the clamp's faults.
  Its ``frozen`` table holds release 1.0's ports and pin order.

What the SoC sees
~~~~~~~~~~~~~~~~~

* The same ports, protocol, register map, clocks and port budgets as
  release 1.1.
* A die of 168.210 x 120.150 um (20,210 um2, 3,116 um2 less than release
  1.0's), with the pins in release 1.0's order at the positions of
  ``doc/pins_c65.csv``, and M9 supply pins on its own mesh
  (``doc/integration.rst``). Every view is the derivative's own.

Manifest
~~~~~~~~

``make c65-views`` builds the hand-off folder
``build/grades/c65/flow/views``. The manifest of the release build:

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

Figures
~~~~~~~

From the release run, ``galingale_det_c65``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit or goal
     - Release 3.0
   * - Setup, func at SS
     - at least 0 at 0.941 ns
     - +41.8 ps
   * - Setup, shift at SS
     - at least 0
     - +4,602.6 ps
   * - Hold, both modes, at SS and FF
     - at least 0, and 10 ps kept for integration
     - +39.1 ps at SS, +13.5 ps at FF
   * - Segment time
     - at most 7,800 cycles
     - 7,045 cycles
   * - Die area, aspect ratio, pins
     - at most 20,220 um2, 1.39 to 1.41, release 1.0's ports and pin order
       (``frozen``)
     - 20,210 um2, 1.400; 0 changes in ports and pin order
   * - Standard-cell area
     - reported
     - 5,845.0 um2 in 36,596 cells, 68.13% of the core with the macros
   * - Power on the workload at TT
     - reported
     - 86.70 mW, 66.52 mW of it in the SRAM models
   * - Static IR drop
     - 2% per rail
     - 1.01% on VDD, 1.02% on VSS
   * - Leakage at TT, standard cells
     - reported, before and after recovery
     - 22.924 uW before, 5.391 uW after
   * - Vt mix
     - SLVT at most 32%, RVT at least 30%
     - SLVT 0.1%, LVT 3.1%, RVT 96.8%
   * - Mutants caught, faults caught
     - 85% of 30, 70% of 20 in control logic; every fault
     - 100% and 75%; 8 of 8

Open at release 3.0
~~~~~~~~~~~~~~~~~~~

* DRC on every window is not complete: ten draws on the derivative's GDS,
  all passing, checked 134 of the 221 windows, among them 109 of the 113
  that hold 100 or more standard cells, and 12 of the 87 without standard
  cells (``runs/13_compact_c65.rst``).
* The four extrinsic regfiles' clocks lead their flip-flops by 14.8 to
  39.3 ps at FF instead of about 60 ps, and their clock-pin slew reaches
  71.8 ps at TT against the project's bound of 60 ps
  (``runs/14_release_3_0.rst``). Sign-off's ``clocks`` and hold checks pass.
* The static IR drop is read with the block fed over all its M9 pin shapes,
  and the SRAMs' power is a fakeram estimate.
* The abstract and the timing views have not been used at an SoC top.
* Five control mutants survive in sign-off, as in the earlier releases.
* The global routes are 21% longer than release 1.0's, and the cause was
  not found.

Release 3.1
-----------

Release 3.1 is commit ``29fa33e``. It adds the compact outline with gated
memory clocks: release 3.0's block, function, clocks, outline, pins and
supply pins, with every SRAM clock pin gated by its access. The release run
(run 34 in ``runs/index.rst``) is ``make signoff`` from a clean clone of
that commit with the release bars. All five configurations,
``galingale_det`` (release 1.0), ``galingale_det_eco1`` (release 1.1),
``galingale_det_g1250`` (release 2.0), ``galingale_det_c65`` (release 3.0)
and ``galingale_det_c65lp`` (release 3.1), ended in SIGNOFF PASS with
nothing on a pending list. Its excerpt is ``runs/16_release_3_1.rst``, and
the level's record is ``runs/15_memory_gates.rst``.

The level
~~~~~~~~~

* ``eco/memgate/memgate.patch`` goes on release 1.1's patched copy (``make
  memgate-tree``). Each SRAM wrapper gates its macro's clock pins with a
  ``det_clock_gate`` of its own, and the copy's idle checks cover the 14
  gate enables. The level's design description is written from 1.1's, and
  1.1's clamp faults are written for the copy.
* ``flow/grades/c65lp.tcl`` is an overlay on release 3.0's. It keeps 3.0's
  outline, pins, grid and macro places, keeps rows in the sample and
  extrinsic channels (``tap_row_min`` 9.0), and sets the clock-tree stage's
  memory-gate hookup and scan reassignment. Releases 1.0 to 3.0 build
  without them and keep their manifests' sums.
* ``signoff/galingale_det_c65lp.toml`` includes the level's locked limits
  (release 3.0's, with power on the workload at most 65.0 mW and the
  standard cells' part at most 20.5 mW), the shared macros, scan and
  crossings, release 1.0's modes and the clamp faults. Its ``frozen`` table
  holds release 3.0's ports, pins, pin order and outline.

What the SoC sees
~~~~~~~~~~~~~~~~~

* Release 3.0's slot: the same ports, protocol, register map, clocks, port
  budgets, outline and pins, and the same LEF abstract, byte for byte. The
  project's supply-pin check finds every VDD and VSS shape equal to 3.0's.
* 3.1's own timing views, with longer insertion delays, and its own scan
  chains (``doc/integration.rst``).
* Power on the workload of 58.4 mW against 3.0's 86.7 mW. The saving rests
  on the SRAM models, which charge every clock edge whether the macro is
  accessed or not, so a compiled SRAM would save less.

Manifest
~~~~~~~~

``make c65lp-views`` builds the hand-off folder
``build/grades/c65lp/flow/views``. The manifest of the release build, which
equals that of run 31's build of commit ``3faa38f`` in every sum:

.. code-block:: text

   d3cf59892a5e4a8833f19feda774fac6793745084ca80cfff4154c44050b86fb     37930776  galingale_det.FF.spef
   d3cf59892a5e4a8833f19feda774fac6793745084ca80cfff4154c44050b86fb     37930776  galingale_det.SS.spef
   d3cf59892a5e4a8833f19feda774fac6793745084ca80cfff4154c44050b86fb     37930776  galingale_det.TT.spef
   09f0e68029d5d7d36672ef3f26b54ce8770adb20af51fd1b1bd7b4e318c61f20       108059  galingale_det.func.sdc
   4f8680121aa1231022a3678c16c3b910f6307c02b7b6f606fa8b8505b9165357     51191388  galingale_det.gds
   904226e143dc61c4df03338b89f985ae990f8dba93365eded51abdf9a4b68025        38026  galingale_det.lef
   1fb91533e495d461e9637e53adefda43c2ad999f1ce9733623a16b59b1283bc9     99562903  galingale_det.odb
   e85438cdeb1f6900464f80910451cf0c0fb1f51d02307123d268ee7276ef63f0     14574589  galingale_det.physical.v
   cc05f30902c46701cfeaf8e8fab446b66697674ba5cedac031adf64db0792fea       108213  galingale_det.shift.sdc
   2072a53c0cef916853fd6ce1859ca46807ee2af4b5fc35ec18907cfff023b79a      4550069  galingale_det.v
   558278945ca706a5f28bc07fe69f646b1a99425991bcd352ae213b6f2c08adc1       596346  galingale_det_FF.lib
   067d574e482cbf42eb090cb4a33092c10ba479a1aa5390969e9e6e96d79805e5       591015  galingale_det_SS.lib
   ec7ba1b479e0086b5b3ea00ad00c4f1494949305f00a873aac23a599ab742030       592789  galingale_det_TT.lib
   239530fd05d4c244f801038ba4460aec98bcb8a4cd2d9557e6bf0336d3bbab1d          395  leakage.13_droute.rpt
   388fd6c80b29312fccdc595b2dc4bf87fc712eec7801d0c268364745d552b84f          394  leakage.15_final.rpt
   2fbbf5ce4698c02a07d702e0929867730e118b2e467995d05d50eb7e64fbf72f          416  vt_mix.13_droute.rpt
   aed8324164a5f5834eb942b58ab35e80d620924f62a6f2ace8528ced0a6970fc          418  vt_mix.15_final.rpt

Figures
~~~~~~~

From the release run, ``galingale_det_c65lp``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit or goal
     - Release 3.1
   * - Setup, func at SS
     - at least 0 at 0.941 ns
     - +41.6 ps
   * - Setup, shift at SS
     - at least 0
     - +4,503.9 ps
   * - Hold, both modes, at SS and FF
     - at least 0, and 10 ps kept for integration
     - +36.4 ps at SS, +16.0 ps at FF
   * - Segment time
     - at most 7,800 cycles
     - 7,045 cycles
   * - Die area, aspect ratio, pins
     - at most 20,220 um2, 1.39 to 1.41, release 3.0's ports, pins, pin
       order and outline (``frozen``)
     - 20,210 um2, 1.400; 0 changes
   * - Standard-cell area
     - reported
     - 5,803.6 um2 in 36,302 cells
   * - Power on the workload at TT
     - at most 65.0 mW
     - 58.37 mW, 38.48 mW of it in the SRAM models
   * - Standard cells' power
     - at most 20.5 mW
     - 19.89 mW
   * - Static IR drop
     - 2% per rail
     - 1.02% on VDD, 0.96% on VSS
   * - Leakage at TT, standard cells
     - reported, before and after recovery
     - 14.795 uW before, 5.500 uW after
   * - Vt mix
     - SLVT at most 32%, RVT at least 30%
     - SLVT 0.1%, LVT 3.1%, RVT 96.7%
   * - Hold buffers
     - at most 3,200
     - 3,185 (186 scan, 2,999 data, 0 at SRAM inputs)
   * - SRAM clock lead at FF, clock-pin slew at TT
     - 60 ps within 20 ps, at most 60 ps
     - 54.6 to 61.3 ps, at most 51.2 ps
   * - Mutants caught, faults caught
     - 85% of 30, 70% of 20 in control logic; every fault
     - 96.7% and 75%; 8 of 8

Open at release 3.1
~~~~~~~~~~~~~~~~~~~

* The power saving rests on the fakeram models (above).
* DRC on every window is not complete: ten draws on the level's GDS, all
  passing, checked 142 of the 221 windows, among them 111 of the 115 that
  hold 100 or more standard cells (``runs/15_memory_gates.rst``).
* The static IR drop is read with the block fed over all its M9 pin shapes.
* The abstract and the timing views have not been used at an SoC top.
* Five control mutants survive in sign-off, as in the earlier releases, and
  one more in the whole draw: a sample RAM's memory-gate enable stuck at 1,
  which the idle checks catch.
* The data paths' hold buffers rose from 2,445 to 2,999 for a cause not
  found, and the lanes' nets stay about 11% longer than release 1.0's.

Release 4.0
-----------

Release 4.0 is commit ``a1ac8de``, the four-detector cluster
``galingale_quad``: release 3.1's block four times as a hardened macro behind
registered ports, signed off at two levels (``doc/integration.rst``,
``runs/17_cluster.rst``). The release run (run 44 in ``runs/index.rst``) is
``make signoff`` from a clean clone of that commit with the release bars. All
six configurations ended in SIGNOFF PASS, with nothing on a pending list, and
the views of releases 1.0 to 3.1 equal their manifests. Its excerpt is
``runs/18_release_4_0.rst``.

The level
~~~~~~~~~

* ``rtl/quad/`` holds the cluster's own RTL, and its design description
  (``make quad-design``) adds it to release 3.1's patched copy.
* ``flow/grades/quad.tcl`` is the cluster's overlay on the flow's settings,
  and ``flow/quad/`` holds its floorplan, block placement, pins, grid, scan
  stitching, clock tree and fill. The other stages are the block's scripts.
* ``signoff/galingale_quad.toml`` includes the locked limits and the bump
  grid that ``make quad-bumps`` writes at a pitch of 27 um
  (``signoff/galingale_quad.bumps.toml``, generated and committed). Its
  ``galingale_det`` macro takes the LEF, GDS and Liberty of release 3.1's
  build, whose views equal 3.1's manifest below.

Manifest
~~~~~~~~

``make quad-views`` builds the hand-off folder ``build/quad/flow/views``.
The manifest of the release build, which equals run 38's:

.. code-block:: text

   305c6a00d8337c7384d7f61f34c304e719ef525faf2b8812489f36a175577f80     14065404  galingale_quad.FF.spef
   305c6a00d8337c7384d7f61f34c304e719ef525faf2b8812489f36a175577f80     14065404  galingale_quad.SS.spef
   305c6a00d8337c7384d7f61f34c304e719ef525faf2b8812489f36a175577f80     14065404  galingale_quad.TT.spef
   7072d68163b54b5f08648a429c7a69dac39e4f16fa4ad027d8d6bb8ce9d98638       278614  galingale_quad.func.sdc
   815c0270d33c1b7015036c2082d12780a0174f0725ef9122ebf6bf41044455b9     89556642  galingale_quad.gds
   6928f7b1ad771096d7bc8657a85da4625d384c1c41dae68c32a1fc1887bb1923       112464  galingale_quad.lef
   b5826e8db5c9ce24378c5bc638efe9a6ce1afb140aa43aa932c8b346513843b9    116168453  galingale_quad.odb
   5ef8669c2c9c0297f4fd48de62568f2476856ebb78e91bee771cbb73fd8d00c1     24353774  galingale_quad.physical.v
   d7783476a923ff78b8c23558c4376dd19657f537aaacb8f8416de712369a0a44       278662  galingale_quad.shift.sdc
   f6ce6a2db983b89c632d772193eb187868279e584194033ce1db2002fe9b1ce4       837907  galingale_quad.v
   9bbe9d9a725e1fdc86665d88aff76103a274aa06cea821f32f216deb96fc250c      1653370  galingale_quad_FF.lib
   aa069254337967701169a63e291e16448afe551b21d71364196c04f9d01fdbe9      1683285  galingale_quad_SS.lib
   2a67b6cfe6ccb93abca793b3b4b20ee577812c4f91cafa04b720b20a57309346      1668747  galingale_quad_TT.lib
   e007666546007a6e0c16c89744f053577392f6330ae7b94f970eb10938dc1b22          390  leakage.13_droute.rpt
   57d4f7a95127d4f3b240740f41576cd83a903879d6ac1cbbdb303fb7bb1d50e2          390  leakage.15_final.rpt
   d64a0350a84e7442006b5eeddc6f99dacb63835be9a017e8baa530512e6b1a51          415  vt_mix.13_droute.rpt
   ef9bb4777195f4d61f4e8306b5af03987634bde95c6e935fb255cf04f89ac8bd          417  vt_mix.15_final.rpt

Known limitations
~~~~~~~~~~~~~~~~~

* Two mutants of sign-off's draw survive the cluster's bench (21 and 97).
  Read from the RTL, neither can change a port.
* The block's views model ``func`` alone, so the cluster's ``shift``
  timing through the blocks is judged flat (``doc/integration.rst``).
* The bump pitch of 27 um is finer than an SoC usually offers.
* DRC was run on 10 draws, which checked 836 of the cluster's 1040
  windows, not on every window.

Release 4.1
-----------

Release 4.1 is commit ``eb0917e``, the cluster clocked from the middle of the
column, ``galingale_quad_mid``: release 4.0's cluster in 4.0's slot with
``clk`` on the west edge at 196.572 um, the clock trees rooted beside their
ports and the slices' aim held at SS, TT and FF (``doc/integration.rst``,
``runs/19_quad_mid.rst``). The release run (run 49 in ``runs/index.rst``) is
``make signoff`` from a clean clone of that commit with the release bars.
All seven configurations ended in SIGNOFF PASS, with nothing on a pending
list, and the views of releases 1.0 to 4.0 equal their manifests. Its
excerpt is ``runs/20_release_4_1.rst``.

The level
~~~~~~~~~

* ``flow/grades/quad_mid.tcl`` is an overlay on 4.0's cluster settings, and
  ``flow/quad_mid/`` holds its pin, clock-tree and routed stages. The other
  stages are 4.0's cluster scripts, run in ``build/quad_mid`` (``make
  quad-mid-TARGET``).
* ``signoff/galingale_quad_mid.toml`` includes the locked limits and 4.0's
  bump grid, takes 4.0's design description and release 3.1's block views,
  and holds ports, pins and outline to 4.0's final DEF with ``clk``
  excepted. ``make quad-mid-slot`` holds each edge's pin order and the
  abstract's supply pins to 4.0's.

Manifest
~~~~~~~~

``make quad-mid-views`` builds the hand-off folder
``build/quad_mid/flow/views``. The manifest of the release build, which
equals run 47's:

.. code-block:: text

   d94fc98a290c99d074c0b0ccc1aa9694b2636952c975890a9c395d99c8358de6     14030911  galingale_quad.FF.spef
   d94fc98a290c99d074c0b0ccc1aa9694b2636952c975890a9c395d99c8358de6     14030911  galingale_quad.SS.spef
   d94fc98a290c99d074c0b0ccc1aa9694b2636952c975890a9c395d99c8358de6     14030911  galingale_quad.TT.spef
   dbfac0896c45c4f08e4a20b242366f7d7ab8579dcf4d55f4b725758355f5d12f       278528  galingale_quad.func.sdc
   e2225395c9119d81b4f30813e3ff8db8299360903f2cab362e828fb1ffe8f0a5     89153750  galingale_quad.gds
   853333831af1d67ec5b59b160c3f93222f9c65b9a7976923411df6740d9c12f4       112469  galingale_quad.lef
   1739d0ac3771678b59e76fec7d680882c5a5141a1ada7c35bd4dde4928d22eed    115648671  galingale_quad.odb
   4d81e255526c2fdc949c40e8f0bd35cadd7cf2b2dac10e2d4ffa38bd6e893153     24395421  galingale_quad.physical.v
   60454ceccbcb716b569ca87231eef16dea499ee1606ed50fe449573ff940c149       278576  galingale_quad.shift.sdc
   f94478e542c462b92fe8d202b3d35f0316a0784e7030e49a1f5d2032649369e6       775281  galingale_quad.v
   881258871719900f187203f757fe587aefbaa09ebce170c914f01df9b572709f      1585647  galingale_quad_FF.lib
   71e01600e2d7a1a1ae2bdde3f1f19e776b2122dbf190ea5c0a583c5b1dd445e9      1620026  galingale_quad_SS.lib
   71886a320455b77c8326bb6f6d04b1b6dcb544da214605a152cd6a541fc7e176      1612868  galingale_quad_TT.lib
   72cbb295709a2af6463a4e8fbb25fb3a66ec52af90e88c5ad984eb5280df2247          390  leakage.13_droute.rpt
   8659e6c762da25a6814b676d2ca61b29a0e891792c8be646d226d70c4daa901f          390  leakage.15_final.rpt
   ecb08df9a40204b01e509af380abf0fa1bbcb4e89b5e55b46d40b8b77763bc11          416  vt_mix.13_droute.rpt
   dd966caf79abc00bd77259f4947d01aa058fc5616879bd72333b1f2a6a5c21c1          418  vt_mix.15_final.rpt

Known limitations
~~~~~~~~~~~~~~~~~

* The aim is sized at SS and FF and only checked at TT, where ``reg_clk``
  reads 6.4 ps.
* 1,401 hold buffers remain, most on the port paths into the slices.
* Two mutants of sign-off's draw survive the cluster's bench (21 and 97), as
  in 4.0.
* The block's views model ``func`` alone, so the cluster's ``shift`` timing
  through the blocks is judged flat (``doc/integration.rst``).
* The bump pitch of 27 um is finer than an SoC usually offers.
* DRC was run on 10 draws, which checked 828 of the cluster's 1040 windows
  and 300 of the 320 that reach its strips, channels and edges, not on every
  window.

Releases 3.1.1 and 4.1.1
------------------------

Releases 3.1.1 and 4.1.1 are commit ``f0f1d54``. Release 3.1.1,
``galingale_det_c65st``, is release 3.1's block with the status crossing held
across a core reset. Release 4.1.1, ``galingale_quad_st``, is release 4.1's
cluster on 3.1.1's block, with LLR slices that leave a segment's last beat in
its detector until the beat has left the cluster. Both are laid out again in
their predecessors' slots (``doc/integration.rst``,
``runs/21_status_mends.rst``). The release run (run 53 in ``runs/index.rst``)
is ``make signoff`` from a clean clone of that commit with the release bars.
All nine configurations ended in SIGNOFF PASS, with nothing on a pending
list, and the views of releases 1.0 to 4.1 equal their manifests. Its excerpt is ``runs/22_release_3_1_1.rst``.

The level
~~~~~~~~~

* ``eco/status/status.patch`` goes on release 3.1's patched copy (``make
  status-tree``). In ``rtl/det_regs.v`` the core's acknowledge runs through a
  core reset, and a core that leaves reset within a transfer takes the held
  settings again. It adds ``rtl/quad/quad_llr_slice.v`` and the cluster bench's
  runs ``last_beat_hold`` and ``decoder_holds``.
* ``flow/grades/c65st.tcl`` is release 3.1's overlay with a folder of its
  own. ``flow/grades/quad_st.tcl`` is release 4.1's with 3.1.1's block views,
  the tree stage's aim goals of its first build, no ``CKINVDC`` cell in its
  trees, and stronger buffers on ``rst_n``'s tree in the routed stage.
* ``signoff/galingale_det_c65st.toml`` and ``signoff/galingale_quad_st.toml``
  include release 3.1's and 4.1's locked limits. Their ``frozen`` tables hold
  3.1's and 4.1's ports, pins, pin order and outline. The configurations of
  releases 1.0 to 3.1 take the status crossing from
  ``signoff/galingale_det.status.toml``, whose reason states the fault.

Manifest of release 3.1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

``make c65st-views`` builds ``build/grades/c65st/flow/views``. The manifest of
the release build, which equals run 51's:

.. code-block:: text

   2a37f08ecf11fd26afd750f81c91b8ba19300f77255f0d76f45300a8e568662a     37840693  galingale_det.FF.spef
   2a37f08ecf11fd26afd750f81c91b8ba19300f77255f0d76f45300a8e568662a     37840693  galingale_det.SS.spef
   2a37f08ecf11fd26afd750f81c91b8ba19300f77255f0d76f45300a8e568662a     37840693  galingale_det.TT.spef
   8f98a2ec879e316dd6cad30a8d9a81bd1f8d47cd4b7a03aacd1138365937d850       114281  galingale_det.func.sdc
   ebeb4845a7e3fbdde810d602f20071b42b50f1726dce49e2f2a46176dca57694     51320128  galingale_det.gds
   904226e143dc61c4df03338b89f985ae990f8dba93365eded51abdf9a4b68025        38026  galingale_det.lef
   88658eda9dcfe6881d2b4c6ae3bf3b5917cf81d8d54fb4f0b265b2a82abbd124     99543372  galingale_det.odb
   1d43519911009a9cc896cbd6cb4ee67a86b4399170add46c7a6cbbcee72e7f74     14566658  galingale_det.physical.v
   ab09721080f5695dbce83161a378b06043535a6df19bbe54eab5dbcc2f0ab116       114435  galingale_det.shift.sdc
   d57344347efefceee35ea339db05ace80eabfa82c279c251b722dedd15cce8c6      4497713  galingale_det.v
   2031ff0e7797d39745fb9f24fa1abc3357782f2b3b47be4bba2f75b891000ba0       606524  galingale_det_FF.lib
   53ec3a9fe2ae30301dd95839b4d8e3121ccfdfde80fe60f7faa95d5e31bbbafa       592235  galingale_det_SS.lib
   617948c46e7044cbebe0eff379fda2c8cabae898a89477b472b644fa99f1ffd9       590054  galingale_det_TT.lib
   aab465a777acfa5a30ea5e8ae038e9c034a85964a33dcbc97a0291022224c4ce          395  leakage.13_droute.rpt
   f32cafcb1c23147a25209d61566640eddcd7876724d21e90e9afd4959d80c5c0          394  leakage.15_final.rpt
   919febc7b62e1b50272aa2566d6fc9145f2aec875f55a12e79f7ef40dc616b7d          416  vt_mix.13_droute.rpt
   b8001cb1acd850e25a0839277b364b09b0675d06e37d8c364ae7f0d1792fa2be          418  vt_mix.15_final.rpt

Manifest of release 4.1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

``make quad-st-views`` builds ``build/quad_st/flow/views``. The manifest of
the release build, which equals run 52's:

.. code-block:: text

   db35b05b26cdea531ff46172c8a5a5c8f2fd468468fe8d265ec171757f2242d5     13323380  galingale_quad.FF.spef
   db35b05b26cdea531ff46172c8a5a5c8f2fd468468fe8d265ec171757f2242d5     13323380  galingale_quad.SS.spef
   db35b05b26cdea531ff46172c8a5a5c8f2fd468468fe8d265ec171757f2242d5     13323380  galingale_quad.TT.spef
   119264a37938b1e5d3682b2d3a6db6675d34df61ccc52d23438973a4c33ea1a9       275460  galingale_quad.func.sdc
   06b0072eb7acc4e23a809942a5c05060fc3dd6337d2dfa34d1a109a8299dd0f4     89210732  galingale_quad.gds
   853333831af1d67ec5b59b160c3f93222f9c65b9a7976923411df6740d9c12f4       112469  galingale_quad.lef
   584ecc863acd261df3f2fc3b1ba726a590bdd80e70366b9f6a0e238c3537d134    115405501  galingale_quad.odb
   4d37efd4236607ea01a16c5250bf4366022800c31d5d88a2e5f127529acbef61     24402351  galingale_quad.physical.v
   ffc9a8f60897dae42e264db390ea74496bf23ad3eb53739612112da36ddbe969       275508  galingale_quad.shift.sdc
   a4df419a7ca327bfef4e15d8ace5f34239fc6ccaf11dac14c8c4c7ec74629b9e       769406  galingale_quad.v
   249f399e1b9141a0f2257ddd1b9874baa2923f83f6ed05367e13188e2ed7284a      1602627  galingale_quad_FF.lib
   f26bb3eca3cb559efc9269f3930faba5f2014ca9ef46aa0a9b4c982f46a8d9f2      1616897  galingale_quad_SS.lib
   716f35b91be8562ab47a094975786ef8b779472e1a01614dbf940da8b410322e      1634899  galingale_quad_TT.lib
   43b9e9309bf5450b332ce9345376b944c4fddf1ea7973c26b03845eacc6833cd          390  leakage.13_droute.rpt
   35b960ba06766bb4f51f98580b06e63aeab2044a7ccca64f3c89222e34720d11          390  leakage.15_final.rpt
   8cb3bebf1543c6026478eef4bc3d28bfee4768947284f8a37311d3cfeb1d557e          416  vt_mix.13_droute.rpt
   43f2ba4da2dedf7eb9e87f8a2962950949440e9a191ab0f970a24f1973a35401          418  vt_mix.15_final.rpt

Known limitations
~~~~~~~~~~~~~~~~~

* Releases 1.0 to 4.1 keep their faults as released (README).
* Release 4.1.1's LLR ports pause at least two cycles after each ``llr_last`` beat.
* Mutant 24 of 3.1.1's draw survives sign-off's bench and changes no port.
  Mutants 24 and 101 of 4.1.1's draw, 4.1's 21 and 97, survive the cluster's
  bench, as at 4.1.
* DRC was run on draws, not on every window (``runs/21_status_mends.rst``).
