Surviving mutants and the idle checks
=====================================

The mutant check of sign-off draws 30 mutants over all modules and 20 more in
control logic. Five control mutants, numbers 99, 100, 103, 104 and 105,
survive every run of the testbench. Each one changes the reset value of a read
strobe or the enable of a clock gate, and none of them changes a port. The
idle levels of the SRAM strobes and clock-gate enables are now specified in
``doc/spec.rst`` (section "Clocks, resets and modes"), and ``tests/idle``
checks them inside the RTL. The checks catch all five, but sign-off cannot
count them, so the five remain survivors there.

The run was made from commit ``a90c1e3``, which holds the specification and
the checks, with this command:

.. code-block:: text

    signoff run signoff/galingale_det.toml --only lock,design,bench,coverage,mutants --out build/signoff_mutants -j 4

The working tree also held uncommitted edits in ``flow/``, ``scripts/`` and
the ``Makefile``, which none of these checks reads. From its console output:

.. code-block:: text

    PASS  design       14 of 14 items passed, 20 s
    PASS  bench        16 of 16 items passed, 83 s
    PASS  coverage     3 of 3 items passed, 84 s
    PASS  mutants      2 of 2 items passed, 216 s
            note: survivor 99 (control): rtl/det_sequencer.v:215: bit 0 of a constant inverted in 'if (rst) begin', in the logic of u_sequencer.read_fwd
            note: survivor 105 (control): rtl/det_lane.v:57: bit 0 of a constant inverted in 'if (rst) begin', in the logic of g_lane[2].u_lane.llr_valid_5
    SIGNOFF PARTIAL galingale_det (not signed off): 5 passed; not run: gatesim, ...

Every one of the 12 bench runs passed.

Mutant figures
--------------

The three runs drew the same mutants, because the RTL did not change between
them. The run at ``32cc3a4`` was made on an export of that commit under
``build/signoff_mutants_prior``, without the ``lock`` check.

.. list-table::
   :header-rows: 1

   * - Commit
     - Output folder
     - All mutants caught
     - Control mutants caught
     - Control survivors
   * - ``32cc3a4``, before the gapped case
     - ``build/signoff_mutants_prior/run``
     - 30 of 30 (100%)
     - 14 of 20 (70%)
     - 97, 99, 100, 103, 104, 105
   * - ``a450e58``, with the gapped case
     - ``build/signoff_mutants_before/run``
     - 30 of 30 (100%)
     - 15 of 20 (75%)
     - 99, 100, 103, 104, 105
   * - ``a90c1e3``, with the idle checks
     - ``build/signoff_mutants``
     - 30 of 30 (100%)
     - 15 of 20 (75%)
     - 99, 100, 103, 104, 105

The bars are 85% of all mutants and 70% of control mutants.

Mutant 97 inverts the load select of lane 0's acquisition recursion
(``rtl/det_acs.v:53``), so that the acquisition starts from its running
metrics instead of zero. Commit ``a450e58`` added segment 3 of
``tests/cases/extreme.*``, the gapped segment, whose paths fail to merge
within a window. Mutant 97 is caught by that case in both later runs. In
``build/signoff_mutants/mutants/runs/97.log`` segments 0 to 2 of the
``extreme`` run match, and segment 3 fails:

.. code-block:: text

    ERROR mismatch extreme 3 column 146 track 2: got 31 expected 18
    ERROR segment checked: extreme 3, 99 columns differ
    BENCH FAIL: 5 errors in run extreme

Survivors
---------

The testbench (``tb/galingale_tb.sv``) stays at the ports. Sign-off's rules
for the bench forbid references inside ``dut``, and the gate-level runs use
the synthesized netlist, which is one flat module where no path such as
``dut.u_sample_bank.u_ram[0].u_sram.rd_en`` exists. The checks therefore live
in ``tests/idle/idle_tb.sv``, which instantiates the testbench and watches
the ten SRAM wrappers, the 41 clock gates of the core and the register
file's gate by hierarchical reference. A failed check is reported through the
testbench's own error count, so the run ends in ``BENCH FAIL``. You run all 12
runs of the bench with it as ``tests/idle/run.sh``, with ``SIM_BUILD`` and
``SIM_RUN`` set as for ``tests/lanes3/run.sh``. It passed all 12 on the RTL at
``a90c1e3`` in the simulator and in Verilator.

