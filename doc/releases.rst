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
