Runs
====

Each row is one run of the flow that decided something. Timing is at SS
(setup) and at SS and FF (hold), with 5% OCV and 28 ps of setup uncertainty.
Before the clock tree, clocks are ideal. Slack is in ps and area in um2 of
standard cells (scan flip-flops included, macros not).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS (SS / FF)
     - Overflow
     - DRC
     - Area
     - Record
   * - 1
     - ``de163ce``
     - synthesis
     - -115 (estimate)
     - -4,078
     -
     -
     -
     - 4,522
     - ``runs/01_first_synthesis.rst``
   * - 2
     - ``de163ce``
     - detailed placement
     - +29
     - 0
     - +21.5 / -3.6
     -
     -
     - 5,288 at the floorplan
     - ``runs/02_placement.rst``
