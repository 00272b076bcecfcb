=============================
Idle power of release 1.1
=============================

The block works 1,727 cycles (1.64 us) in every 4 ms hop and is idle for the rest, so the idle power, not the
power while a frame runs, decides what the headset pays. ``make power`` measured both on the routed layout of run
V (release 1.1, commit 7fedf1e) with the scripts of commit 1bad505. It ran in 11 minutes beside other work on the
15-core machine.

Method
======

* The simulator runs the routed netlist (scripts/sim_power_tb.sv with the kit cells' models and the macros'
  models) twice from reset: weight load from address 0, ENABLE, then frames of the workload case back to back
  with ``mask_tready`` high, each mask beat compared with the model's.
* The frame window runs from the last mask beat of frame 1 to that of frame 5, four intervals of 1,727 cycles
  (6,576 ns), with the next frame already buffered so that the block never waits for input.
* The idle window starts 369 cycles after the last mask beat of frame 1, after two APB reads, and lasts 2,304
  cycles (2,193 ns). Weights are loaded, ENABLE is set, no stream beat is offered, APB is idle and ``pclk`` runs at
  100 MHz.
* Each window's activity file holds every cell pin, the clock nets behind each gate included, and the run ends
  with the window, so nothing after it enters the file. Each file is read into a timer session of its own at TT
  with the extracted parasitics of the layout and the func constraints, and 421,002 of 421,002 pins take their
  activity from it in both windows. Glitches are not counted, since the simulation has no delays.
* The clock trace starts at ``clk`` and ``pclk``. Repeaters before any gate, and each gate's own clock pin, count
  above the gates. Repeaters behind a gate, and the gate's output net, count below them. Registers and logic
  count with their unit by instance name, and repair buffers with the unit of their driver. The pclk domain holds
  the ``pclk`` tree, its three gates, its registers and the logic that only they and the APB outputs read.

Power by part
=============

``make power``, build/penticton/checks/power/power_report.txt:

.. list-table:: Power at TT in mW, release 1.1
   :header-rows: 1

   * - Part
     - Frames back to back
     - Idle
   * - core clock network above the gates
     - 0.807
     - 0.802
   * - core clock network below the gates
     - 3.754
     - 0.000
   * - lanes
     - 22.096
     - 0.000
   * - score unit
     - 0.540
     - 0.000
   * - gate unit
     - 0.067
     - 0.000
   * - sequencer
     - 0.553
     - 0.301
   * - stores (weight store, ring, activation and hidden registers)
     - 0.876
     - 0.099
   * - interfaces (feature in, mask out, weight load)
     - 0.111
     - 0.032
   * - register side on ``clk``
     - 0.037
     - 0.037
   * - top-level logic
     - 0.035
     - 0.000
   * - pclk domain
     - 0.010
     - 0.010
   * - macros, dynamic (estimate)
     - 4.858
     - 0.000
   * - leakage of the macros (estimate)
     - 2.062
     - 2.062
   * - leakage of the cells
     - 0.135
     - 0.174
   * - total
     - 35.939
     - 3.516

The spare cells draw no dynamic power and no stream or register beat moved in the idle window. The macros' figures
rest on their typical-only Liberty and are estimates, and they hold 59% of the idle power.

.. list-table:: Energy per hop, release 1.1
   :header-rows: 1

   * - Figure
     - Value
   * - frame time (1,727 cycles at 0.952 ns)
     - 1,644 ns
   * - frame energy
     - 59.1 nJ
   * - idle power
     - 3.516 mW
   * - average over a 4 ms hop, (frame energy + idle power x (4 ms - frame time)) / 4 ms
     - 3.529 mW

The idle power carries 99.6% of the hop's energy. If the macros drew the IR-analysis power of the specification
(6 mW a weight macro, 3 mW a ring macro) through the whole frame in place of their Liberty power, the frame energy
would be 189 nJ and the average 3.561 mW, and idle would still carry 98.7%.

Against the sign-off
--------------------

The sign-off's power check on the same layout read 119.79 mW over its whole workload (run V). It adds the
specification's IR-analysis power of every macro, 84.0 mW for the 16, to the activity-based power of its
instances, which its own per-instance table puts at 35.79 mW. Our frame window gives 35.94 mW, 0.4% above that
share. The sign-off's window also holds the weight load and 72 frames from reset, so its ring is partly empty at
the start, and ours holds four frames of steady work.

Where the idle power goes
=========================

* Leakage, 2.24 mW: 2.06 mW in the 16 macros and 0.17 mW in the cells, every cell LVT.
* The core clock's trunk, 0.80 mW: 64 repeaters between the ``clk`` pin and the 70 gates and ungated registers on
  it (0.77 mW), and those gates' clock pins (0.03 mW). Every one of the 178 gates on ``clk`` was closed through the
  idle window, so nothing below them switched.
