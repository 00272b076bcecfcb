=======================
Penticton-NSE interface
=======================

The block has three AXI4-Stream ports on the core clock ``clk`` and an APB register port on its own clock ``pclk``.
The audio DSP sends one feature frame per hop and takes back one mask frame, the SoC DMA writes the weight image
through the weight load stream, and software controls the block through the registers. This document gives what a
testbench can see at these ports. The register fields, the arithmetic and the weight image are given in the
specification.

Ports
=====

Ports are listed in the order of the module header of ``penticton``. The budget is the external delay on each port of
the interface, in both directions.

.. list-table::
   :header-rows: 1
   :widths: 24 7 7 10 10 42

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget and notes
   * - ``clk``
     - in
     - 1
     -
     - north
     - core clock, 1.05 GHz (0.952 ns)
   * - ``rst_n``
     - in
     - 1
     - async
     - north
     - core reset, active low, minimum length in section Resets
   * - ``pclk``
     - in
     - 1
     -
     - north
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - north
     - APB reset, active low, minimum length in section Resets
   * - ``feat_tvalid``, ``feat_tlast``
     - in
     - 1
     - ``clk``
     - west
     - 333 ps
   * - ``feat_tready``
     - out
     - 1
     - ``clk``
     - west
     - 333 ps
   * - ``feat_tdata``
     - in
     - 128
     - ``clk``
     - west
     - 333 ps
   * - ``mask_tvalid``, ``mask_tlast``
     - out
     - 1
     - ``clk``
     - east
     - 380 ps
   * - ``mask_tready``
     - in
     - 1
     - ``clk``
     - east
     - 380 ps
   * - ``mask_tdata``
     - out
     - 128
     - ``clk``
     - east
     - 380 ps
   * - ``wload_tvalid``, ``wload_tlast``
     - in
     - 1
     - ``clk``
     - west
     - 475 ps
   * - ``wload_tready``
     - out
     - 1
     - ``clk``
     - west
     - 475 ps
   * - ``wload_tdata``
     - in
     - 128
     - ``clk``
     - west
     - 475 ps
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``pclk``
     - north
     - 4.5 ns
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - north
     - 4.5 ns, byte address
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - north
     - 4.5 ns
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - north
     - 4.5 ns
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - north
     - 4.5 ns
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - ``clk`` in ``shift``
     - south
     - 30% of the 10 ns shift period. Both are 0 in functional use.
   * - ``scan_in``
     - in
     - 16
     - ``clk`` in ``shift``
     - south
     - 30% of the shift period
   * - ``scan_out``
     - out
     - 16
     - ``clk`` in ``shift``
     - south
     - 30% of the shift period

Beats are counted from 0, and byte k of a beat is ``tdata[8k+7:8k]``. The streams carry no ``tkeep``, ``tstrb``,
``tid`` or ``tuser``.

``pclk`` may stop between APB accesses, but not from the fall of a reset pin until the resend after it has been
applied.

Frames
======

Feature frame
   Beats 0 to 7. Band b is byte b mod 16 of beat b / 16, and ``feat_tlast`` is set on beat 7.

Mask frame
   Beats 0 to 15. Byte n of the frame (n = 16 x beat + k) is output row n, so band b's real part is byte 2b and its
   imaginary part byte 2b + 1. ``mask_tlast`` is set on beat 15.

Normal operation
----------------

After both resets, software writes the weight image through the weight load stream (see below), then sets
CTRL.ENABLE. From then on every complete feature frame starts a frame of the network, and its mask frame follows.

* A frame starts when every one of these holds: the core's copy of ENABLE is 1, no resend is pending
  (CONFIG_PENDING = 0), the feature buffer holds a complete frame, no weight load is open, no CLEAR_STATE is pending
  and no frame is in progress.
* A frame is in progress from the cycle after it starts to the cycle in which its mask is committed to the staging
  register (STATUS.FRAME_BUSY), so the next frame can start in the cycle after the commit.
* The feature buffer holds one frame. ``feat_tready`` goes low on the last beat of a frame and comes back once the
  input projection has read band 127, about 130 cycles after the frame starts, so the next frame can be received
  while the current one runs.
* The mask staging register holds one frame. ``mask_tvalid`` rises after the commit and each beat is held until it is
  accepted. ``mask_tvalid`` never drops before the beat is accepted, except at a core reset.
