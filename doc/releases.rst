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
