Galingale-DET specification
===========================

Galingale-DET is the row-column soft-output detector of a two-dimensional
magnetic recording read channel. It takes one segment of eight tracks by 512
bit cells, runs max-log-MAP (BCJR) recursions along the tracks and across them
for one to four iterations, and sends a posteriori LLRs to the LDPC decoder.
The block is one flat level, ``galingale_det``, in ASAP7 at 1.0625 GHz
(period 0.941 ns), and in a second speed grade at 1.25 GHz (0.800 ns).

Port behaviour, the register map and reset behaviour are in
``doc/interface.rst``. This document fixes the arithmetic, the schedule, the
memories, the clocking and the floorplan. The reference model
(``model/galingale_model.py``) implements the arithmetic below and is the
golden result for every LLR the block sends.

Function
--------

A segment is an array of samples ``y(t, c)`` for track ``t`` = 0 to 7 and
column ``c`` = 0 to 511. Each iteration is a row pass followed by a column
pass.

* A row pass detects each track along its 512 columns against the down-track
  target ``h0, h1, h2``. Its priors are the extrinsics of the previous column
  pass, or zero in the first iteration.
* A column pass detects each column across its eight tracks against the
  cross-track target ``g0, g1, g2``. Its priors are the extrinsics of the row
  pass just finished.

Each pass writes its extrinsics over the priors it read. The column pass of
the last iteration writes output LLRs instead, and the drain sends them one
column per beat.

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Range
   * - Sample ``y``
     - 8-bit two's complement
     - -128 to 127
   * - Tap ``h0`` to ``h2``, ``g0`` to ``g2``
     - 8-bit two's complement
     - -128 to 127
   * - Prior ``La``, extrinsic
     - 6-bit two's complement
     - -32 to 31
   * - Output LLR, release 1.0
     - 6-bit two's complement
     - -32 to 31
   * - Output LLR, release 1.1
     - 6-bit two's complement
     - -31 to 31
   * - Branch metric ``BM``
     - 6-bit unsigned
     - 0 to 63
   * - Branch cost ``gamma``
     - 7-bit unsigned
     - 0 to 95
   * - State metric
     - 9-bit unsigned, modulo 512
     - 0 to 511
   * - LLR before saturation
     - 12-bit two's complement
     - -2048 to 2047

An LLR is positive when bit 0 is the more likely value.

Trellis
-------

Bit ``b`` maps to the symbol ``x = 2b - 1``. A recursion runs over the steps
``k`` of a sequence (the columns of a track in a row pass, the tracks of a
column in a column pass). The state after step ``k`` is
``s = 2*b(k) + b(k-1)``, so state 0 means both bits are 0. The branch from
state ``p = 2*b(k-1) + b(k-2)`` to state ``s`` carries the input bit
``b(k) = s >> 1``.

For a target ``(f0, f1, f2)`` the ideal sample of a branch is

``ideal = f0*x(k) + f1*x(k-1) + f2*x(k-2)``

and with ``e = y(k) - ideal`` the branch metric is

``BM = min(63, floor(e*e / 16))``.

Only ``|e| < 32`` needs a squarer, since every larger error saturates. The
prior ``La`` of step ``k`` adds ``max(La, 0)`` to the branches with
``b(k) = 1`` and ``max(-La, 0)`` to those with ``b(k) = 0``:

``gamma = BM + (b(k) ? max(La, 0) : max(-La, 0))``.

Recursions
----------

Metrics are costs, and every recursion keeps the smaller candidate.

.. list-table::
   :header-rows: 1

   * - Recursion
     - Update for each state
     - Candidates differ in
   * - Forward
     - ``a(k, s) = min over b(k-2) of a(k-1, p) + gamma(k, p, s)``
     - ``b(k-2)``, so the prior cancels in their difference
   * - Backward and acquisition
     - ``B(k-1, p) = min over b(k) of gamma(k, p, s) + B(k, s)``
     - ``b(k)``, so their difference carries ``La``

Metrics are 9 bits wide, modulo 512, and are never normalized. A compare
takes the sign of the 9-bit difference of the two candidates. The branch
part of that difference (``gamma(p0) - gamma(p1)``) is computed outside the
loop. For the forward recursion it is a 7-bit signed BM difference, and for
the backward and acquisition recursions it is an 8-bit signed difference that
includes ``La``. Any two states re-merge within two steps along paths that
carry the same bits, so two states' metrics differ by at most 190 (forward,
where two priors of up to 32 can differ) or 126 (backward), and two candidates
by at most 221. The LLR before saturation stays within -221 to 221. The sign of the 9-bit
difference is therefore exact. The reference model asserts, for every compare
of every recursion, that the true candidate difference lies within -255 to
255, and that every metric lies within 255 of the metric of state 0.

When both candidates are equal either may be kept, because the result is the
same value.

A recursion starts from all-zero metrics at both ends of a track, at both
edges of a column, and at the far end of each acquisition window. Forward
metrics at the start are ``a(-1, s) = 0``, and backward metrics at the end
are ``B(511, s) = 0`` (row) or ``B(7, s) = 0`` (column).