* When ``mask_tready`` stays low the frame after waits before its output projection until the staging register has
  been emptied, and the feature stream stalls once one more frame is buffered. No data is lost.
* With frames offered back to back and ``mask_tready`` high, the interval between the last mask beats of
  consecutive frames is at most 1,762 cycles (planned 1,751) and never more than 1,800.

``feat_tready`` is low during a core reset, while CONFIG_PENDING is 1, while the core's copy of ENABLE is 0, while a
weight load is open, and while the buffer holds a complete frame that the input projection has not finished reading.

Between frames the block stops ``clk`` to all of its logic but the register side and the stream inputs
(specification, section Always-on part and core). No port or register shows whether that clock runs. A beat offered
while it is stopped is taken by registers that stay on ``clk``, so ``feat_tready`` and ``wload_tready`` keep the
levels that this document gives, both high while the block is enabled and idle.

Feature stream errors
---------------------

* ``feat_tlast`` on beat k < 7: beats 0 to k are dropped and ERRORS.FEAT_FRAME is set. The next beat is beat 0 of a
  new frame.
* Beat 7 without ``feat_tlast``: the frame is dropped, FEAT_FRAME is set, and beats are discarded up to and including
  the next ``feat_tlast``. The beat after it is beat 0 of a new frame.
* A dropped frame starts nothing and produces no mask. The model's state is not changed by it.

Enable and disable
------------------

* Clearing ENABLE while a frame is in progress lets that frame finish and send its mask. No new frame starts.
* Clearing ENABLE while a feature frame is arriving stops reception at the next beat. Beats already received are
  kept, and reception resumes with the next beat once ENABLE is set again. The partly received frame is not in
  progress, so it blocks nothing.
* Setting ENABLE while a weight load is open updates STATUS.ENABLED at once, but no frame starts before the load's
  ``wload_tlast``.

Clear
-----

A write of 1 to COMMAND.CLEAR_STATE is an event, never a stored level. The core sets CLEAR_PENDING, waits until no
frame is in progress, then zeroes both hidden states, the ring slot pointer and the count of valid ring slots in one
cycle and drops CLEAR_PENDING. No frame starts while CLEAR_PENDING is 1. The ring contents and the weights are kept.
A frame that starts after the clear sees the state that a frame after a core reset sees.

Weight load
===========

Each word pair of the image takes 4 beats, and beat k carries bytes 16k to 16k + 15 of the word pair. A packet runs
from its first beat to ``wload_tlast``. A load of the whole image from address 0 is one packet of 6,144 beats.

#. Software writes WLOAD_ADDR while CTRL.ENABLE is 0. The write arms one load (STATUS.LOAD_ARMED).
#. The first beat of a packet decides its fate. If the core is armed and its copy of ENABLE is 0, the packet is
   loaded (LOAD_OPEN). Otherwise it is dropped, which sets ERRORS.WLOAD_DROPPED.
#. A loaded packet writes word pairs from the armed address upward, one write per 4 beats. WLOAD_WORDS counts the word
   pairs written by this load and restarts at 0 when the load opens.
#. At ``wload_tlast`` of a loaded packet the load closes and the arming is cleared. Each later load needs a new
   WLOAD_ADDR write.

A dropped packet is accepted at full rate through its ``wload_tlast`` and writes nothing. It does not use up the
arming. A loaded packet is accepted at full rate too.

``wload_tready`` is low during a core reset and while CONFIG_PENDING is 1. It is also low when no packet is open, the
core is armed, its ENABLE copy is 0 and a frame is in progress, so that the load waits for the frame to end rather
than being dropped. Otherwise it is high.

Weight load errors
------------------

* A word pair whose address is 1536 or above is not written and sets ERRORS.WLOAD_RANGE. The packet goes on, and
  later word pairs are not written either.
* A ``wload_tlast`` of a loaded packet that does not end a word pair drops that partial word pair and sets
  ERRORS.WLOAD_PARTIAL. The word pairs before it are written.
* A packet offered while the block is enabled, or while no load is armed, is dropped as above.

Registers
=========

The registers sit in the ``pclk`` domain at byte offsets of ``apb_paddr``. Address bits 1 and 0 are ignored. Reads
of undefined bits return 0. Every other offset, and every write to a read-only register, returns ``apb_pslverr``
with no effect. The access timing and the order of events follow below.

