=============
Design review
=============

The plan was reviewed against the requirements before design work, and every finding below was fixed in the plan
before the RTL was written. Findings 1 to 16 came from the first review. A second review of the reset and crossing
rules found cases 17 to 20, and their fixes replaced parts of the first answers to findings 9 and 10. Findings 21
to 24 concern release 1.2, which stops the core clock between frames, and were fixed in its plan before the RTL
changed. Findings 25 to 29 concern release 1.3 (section Release 1.3).

Runs named ``+test=NAME`` are testbench runs. The cases they read are named in the specification, section
Verification.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - One 32 x 16 requantization multiplier per lane costs about 64,000 cells and 9,600 um2, which takes the level
       past 100,000 cells and past the cell area left at 62% utilization.
     - serious
     - Accumulators are copied to a holding register, and 8 shared requantizers take 8 rows a cycle under the next
       pass. The plan carries a cell budget per unit.
     - first synthesis cell count per unit, and ``frame_cycles`` of ``+test=workload``
   * - 2
     - Selecting the weight read at the lane input puts about 1,540 long wires across the middle of a half band,
       against about 1,170 usable M4 and M6 tracks.
     - serious
     - Read data merge along each macro row (couple, then west and east group), so at most 256 read wires cross any
       vertical cut.
     - first global route congestion map and overflow, and ``make check-read-wires``, which counts the read wires
       routed across each cut of the finished layout against 800, half the tracks that a cut offers to routing
       (the specification, section Floorplan, derives both figures). Run O: 411 and 467.
   * - 3
     - A write of one to an ERRORS bit followed by a read 20 ns later returns 1, because the flags lived in the core.
     - serious
     - Flags live in the ``pclk`` domain and clear locally. Writes to CTRL, COMMAND and WLOAD_ADDR complete only after
       the core acknowledges them.
     - ``+test=apb``: clear a flag and read it in the next transfer, and read STATUS right after a CTRL write
   * - 4
     - With CLEAR_STATE as a stored CTRL bit, the sequence 0x3, 0x2, 0x3 either clears the state after every frame
       or never clears it a second time.
     - serious
     - CLEAR_STATE is a write-one event in COMMAND, reads 0 and is never resent after a reset.
     - ``+test=enable_clear`` on the clear case, checked against the model
   * - 5
     - A bias of 1.0 at a weight scale of 0.25/127 needs 64,516 and saturates at 32,767 in 16 bits.
     - serious
     - Each pass has a bias shift (0 to 31) in the constant row, and the bias enters as ``bias << bias_shift``.
     - the model test of that bias, and ``+test=workload`` on the large_bias case
   * - 6
     - A reset taken between frames, with the frame clock gate closed, leaves the hidden states of the last frame,
       and the first frame after the reset differs from the model.
     - serious
     - Every clock gate is held open while its domain's reset is asserted, and the minimum reset length counts the
       gates opening.
     - ``+test=resets`` (reset between frames, then frames checked against the model), and the four-state reset
       simulation
   * - 7
     - After an even number of register writes the request toggle rests at 0, so ``presetn`` alone makes no edge and
       the core keeps ENABLE = 1.
     - serious
     - Each reset is carried into the other domain, clears both ends of every handshake and the core's copies, and
       the control values are resent once both domains are out of reset.
     - ``+test=resets``: ``presetn`` alone after two and after three writes, with frames offered after it
   * - 8
     - ENABLE = 1 written at beat 400 of a load starts a frame that reads weights being written.
     - serious
     - An open load runs to ``wload_tlast`` and no frame starts meanwhile. ENABLE takes effect after it.
     - ``+test=wload``: set ENABLE and offer a frame in mid-load
   * - 9
     - ``rst_n`` falls 0.1 ns before an edge with ``feat_tvalid`` and ``feat_tready`` high, so the DSP counts a beat
       that the reset discards.
     - serious
     - Every ready and valid output is ANDed with the synchronized reset. After case 17 the reset is also asserted
       synchronously, so the 2 to 3 cycles before it are specified. Transfers complete at the port, a word pair
       whose fourth beat is among them is written, and the rest of their content is discarded with the state.
     - ``+test=resets``: each reset asserted in mid-beat on every stream port and in mid-transfer on APB
   * - 10
     - With WLOAD_ADDR = 1,408, a load offered in the first cycle after ``rst_n`` alone writes from address 0 over the
       input projection.
     - serious
     - ``feat_tready`` and ``wload_tready`` stay low until the resent values are applied, and STATUS shows
       CONFIG_PENDING. After case 18 the resend does not arm, so that load is dropped and flagged.
     - ``+test=resets``: ``rst_n`` alone with a load offered in the first cycle after it
   * - 11
     - A first synthesis at 120,000 cells would need 48 lanes, and the plan had no budget or read path for them.
     - serious
     - The budget follows 100,000 / ``LANES`` + 200, and a realignment buffer is built if ``LANES`` moves from 64.
     - first synthesis cell count and the ``LANES`` decision recorded with it
   * - 12
     - Score scaling, BF16 conversion and rounding in one cycle need about 1.1 ns at SS.
     - minor
     - One more stage, so the scores phase has 7 overhead cycles.
     - placed timing at SS
   * - 13
     - Frame N + 1 overwrites bands 16 to 31 before the input projection of frame N has read them.
     - minor
     - The buffer is released only after band 127 reaches the broadcast registers.
     - ``+test=workload`` with frames back to back
   * - 14
     - Bands were in beats 0 to 7 but ``feat_tlast`` was on beat 8.
     - minor
     - Beats count from 0, with ``tlast`` on beat 7 for features and beat 15 for masks.
     - ``+test=stream_errors``: ``feat_tlast`` on each wrong beat and missing on beat 7
   * - 15
     - The requantization formula rounded after the shift, which truncates.
     - minor
     - ``sat8((acc * mult + 2^(sh - 1)) >>> sh)``.
     - bit-exact comparison with the model in every run, and the model's requantization test
   * - 16
     - Flat synthesis merges the broadcast replicas into one flop that drives about 512 loads.
     - minor
     - Replicas are kept by name through synthesis and listed for the equivalence check.
     - register count in the first synthesized netlist, and the equivalence check
   * - 17
     - An asynchronously asserted reset used as synchronous data reaches the address and data flops of a weight
       write at different edges, so a macro can be written at a wrong address, and a clock gate enable can glitch.
     - serious
     - Reset assertion is synchronized too: ``reset_sync`` has no asynchronous clear, and ports and logic enter reset
       on the same edge. The minimum reset length is 60 ns at the rated clocks.
     - ``+test=resets``: ``rst_n`` asserted in each cycle of a word pair write, then frames checked against the model
       with the image unchanged, and the four-state reset simulation
   * - 18
     - After ``rst_n`` alone, the rest of an interrupted weight packet is written at the re-sent WLOAD_ADDR.
     - serious
     - A load is armed only by a software write of WLOAD_ADDR. Arming is cleared by either reset and at
       ``wload_tlast``, and the resend never arms. A packet offered unarmed or while enabled is dropped through its
       ``wload_tlast`` and flagged. Software arms the next load once the interrupted packet has ended at the port.
     - ``+test=wload`` and ``+test=resets``: ``rst_n`` in mid-load, the rest of the packet is dropped with
       WLOAD_DROPPED and the weights match the image
   * - 19
     - Two error events of one kind within one ``pclk`` period send two toggles that cancel, so the flag is lost.
     - serious
     - Events set pending bits in the core. An idle channel moves them into a held word and toggles a request, and
       the ``pclk`` side acknowledges after ORing the word into ERRORS.
     - ``+test=stream_errors``: two malformed feature frames in consecutive cycles, then ERRORS read
   * - 20
     - Clearing ENABLE while a feature frame is arriving marks a frame in progress that never starts, so no load
       opens and no clear is applied.
     - serious
     - A frame is in progress only once the sequencer has started it. Beats received while disabled are kept, and
       reception resumes after ENABLE is set again.
     - ``+test=enable_clear``: ENABLE cleared in mid-frame, a clear and a load completed, then ENABLE set and the
       frame checked against the model
   * - 21
     - With the core clock stopped, beats 0 to 3 of a feature frame arrive and a CTRL write then clears ENABLE. The
       beats stay held and no frame can start, so a wake on any held beat keeps the root gate open for as long as
       the block stays disabled. A whole frame waiting after ENABLE is cleared or after ``presetn`` alone, and a
       load armed but never used, do the same, and the idle power stays at that of release 1.1.
     - serious
     - Held feature beats wake the core only while a frame can start (the core's ENABLE copy 1, CONFIG_PENDING 0,
       no load open). Control values, CLEAR_STATE and WLOAD_ADDR wake it by a toggle that the core acknowledges on
       its next clock edge, never by a stored level or the load arming.
     - ``make power``: idle windows with ENABLE cleared while a partial frame is held, while a whole frame waits,
       and with a load armed but unused, each showing the root gate closed. ``make formal-clock-control``: the
       gate closes when no wake source is active.
   * - 22
     - Release 1.2 reads ID 0x4E534521, while the interface of release 1.1 gives 0x4E534511 and the release was to keep every
       register as it was.
     - serious
     - The REVISION value is the one register change of the release, and the interface gives the 1.2 value. The
       frozen bench reads the expected ID from the design's package, so it stays unchanged.
     - the frozen bench's ID read after each reset, and the hand-off check of the revision ties
   * - 23
     - An idle target of 2.60 mW with 0.35 mW other than leakage left no room for the leakage of the root gate, its
       controller and the always-on tree. The power of the clock that no gate stops was given as 1.27 mW in one
       place and 1.28 mW in another.
     - minor
     - The idle target is at most 2.65 mW in total. The figures give ``clk`` (1.27 mW) apart from the ``pclk``
       domain (0.01 mW).
     - ``make power`` on the release 1.2 layout, against an idle total of 2.65 mW with ``clk`` and the ``pclk``
       domain given apart
   * - 24
     - Read literally, the limit of 80 registers on the always-on clock counts the feature buffer and the load's
       word-pair registers, over 1,400 registers.
     - minor
     - The limit counts ungated registers, those whose clock pins toggle in idle. The feature and load banks sit
       behind gates of their own and do not count.
     - the ungated-register list of the idle power record