LLR and extrinsic
-----------------

For step ``k``, each branch has the total
``T(p, s) = a(k-1, p) + gamma(k, p, s) + B(k, s)``, and

``LLR(k) = min over branches with b(k) = 1 of T - min over branches with b(k) = 0 of T``.

The LLR unit first takes every forward and backward metric relative to state
0 as a 9-bit signed difference, ``a(k-1, p) - a(k-1, 0)`` and
``B(k, s) - B(k, 0)``. This is exact because the spread of the metrics is
below 256. It then adds in 12-bit two's complement. The common offsets cancel
in the subtraction, so the result equals the exact integer LLR.

.. list-table::
   :header-rows: 1

   * - Result
     - Formula
   * - Extrinsic
     - ``E = LLR - La``, then ``trunc(3*E / 4)`` rounded toward zero, then saturated to -32 to 31
   * - Output LLR
     - ``LLR`` saturated to -32 to 31 (release 1.0) or to -31 to 31 (release 1.1)

For example, ``E = -5`` gives ``3*E = -15`` and ``-15 / 4`` rounds toward zero
to -3. In hardware, add 3 to a negative ``3*E`` before an arithmetic shift
right by two.

Release 1.1 sends -31 for every output LLR of -32 or below, because the
decoder takes each LLR as 6-bit sign and magnitude, which has no code for a
magnitude of 32. Extrinsics keep the range -32 to 31, so every pass and every
output LLR above -32 is the same in both releases.

Row pass
--------

Every recursion advances one trellis step per cycle, and all lanes run in
lockstep on the same step index. ``LANES`` is 4 (3 is legal for simulation).
The row pass takes the tracks in ``G = ceil(8 / LANES)`` groups. In group
``g``, lane ``l`` takes track ``LANES*g + l``, and a lane whose track number
is 8 or more is masked.

A group is split into eight windows of ``W`` = 64 columns, and each window
takes one 64-cycle slot. In slot ``s`` (0 to 8) of a group, at cycle offset
``a`` (0 to 63) of the slot:

.. list-table::
   :header-rows: 1

   * - Recursion
     - Slots
     - Column at offset ``a``
     - Start
   * - Forward
     - 0 to 7
     - ``64*s + a`` (upward)
     - zero metrics at column 0, then continuous across windows
   * - Acquisition
     - 0 to 6
     - ``64*(s + 2) - 1 - a`` (window ``s + 1``, downward)
     - zero metrics above its highest column
   * - Backward
     - 1 to 8
     - ``64*(s - 1) + 63 - a`` (window ``s - 1``, downward)
     - the acquisition's final metrics of slot ``s - 1``, or zero metrics in slot 8

The forward writes, for each step ``k``, the word
``{La(k), y(k), a(k-1, 3), a(k-1, 2), a(k-1, 1), a(k-1, 0)}`` (50 bits, with
``a(k-1, s)`` in bits ``[9s+8:9s]``, ``y`` in ``[43:36]`` and ``La`` in
``[49:44]``) into window-store RAM ``s mod 2`` at address ``a``. The backward
reads that word at address ``63 - a`` of RAM ``(s - 1) mod 2`` at the same
cycle offset from its slot start as the forward wrote it. Any other lag asks a
single-port RAM for a read and a write in one cycle. For every column it walks
it computes ``LLR`` and the extrinsic from the stored forward metrics, the
stored sample and prior, and its own metrics ``B(k, s)`` before the update.

The forward and acquisition read columns ``c`` and ``c'`` with
``c + c' = 128*(s + 1) - 1``, which is odd, so they always read different
sample RAMs, and ``c' mod 4 = 3 - (c mod 4)``, so they always read different
extrinsic RAMs. The acquisition issues its addresses in the same cycle as the
forward. Its final metrics are held in a handoff register for the backward,
because the acquisition restarts at once.

Each column read is broadcast to every lane, and each lane takes the bits of
its own track. The backward writes one extrinsic word per cycle with the bit
mask set for the group's unmasked tracks. Each backward's group mask and
start selection travel down its own pipeline with its data, because its last
writes fall after the sequencer has moved on.

The next group's slot 0 is the previous group's slot 8, so a row pass takes
``8*G + 1`` slots: 17 slots (1,088 cycles) with four lanes and 25 with three,
plus pipeline latency. In the shared slot the new forward writes RAM 0 while
the old backward reads RAM 1.

Column pass
-----------

Lane ``l`` takes columns ``LANES*j + l`` for ``j`` = 0 to ``J - 1``, with
``J = ceil(512 / LANES)``, and a lane whose column number is 512 or more is
masked. One slot is 8 cycles. In slot ``j`` every lane's forward walks tracks
0 to 7 of its column ``LANES*j + l`` (track ``a`` at offset ``a``) and writes
window-store RAM ``j mod 2`` at address ``a``. Every lane's backward walks its
previous column, track ``7 - a`` at offset ``a``, from RAM ``(j - 1) mod 2``.
The acquisition recursion is idle and its clock is gated off.

