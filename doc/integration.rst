Galingale-DET integration notes
===============================

You place Galingale-DET as a hard block of 180.738 x 129.060 um. The SoC
carries four instances. Each is a flat ASAP7 layout with its own clock trees,
power grid up to M9 and scan chains. This document gives what you need at the
top level. The ports and their behaviour are in ``doc/interface.rst``.

Views
-----

``make views`` writes every view into ``build/flow/views/`` from the routed
database.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - Layout
     - ``galingale_det.gds``
     - The SRAMs are black boxes, to be merged with the memory compiler's
       layouts
   * - Abstract
     - ``galingale_det.lef``
     - Pins on their edges, obstructions on M1 to M9, supply pins on M9
   * - Timing
     - ``galingale_det_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - Each written with one corner loaded, from constraints without a
       driving cell
   * - Netlist
     - ``galingale_det.v``
     - The routed netlist, with scan
   * - Parasitics
     - ``galingale_det.SS.spef``, ``.TT.spef``, ``.FF.spef``
     - ASAP7 has one set of extraction rules, so the three are equal
   * - Constraints
     - ``galingale_det.sdc``
     - The functional constraints that the block was closed against

Note that the timing views leave out the exceptions that use ``-through`` or
``-to`` (the bounds on the clock crossings and the reset inputs), so the
models can be tighter than the block. Time those paths flat if your top
needs them.

Pins and floorplan
------------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - West
     - ``smp_*``, which face the equalizer
   * - East
     - ``llr_*``, which face the channel to the decoder
   * - North
     - ``reg_*``, ``reg_clk``, ``reg_rst_n``
   * - South
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[31:0]``,
       ``scan_out[31:0]``

Signal routing inside the block uses M2 to M7, and M8 and M9 carry only the
block's power mesh. The abstract obstructs every metal layer over the block,
so top-level signals route around it, and the top's grid joins the block's
supply pins on M9.

Clocks and budgets
------------------

The block was closed with the port budgets of the specification, measured
from the mean clock arrival at the block's registers:

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay
     - Output delay
     - Load
   * - ``smp_*``
     - 40% of the ``clk`` period
     - 40%
     - 2 fF
   * - ``llr_*``
     - 45%
     - 45%
     - 10 fF
   * - ``reg_*``
     - 50% of the ``reg_clk`` period
     - 50%
     - 4 fF
   * - ``scan_*`` in functional mode, every port in shift mode
     - 50%
     - 50%
     - 4 fF

Every input and clock was timed with a ``BUFx4_ASAP7_75t_R`` driver. The
``clk`` insertion delay is about 297 ps at SS and 163 ps at FF, and
``reg_clk``'s 121 ps and 65 ps. Balance your tree to these latencies.

Resets
------

At power-up you assert both resets and release ``rst_n`` no earlier than
``reg_rst_n``. Either reset can later be applied alone. The block
synchronizes both in assertion and release, so each must be held for at
least four cycles of its clock with the clock running. ``test_mode`` bypasses
the synchronizers for test and must be 0 in functional use.

Power
-----

The block's supplies are ``VDD`` and ``VSS`` on its M9 straps. The static IR
drop inside the block is 1.69% on ``VDD`` and 1.00% on ``VSS`` when it is fed
over all its M9 pin shapes, against a budget of 2% per rail that the
specification gives to the block. Your top-level grid adds its own drop, so
the total at the cells is the sum of the two. The workload power is 86.4 mW,
of which 66.5 mW are the SRAM models' figures.

Scan
----

The block has 32 chains of at most 261 flip-flops. Chain 0 holds the
``reg_clk`` domain (148 flip-flops) and chains 1 to 31 the ``clk`` domain.
The scan flip-flops have inverting outputs, so a chain inverts the pattern
when its length is odd. Shift at 100 MHz with ``scan_en`` = 1 and
``test_mode`` = 1.
