=========================
Penticton-NSE integration
=========================

Penticton-NSE is the neural speech enhancer of the headset SoC, a flat ASAP7 level with 16 SRAM macros. Every hop it
takes a frame of 128 INT8 band features and returns a complex INT8 mask through three AXI4-Stream ports on the
1.05 GHz core clock ``clk``, and it has an APB register port on its own 100 MHz clock ``pclk`` and 16 scan chains.

Figures come from run S (commit 9d7e284), built from a clean checkout with ``make signoff``. Layout figures come
from its own checks, its DEF, its timing views and the hand-off folder that ``make handoff`` wrote from the same
database, and the sign-off figures from the whole sign-off run that ``make signoff`` made on run S. That run ended
in SIGNOFF PASS with 28 checks passed and the rest not applicable. One figure under Reserved tracks, for the merged
abstract, is still run N's.

Outline
=======

.. csv-table:: Outline, run S
   :header: Item, Value

   die, "349.218 x 250.56 um (87,500 um2), origin at the lower left corner"
   core, "344.898 x 246.24 um, from (2.16, 2.16) to (347.058, 248.40)"
   rows, "912 rows of 0.27 um, sites of 0.054 um"
   signal layers, "M1 to M7, with M1 left to the cells' own pins"
   supply layers, "M8 and M9, with the supply pins on M9"

Coordinates are in um from the die origin, as in the LEF and the DEF. The macros form a north and a south row with
the logic in the band between them (the specification, section Floorplan).

Pins
====

The stream pins sit on M4 on the west and east edges, within the band between the macro rows. The APB, clock, reset
and scan pins sit on M5 on the north and south edges, within the corridor. Each pin is 0.024 um wide and reaches
0.084 um into the block, and neighbouring pins are at least 0.096 um apart. The span runs along x on the north and
south edges and along y on the west and east edges.

.. csv-table:: Pins by edge, run S
   :header: Interface, Ports, Edge, Layer, Span (um)

   clocks and resets, "``clk``, ``pclk``, ``rst_n``, ``presetn``", north, M5, 162.540 to 170.508
   APB, "``apb_*`` (81 pins)", north, M5, 159.180 to 189.996
   feature stream, "``feat_*`` (131 pins)", west, M4, 127.884 to 160.044
   weight load, "``wload_*`` (131 pins)", west, M4, 116.844 to 160.332
   mask stream, "``mask_*`` (131 pins)", east, M4, 113.196 to 160.332
   scan, "``scan_*`` (34 pins)", south, M5, 159.180 to 189.996

The feature and weight-load pins interleave along the west edge. On the north edge ``clk`` lies at x = 170.508,
``pclk`` at 164.460, ``rst_n`` at 164.652 and ``presetn`` at 162.540, and on the south edge ``scan_mode`` lies at
164.460 and ``scan_en`` at 166.476.

Reserved tracks
===============

One routing track in every four on M6 and on M7 is kept free across the whole block for chip-level wiring, and the
top may route its own signals over the block on these tracks. The block's signal and clock wires never use them.
Only the supply via stacks cross them.

.. csv-table:: Reserved tracks, run S
   :header: Layer, Direction, Reserved tracks (um), Pitch (um), Count, Block's tracks (um)

   M6, east to west, "y = 0.208 + 0.256 k, up to 250.320", 0.256, 978, "y = 0.016, 0.080 and 0.144 + 0.256 k"
   M7, north to south, "x = 0.208 + 0.256 k, up to 349.136", 0.256, "1,364", "x = 0.016, 0.080 and 0.144 + 0.256 k"

The rule report of run S counts no signal or clock shape on any of these 978 M6 and 1,364 M7 tracks. In the DEF of
run S the supply stacks from M5 to M8 stand at 2,944 places where the M8 straps cross the M5 straps. Their M6 and M7
pads, about 0.05 by 0.4 um, cross 78 of the reserved M6 tracks and 32 of the M7 tracks, and a chip-level wire on one
of those tracks must step around them. M8 and M9 carry the block's supply straps over the whole block.

The abstract in the hand-off folder keeps every obstruction at its drawn size. Merging or growing the obstructions,
as the abstract writer does by default, covered 68% of the length of the average reserved M6 track in run N's
abstract, and run S writes only the drawn one. In the abstract of run S, 99.9% of the reserved M6 and 99.8% of the
reserved M7 length stays clear (889 of 978 M6 tracks and 1,300 of 1,364 M7 tracks from end to end), and the rest
is the supply via pads above.

Supplies and IR drop
====================

The supply pins are the block's M9 straps, 32 for each net, running north to south over the core. VDD and VSS
alternate every 5.4 um, and the M8 straps below them feed the via stacks down to the M5 straps.

.. csv-table:: Supply pins on M9, run S
   :header: Net, Straps, Width (um), Strap centres (um), Pitch (um), Extent in y (um)

   VDD, 32, 1.6, x = 10.26 to 345.06, 10.8, 2.151 to 248.660
   VSS, 32, 1.6, x = 4.86 to 339.66, 10.8, 2.151 to 248.409