Each lane holds two column registers, the current one and the next one, of 64
sample bits and 48 prior bits each. It loads the next column during the
previous slot, at a cycle offset of its own, so that each sample RAM and each
extrinsic RAM serves at most one read per cycle. The first columns are loaded
in a preload slot. Each lane writes one whole extrinsic word (48 bits) per
slot, at a cycle offset of its own, to RAM ``c mod 4`` through the lane-to-RAM
select.

A column pass takes ``J + 2`` slots with the preload and the last backward:
130 slots (1,040 cycles) with four lanes and 173 with three, plus pipeline
latency.

Segment
-------

The sequencer starts a segment when a sample pair is full and the drain has
read the previous segment's last column from the extrinsic RAMs. The last
beats may still wait in the drain's prefetch buffer. Passes do not overlap: a pass starts when the
last write of the previous pass has completed, so no in-place update is read
early. The first row pass uses priors of zero and does not read the extrinsic
RAMs, whose contents are left from the previous segment. The sample pair is
released after the last pass, and the drain then reads the extrinsic RAMs in
column order.

A segment is detected with the settings (taps and iteration count) that were
in the core when its ``smp_first`` beat was accepted. The packer takes a
snapshot of them for each sample pair, so a segment already received is never
detected with settings applied later. ``doc/interface.rst`` gives the host's
ordering rule.

Throughput
----------

With four lanes and three iterations a segment takes about
``3 * (1,088 + 1,040 + 40) + 512 + 50 = 7,066`` cycles of ``clk`` from the
start of detection to its last LLR beat, against the required 7,800. The RTL
takes 7,045 cycles in the testbench's workload run, which at 1.0625 GHz is
4,096 bits in 6.63 us, about 618 Mb/s, and at 1.25 GHz 5.64 us, about
727 Mb/s. The next segment's
samples are loaded into the other pair while this one is detected, so the
figure is also the steady-state time between segments.

Three lanes take about ``3 * (1,600 + 1,384 + 40) + 562 = 9,634`` cycles and
cannot meet 7,800. The implemented block therefore has ``LANES = 4``. The
lane count is chosen first by the throughput limit and only then by the cell
count, and a three-lane build is simulated against the model but not
implemented.

The testbench's workload run prints ``FIGURE segment_cycles N``: the
steady-state number of ``clk`` cycles between the last LLR beats of
consecutive segments, with three iterations, samples always available and
``llr_ready`` held high.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Use
   * - ``u_sample_bank/u_ram[0..3]/u_sram/u_macro``
     - ``fakeram_256x64``, single port
     - Two segments, ping-pong. Pair 0 is RAM 0 (even columns) and RAM 1 (odd
       columns), pair 1 is RAM 2 and RAM 3. One column per word, track ``t``
       in bits ``[8t+7:8t]``, address ``c / 2``.
   * - ``u_extr_bank/u_ram[0..3]/u_sram/u_macro``
     - ``fakeregfile_128x64``, one read and one write port, bit mask
     - Extrinsics of one segment, later its output LLRs. Column ``c`` in RAM
       ``c mod 4`` at address ``c / 4``, track ``t`` in bits ``[6t+5:6t]``,
       bits ``[63:48]`` unused.
   * - ``u_window_store/u_ram[0..1]/u_sram/u_macro``
     - ``fakeram7_64x256``, single port
     - Window ``w`` (row pass) or slot ``j`` (column pass) uses RAM ``w mod
       2``. Lane ``l`` owns bits ``[50l+49:50l]``, bits ``[255:200]`` are
       unused.

``u_ram[i]`` is the generate block, ``u_sram`` the wrapper and ``u_macro`` the
macro. Every RAM returns read data one clock after the address. Each RAM is
instantiated only through its wrapper (``det_sram_256x64``,
``det_sram_128x64``, ``det_sram_64x256``), which takes separate read and write
requests. In simulation the wrapper asserts that a single-port RAM never gets
a read and a write in one cycle, and that no RAM is read and written at the
same address in one cycle.

From release 3.1 each wrapper also gates its macro's clock pins with a
``det_clock_gate`` of its own, so that a macro sees a clock edge only in a cycle
with an access. The wrapper's strobes are the enables.

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Gate
     - Enable
     - Gated pin
   * - ``det_sram_256x64``, ``det_sram_64x256``
     - ``u_clock_gate``
     - ``rd_en | wr_en``
     - ``clk``
   * - ``det_sram_128x64``
     - ``u_read_gate``
     - ``rd_en``
     - ``rclk``
   * - ``det_sram_128x64``
     - ``u_write_gate``
     - ``wr_en``
     - ``wclk``