.. list-table::
   :header-rows: 1
   :widths: 8 15 8 9 60

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4E534531
     - [31:8] DEVICE, 0x4E5345 in every release.
       [7:0] REVISION, the release, set in metal (see Identification).
   * - 0x004
     - CTRL
     - RW
     - 0
     - [0] ENABLE. Frames start only while it is 1.
   * - 0x008
     - COMMAND
     - WO, reads 0
     - 0
     - [0] CLEAR_STATE. Writing 1 is an event that zeroes both hidden states, the ring pointer and the count of valid
       slots once no frame is in progress. Writing 0 has no effect.
   * - 0x00C
     - STATUS
     - RO
     - see fields
     - [0] ENABLED, the core's copy of CTRL.ENABLE.
       [1] FRAME_BUSY, a frame is in progress.
       [2] LOAD_OPEN, a weight load packet is being written.
       [3] LOAD_ARMED, a load is armed, from the WLOAD_ADDR write to the ``wload_tlast`` of the packet that it loads.
       [4] CLEAR_PENDING, a CLEAR_STATE waits for the frame in progress.
       [5] CONFIG_PENDING, the core left reset and waits for the resent control values.
       [6] CORE_RESET, the core is in reset.
       [7] MASK_PENDING, the staging register holds a mask frame whose last beat has not been accepted.
       [14:8] RING_COUNT, valid ring slots (0 to 64).
   * - 0x010
     - ERRORS
     - RW1C
     - 0
     - [0] FEAT_FRAME, a feature frame with feat_tlast on a wrong beat.
       [1] WLOAD_DROPPED, a weight packet was dropped because the block was enabled or no load was armed.
       [2] WLOAD_PARTIAL, wload_tlast ended a word pair early.
       [3] WLOAD_RANGE, a word pair at address 1536 or above was not written.
   * - 0x014
     - FRAME_COUNT
     - RO
     - 0
     - [31:0] mask frames committed to the staging register since the core reset, wrapping
   * - 0x018
     - WLOAD_ADDR
     - RW
     - 0
     - [10:0] start word-pair address of the next load. A write arms one load.
   * - 0x01C
     - WLOAD_WORDS
     - RO
     - 0
     - [11:0] word pairs written by the open or the last load
   * - 0x020
     - FRAME_CYCLES
     - RO
     - 0
     - [15:0] cycles of the last frame from its start to its mask commit, saturating at 65,535

Identification
--------------

ID is a constant. DEVICE is built in the base layers. Each bit of REVISION comes from a pair of tie cells placed side
by side in the base layers, one tied high and one tied low, and only one of the pair is wired to the read path. A
metal-only change moves that wire to the other tie, so REVISION can change without a new base. The upper four bits
of REVISION number the base, and the lower four number the metal revision of that base, counted from 1. Release 1.1
is base 1 and reads 0x11, its trial ECO reads 0x12, and release 1.2 is base 2 and reads 0x21. Release 1.3 is
base 3 and reads 0x31, and the trial ECO on its base reads 0x32.

.. list-table::
   :header-rows: 1
   :widths: 22 30 22 26

   * - Release
     - Base layers
     - Metal
     - ID reads
   * - 1.0
     - the whole value
     - no field
     - 0x4E534501
   * - 1.1
     - DEVICE, and a high and a low tie for each REVISION bit
     - REVISION 0x11
     - 0x4E534511
   * - trial ECO on the 1.1 base
     - unchanged
     - REVISION only, 0x12
     - 0x4E534512
   * - 1.2
     - DEVICE, and a high and a low tie for each REVISION bit
     - REVISION 0x21
     - 0x4E534521
   * - 1.3
     - DEVICE, and a high and a low tie for each REVISION bit
     - REVISION 0x31
     - 0x4E534531
   * - trial ECO on the 1.3 base
     - unchanged
     - REVISION only, 0x32
     - 0x4E534532

Access timing
-------------