The specification, section Power grid and IR drop, allows a static drop of 3% per rail within this level, with
ideal supplies at the M9 pins. The analysis runs at 0.70 V with the logic at the workload's activity and the
macros at the power analysis's 6.5 to 6.7 mW for each weight macro and 3.2 mW for each ring macro.

.. csv-table:: Static IR drop, sign-off run S
   :header: Rail, Limit, Worst drop, At

   VDD, 3%, 0.70% (4.92 mV), "a clock buffer at (265.36, 169.83)"
   VSS, 3%, 0.65% (4.54 mV), "the same buffer, at (265.36, 170.10)"

The drop of the SoC grid down to the M9 pins adds to the drop of this level. The share that the top may take is
therefore set by the chip's own IR budget, less what this level uses, and this document does not fix it.

Clocks
======

``clk`` enters on the north edge at the head of the corridor. Its trunk runs on M7 down the corridor and on M6
along the band, and it reaches 22,085 registers and the clock pins of the 16 macros. ``pclk`` enters beside it and
reaches the 84 registers of the APB side. The targets for ``clk`` are at most 380 ps of insertion delay and at most
60 ps of skew over every register and macro clock pin, at every corner. ``pclk`` has no target. Each pin counts
midway between its early and late arrival, derates included.

.. csv-table:: Clock tree in ps, clock report of run S
   :header: Corner, clk insertion, clk mean, clk skew, pclk insertion, pclk mean, pclk skew

   SS, 288.8 to 329.5, 311.1, 40.7, 125.0 to 140.2, 133.3, 15.2
   TT, 224.0 to 254.9, 236.5, 30.9, 90.4 to 101.1, 96.2, 10.7
   FF, 180.7 to 215.0, 194.3, 34.3, 70.5 to 78.4, 74.7, 7.8

The latest late arrival at SS, with the 5% derate, is 355.2 ps. The ``clk`` pin loads the top with 2.95, 3.13 and
3.41 fF at SS, TT and FF, and ``pclk`` with 2.70, 2.88 and 3.16 fF, as the functional timing views of run S give
them. To balance a neighbour's tree against this block, the top treats each clock pin as a sink whose registers lie
one mean insertion delay behind it.

Port budgets
============

The block was closed against the external delays below. Each budget is the largest delay outside the block, in
both directions, with a smallest delay of 0. Every input was driven by a BUFx4 cell and every output loaded with
2 fF.

.. csv-table:: Port budgets
   :header: Interface, Clock, Budget outside the block

   feature stream (``feat_*``), ``clk``, 333 ps
   mask stream (``mask_*``), ``clk``, 380 ps
   weight load (``wload_*``), ``clk``, 475 ps
   APB (``apb_*``), ``pclk``, 4.5 ns
   scan in shift, ``clk``, 30% of the 10 ns shift period (3 ns)
   scan in functional mode, ``clk``, 30% of the core period (285.6 ps)

Every budget counts from the moment the edge reaches the block's registers, not from the edge at the ``clk`` pin.
The constraints' ``port_budget`` sets each external delay against the register whose clock arrival lies nearest
the mean of all registers at every corner. An input budget of 333 ps lets the data reach the pin up to 333 ps after
the edge reaches the registers, and no earlier than that edge. An output budget of 380 ps leaves 380 ps from the
pin to the next edge at the capturing register outside, with that edge taken at the same moment as inside.

The top must therefore bring the edge to the neighbours' registers one mean insertion delay after the ``clk`` pin.
If it balanced the pin itself against them, they would see the edge some 311 ps early at SS, which takes 311 ps of
the 380 ps of the mask outputs and lets input data change before the block's registers have taken them. Any
smaller difference comes out of the budget on one side and out of hold on the other.

Sign-off run S, which takes the mean over the registers alone, puts it at 313.1, 238.5 and 196.3 ps at SS, TT and
FF, and each of the 1,722 registers at the ``clk`` ports within 19.8, 23.5 and 25.2 ps of it (limit 47.6 ps). A top
that times the block from its timing views sees arcs from the ``clk`` pin with the insertion delay inside them
(``clk`` to ``mask_tdata[15]`` is 397 ps early and 415 ps late at SS, at the smallest slew and load).

Resets
======

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Both are active low and asynchronous to
both clocks, and the top may assert and release them at any time, in either order and with any overlap. Each pin is
sampled by a two-flop synchronizer of its own domain, so the internal reset asserts and releases 2 to 3 cycles after
the pin, and each pin is also carried into the other domain through a synchronizer. Both clocks must therefore run
during a reset. The constraints bound each pin to its synchronizers at one core period with no hold check, so the
top adds no synchronizer and no timing on the reset nets.

Both resets must be asserted for at least 60 ns. The specification, section Resets, derives the figure from the
slower domain:

.. csv-table:: Minimum reset length
   :header: Step, Time

   "the other domain's two-stage synchronizer sees the pin, up to 3 ``pclk`` cycles", 30 ns
   "one ``pclk`` cycle with the reset seen, to clear that domain's end of each handshake", 10 ns
   "margin for input skew and for the clock gates opening, 2 cycles", 20 ns
   "minimum assertion of ``rst_n`` and of ``presetn``", 60 ns