The gates change no beat. A single-port macro acts on a clock edge only when
``ce_in`` is high, and its ``ce_in`` is the same ``rd_en | wr_en``, so an edge
that the gate removes is one at which the macro would neither read nor write.
The regfile's read port acts on an ``rclk`` edge only when ``ren_in`` is high,
and its write port on a ``wclk`` edge only when ``wen_in`` is high, so the same
holds for each port alone. In every macro model the read data are a register
that loads only on an edge with its enable high. After a cycle with no edge
they therefore hold their last value, exactly as after a cycle with the enable
low. Read data are used only in the cycle after their read, in which the
macro was clocked. The regfile model's check of a read and a write at one
address samples ``wen_in`` on an ``rclk`` edge, which the gate keeps whenever
a read takes place.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Modules
     - Contents
   * - Sample and extrinsic banks
     - ``det_sample_bank``, ``det_extr_bank``, ``det_transpose``
     - The eight bank RAMs, their address and enable logic, the bank-side read
       muxes and the lane-side distribution, and the extrinsic write assembly
   * - Detector lanes
     - ``det_lane`` (``LANES`` copies), ``det_bmu``, ``det_acs``, ``det_llr``
     - Three branch-metric units, three recursions and the LLR and extrinsic
       unit per lane
   * - Window store
     - ``det_window_store``
     - The two 64x256 RAMs and their addressing
   * - Input packer and LLR drain
     - ``det_packer``, ``det_drain``
     - Sample port to sample banks, extrinsic banks to LLR port
   * - Iteration sequencer and register port
     - ``det_sequencer``, ``det_regs``
     - Pass, group, window and slot counters, the register file on
       ``reg_clk`` and its crossing into the core
   * - Wrappers
     - ``det_sram_256x64``, ``det_sram_128x64``, ``det_sram_64x256``,
       ``det_clock_gate``, ``det_sync``, ``det_reset_sync``
     - Every SRAM, clock gate and synchronizer

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``reg_clk``
     - Case analysis
   * - ``func``
     - 0.941 ns
     - 4.0 ns
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - ``shift``
     - 10 ns
     - 10 ns
     - ``scan_en`` = 1, ``test_mode`` = 1

Speed grades
~~~~~~~~~~~~

The block is built in two speed grades with the same function, outline and
pins. Releases 1.0 and 1.1 run ``clk`` at 1.0625 GHz as in the table above.
Release 2.0, the grade ``g1250``, runs ``clk`` at 1.25 GHz (0.800 ns) in
``func`` and keeps ``reg_clk`` at 4.0 ns and ``shift`` at 10 ns. The
uncertainties stay 28 ps for setup and 8 ps for hold, and the port budgets
keep their shares of the ``clk`` period (``doc/integration.rst``). Other clock
periods are not specified.

The grade's period is set once, as ``clk_period`` in ``flow/grades/g1250.tcl``.
Synthesis, every layout stage and sign-off's ``func`` mode read it through the
functional constraints that ``scripts/grade_sdc.tcl`` writes from release
1.0's file, and ``scripts/grade_design.py`` writes it into the grade's design
description as the target of ``clk``. The testbench runs ``clk`` 1 ps short
of the period, at 0.799 ns. At exactly 0.800 ns every ``reg_clk`` edge would
fall at the same phase of ``clk``, five periods apart, and the bench would
exercise the register crossings at that one phase only. The 1 ps lies within
the 1% by which sign-off lets the bench's period differ from the target.

The two clocks are asynchronous. Settings cross from ``reg_clk`` to ``clk``,
and status back, over one four-phase request and acknowledge pair through
``det_sync``. The register side holds the settings stable while its request is
high, and the core side holds the status stable while its acknowledge is high.
From release 3.1.1 the core's acknowledge runs through a core reset and falls
only with the request, so the status is loaded once for each request. A core
that leaves reset while the request is still high takes the held settings
again without a new acknowledge. Releases 1.0 to 3.1 clear the acknowledge in
a core reset, a fault that the README lists.
The register side starts a new transfer as soon as the previous one has
completed, so the core always receives the current settings within a few
cycles, also after either side alone has been reset.

Each reset is synchronized to its clock in both assertion and release by
``det_reset_sync`` (two flip-flops), and ``test_mode`` bypasses the
synchronizer. The logic and the port gates (``smp_ready``, ``llr_valid``,
``reg_ack``) use that synchronized reset, so both change on the same clock
edge and the path to each port is timed. No ASAP7 scan flip-flop has an
asynchronous reset, so every flip-flop has a synchronous reset or none.

Clock gates (``det_clock_gate`` on the ASAP7 ICG cell) are placed per
recursion, per lane's LLR unit, on the bank pipelines, the window-store
pipeline, the transpose column registers and write history, the drain and its
LLR output register, and the register file. From release 3.1 a memory gate
also stands at every SRAM clock pin (see Memories). Synthesis may infer more on
enabled registers. The test enable of every clock gate, instantiated or
inferred, is ``scan_en``, so that in ``shift`` the memories are clocked on
every edge.

