Galingale-DET interface
=======================

You connect Galingale-DET to the equalizer (samples in), the LDPC decoder
(LLRs out) and a register requester on its own clock. This document gives
everything that can be seen at the ports and registers, and it is complete
enough to verify the block from. The arithmetic is in ``doc/spec.rst``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.0625 GHz, or 1.25 GHz in release 2.0. Other periods
       are not specified
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``smp_valid``
     - in
     - 1
     - ``clk``
     - Sample beat valid
   * - ``smp_ready``
     - out
     - 1
     - ``clk``
     - Sample beat accepted when high together with ``smp_valid``
   * - ``smp_first``
     - in
     - 1
     - ``clk``
     - The beat is column 0 of a segment
   * - ``smp_data``
     - in
     - 64
     - ``clk``
     - One column, track ``t`` in bits ``[8t+7:8t]``, two's complement
   * - ``llr_valid``
     - out
     - 1
     - ``clk``
     - LLR beat valid
   * - ``llr_ready``
     - in
     - 1
     - ``clk``
     - LLR beat taken when high together with ``llr_valid``
   * - ``llr_first``
     - out
     - 1
     - ``clk``
     - The beat is column 0 of a segment
   * - ``llr_last``
     - out
     - 1
     - ``clk``
     - The beat is column 511 of a segment
   * - ``llr_data``
     - out
     - 48
     - ``clk``
     - One column of output LLRs, track ``t`` in bits ``[6t+5:6t]``
   * - ``reg_clk``
     - in
     - 1
     -
     - Register clock, 250 MHz, asynchronous to ``clk``. Other periods are
       not specified
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - Register-domain reset, active low
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - Request, four-phase
   * - ``reg_we``
     - in
     - 1
     - ``reg_clk``
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 4
     - ``reg_clk``
     - Register address
   * - ``reg_wdata``
     - in
     - 16
     - ``reg_clk``
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - Acknowledge, four-phase
   * - ``reg_rdata``
     - out
     - 16
     - ``reg_clk``
     - Read data, valid while ``reg_ack`` is high after a read
   * - ``scan_en``
     - in
     - 1
     - both
     - Scan shift enable, also the test enable of every clock gate
   * - ``test_mode``
     - in
     - 1
     - static
     - Bypasses the reset synchronizers for test
   * - ``scan_in``
     - in
     - ``SCAN_CHAINS``
     - both
     - Scan chain inputs
   * - ``scan_out``
     - out
     - ``SCAN_CHAINS``
     - both
     - Scan chain outputs

In functional use you hold ``scan_en``, ``test_mode`` and ``scan_in`` at 0.
Every input goes straight to a flip-flop, and every output comes straight
from one, except that ``llr_ready`` drives the load enable of the LLR output
register directly and that ``smp_ready``, ``llr_valid`` and ``reg_ack`` are
ANDed after their flip-flops with the domain's synchronized reset.

Sample port
-----------

A beat transfers on a rising edge of ``clk`` where ``smp_valid`` and
``smp_ready`` are both high. The equalizer may hold ``smp_valid`` low for any
number of cycles. A segment is 512 beats, columns 0 to 511 in order, and its
first beat has ``smp_first`` high.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Beat with ``smp_first`` while no segment is being received
     - Column 0 of a new segment
   * - Beat without ``smp_first`` while no segment is being received
     - Accepted and dropped
   * - Beat with ``smp_first`` in mid-segment
     - The partial segment is discarded, and the beat is column 0 of a new
       segment in the same sample pair
   * - Beat 511 of a segment
     - The segment is complete, and the packer moves to the other sample pair
   * - Both sample pairs hold segments not yet released
     - A beat without ``smp_first`` is still accepted and dropped. A beat with
       ``smp_first`` waits in the skid buffer with at most one beat behind it,
       and ``smp_ready`` is then low until the older segment has been detected

The packer holds two segments at most: one being detected and one waiting.
``smp_ready`` comes from a flip-flop behind a two-entry skid buffer.
``smp_ready`` is low only in reset, after a core reset until the core has
received the settings, and while a beat with ``smp_first`` waits for a sample
pair.

LLR port
--------

A beat transfers on a rising edge of ``clk`` where ``llr_valid`` and
``llr_ready`` are both high. Once ``llr_valid`` is high it stays high, with
``llr_data``, ``llr_first`` and ``llr_last`` unchanged, until the beat has
transferred. The decoder may drive ``llr_ready`` low in any cycle and may
raise it before ``llr_valid``. A segment is sent as 512 beats in column order,
column 0 with ``llr_first`` and column 511 with ``llr_last``. With
``llr_ready`` held high the drain sends one beat per cycle.

Each LLR in ``llr_data`` is a 6-bit two's complement value, positive when
bit 0 is the more likely value. Its range depends on the release:

.. list-table::
   :header-rows: 1

   * - Release
     - LLR range
   * - 1.0
     - -32 to +31
   * - 1.1
     - -31 to +31