The ``clk`` side's own chain needs 3 cycles (2.9 ns). No reset writes the macros, so the weights survive every
reset, but after power-up the weight image must be loaded before the first frame (the interface specification,
section Weight load).

Scan
====

Every flop but the four of the reset synchronizers sits on one of 16 chains, ``scan_in[i]`` to ``scan_out[i]``, of
1,385 or 1,386 flops each in run S. The scan flops have only an inverted output, so a chain of 1,385 flops inverts
and a chain of 1,386 does not. In run S chains 3, 6, 9, 12 and 15 hold 1,386 flops. Each chain ends on a flop of
the core clock, so ``scan_out`` is timed against ``clk`` in both modes.

.. csv-table:: Modes
   :header: Mode, ``scan_mode``, ``scan_en``, Clocks

   functional, 0, 0, "``clk`` at 1.05 GHz and ``pclk`` at 100 MHz"
   shift, 1, 1, "``clk`` at up to 100 MHz, which also replaces ``pclk`` inside the block"

In shift the tester drives every other pin on ``clk`` within 30% of the shift period, the reset pins included. In
``scan_mode`` each reset pin asserts its domain's reset directly, and release still passes through the
synchronizer. Only shift is a timed test mode, so capture with ``scan_mode`` = 1 and ``scan_en`` = 0 has no timing
of its own.

Outside test the top must hold ``scan_mode`` and ``scan_en`` at 0. The functional constraints assume both, and with
them the timing views and the sign-off checks of the functional mode. ``scan_mode`` = 0 also selects ``pclk`` at
the test clock mux and blocks the direct path from the reset pins. ``scan_in`` has no function then and may be
tied to either level.

Clock domain crossings
======================

``clk`` and ``pclk`` are asynchronous, and the top may take them from unrelated sources. Every signal between the
two domains crosses inside the block through a two-flop synchronizer. Control, status and errors use toggle
handshakes whose data are held until acknowledged, and each reset pin is synchronized into both domains (the
specification, section Clock domain crossings). The constraints bound paths between the clocks to one core period
and drop their hold checks. Sign-off run S found 110 crossings, each under a listed scheme, and none unlisted. The
top needs no synchronizer, no phase relation between the clocks and no exception for the block.

Timing views and hand-off
=========================

Each Liberty view is written in a session of its own on the finished database, one for each mode and corner,
with the extracted parasitics. The constraints are read there without the driving cell that the block's own
closure puts on its inputs, because the top times its own drivers. One extraction serves all three corners,
because the kit has one set of extraction rules.

.. csv-table:: Timing views and the block's worst slack, sign-off run S
   :header: Corner, Voltage, Temperature, Setup slack (ps), Hold slack (ps)

   SS, 0.63 V, 100 C, +54.3, +25.3
   TT, 0.70 V, 25 C, +180.4, +19.4
   FF, 0.77 V, 0 C, +236.5, +6.9

``make handoff`` gathers the layout and its views into one hand-off folder:

.. csv-table:: Hand-off folder
   :header: Item, Contents

   LEF, "abstract with the pins, the M9 supply pins and the drawn obstructions, reserved tracks clear"
   Liberty, "one view for each of func and shift at SS, TT and FF"
   netlist, the routed netlist without fill cells
   SPEF, the parasitics extracted from the routed layout
   SDC, "the constraints of the functional and shift modes, written by the timer after reading the project's own"
   GDS, "the routed layout, with the SRAM macros as empty cells because the kit has no layout for them"
   routed database, the finished layout and its DEF
   rule report, "the trunk layers, reserved tracks and padding of the routed layout"
   view check, "ports, arcs, pin edges and layers of the views, each item with its result"
   manifest, "every file with its size and checksum, the commit and the run"

The written SDC names each port budget's reference register by its clock pin, so the top reads it with the
routed netlist. Two groups of inputs have no arcs in the views because nothing inside reads them: ``apb_paddr[1:0]``
and ``apb_pwdata[31:11]``.

Figures that rest on the SRAM views
===================================

The kit's fakeram7 macros have a single Liberty view, typical at 0.70 V and 25 C, which the flow, the sign-off and
the timing views read at every corner. The constraints give the macros' own delays a derate of 10%, twice that of
the cells. Every figure that depends on the macros' timing or power is therefore an estimate.

.. csv-table:: Estimates
   :header: Figure, Value, Source, How it rests on the SRAM view

   hold at FF, +6.9 ps, "sign-off, run S", "worst endpoint is a ring macro's write-data pin, with its 50 ps hold"
   minimum period at the macro clock pins, 0.795 ns of slack, "sign-off, run S", the same limit at every corner
   setup at SS through the macros, at least +54.3 ps, "sign-off, run S", the macros' clock-to-output and setup times
   insertion at the macro clock pins, within the clock table, "clock report, run S", the macros' clock pin load
   power at TT with the workload's activity, "119.6 mW, 91.7 mW in the macros", "sign-off, run S", the macros' power
   static IR drop, "0.70% VDD, 0.65% VSS", "sign-off, run S", the macros' share of the current