An idle unit makes no SRAM access and stops its clocks. The read and write
strobes (``rd_en``, ``wr_en``) of its SRAM wrappers are then low, and so are
the enables of its clock gates, with the one exception that the table below
gives. The packer is idle while no segment is being received, which is from
the fourth ``clk`` edge after a segment's last beat transfers until the next
beat with ``smp_first`` transfers. Every other unit of the core is idle while
the core holds no received segment. That is the case after a core reset, and
from the ``clk`` edge at which the last LLR beat of the last segment held
transfers until the last beat of the next segment transfers. The register
file is idle from the second ``reg_clk`` edge after ``reg_req`` falls until
``reg_req`` rises again.

A reset overrides the idle level of the clock gates. Each domain's
synchronized reset is ORed into every clock-gate enable of that domain, so
that gated registers see their reset. The SRAM strobes come from flip-flops
with a synchronous reset and fall at the first clock edge at which the reset
acts. Neither reset reaches the strobes or gates of the other domain.

The memory gates of release 3.1 are the exception to that rule. Their enables
are the SRAM strobes themselves, so they stay low while the reset acts, and
the macros see no clock edge then. No reset is ORed into them, because no
macro holds state that a reset must clear. The schedule writes every word
before it uses that word's read data, in every release.

.. list-table::
   :header-rows: 1

   * - Signals
     - Reset
     - While the reset acts
     - While the unit is idle
   * - ``rd_en`` and ``wr_en`` of the ten SRAM wrappers (``u_ram[i]/u_sram``
       in ``u_sample_bank``, ``u_extr_bank`` and ``u_window_store``)
     - ``rst_n``
     - Low
     - Low
   * - Enable of every clock gate of the core except ``u_drain/u_output_gate``
     - ``rst_n``
     - High
     - Low
   * - Enable of ``u_drain/u_output_gate``
     - ``rst_n``
     - High
     - High, because the LLR output register loads whenever it offers no beat
   * - Enable of ``u_regs/u_register_gate``
     - ``reg_rst_n``
     - High
     - Low, except in the first ``reg_clk`` cycle after the reset, which copies
       the reset values to the active settings
   * - Enable of the memory gates (``u_ram[i]/u_sram/u_clock_gate``,
       ``u_read_gate`` and ``u_write_gate``), release 3.1
     - ``rst_n``
     - Low
     - Low

Full scan uses ``SCAN_CHAINS`` = 32 chains: one chain for the register
domain and the rest balanced over the core. The first synthesis gave 8,228
flip-flops on chains (about 150 in the register domain), so 31 core chains hold
at most 261 each against the limit of 300. Twenty-eight chains would have
been the least, but they fill to exactly 300 and leave no room for a later
register. Only the reset synchronizers stay off the
chains, and no chain ends on a synchronizer's first stage. Flip-flops are
swapped for scan flip-flops after the floorplan and stitched by location
after global placement. The RTL declares the scan ports, with ``scan_out``
tied low until stitching.

Floorplan
---------

Utilization is the standard-cell area (after scan replacement) plus the
macro area, over the core area, at the floorplan. The macros take
7,045 um2 (four 702, four 281, two 1,556). The die is a rectangle with a
width-to-height ratio of 1.4 at a starting utilization of 56 percent.

The netlist at RTL freeze holds 5,288 um2 of standard cells after scan
replacement, so the core needs ``(5,288 + 7,045) / 0.56 = 22,023`` um2. On
the row grid (0.27 um rows, 0.054 um sites) that is 462 rows of 3,267 sites,
a core of 176.418 x 124.740 um (22,006 um2, 56.0 percent) inside a margin of
2.16 um. The outline is fixed at that size.

.. list-table::
   :header-rows: 1

   * - Outline
     - Width (um)
     - Height (um)
     - Area (um2)
   * - Die
     - 180.738
     - 129.060
     - 23,326
   * - Core
     - 176.418
     - 124.740
     - 22,006

Data flows west to east. The sample RAMs sit at the west in two columns whose
pin edges face a shared channel that holds the packer and the bank-side
muxes. The lanes sit in the center. The two window-store RAMs are stacked
east of the lanes with their pins facing west. The extrinsic RAMs sit at the
east in two columns facing a channel that holds the drain and the write
assembly. The sequencer and the register file sit at the north center. No pin
edge faces another macro closer than 5 um.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
   * - ``smp_*``
     - west
   * - ``llr_*``
     - east
   * - ``reg_*`` (with ``reg_clk`` and ``reg_rst_n``)
     - north
   * - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - south

The SRAM clock pins are taken off the macro tree and hung on the register
tree after clock tree synthesis, so that each SRAM's clock arrives 60 ps
ahead of the mean of its launching and capturing flip-flops at the fast
corner. The SRAM inputs need about 50 ps of hold at every corner and have
several hundred picoseconds of setup to spare, and the read data have hold
to spare, so the lead takes the place of hold buffers at the macro pins. Signal
routing uses M2 to M7. The power grid has M1 and M2 rails, straps on M5 and
M6 that also reach the macros' M4 supply pins, and a mesh on M8 and M9, which
carry no signal.