* The 344 ungated registers on ``clk``, 0.47 mW, nearly all in their clock pins. None of their outputs changed in
  the idle window.
* The pclk domain, 0.01 mW, with APB idle.

A gate at the root of the core clock, closed between frames and opened by a stream beat or a register request,
would stop up to 1.27 mW of the 3.52 mW (the trunk and the ungated registers), and the macros' leakage would then
be most of what is left. That is the case for the next release's clocking.

Ungated registers
-----------------

.. list-table:: Registers on ``clk`` or ``pclk`` with no gate on their clock path
   :header-rows: 1
   :widths: 18 8 74

   * - Unit
     - Count
     - Content, and what it does between frames
   * - sequencer
     - 221
     - the control pipeline that carries each cycle's operation to the lanes (``control_m``, ``_a``, ``_l``, ``_p``,
       ``_s`` and ``_t``, 82 bits), the result pipeline (45), the read-later slot and fire lines (35), the query
       select replicas (8), the pass, phase, row, count and wait counters (31), and the frame, job, score, gate
       and layer-ready flags (20). Between frames they hold the idle operation, their counts and their flags.
   * - stores
     - 74
     - the weight store's row address, select and enable registers (40), the ring's (20) with its write flag
       (1), and the ring's slot pointer and count (13). They hold the last row and the ring state.
   * - interfaces
     - 24
     - the feature beat counter and frame flags (6), the mask beat counter, valid, last and busy flags (8), and
       the weight load's state, beat counter, arming, write and error flags (10). They hold the idle state of each
       stream.
   * - register side on ``clk``
     - 25
     - the core ends of the three handshakes with their synchronizers (17 bits with the error word and its pending
       flags), the core's copies of ENABLE, CLEAR_STATE and the load arming with CONFIG_PENDING (4), and the core
       reset and APB-alive synchronizers (4). They wait for a request.
   * - pclk domain
     - 27
     - the APB state, ``pready``, ``pslverr``, CTRL.ENABLE and the ERRORS flags (9), the ``pclk`` ends of the
       handshakes with their synchronizers (14), and the APB reset and core-alive synchronizers (4). They hold the
       idle bus.

Clock gates
-----------

The layout has 181 gates (``make power``, build/penticton/checks/power/gates.tsv, which lists each one with the
registers and ports that its enable is read from).

.. list-table::
   :header-rows: 1
   :widths: 28 8 64

   * - Where
     - Gates
     - Enable from
   * - frame gate, on ``clk``
     - 1
     - the sequencer's frame state (busy, phase, pending clear), the feature buffer's frame-ready flag, the
       core's ENABLE and CLEAR_STATE copies, CONFIG_PENDING and the weight load's state, each ORed with the reset
   * - lanes, score and gate unit gates, behind the frame gate
     - 3
     - the sequencer's control pipeline, job and score state and the gate unit's activity flag
   * - activation and hidden-state banks, behind the frame gate
     - 28
     - the sequencer's control and result pipelines, its gate targets and the gate unit's valid pipeline
   * - lane banks, behind the lanes gate
     - 9
     - the sequencer's control pipeline stage for each bank
   * - score slots and sums, behind the score gate
     - 68
     - the score unit's own slot, start and valid pipelines and the sums' valid and final stages
   * - weight and ring macro pairs, on ``clk``
     - 16
     - the stores' row enable registers and, for the weight macros, the weight load's write enable and address
   * - sequencer banks, on ``clk``
     - 4
     - the control pipeline, the frame state and the mask commit
   * - stream interfaces, on ``clk``
     - 47
     - the port valids and beat counters, the result pipeline for the mask staging register, and ``mask_tready``
   * - register side, on ``clk`` and ``pclk``
     - 5
     - the handshakes' synchronized requests and acknowledges and, for the two APB gates, the bus's select,
       enable, write and address

Every enable is also held high by the domain's synchronized reset, and every gate's test enable is ``scan_en``.

Bad input
=========

``make power-selftest`` (in CI) runs the idle window twice: on the design, and with the frame gate's enable forced
high through the window. On the second run the script fails on the gate, and the clock figure below the gates
rises from 0.000 to 0.172 mW, the gates behind the frame gate then passing the clock to their own clock pins only:

.. code-block:: text

   design: passes (datapath gates idle            0 datapath clock gates pass the clock PASS)
   frame gate held open: fails as expected (datapath gates idle            1 datapath clock gates pass the clock, such as u_datapath.u_frame_gate.u_icg FAIL)
   clock below the gates in idle: 0.0000 mW on the design, 0.1715 mW with the frame gate open

Not measured
============

* Only TT, the sign-off's power corner. Leakage at SS is several times higher.
* The idle window is 2.2 us of the 4 ms. Nothing switched in it but the ungated clocks, so we take it as the power
  of the whole idle time. No APB traffic during idle was measured, and its cost is not in the average.
* Glitch power and the macros' real power, which needs views that this kit does not have.