Each survivor was rebuilt by hand in a copy of the RTL under
``build/dev_bench/bad``. The testbench alone passed all 12 runs on every
copy, as in the mutant check, and ``tests/idle/run.sh`` failed all 12 runs
on every copy, in both simulators.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - First message of the idle checks
   * - 99
     - ``read_fwd`` resets to 1
     - ``strobe or gate high with no segment held: u_sample_bank.u_ram[0] rd_en u_extr_bank.u_ram[0] rd_en``,
       one cycle after the core reset
   * - 100
     - ``acq_read_1`` takes ``~read_acq``
     - ``strobe or gate high with no segment held: u_extr_bank.u_mux_gate``
   * - 103
     - Lane 3's ``llr_enable`` stuck at 1
     - ``strobe or gate high with no segment held: g_lane[3].u_lane.u_llr_gate``
   * - 104
     - ``|column_turn`` stuck at 1 in the history gate's enable
     - ``strobe or gate high with no segment held: u_transpose.u_history_gate``,
       after the first segment, once ``row_mode`` stays low
   * - 105
     - Lane 2's ``llr_valid_5`` resets to 1
     - ``strobe or gate high with no segment held: g_lane[2].u_lane.u_llr_gate``

No run of the testbench shows any of the five at the ports. From the RTL,
each one adds SRAM reads or loads of gated registers while the unit is idle,
and the ``ext_valid`` pulse of mutant 105 comes from lane 2, while only lane
0's starts an extrinsic write. For each of them sign-off's proof log
(``mutants/proofs/proof99.log`` and the others) ends in "Networks are not
equivalent", so it neither replaced the mutant nor set it aside.

Checks seen to fail
-------------------

Every new check was run once on a damaged copy of the RTL under
``build/dev_bench/bad`` and failed there. The copies were not kept in the
repository.

.. list-table::
   :header-rows: 1

   * - Check
     - Damage
     - Runs failed
     - First message
   * - Every core gate open while the reset acts
     - ``u_transpose.u_copy_gate`` without the reset in its enable
     - 12 of 12
     - ``clock gate closed 15 edges after rst_n fell: u_transpose.u_copy_gate``
   * - Every strobe low while the reset acts
     - ``read_enable_2`` of the window store resets to ``2'b01``
     - 12 of 12
     - ``SRAM strobe high 15 edges after rst_n fell: u_window_store.u_ram[0] rd_en``
   * - Packer idle
     - ``u_sample_bank.u_write_gate`` enable tied high
     - 12 of 12
     - ``sample write or its gate high with no segment received: u_sample_bank.u_write_gate``
   * - Detection idle
     - Mutants 99, 100, 103, 104 and 105
     - 12 of 12 each
     - As in the table above
   * - Acquisition gated in a column pass
     - ``fwd_valid`` added to the acquisition gate's enable
     - 12 of 12
     - ``clock gate open in a column pass: g_lane[0].u_lane.u_acquisition_gate ...``
   * - Register gate open while ``reg_rst_n`` acts
     - ``u_regs.u_register_gate`` without ``reg_rst`` in its enable
     - 2 of 12 (``reg_reset``, ``test_mode``)
     - ``u_regs.u_register_gate closed 2 edges after reg_rst_n fell``
   * - Register gate closed with no access
     - ``transfer_request`` added to the register gate's enable
     - 12 of 12
     - ``u_regs.u_register_gate open with no register access, 53 edges after reg_rst_n rose``

The testbench alone passed all 12 runs on each of these copies as well.

Weaknesses
----------

* The checks are not part of sign-off, and ``make ci`` does not run them yet.
* The checks are written for four lanes, and the three-lane build is not
  checked.
* The drain's LLR output register is clocked in every idle cycle, because its
  gate is open while it offers no beat.
* Without ``reg_rst`` in its enable the register file's gate is still opened
  during a reset by the copy of the reset values, once no settings transfer
  is in flight, so the testbench alone did not catch that damage.