Hold is closed to at least 10 ps at SS and FF in both modes, because flat
timing at the SoC's top level reads hold inside a block 4 to 6 ps worse than
the block alone. Hold repair aims at 12 ps before routing and at 13 ps on the
routed design, where sign-off reads about 2 ps below the router's extraction.

Spare cells for metal-only ECOs stand on a grid of 22.0 x 20.8 um over the
core, one group at each point that is at least 2 um from a macro and has
logic within 15 um. A group holds NAND2, NOR2, INV, BUF, AOI21, OAI21,
AOI22, OAI22, XOR2 and a DFFHQN flip-flop, all RVT, with every input on the
group's tie-low cell and every output open. The library has no two-input
multiplexer, so an AOI22 or OAI22 with the inverter serves as one. The
instances are named ``spare_NN_KIND`` and are kept off the scan chains.

Compact outline
~~~~~~~~~~~~~~~

Release 3.0 (``galingale_det_c65``) is the same block, with release 1.1's
function and its 1.0625 GHz clock, on an outline at 65 percent starting
utilization instead of 56. Its settings are an overlay on the flow's
(``flow/grades/c65.tcl``), so releases 1.0 to 2.0 build unchanged.

Release 1.1's netlist holds 5,276 um2 of standard cells after scan
replacement, so the core needs ``(5,276 + 7,045) / 0.65 = 18,955`` um2. At a
die ratio of 1.4 with the 2.16 um margin that is 429 rows. The sites are then
set so that the die is 1.400 times its rounded height: 3,035 sites, a core of
163.890 x 115.830 um (18,983 um2, 64.9 percent) and a die of 168.210 x
120.150 um. The die is 3,116 um2 smaller than release 1.0's.

.. list-table::
   :header-rows: 1

   * - Outline
     - Width (um)
     - Height (um)
     - Area (um2)
   * - Die
     - 168.210
     - 120.150
     - 20,210
   * - Core
     - 163.890
     - 115.830
     - 18,983

The ports stand on the same edges and in the same order along each edge as in
release 1.0, so that an SoC's top-level wiring carries over. Each pin keeps
its layer, size and distance from its edge, and its position along the edge
is release 1.0's scaled by the edge's length (0.931 on both) and set on the
layer's 48 nm track grid. Release 1.0 has some scan pins one track apart, and
these move on to two tracks from their neighbour, keeping their order. The M9
supply pins follow the derivative's own mesh.

The core loses 12.5 um of width against release 1.0, and the lanes' band
keeps its 51.9 um. The width comes out of the two channels, sized from the
logic that they hold: the sample channel is 14.0 um and the extrinsic
channel 13.5 um wide, and the rest of the packer's and the drain's logic
stands in the strips north and south of the macro columns. In front of the
window-store RAMs' pin edge, where the lanes' words enter the RAMs, a
partial placement blockage 6 um deep keeps the cells to at most half of the
sites over the RAMs' height, so that the words have routing room. The pin
edges face no macro closer than 13.5 um.

The power grid is release 1.0's with M8 straps at twice the mesh's density,
and the M7 and M9 mesh stands 3 um further east. At release 1.0's offset no
VSS strap of the mesh crosses either regfile column of the narrower core.

Four-detector cluster
---------------------

Release 4.0 is the four-detector cluster ``galingale_quad`` (``rtl/quad/``).
It holds four copies of release 3.1's block, ``u_det[0]`` to ``u_det[3]`` of
``galingale_det`` with no parameter override, and each copy is the hardened
block of ``galingale_det_c65lp``. The detectors are release 3.1's as released
and work as the rest of this document describes. Release 4.1.1,
``galingale_quad_st``, holds release 3.1.1's block (``galingale_det_c65st``)
and the LLR slice described below. No functional path runs
between two of them. They share ``clk``, ``reg_clk``, both resets,
``scan_en`` and ``test_mode``. Around them the cluster adds a register slice on
every sample and LLR port, one register port for all four, reset
synchronizers of its own and the scan stitching. Port behaviour at the
cluster is in ``doc/interface.rst``.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Use
   * - ``detk_smp_valid``, ``detk_smp_ready``, ``detk_smp_first`` and
       ``detk_smp_data[63:0]``, for k = 0 to 3
     - west
     - Sample port of detector k, near the block's own pin heights
   * - ``detk_llr_valid``, ``detk_llr_ready``, ``detk_llr_first``,
       ``detk_llr_last`` and ``detk_llr_data[47:0]``, for k = 0 to 3
     - east
     - LLR port of detector k, near the block's own pin heights
   * - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_we``,
       ``reg_addr[5:0]``, ``reg_wdata[15:0]``, ``reg_ack``,
       ``reg_rdata[15:0]``
     - north
     - The one register port. ``reg_addr[5:4]`` selects the detector and
       ``reg_addr[3:0]`` its register
   * - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[31:0]``,
       ``scan_out[31:0]``
     - south
     - Core clock, core reset and test

