Status crossing and cluster count mended (releases 3.1.1 and 4.1.1)
====================================================================

Releases 3.1.1 (``galingale_det_c65st``) and 4.1.1 (``galingale_quad_st``)
bring two mends of the RTL into the layout, and the cluster's flat timing now
bounds the blocks' ``reg_clk``-to-``clk`` crossing as the block's constraints
do. The RTL changes stand in ``eco/status/status.patch``, a patch on release
3.1's patched copy (``make status-tree``). Both layouts are new runs of 3.1's
and 4.1's flows with overlays of their own (``flow/grades/c65st.tcl``,
``flow/grades/quad_st.tcl``). This record covers runs 50 to 53
(``runs/index.rst``).

.. image:: 21_status_mends.png
   :width: 300
   :alt: Routed cluster of release 4.1.1: the same column of four blocks,
         slot and pins as release 4.1

The status crossing across a core reset
---------------------------------------

The register side requests a settings transfer, and the core answers with
``core_ack`` and loads ``status_core``, which the register side loads into
``status`` on the synchronized acknowledge. A core reset cleared ``core_ack``
while the request stayed high, so the core took the request a second time
when the reset ended and loaded ``status_core`` again, with the count at 0.
The register side could by then be loading ``status_core`` on the first
acknowledge, inside the capture flip-flop's setup window.

``tests/regs_status`` runs ``det_regs`` alone at 0.941 and 4.0 ns, stepping
the phase of ``reg_clk`` by 100 ps over a period, the start of the core reset
from 1 to 3 ``clk`` edges after the take and its length from 4 to 12 edges
(1,080 runs, 0.3 s in one simulation). It fails when ``status_core`` changes
less than one ``clk`` period before a capture edge of the register side.

The first mend tried kept a flag that let ``status_core`` load once per
request. The sweep passed on it, closest capture 1.269 ns after a change, but
430 runs still captured less than two ``reg_clk`` periods after a take: the
second take's acknowledge stayed in the synchronizer, and the register side
completed its next request on it before the core had taken that request. The
mend kept lets ``core_ack`` run through the core reset, so it falls only with
the request. A core that leaves reset while the request is still high takes
the held settings again (``retake``) without a new acknowledge, and
``status_core`` is loaded once per request.

.. list-table::
   :header-rows: 1

   * - Sources
     - Runs capturing within one ``clk`` period
     - Within 100 ps
     - Closest capture after a change
     - Captures within two ``reg_clk`` periods
   * - Committed ``rtl/`` (releases 1.0 to 3.1)
     - 117
     - 15
     - 0.038 ns
     - 444
   * - Flag per request (not kept)
     - 0
     - 0
     - 1.269 ns
     - 430
   * - Acknowledge through the reset (release 3.1.1)
     - 0
     - 0
     - 8.006 ns
     - 0

The runs with a violation all have the reset end 8 or 9 edges after the take,
resets of 5 to 8 cycles. In every run the settings reach the core again after
the reset, and ``STATUS`` never reads a value that ``status_core`` did not
hold. ``make regs-status`` runs the sweep on both sources and passes only if
the mended one passes and the committed one fails.

The cluster's count of a segment still in its slice
---------------------------------------------------

A detector counts its segment and ends busy when its ``llr_last`` beat
transfers at its own port. In the cluster that port feeds a two-entry slice,
so the count moved while the decoder still held up to two of the segment's
beats at ``detk_llr_*``. The LLR slice of 4.1.1 (``quad_llr_slice``) copies a
beat with ``llr_last`` without taking it, holds ready toward the detector low
while that beat is offered, and raises it in the cycle after the copy has
transferred at the pins. The detector then gives up the beat and counts.

Two bench runs were added to the cluster's bench: ``last_beat_hold``, the
case of a decoder that holds ``det2_llr_ready`` low from column 510 with
``STATUS`` read 1 us later, and ``decoder_holds``, random holds on all four
detectors with ``STATUS`` read during every hold of column 511 and at random
moments.

.. list-table::
   :header-rows: 1

   * - Run
     - Sources of 4.0 and 4.1
     - Sources of 4.1.1
   * - ``last_beat_hold``
     - fails: ``det2 STATUS reads 0100 with columns 510 and 511 not taken``
     - passes, ``STATUS`` 0x0001, then 0x0100 after the beats
   * - ``decoder_holds``, seeds 1 and 2
     - fail (``det0 STATUS count 1, 0 segments completed``, seed 1)
     - pass
   * - ``decoder_holds``, seeds 1 to 30 in Verilator
     - 30 of 30 fail
     - 30 of 30 pass

``make quad-status`` runs the three runs of the first two rows on both
sources. The seven earlier runs pass unchanged, and the workload run still
gives 7,045 cycles. After each ``llr_last`` beat the port offers nothing for
at least two cycles, and the count reaches ``STATUS`` two cycles after the beat has
left the cluster. The detector's ``llr_last`` now reaches its own
``llr_ready`` through the slice's gates, which the flat timing reads as part
``llr_return``.

Flat timing of 4.0 and 4.1 read again (run 50)
-----------------------------------------------