Every access has a setup phase and an access phase, and ``apb_pready`` is registered, so every access has at least
one wait state. ``apb_pslverr`` and ``apb_prdata`` are valid only in the cycle in which ``apb_pready`` is high.

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - Access
     - Wait states
     - Notes
   * - read of ID, CTRL, COMMAND, ERRORS, WLOAD_ADDR
     - 1
     - local to ``pclk``
   * - write of ERRORS
     - 1
     - write one to clear
   * - write of CTRL, COMMAND, WLOAD_ADDR
     - at most 8
     - completes only after the core has applied it
   * - read of STATUS, FRAME_COUNT, WLOAD_WORDS, FRAME_CYCLES
     - at most 8
     - returns a snapshot taken by the core after the access began
   * - any access to an unmapped offset, a write to ID, STATUS, FRAME_COUNT, WLOAD_WORDS or FRAME_CYCLES
     - 1
     - ``apb_pslverr`` = 1, no effect, read data 0
   * - any core-bound access while the core is in reset
     - 1
     - see Resets

The limit of 8 wait states for a crossing access comes from one cycle to start the request, up to 3 ``pclk``
cycles for the acknowledge to pass its synchronizer, one ``pclk`` cycle for the request's synchronizer and the
core's work (about 4 ``clk`` cycles), one cycle to register ``apb_pready`` and 2 cycles of margin. A write that meets
the resend after a reset waits for the resend first, which the limit does not cover. The limits hold at the rated
clocks.

Order of effects
----------------

* A write to CTRL, COMMAND or WLOAD_ADDR completes only after the core has applied it, so every later access sees its
  effect (a STATUS read after a CTRL write shows the new ENABLED).
* A write of 0 to COMMAND completes through the same handshake and has no effect.
* CTRL and WLOAD_ADDR read back the value last written (the ``pclk`` copy), in every state of the core.
* A STATUS read reports the core at one cycle after the access began. Fields can change right after it.
* ERRORS sets a bit within 12 ``pclk`` cycles of the event in the core. Any number of events of the same kind before
  a clear show as one set bit.
* A write of one to an ERRORS bit clears it at once, so a read in the next access returns 0 unless a new event has
  arrived. An event and a clear of the same bit in the same ``pclk`` cycle leave the bit set.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - armed load offered while a frame is in progress
     - ``wload_tready`` stays low until the frame ends, then the load opens (if ENABLE is still 0)
   * - load open while a feature frame arrives or is complete in the buffer
     - ``feat_tready`` is low while the load is open, and a complete frame waits. Frames resume after
       ``wload_tlast`` if ENABLE is 1.
   * - ENABLE set and a load armed but not yet opened
     - the next packet is dropped with WLOAD_DROPPED and the arming stays
   * - ENABLE set while a load is open
     - STATUS.ENABLED is 1 at once. The load runs to ``wload_tlast``, then frames start.
   * - ENABLE cleared while a frame is in progress
     - the frame finishes and its mask is sent. No new frame starts.
   * - WLOAD_ADDR written while a load is open
     - the open load keeps its own address. The arming ends with that load's ``wload_tlast``, so no further load
       is armed. Software writes WLOAD_ADDR again once LOAD_OPEN reads 0.
   * - WLOAD_ADDR written twice before a load opens
     - one load, from the last address
   * - CLEAR_STATE while a frame is in progress
     - the frame finishes on its own state. The clear is applied after it, before any other frame starts.
   * - CLEAR_STATE written while no frame is in progress, and a frame completing in the buffer
     - the order is free between the write and a feature frame whose last beat is accepted before the write
       completes. A testbench issues the write with FRAME_BUSY = 0 and no complete frame buffered.
   * - CLEAR_STATE while a load is open
     - applied at once, the load goes on
   * - two CLEAR_STATE writes before the first is applied
     - one clear
   * - error event and a write of one to the same ERRORS bit in one ``pclk`` cycle
     - the bit stays set
   * - STATUS read while a frame ends
     - either value of FRAME_BUSY, FRAME_COUNT and RING_COUNT, all from the same core cycle
   * - read of STATUS, FRAME_COUNT, WLOAD_WORDS or FRAME_CYCLES while ``rst_n`` falls or rises
     - either the snapshot or the values in core reset (STATUS 0x40, counters 0)

Resets
======

Each reset pin is synchronized in its own domain, so the block enters reset 2 to 3 cycles of that domain's clock
after the pin falls and leaves it 2 to 3 cycles after the pin rises. Both resets must last at least 60 ns, and at
least 6 cycles of the slower clock where a clock runs below its rated frequency (the specification, section Resets,
derives the figure). The weights and the ring contents survive both resets.