Register slices
~~~~~~~~~~~~~~~

Sample port k passes through ``u_smp_slice_k`` (``quad_slice`` with
``WIDTH`` = 65, ``smp_first`` above ``smp_data``) and LLR port k through
``u_llr_slice_k`` (``WIDTH`` = 50, ``llr_first`` and ``llr_last`` above
``llr_data``). Each is a two-entry valid/ready slice whose data, valid and
ready all come from registers, and no combinational path crosses it.

The output entry loads a beat whenever it is empty or its beat transfers. A
beat accepted while the output stalls goes to the second entry, and ready
falls until that beat has moved on to the output entry, which it does ahead of
any new beat. The second entry loads every accepted beat, and its data are
used only when the output stalled. Neither data gate depends on the ready from
downstream, which arrives late from a block or a port. The output entry holds
a stalled beat through its own multiplexer instead. A slice passes one beat per cycle and neither loses nor repeats
one. Each slice adds one cycle of latency, so a segment's LLRs leave the
cluster two ``clk`` cycles later than they would leave a block fed at its own
ports, and the throughput is the block's.

In release 4.1.1 LLR port k passes through ``u_llr_slice_k`` of
``quad_llr_slice``, the same slice with two flags more. A detector counts its
segment and ends busy when its ``llr_last`` beat transfers at its own port, so
this slice takes a copy of that beat without taking the beat itself: its ready
toward the detector is low while the detector offers ``llr_last``, and the
flag ``held`` blocks a second copy. In the cycle after the copy has transferred
at ``detk_llr_*``, the flag ``release_last`` raises that ready, the detector
gives up its beat and counts the segment, and ``held`` falls. ``STATUS`` so
never runs ahead of the cluster's pins, and the port offers no beat for at
least two cycles after each ``llr_last`` beat. The detector's ``llr_last`` reaches its
own ``llr_ready`` through the slice's gates, the one combinational path across
a slice, which the flat timing reads as part ``llr_return`` of the
slice-to-block class. Releases 4.0 and 4.1 take ``quad_slice`` on their LLR
ports too, a fault that the README lists.

The cluster's workload run sets all four detectors to three iterations and
prints ``FIGURE segment_cycles N``, the largest of the four detectors'
steady-state segment times, which must be at most 7,800.

Register port
~~~~~~~~~~~~~

``u_reg_port`` (``quad_reg_port``) registers the register port in both
directions. On the way in it registers ``reg_req``, and it loads
``reg_addr``, ``reg_we`` and ``reg_wdata`` in every cycle in which ``reg_req``
is high. The registered request goes to the detector that ``reg_addr[5:4]``
selects, and the registered ``reg_addr[3:0]``, ``reg_we`` and ``reg_wdata`` go
to all four. On the way out it registers the acknowledge and the read data.
Each direction adds one ``reg_clk`` cycle, so an access takes two ``reg_clk``
cycles longer than at a block's own port.

The acknowledge is the OR of the four detectors' ``reg_ack``, and the read
data are the OR of each detector's ``reg_rdata`` ANDed with that detector's
own ``reg_ack``. The answer is taken without the address because it can
outlast the request. The requester holds the fields only while ``reg_req`` is
high, and a detector lowers its ``reg_ack`` two ``reg_clk`` cycles after its
request falls. A new request starts only after the cluster's ``reg_ack`` has
fallen, which is one cycle after the last detector's acknowledge fell, so at
most one detector acknowledges at any time and the OR passes that detector's
answer alone.

The cluster's register map is the block's with ``reg_addr[5:4]`` added.

.. list-table::
   :header-rows: 1

   * - Address bits
     - Selects
   * - ``reg_addr[5:4]``
     - Detector k (``u_det[k]``)
   * - ``reg_addr[3:0]``
     - The register of that detector, as in the block's map
       (``doc/interface.rst``)

Clocks, resets and modes of the cluster
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The cluster has the block's clocks and modes. In ``func``, ``clk`` runs at
0.941 ns and ``reg_clk`` at 4.0 ns, and in ``shift`` both run at 10 ns. Case
analysis holds ``scan_en`` and ``test_mode`` as in the block (0 in ``func``
and 1 in ``shift``).

``rst_n`` and ``reg_rst_n`` go to every detector, which synchronizes them
inside as before. The cluster synchronizes each reset again for its own logic
with ``det_reset_sync`` (``u_core_reset`` on ``clk`` and ``u_reg_reset`` on
``reg_clk``), and ``test_mode`` bypasses both. The slices, the register port
and their port gates use these synchronized resets. The gates are
``detk_smp_ready``, ``detk_llr_valid`` and ``reg_ack`` at the cluster's pins,
and each slice's valid and ready toward its detector.

The cluster's synchronizer and a detector's may release one edge apart,
because each resolves the asynchronous release on its own. No beat is lost
then, because each side holds its own valid and ready low while it is in
reset.

