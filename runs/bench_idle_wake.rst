=======================
Idle and wake bench run
=======================

The block spends most of every hop idle, with its clock gates closed and both clocks running, so we added a bench
run that wakes it from long idle stretches, ``+test=idle_wake``. It loads the workload image, sets CTRL.ENABLE and
runs frame 0 of the workload case. Before each of 14 events the streams and APB then stay quiet for 4,000 to
10,000 ``clk`` cycles (92,000 in all). Throughout every stretch ``wload_tready`` must stay high, and
``feat_tready`` and ``mask_tvalid`` must keep the levels that the state calls for. No beat may move.

The masks are compared with the workload case as in the other runs. Frames restart from frame 0 of the case
after CLEAR_STATE and after ``rst_n``, and go on in sequence after the short frame, the dropped packet and
``presetn``, which leave the model's state as it was. Every APB transfer of the run is held to the wait states of
the interface document, section Access timing. Local accesses and those answered with ``pslverr`` must take
exactly 1, and crossing accesses 1 to 8. A transfer whose setup phase falls on pclk edge k = 1 or 2 after
``presetn`` rises may take 3 - k more, because the register side leaves its reset up to 3 edges after the pin.
Every frame's last mask beat must come within 1,800 cycles of its last feature beat.

The same change takes the expected ID from ``penticton_pkg::DEVICE_ID`` and ``penticton_pkg::METAL_REVISION``
instead of bench constants, for every run. The wrong-tie case in ``tests/cases/revision_tie`` shows that a
REVISION bit wired to the other tie still fails the bench.

Events
======

The figures are from the Verilator run of ``signoff run signoff/penticton.toml --only bench,coverage -j 4``,
as the bench prints them in its ``WAKE`` and ``FRAME`` lines. The wait states, frame intervals and ERRORS
figures were the same with the simulator command of ``tools/sim.mk`` at ``+seed=1`` to ``+seed=12``, which move
the pclk phase, and on both netlists from all four starts. Only the reset recovery times (88.2 to 89.7 ns after
``rst_n``, 180.7 to 188.7 ns after ``presetn``) and the last interval (322 or 323 cycles) moved with the phase.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Event after idle
     - Idle cycles
     - Result
   * - feature frame
     - 10,000
     - last mask beat 1,744 cycles after the last feature beat
   * - CTRL write (ENABLE = 0)
     - 6,000
     - 5 wait states, STATUS.ENABLED 0 and ``feat_tready`` low at the next read
   * - weight load at 640 (arm, packet, close), then the same pairs from the image
     - 6,000
     - WLOAD_ADDR write 5 wait states, both packets of 64 beats taken in 64 cycles, WLOAD_WORDS 16 after each,
       arming cleared at each ``wload_tlast``, next frame matches
   * - COMMAND.CLEAR_STATE write
     - 6,000
     - 5 wait states, RING_COUNT 0 at the next read, next frame matches frame 0 of the case
   * - WLOAD_ADDR write while enabled
     - 6,000
     - 5 wait states, LOAD_ARMED 1
   * - STATUS, FRAME_COUNT, WLOAD_WORDS, FRAME_CYCLES reads
     - 4,000 each
     - 4 wait states each, values 0x109, 4, 16 and 1,726
   * - feature frame with ``feat_tlast`` on beat 2
     - 6,000
     - FEAT_FRAME read set by pclk cycle 5 after the beat, clear 1 wait state, read back 0, no frame started
   * - weight packet while enabled and armed
     - 6,000
     - WLOAD_DROPPED read set by pclk cycle 8 after the first beat, clear 1 wait state, read back 0, arming and
       WLOAD_WORDS kept, next frame matches
   * - ``rst_n`` low for 60 ns
     - 10,000
     - STATUS.CONFIG_PENDING 0 by 88.2 ns after the release, STATUS 0x1, the counters 0, CTRL and WLOAD_ADDR
       kept, next frame matches frame 0 of the case
   * - ``presetn`` low for 60 ns
     - 10,000
     - ID read with its setup phase 3.0 ns after the release, 2 wait states. CTRL, WLOAD_ADDR and ERRORS 0,
       resend done by 183.0 ns, STATUS 0x100, FRAME_COUNT kept, next frame after a CTRL write matches
   * - feature frame while the last mask is unread
     - 10,000
     - the held mask's ``mask_tvalid`` rose 1,729 cycles after its last feature beat. All 8 beats of the next
       frame taken, which then waits with FRAME_BUSY and MASK_PENDING set. Its last mask beat came 323 cycles
       after ``mask_tready`` was released.

Over the run the bench printed:

.. code-block:: text

   IDLE 14 stretches of 4000 to 10000 cycles, 92000 cycles in all
   WAIT STATES 23 local accesses 1 to 2, 71 crossing accesses 1 to 5
   FRAME INTERVALS 9 frames, longest 1744 cycles
   bench idle_wake: 13114 checks, 160 mask beats compared, 92282 monitor checks, 0 errors
   BENCH PASS