The decoder converts each LLR to 6-bit sign and magnitude at its input, and
a magnitude of 32 has no code there. Release 1.1 therefore sends -31 for
every LLR that release 1.0 sends as -32. You read the port as two's
complement in both releases, and every other value is the same in both.

Register port
-------------

Every access is a four-phase handshake on ``reg_clk``:

1. The requester sets ``reg_we``, ``reg_addr`` and ``reg_wdata`` and raises
   ``reg_req``, holding the fields stable while ``reg_req`` is high.
2. The block performs the access and raises ``reg_ack``. After a read,
   ``reg_rdata`` is valid while ``reg_ack`` is high.
3. The requester lowers ``reg_req``.
4. The block lowers ``reg_ack``. A new request starts only after ``reg_ack``
   has fallen.

Inputs are registered, so ``reg_ack`` rises two or more ``reg_clk`` cycles
after ``reg_req``, and falls two cycles after ``reg_req`` falls. Each access
happens exactly once.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0
     - ``CTRL``
     - write
     - 0
     - ``[0]`` apply: a write of 1 copies every staging register to the
       settings that the core uses. Reads return 0
   * - 1
     - ``ITER``
     - read, write
     - 3
     - ``[2:0]`` iteration count, 1 to 4. A write whose bits ``[2:0]`` hold
       0, 5, 6 or 7 is acknowledged and ignored
   * - 2, 3, 4
     - ``DT_TAP0`` to ``DT_TAP2``
     - read, write
     - 32, 48, 16
     - ``[7:0]`` down-track taps ``h0``, ``h1``, ``h2``, two's complement
   * - 5, 6, 7
     - ``CT_TAP0`` to ``CT_TAP2``
     - read, write
     - 48, 16, 8
     - ``[7:0]`` cross-track taps ``g0``, ``g1``, ``g2``, two's complement
   * - 8
     - ``STATUS``
     - read
     - 0
     - ``[0]`` busy, ``[15:8]`` completed segments, modulo 256

Bits not listed read as 0 and ignore writes. A write to ``STATUS`` and any
access to addresses 9 to 15 are acknowledged and have no effect, and those
addresses read as 0.

``ITER`` and the taps are staging registers. A read returns the staging
value. An apply write copies all of them at once to the active settings and
transfers those to the core, and its ``reg_ack`` rises only after the core has
taken them. A segment is detected with the active settings that the core held
when its ``smp_first`` beat was accepted.

``STATUS`` shows the core's state as received by the last settings transfer.
Outside resets, ``STATUS`` shows a state that the core held at some moment
between 300 ns before ``reg_req`` rises and the rise of ``reg_ack``. Busy is 1
while a segment is being received, held in a sample pair, detected or
drained, until its ``llr_last`` beat has transferred. The count increments
when a segment's ``llr_last`` beat transfers.

Ordering
--------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - Apply acknowledged before a ``smp_first`` beat is accepted
     - That segment uses the new settings
   * - Apply requested after a ``smp_first`` beat was accepted
     - That segment and every earlier one use the old settings
   * - Apply in progress while a ``smp_first`` beat is accepted
     - The order is free: the segment uses the old or the new settings, whole,
       never a mix
   * - Staging write (taps or ``ITER``) without apply
     - No segment sees it until the next apply
   * - Apply while the previous settings transfer is in flight
     - The apply waits for the transfer to complete, then copies and
       transfers; its ``reg_ack`` is delayed accordingly
   * - Read of ``STATUS`` while a segment completes
     - The order is free: the count includes the segment or not
   * - Sample beats while detection and drain run
     - Independent: the packer fills the other sample pair

To change the target from a given segment on, you write the staging
registers, write the apply bit, wait for its ``reg_ack``, and only then send
that segment's ``smp_first`` beat. Settings never change for a segment that
has already been accepted.

Resets
------

Both resets are asserted and released synchronously to their own clock,
through two flip-flops. Hold each reset low for at least four cycles of its
clock, with the clock running. ``test_mode`` bypasses the synchronizers.

With ``test_mode`` = 1 the synchronizers are bypassed, so a reset acts
without their two-edge delay: ``smp_ready``, ``llr_valid`` and ``reg_ack``
fall as soon as their reset pin does. You change ``test_mode`` only while
both resets are held.

At power-up you assert both resets and release ``rst_n`` no earlier than
``reg_rst_n``. Until the register domain has seen its reset, its transfer
request is undefined, and a core that left reset first could take one
transfer of undefined settings and raise ``smp_ready`` on them. After
power-up either reset may be applied alone, as the table below gives.

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - Core reset (``rst_n``), register domain running
     - Within two ``clk`` edges of ``rst_n`` falling, ``smp_ready`` and
       ``llr_valid`` are low. Segments in the sample pairs, in detection and
       in the drain are discarded, and the completed-segment count returns to
       0. The register file keeps its values
   * - After a core reset ends
     - ``smp_ready`` stays low until the core has received the settings from
       the register domain, within 32 ``clk`` cycles of ``rst_n`` rising while
       the register domain is out of reset. The packer then drops beats until a
       beat with ``smp_first``. ``llr_valid`` stays low until a new segment has
       been detected. An apply requested during the reset is acknowledged once
       the core has left reset and taken the settings
   * - Register-domain reset (``reg_rst_n``), core running
     - Within two ``reg_clk`` edges ``reg_ack`` is low. Every register returns
       to its reset value. The core keeps its settings while ``reg_rst_n`` is
       low, so a segment accepted then uses them, and holds the reset values
       within 100 ns after ``reg_rst_n`` rises. Segments already accepted keep
       their settings
   * - After a register-domain reset ends
     - A ``reg_req`` that is high is served as a new request. ``STATUS`` reads
       busy 0 and count 0 until the first transfer after the reset has
       completed, within 100 ns
   * - Read of ``STATUS`` during a core reset
     - Returns the last status received, or busy 0 and count 0 once the first
       transfer after the reset has completed