With ``test_mode`` at 0 no reset acts before the second edge of its clock
after its pin falls, in the cluster or in any detector, because every
synchronizer on the way has two flip-flops. An acknowledge that the cluster
has raised for a request still held high therefore stays high through the
first ``reg_clk`` edge after ``reg_rst_n`` falls, and ``reg_ack`` is low from
the second edge on.

Each slice has three clock gates and the register port three, all
``det_clock_gate`` with ``scan_en`` as the test enable. The domain's
synchronized reset is ORed into every enable.

.. list-table::
   :header-rows: 1

   * - Gate
     - Clocks
     - Enable besides the reset
   * - ``u_control_gate`` of each slice
     - The two valid flags and ready
     - A beat offered at the input, a beat held in either entry, or ready
       low
   * - ``u_output_gate`` of each slice
     - The output entry's data
     - A beat held in the second entry, or a beat accepted at the input
   * - ``u_spare_gate`` of each slice
     - The second entry's data
     - A beat accepted at the input
   * - ``u_reg_port/u_field_gate``
     - The registered detector select, ``reg_we``, ``reg_addr[3:0]`` and
       ``reg_wdata``
     - ``reg_req`` high
   * - ``u_reg_port/u_request_gate``
     - The registered request
     - ``reg_req`` high, or the registered request still high
   * - ``u_reg_port/u_answer_gate``
     - The registered acknowledge and read data
     - Any detector's ``reg_ack`` high, or the registered acknowledge still
       high

A slice is idle while no beat is offered at its input and it holds none. The
input of a sample slice is ``detk_smp_valid``, and that of an LLR slice is the
detector's ``llr_valid``. The register port is idle from the ``reg_clk`` edge
at which ``reg_ack`` falls, or from the end of a register-domain reset,
until ``reg_req`` rises again.

.. list-table::
   :header-rows: 1

   * - Signals
     - Reset
     - While the reset acts
     - While the unit is idle
   * - Enable of ``u_control_gate`` in ``u_smp_slice_k`` and
       ``u_llr_slice_k``
     - ``rst_n``
     - High
     - Low, except in the first ``clk`` cycle after the reset, which raises
       ready
   * - Enable of ``u_output_gate`` and ``u_spare_gate`` in every slice
     - ``rst_n``
     - High
     - Low
   * - Enable of ``u_field_gate``, ``u_request_gate`` and ``u_answer_gate``
       in ``u_reg_port``
     - ``reg_rst_n``
     - High
     - Low

Scan of the cluster
~~~~~~~~~~~~~~~~~~~

The cluster keeps the block's 32 chains. Cluster chain i runs from
``scan_in[i]`` through chain i of detectors 0, 1, 2 and 3 in that order, then
through the cluster's own flip-flops to ``scan_out[i]``. Chain 0 is the
register domain and holds the register port's 41 flip-flops. Chains 1 to 31
share the 944 flip-flops of the slices. The
reset synchronizers (four flip-flops) stay off the chains. The cluster's
flip-flops are swapped for scan flip-flops after the floorplan and stitched
after global placement, and until then the RTL connects ``scan_out`` to
detector 3's chains.

The scan flip-flop (``SDFHx1`` to ``SDFHx4``) has only the inverting output
``QN``, so each flip-flop inverts the bit that it passes on. The four
detectors are one layout and add an even number of flip-flops to every chain.
``scan_out[i]`` therefore carries the shifted-in pattern inverted when the
cluster's own part of chain i is odd, as on chain 0. A lockup latch is placed
between two detectors only where hold in ``shift`` needs one.

Port budgets of the cluster
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The budgets are the block's shares of the period of each port's clock, with a
minimum delay of 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``func``
     - ``shift``
   * - ``detk_smp_*``
     - ``clk``
     - 40%
     - 50%
   * - ``detk_llr_*``
     - ``clk``
     - 45%
     - 50%
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``, ``reg_ack``,
       ``reg_rdata``
     - ``reg_clk``
     - 50%
     - 50%
   * - ``scan_in[0]``, ``scan_out[0]``
     - ``reg_clk``
     - 50%
     - 50%
   * - ``scan_in[31:1]``, ``scan_out[31:1]``, ``scan_en``, ``test_mode``
     - ``clk``
     - 50%
     - 50%

Every budget counts from the mean clock arrival at the cluster's own
registers. Sign-off leaves hardened blocks out of a clock's sinks, so only
the cluster's registers set that reference. That is why every sample, LLR
and register port and every ``scan_out`` starts or ends at a register of the
cluster. ``scan_in[i]`` goes straight to detector 0's chain i, where the
block's Liberty arcs at ``scan_in`` time it.

The top's clock tree aims the slices at the mean register arrival inside the
blocks, which is each block's ``clk`` pin arrival plus the block's insertion
delay from the clock-tree-path arcs of its Liberty views. A path between a
slice and a block pin then sees the clock as it would inside the block.
The four blocks' ``clk`` pins must lie within 10 ps of each other at SS and
FF, and their ``reg_clk`` pins within 20 ps.
