Placement on the designed floorplan
===================================

The flow ran from synthesis through floorplan, macro and pin placement, scan
replacement, taps, power grid, global placement, scan stitching, repair and
detailed placement in about 30 s on 8 threads. Clocks are ideal at this
stage.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - Die
     - 180.738 x 129.060 um (ratio 1.400)
   * - Utilization at the floorplan
     - 56.00% (5,288 um2 of standard cells after scan replacement, 7,045 um2
       of macros, 22,006 um2 of core)
   * - Setup at SS
     - WNS +29.1 ps, TNS 0
   * - Hold at SS
     - WNS +21.5 ps
   * - Hold at FF
     - WNS -3.6 ps, TNS -45.5 ps, all at SRAM inputs
   * - Scan chains
     - 32, longest 261, ``reg_clk`` alone on chain 0
   * - Floorplan check
     - 15 of 15 items pass

The worst setup paths at SS are the LLR unit's last adder (from the branch
totals to the 12-bit LLR) and one branch-metric stage. From ``make timing``:

.. code-block:: text

        slack  startpoint                                                   endpoint
         29.1  g_lane[3].u_lane.u_llr.total[4]/QN                   g_lane[3].u_lane.u_llr.llr[10]/D
         31.6  g_lane[1].u_lane.u_llr.total[35]/QN                  g_lane[1].u_lane.u_llr.llr[10]/D
         34.3  g_lane[0].u_lane.u_llr.total[36]/QN                  g_lane[0].u_lane.u_llr.llr[10]/D
         37.6  g_lane[0].u_lane.ideal[10]/QN                        g_lane[0].u_lane.u_acquisition_bmu.branch_metric[13]/D
         44.7  g_lane[0].u_lane.u_llr.total[36]/QN                  g_lane[0].u_lane.u_llr.llr[11]/D

The FF hold misses all end at SRAM address and data pins. They are expected
while clocks are ideal: the clock tree stage hangs the SRAM clock pins on the
register tree and repairs hold at both corners.

No RTL change was needed for placed timing, which is inside the target of
-47 ps (5% of the period) with 29 ps to spare.

The picture of this placed design is ``doc/images/galingale_det_placed.png``.