``scripts/quad_flat_timing.tcl`` bounded the blocks' ``reg_clk``-to-``clk``
crossing by the ``reg_clk`` period, 4,000 ps, where the block's constraints
bound both crossings by one ``clk`` period. It now sets 941 ps, reports each
crossing's worst path, and ``scripts/quad_timing_compare.py`` fails a crossing
over its bound or a missing crossing line (seen on a log with -12.5 ps and on
one with the line removed). Read again on the layouts of 4.0 and 4.1 (commit
``578aa07``), no path fails:

.. list-table::
   :header-rows: 1

   * - Crossing, func
     - 4.0 and 4.1 at SS
     - 4.0 and 4.1 at FF
     - 4.1.1 at SS
     - 4.1.1 at FF
   * - ``reg_clk`` to ``clk``, bound 941 ps
     - +744.5 ps
     - +849.0 ps
     - +685.7 ps
     - +827.8 ps
   * - ``clk`` to ``reg_clk``, bound 941 ps
     - +738.1 ps
     - +846.5 ps
     - +719.2 ps
     - +838.2 ps

The worst ``reg_clk``-to-``clk`` path runs from ``u_regs.active[7]`` to
``u_regs.settings[7]`` of detector 3 in 161.6 ps. 4.0 and 4.1 read the same,
since their blocks are release 3.1's. Every other class of both reads as in
runs 45 and 47.

Release 3.1.1's layout (run 51)
-------------------------------

The block was laid out again from synthesis with 3.1's settings and outline
(``flow/grades/c65st.tcl`` adds only its folder). Synthesis gave 30,480 cells
against 3.1's 30,317. ``frozen`` against 3.1's final DEF found 0 changes in
ports, pins, pin order and outline, and the abstract's 15 VDD and 15 VSS M9
shapes equal 3.1's.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 3.1 (run 34)
     - Release 3.1.1 (run 51)
   * - Setup, func at SS
     - +41.6 ps
     - +40.3 ps
   * - Hold at SS and FF
     - +36.4 and +16.0 ps
     - +36.6 and +16.3 ps
   * - Power on the workload, in standard cells
     - 58.37 mW, 19.89 mW
     - 58.12 mW, 19.65 mW
   * - Static IR drop, VDD and VSS
     - 1.02% and 0.96%, at ``clkbuf_leaf_4_clk``
     - 0.61% and 0.62%
   * - Hold buffers
     - 3,185
     - 3,138
   * - Routed wire
     - 241,818 um
     - 243,736 um
   * - Mutants, all and control
     - 96.7% and 75%
     - 93.3% and 70%
   * - ``clk`` insertion of the views at SS, TT and FF
     - 272.0, 200.9 and 158.0 ps
     - 259.5, 181.8 and 139.6 ps
   * - ``reg_clk`` insertion of the views at SS, TT and FF
     - 149.3, 104.0 and 78.9 ps
     - 155.4, 108.9 and 82.6 ps

3.1's IR drop was read again with the same sign-off (``--only ir``) and gave
1.02% and 0.96% at the same clock leaf buffer, so the lower drop comes from
the new tree's leaf placement. The insertion delays are those that the
cluster's tree stage reads from the views at the cluster's pin slew.

Sign-off's mutant draw changes with the RTL. Two mutants survive: 10, a
sample RAM's memory gate enable stuck at 1, as in 3.1, which ``make idle``
catches, and 24, the term ``~settings_valid`` of ``retake`` stuck at 0. The
second take then fires on every cycle of a request, and loads the settings
that the core already holds, so no port changes. ``make regs-status`` checks
that ``retake`` fires only while the core holds no settings, and fails on
that mutant with 333,155 errors (a copy of the mended RTL with the term
removed, which passes the sweep without the check).

Release 4.1.1's layout (runs 52 and 53)
----------------------------------------

The cluster was laid out again with 4.1's overlay on 3.1.1's block views
(``flow/grades/quad_st.tcl``). Three things needed the overlay:

* The tree builder took a ``CKINVDCx5p33`` clock inverter into ``clk``'s
  tree, which the flow's tracing of clock pins (``clock_port``) does not pass,
  and the tree stage stopped. ``cts_dont_use`` keeps ``CKINVDC*`` out of this
  cluster's trees.
* The first build aimed at 4.1's placement goals and ended, after the routed
  trim, at ``clk`` -13.8, -4.5 and -2.6 ps and ``reg_clk`` -10.4, -10.6 and
  -7.9 ps (SS, TT, FF). The new block reaches its registers 12.5 ps sooner at
  SS and 18.4 ps sooner at FF, and the trim oscillated between two kinds of
  ``clk_aim_0`` over its eight rounds. The goals were measured again from
  that build (``clk`` 28.5 and 23.7 ps, ``reg_clk`` 17.1 and 22.0 ps at SS
  and FF), as 4.1's were, and the second build trimmed to the figures below.
