Project checks on bad inputs
============================

Each check that the project writes was run once on a deliberately damaged
input, in a scratch copy under ``build/``, and seen to fail. The damaged
copies were not kept. The table gives the damage and what the check printed.

.. list-table::
   :header-rows: 1

   * - Check
     - Damage
     - Outcome
   * - ``model/test_model.py``
     - Extrinsic rounding without the +3 for negative values
     - 5 tests failed (rounding, prior removal, saturation, two case
       reproductions)
   * - ``model/test_model.py``
     - One line of ``base.llr.hex`` changed
     - Case reproduction failed, and the model's ``--expect`` failed
   * - Lane unit test
     - Rounding without the +3 in ``det_llr``
     - 4166 passed, 266 failed
   * - Lane unit test
     - Vectors built for the wrong latency
     - Timing and window-store checks failed
   * - Testbench
     - One bit flipped in a copy of ``base.llr.hex``
     - ``mismatch base 1 column 187 track 3: got -32 expected -28``
   * - Testbench
     - ``h1`` written one bit off
     - 223 columns differ in ``iters`` segment 0
   * - Testbench
     - The mutants ``~rst_n`` stuck at 0 in ``u_reg_reset`` and
       ``drain_active`` stuck at 0 in the busy bit
     - ``test_mode`` run failed on both in Verilator and the simulator
   * - Three-lane run
     - The same flipped expected bit
     - ``0 passed, 2 failed``
   * - Floorplan check
     - ``smp_valid`` moved to the east edge in a DEF copy
     - ``FAIL pin_sides smp_valid on the east edge (planned west)``
   * - Flow check
     - A constraint on a misspelled port, and ``llr_ready``'s input delay
       removed
     - ``FAIL constraints ... port 'smp_dta*' not found``, and
       ``FAIL constrained ... llr_ready``
   * - Scan shift simulation
     - SI pins of two flip-flops in chains 3 and 5 swapped
     - Chain 3 starts at ``scan_in[5]``, chain 5 is 311 long, both fail
   * - Scan shift simulation
     - One SI tied low, and one clock gate's SE tied low
     - 200 scan flip-flops on no chain, and 231 of 408 bits wrong in chain 0
   * - Four-state reset check
     - Bench copy without reset
     - Every core output unknown, the read never acknowledged
   * - Vt-mix check
     - Netlist copy with every RVT cell renamed SLVT
     - ``FAIL`` at 92.7% SLVT
   * - Leakage report
     - Platform copy whose ``fakeram7_64x256`` Liberty has no cell
     - ``no Liberty cell for fakeram7_64x256``
   * - Hold-buffer report
     - The database of stage ``8_spares``, which holds no hold buffer
     - ``FAIL  hold buffers: no cell named hold* in build/flow/8_spares.odb``
   * - Reset and idle checks (``make idle``)
     - Each of the five surviving control mutants, built by hand in an RTL
       copy, and six more damaged copies
     - Every copy failed, as ``runs/06_surviving_mutants.rst`` lists

   * - ECO bench (``make eco-bench``), release 1.1
     - The patched bench and cases on release 1.0's RTL (a copy of the
       ECO's design description listing ``rtl/``)
     - All 12 runs fail, for example ``ERROR llr_data of iters 0 column 0
       track 3 is -32, below the port's minimum of -31`` and ``BENCH FAIL:
       40 errors in run iters``
   * - Count of LLRs of -32 (``eco/llr31/count_low.py --none``)
     - Release 1.0's cases
     - ``FAIL: 16694 LLRs of -32 in tests/cases``
   * - Proof of the lanes' output stage (``make eco-check``)
     - Release 1.0's final netlist
     - ``FAIL lane 0: ext_value[0] differs from release 1.1 on 129120 of
       524288 patterns``, and the same in lanes 1 to 3
   * - DRC window union (``scripts/drc_windows.py``)
     - A run folder whose report lacks the note on the windows drawn; a
       folder in which one window's clip was copied over another; the
       same DEF given twice to ``--changed``; ``--complete`` on one run
     - ``the drc check has no note on how many windows the deck ran``,
       ``windows 3 and 8 both map to (7,4)``, ``the two DEF files route
       every net alike``, ``197 of 247 windows are unchecked``
   * - Grade constraints (``scripts/grade_sdc.tcl``)
     - A functional constraint file that sets ``clk_period`` twice; no
       grade named
     - ``sets clk_period on 2 lines, not on one``, ``GRADE names no grade``
   * - Grade design description (``scripts/grade_design.py``)
     - An overlay with the bench period equal to the target, and one with
       0.790 ns
     - ``reg_clk is exactly 5 bench periods of clk``, ``bench period 0.79 ns
       is not within 1% below the target 0.8 ns``
   * - Pins from release 1.0's floorplan (``flow/pins.tcl`` with
       ``pin_source``)
     - A copy of ``3_pins.def`` without ``clk``; a copy whose M4 pins carry
       a mask
     - ``places 227 pins of the 228 signal ports``, ``pin entry not read
       in ... llr_data[0]``
   * - Floorplan check, outline item
     - An overlay with 461 rows in place of 462
     - ``FAIL  outline ... (frozen: 461 rows of 3267 sites)``
   * - Hold margin (``make hold-margin``)
     - A margin of 50 ps on release 1.0's final layout
     - ``FAIL  hold shift FF: 16.1 ps (at least 50)``, exit 1
   * - Routed wire occupancy (``scripts/route_density.py``)
     - An unrouted DEF (``1_floorplan.def``), and an empty file
     - ``no routed wires on M2 to M7``, ``no units or no NETS section``
   * - Reset and idle checks on a grade (``make g1250-idle``)
     - The grade's design description and patched bench on release 1.0's
       RTL
     - ``0 passed, 12 failed``
   * - Clamp faults (``[[fault]]`` entries of ``galingale_det_eco1`` and
       ``galingale_det_g1250``)
     - Each of the eight patches of ``tests/faults/llr31``, tried by hand
       on a copy of the patched tree before sign-off ran them
     - Each failed all 12 bench runs, with an LLR of -32 or a mismatch
   * - Supply pins against release 1.0's (``make g1250-supply-pins``,
       ``scripts/supply_pins.py``)
     - An abstract of the 1.25 GHz grade's first M8 pattern (commit
       ``429d270``'s overlay, built through ``6_grid`` in a worktree),
       against release 1.0's final LEF
     - ``only in the reference: M9 6.960 2.151 8.560 127.360``, ``only in
       the candidate: M9 6.960 2.151 8.560 126.909``, ``FAIL: supply pins
       differ in 1 place``, exit 1. The current pattern's abstract passes
   * - Scaled pins (``flow/pins.tcl`` with ``pin_scaled``)
     - Release 1.0's pins on the compact die, where six scan pins stand one
       track apart, before the move to two tracks was written
     - ``scan_in[15] stands 0.048 um from scan_in[14] on the south edge,
       less than two tracks``
   * - Bands of a floorplan (``scripts/floorplan_bands.py``)
     - A DEF cut off inside its components, and the compact outline's DEF
       with the macro LEFs alone
     - ``no COMPONENTS section``, ``TAPCELL_ASAP7_75t_R of
       PHY_EDGE_ROW_0_Left_330 is in no LEF given``, exit 1
   * - Pin table (``scripts/pin_table.py``)
     - A DEF cut off before its pins, and a DEF with ``smp_valid`` renamed
     - ``no units, die area from the origin or PINS section``, ``the
       reference has no pin smp_valid_renamed (1 missing)``, exit 1
   * - Congestion map (``scripts/congestion_map.py``)
     - A guide file cut off inside a net
     - ``unparsed line: 14307``, exit 1
   * - Idle checks of the memory gates (``make c65lp-idle``)
     - The patched copy with the regfile wrapper's read-gate enable tied
       high, and with the sample-RAM wrapper's gate enable tied high
     - ``SRAM strobe or memory gate high 15 edges after rst_n fell:
       u_extr_bank.u_ram[0].u_sram.u_read_gate ...`` (and the four sample
       RAM gates), ``0 passed, 12 failed`` for each
   * - SRAM power and duty (``scripts/sram_power.py``)
     - A run folder without ``report.json``, and one whose activity file is
       cut off after 300 bytes
     - ``no /tmp/badrun/report.json``, ``no activity on
       u_extr_bank.u_ram[0].u_sram.u_macro.ren_in or ...rclk``, exit 1
   * - Wire by unit (``scripts/wire_by_unit.py``)
     - Release 1.0's ``13_droute.def`` cut off after 2 MB
     - ``no END COMPONENTS``, exit 1

The four-state check also failed once on the real synthesized netlist, when
the core reset was released before the register domain's. That led to the
power-up rule in ``doc/interface.rst``, and the check now follows it.