No port accepts or offers a transfer while the logic behind it is in reset.

Four-detector cluster
---------------------

The cluster ``galingale_quad`` carries four detectors behind one set of pins.
Detector k has its own sample and LLR ports, named as the block's with the
prefix ``detk_``, and the four share one register port, the clocks, the
resets and the test ports. Each detector behaves as the sections above
describe, with the differences below.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``detk_smp_valid``, ``detk_smp_ready``, ``detk_smp_first``,
       ``detk_smp_data`` (k = 0 to 3)
     - as ``smp_*``
     - as ``smp_*``
     - ``clk``
     - Sample port of detector k
   * - ``detk_llr_valid``, ``detk_llr_ready``, ``detk_llr_first``,
       ``detk_llr_last``, ``detk_llr_data`` (k = 0 to 3)
     - as ``llr_*``
     - as ``llr_*``
     - ``clk``
     - LLR port of detector k
   * - ``reg_addr``
     - in
     - 6
     - ``reg_clk``
     - ``[5:4]`` detector, ``[3:0]`` register address
   * - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_we``, ``reg_wdata``,
       ``reg_ack``, ``reg_rdata``
     - as the block's
     - as the block's
     - as the block's
     - Register port of all four detectors
   * - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``
     - in
     - 1
     - as the block's
     - Shared by all four detectors
   * - ``scan_in``, ``scan_out``
     - in, out
     - 32
     - both
     - Cluster scan chains

Every output of the cluster comes from one of its own flip-flops, and
``detk_smp_ready``, ``detk_llr_valid`` and ``reg_ack`` are ANDed after their
flip-flops with the cluster's synchronized reset.

Sample and LLR ports of the cluster
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each sample and LLR port passes through a two-entry register slice. The
handshake rules of the block hold at the cluster's pins, and with ``valid``
and ``ready`` held high a port moves one beat per cycle. Each slice adds one
``clk`` cycle of latency.

In release 4.1.1 a segment's ``llr_last`` beat leaves detector k only in the
cycle after it has transferred at ``detk_llr_*``, so detector k's ``STATUS``
counts the segment and ends busy only then. The port offers no beat for at
least two cycles after each ``llr_last`` beat. In releases 4.0 and 4.1 the count moves
and busy ends when the beat enters the slice, while the decoder may still hold
it and the beat before it.

``detk_smp_ready`` comes from the slice and not from the detector. The slice
takes up to two beats that the detector has not yet accepted, for example in
the first cycles after a core reset, while the detector waits for its
settings. A beat is accepted by detector k only when it leaves the slice, and
the rules of `Ordering`_ apply at that moment. An apply requested after a
``smp_first`` beat transferred at ``detk_smp_*`` can therefore still reach
that segment while the beat waits in the slice. To change the settings from a
given segment on, you follow the block's procedure and send that segment's
``smp_first`` beat only after the apply's ``reg_ack``.

Register port of the cluster
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An access is the block's four-phase handshake. ``reg_addr[5:4]`` selects
detector k and ``reg_addr[3:0]`` its register in the map of `Registers`_, so
register r of detector k is at address 16k + r (``ITER`` of detector 2 is at
33). A write reaches the selected detector alone, and each detector keeps its
own staging registers, active settings and status. The cluster registers the
port in both directions, so ``reg_ack`` rises four or more ``reg_clk`` cycles
after ``reg_req`` and falls four cycles after ``reg_req`` falls. ``reg_rdata``
is valid while ``reg_ack`` is high after a read.

Resets and scan of the cluster
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` and ``reg_rst_n`` reset all four detectors and the cluster's own
logic together, and no detector can be reset alone. The rules of `Resets`_
apply, except that ``detk_smp_ready`` rises at the first ``clk`` edge after a
core reset ends (see above). Beats held in the slices are discarded with the
detectors' segments.

Cluster chain i runs from ``scan_in[i]`` through chain i of detectors 0, 1, 2
and 3, then through the cluster's own flip-flops to ``scan_out[i]``. Chain 0
runs on ``reg_clk`` and the other chains on ``clk``. You shift the cluster as
you shift the block, with ``scan_en`` and ``test_mode`` held at 1, and in
functional use you hold ``scan_en``, ``test_mode`` and every ``scan_in`` at
0.