* In that build the flat timing's worst path, -5.2 ps at SS, ran from
  ``rst_n`` through nine BUFx3 to the cluster's core reset synchronizer,
  placed far from the pin, then through its test bypass and a sample slice's
  port gate into detector 3's packer. With ``test_mode`` at 0 the bypass
  cannot pass ``rst_n``, but the flat check times the path against one
  ``clk`` period without the block's capture latency. ``routed_port_buffers``
  makes the routed stage swap the 18 buffers of ``rst_n``'s tree to BUFx6f,
  which gives that path +62.8 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 4.1 (run 47)
     - Release 4.1.1 (run 52)
   * - Setup, func at SS
     - +23.0 ps
     - +58.4 ps
   * - Hold at FF
     - +6.9 ps
     - +9.1 ps
   * - Power on the workload
     - 234.61 mW
     - 233.49 mW
   * - ``clk`` at the blocks' pins and at the cluster's registers, SS
     - 217.4 and 488.4 ps
     - 189.8 and 446.4 ps
   * - Aim, ``clk`` at SS, TT and FF
     - -1.1, -1.1 and -0.3 ps
     - -2.9, +4.2 and +4.9 ps
   * - Aim, ``reg_clk`` at SS, TT and FF
     - -4.8, -6.4 and -3.9 ps
     - +0.6, -0.4 and +1.5 ps
   * - Hold buffers
     - 1,401
     - 1,234
   * - IR sum at 27 um, VDD and VSS
     - 1.892% and 1.669%
     - 1.476% and 1.326% (cluster 0.867% and 0.704%)
   * - Flat timing, worst path at SS and hold at FF
     - +35.2 and +7.0 ps
     - +41.8 and +8.0 ps
   * - Mutants, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20

Sign-off's draw on 4.1.1 leaves two survivors of the cluster's bench, the
same two as at 4.0 and 4.1 (21 and 97 there, ``runs/17_cluster.rst``).
Mutant 24 holds bit 0 of one compare difference in detector 1's lane 2
acquisition BMU at 0, which the earlier reading of the RTL found cannot
change a decision for the block's inputs. The lane unit test, run on a copy
of the mended RTL with that bit held at 0 in its lane's acquisition BMU,
fails 210 of its 4,432 checks (``ext_value`` one step off, in its third and
fourth scenarios). Its vectors drive the lane directly, and whether the
block can feed a lane such a case was not worked out again. Mutant 101 makes
the drain's read enable ``reading & (reserved < 5 | popped)`` in place of
``reading & (reserved < 5 | popped & reserved == 5)``. The two differ only
while ``reserved`` exceeds 5, and in either form ``reserved`` grows only on
a read that starts with it below 5 or with a pop beside it, so it never
exceeds 5 and the mutant changes nothing.

.. image:: 21_status_mends_block.png
   :width: 400
   :alt: Routed block of release 3.1.1: release 3.1's outline, macros and
         pins

Views against flat timing agree within 10 ps in every class but
``slice_to_block`` setup, where the new part ``llr_return`` reads 26.9 ps
more slack flat than with the views at SS (17.9 ps at FF). The views time
the block's ``llr_last`` output and its ``llr_ready`` input as two arcs, each
with the block's own clock latency, where the flat session sees one path
within one block, so the views are the pessimistic side there.

DRC draws
---------

Every draw passed with no violation. On 3.1.1's GDS (sha256 ``ebeb4845...``)
they are run 51's default draw and seeds 1 to 9 (``signoff run ... --only drc
--seed N``, 8 to 12 minutes each). ``scripts/drc_windows.py`` unites them:

.. code-block:: text

   union of 10 runs: 141 of 221 windows checked, 80 unchecked
     0              61 windows,    6 checked
     1 to 99        44 windows,   22 checked
     100 or more   116 windows,  113 checked

Every window holds nets routed differently from 3.1's, since the block was
laid out again.

On 4.1.1's GDS (``06b0072e...``) the draws are run 52's default draw and
seeds 1 to 7, 23 to 28 minutes each at three cores beside other runs, united
with the windows wholly over a block counted apart:

.. code-block:: text

   union of 8 runs: 762 of 1040 windows checked, 278 unchecked
   windows wholly over a macro: 720, 462 checked
   windows reaching past the macros: 320, 300 checked, 20 unchecked

The 20 windows that reach the strips, channels or edges and were never drawn
are (0,0) (0,1) (0,2) (19,3) (19,10) (0,24) (2,25) (19,28) (11,38) (3,39)
(6,39) (8,39) (15,39) (18,41) (19,41) (0,43) (18,44) (19,46) (18,47) (19,48),
as (column, row) from the lower left. Both GDS files are the release run's,
byte for byte.

Not checked
-----------

* DRC ran on draws, not on every window: 80 of 3.1.1's 221 windows and
  278 of 4.1.1's 1040, 20 of them reaching its strips, channels or edges,
  were never drawn.
* The aim at TT is checked, not sized.
* The stale acknowledge of the released RTL was seen in the sweep, but an
  apply acknowledged before the core holds its settings was reasoned from the
  RTL and not tested.
* The flag mend and the mend kept were compared in the sweep only, not in
  the block's or the cluster's bench.