Release 1.3
===========

Release 1.3 moves standard cells from LVT to RVT where their paths allow and rebalances the always-on branch of the
clock tree, with the RTL unchanged. Its plan was reviewed against the budgets, the corners and the kit's Liberty
before the layout changed, and the findings below were fixed in the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 25
     - A branch built from the core's buffer sizes to track the core over the corners is run W's branch again, 57
       buffers drawing 0.405 mW in idle. Power other than leakage becomes 0.488 mW and idle power 2.64 mW, against
       targets of 0.35 and 2.42 mW, and the 0.35 mW row could never bind under a total of 2.42 mW.
     - serious
     - The always-on tree gets a budget of its own, 0.19 mW in idle, and the row of power other than leakage becomes
       0.27 mW. The branch tracks the core through delay that scales like the core's (wire, or a chain balanced
       between SS and FF), measured as the mean arrival of the always-on sinks within 10 ps of the core's at SS and
       at FF.
     - the clock report (``make check-clock``) at SS and FF, and ``make power`` on the 1.3 layout
   * - 26
     - With half the cells' leakage on RVT at a ratio of 0.10, the cells leak 0.178 x (0.5 + 0.05) = 0.098 mW, above
       a target of 0.089 mW.
     - serious
     - The target is 0.10 mW. Idle power is at most 2.43 mW, the sum of the macros (2.062 mW), the power other than
       leakage (0.27 mW) and the cells (0.10 mW). The share that can swap is measured at the first placement.
     - ``make power`` with the cells' leakage by flavour, and the swap's record at the first placement
   * - 27
     - A flop, five FAx1 and two XOR2 take 541.5 ps in LVT at SS and 173 ps more in RVT. A rule built on the 25% of
       INVx2 swaps a path with 140 ps of slack and leaves it at -33 ps. The scan flop's clock to output grows by a
       factor of about 1.34, and its setup time by up to 14 ps.
     - serious
     - The swap takes each cell type's ratio from the SS Liberty, the flops' setup included, and keeps a stated
       margin. The design is timed again after the swap.
     - setup at SS after the swap at placement (the swap stage's report) and in the sign-off
   * - 28
     - ``scan_en`` and ``scan_mode`` are constant by case analysis and show no setup slack, so a rule on slack makes
       their repeaters RVT. Their worst slew at SS, 0.290 ns, grows by a factor of about 1.22 to about 0.354 ns
       against the limit of 0.32 ns, and the electrical check fails.
     - serious
     - Both trees stay LVT, and the swap keeps slew and capacitance at SS at least 10% inside their limits.
     - the sign-off's electrical check on the 1.3 layout
   * - 29
     - INVx2 leakage was given as 0.63 and 6.18 nW and its SS delays as 25.0 and 20.0 ps, which are the values of
       another cell and another table. The ratios held.
     - minor
     - The documents quote INVx2 at TT by input state (with A high, 98 pW in RVT against 971 pW in LVT) and the SS
       ratios by cell type.
     - the specification, section Threshold voltages