The single local access with 2 wait states is the ID read right after ``presetn``. Its setup phase is on the
first pclk edge after the pin rises, while the register side is still in its synchronized reset. The interface
document served an access "in the first pclk cycle after the reset" normally without saying which edge ends the
reset. It now says, in section After either reset, that this is the end of the synchronized reset and that an
access set up on the first or second edge after the pin takes up to 2 more wait states, which is the bound that
the bench applies. The next access after it took 1 wait state.

Time and coverage
=================

Both columns come from ``signoff run signoff/penticton.toml --only bench,coverage -j 4``, each with an ``--out``
folder of its own, on the committed tree and on the tree with this run. The per-run times are Verilator's
wall times from the run logs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - bench runs
     - 9 pass
     - 10 pass
   * - rtl_simulation_s (all runs, budget 40 s)
     - 5.96
     - 6.88
   * - bench check, with the Verilator build (s)
     - 37.2
     - 38.6
   * - ``+test=idle_wake`` (s, 115 us simulated)
     -
     - 0.76
   * - lines
     - 984 of 988
     - 984 of 988
   * - branches
     - 418 of 422
     - 418 of 422
   * - bench_frame_cycles
     - 1,727
     - 1,727

The other runs took 0.18 to 1.38 s each after the change and 0.22 to 1.19 s before, with the same bench code on
their paths, so the spread comes from the load on the machine. An earlier run of the same check on nearly the
same bench gave 5.62 s in all. The idle run reaches no line or branch that the other runs miss.

``signoff run signoff/penticton.toml --only gatesim -j 4`` passed 20 of 20 items in 641 s (10 min 43 s). The
idle run passed on the synthesized netlist and on the final netlist of release 1.1 from seed1, seed2, seed3 and
ones, in 6.6 to 7.6 s a start on the synthesized netlist and 23.7 to 26.2 s on the final one. That adds 28 s and
100 s to the 415 s and 1,126 s that the gate-level runs of the two netlists took in all.

Sign-off function checks on release 1.1
=======================================

``signoff run signoff/penticton.toml --only bench,gatesim,mutants,coverage -j 6`` at commit 4427515, with this
bench and the routed netlist of release 1.1 (run V), passed all four checks:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 52 s
   PASS  bench        14 of 14 items passed, 53 s
   PASS  gatesim      20 of 20 items passed, 617 s
   PASS  mutants      2 of 2 items passed, 689 s

Lines stayed at 984 of 988 and branches at 418 of 422, as in run V. The mutants check caught 29 of 30 mutants
(96.7%) and 17 of 20 control mutants (85%), with the same four survivors (16, 100, 103 and 105) as in run V. All
bench runs together took 7.6 s of the 40 s budget (``rtl_simulation_s``) on the loaded machine.

Checks seen to fail
===================

Each check of the new run was made to fail once on a copy of the bench with one input made bad, with the
simulator command of ``tools/sim.mk``:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Change in the copy
     - First failing line
   * - restoring packet at 640 replaced by spoiled pairs
     - ``frame 2 beat 0: got f81429ea... expected f61b2ae9...``
   * - crossing bound lowered from 8 to 4 (message text left as it was)
     - ``write of 0x018 took 5 wait states, 1 to 8 allowed``
   * - frame bound lowered from 1,800 to 1,700 (message text left as it was)
     - ``first frame: last mask beat 1744 cycles after the last feature beat, at most 1800 allowed``
   * - ``feat_tready`` expected low in the first idle stretch
     - ``before a frame: 10000 idle cycles left the expected levels, first at cycle 8502``
   * - ERRORS bound lowered to 1 pclk cycle
     - ``short feature frame: ERRORS reads 00000000 4.7 ns after the event, 1 expected``

With ``wrong_tie.patch`` applied to a copy of ``rtl/``, ``+test=idle_wake`` and ``+test=apb`` failed at their ID
reads and passed on the real RTL. The lines are in ``tests/cases/revision_tie/README.rst``. A copy with
``METAL_REVISION = 8'h12`` in the package passed both runs with no bench edit.

Not checked
===========

* The ERRORS latencies are upper bounds. The bench reads ERRORS every 2 pclk cycles, and the 12-cycle bound is
  taken from the accepted beat at the port with 5 ``clk`` cycles of margin.
* For the two frames whose mask was held on purpose the 1,800-cycle bound was counted from the rise of
  ``mask_tvalid`` (held frame, 15 cycles left for the beats) and from the release of ``mask_tready`` (the frame
  behind it), not from their last feature beats.
* No APB access was made while a reset pin was low, and no write met the resend, which the interface document
  leaves out of the wait-state bound. The resets run sweeps both.
* The bench cannot see the clock gates, so it does not show that they were closed while idle, only that the
  ports held their levels and that every event after the idle stretch behaved as documented.
* Idle in ``scan_mode`` and FRAME_CYCLES saturation are not part of this run. The scan and stream error runs
  cover them.
* The mutant check was not run with this bench.