Core reset (``rst_n``)
----------------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Port
     - Behaviour
   * - ``feat_tready``
     - low from the first cycle of the synchronized reset. After release it stays low until the register side has
       resent ENABLE and WLOAD_ADDR (STATUS.CONFIG_PENDING = 0) and ENABLE is 1.
   * - ``mask_tvalid``
     - low from the first cycle of the synchronized reset. A mask frame being sent is cut short without
       ``mask_tlast``, and the staged frame is lost.
   * - ``wload_tready``
     - low from the first cycle of the synchronized reset until the resend has been applied
   * - APB
     - keeps working. A write to CTRL or WLOAD_ADDR updates the ``pclk`` copy and completes with one wait state, and
       the resend carries it. A write to COMMAND completes with no effect. A read of STATUS returns only CORE_RESET
       = 1, and reads of FRAME_COUNT, WLOAD_WORDS and FRAME_CYCLES return 0. ERRORS is kept.

Beats transferred in the 2 to 3 cycles between the fall of ``rst_n`` and the synchronized reset complete at the
port. A word pair whose fourth beat is among them is written. The rest of their content is discarded with everything
else that the reset clears. A partly received feature frame, the frame in progress with its mask, a word pair with
fewer than four beats transferred and any error events not yet reported are lost.
FRAME_COUNT, WLOAD_WORDS, FRAME_CYCLES, both hidden states and the ring count restart from 0.

The load arming is cleared, and the resend never arms. A weight packet that was interrupted by the reset is taken
as a new packet after the resend and dropped through its ``wload_tlast`` with WLOAD_DROPPED, so the rest of it is
never written at the re-sent address. Software restarts a load with a new WLOAD_ADDR write once the interrupted
packet has ended at the port.

APB reset (``presetn``)
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Port
     - Behaviour
   * - ``apb_pready``, ``apb_pslverr``
     - low from the first cycle of the synchronized reset. An access in progress is abandoned, and the registers
       take their reset values. A CTRL, COMMAND or WLOAD_ADDR write whose request has reached the core may already
       be applied there. A CLEAR_STATE is then carried out. ENABLE = 1 holds until the core sees the reset, so
       feature beats may be taken and a frame may start, which finishes and sends its mask. A WLOAD_ADDR write arms
       a load, so a packet whose first beat is taken by the edge at which the core sees the reset is loaded from that
       address and runs on to its ``wload_tlast``.
   * - ``apb_prdata``
     - 0 after reset, valid only with ``apb_pready``
   * - streams
     - the core sees the reset at the third or fourth ``clk`` edge after ``presetn`` falls. It then drops its copy
       of ENABLE, so a frame in progress finishes and sends its mask, and no new frame starts. The load arming is
       cleared, and an open load, or a packet that is being dropped, runs on to ``wload_tlast``. Both streams can
       take a beat up to that edge. ``feat_tready`` and ``wload_tready`` are low after it until the resend is
       applied, after which the register values (ENABLE = 0) hold.

CTRL, WLOAD_ADDR and ERRORS read 0 after the reset. Error events not yet reported are lost. The core's counters
and state are not cleared.

After either reset
------------------

The register side resends ENABLE and WLOAD_ADDR once it sees both domains out of reset. An APB access in the first
``pclk`` cycle after the reset is served normally. For ``presetn`` this is the end of the register side's
synchronized reset, 2 to 3 ``pclk`` cycles after the pin rises. An access whose setup phase falls on the first or
second ``pclk`` edge after the pin rises is held until then, and takes up to 2 wait states more than section Access
timing gives. A core-bound write made then waits for the resend and is applied
after it, so its value wins. A stream beat offered in the first ``clk`` cycle after release waits for the resend.

Scan
====

``scan_mode`` = 1 with ``scan_en`` = 1 shifts 16 chains from ``scan_in[i]`` to ``scan_out[i]`` on ``clk`` at up to
100 MHz, with ``pclk`` replaced by ``clk`` inside the block. Chains invert, so a bit shifted in appears complemented
after an odd number of flops. In ``scan_mode`` both reset pins assert their resets directly, without their synchronizers, and release
follows 2 to 3 cycles after the pin. In
functional use both scan inputs are tied to 0.
