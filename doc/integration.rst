=========================
Penticton-NSE integration
=========================

Penticton-NSE is the neural speech enhancer of the headset SoC, a flat ASAP7 level with 16 SRAM macros. Every hop it
takes a frame of 128 INT8 band features and returns a complex INT8 mask through three AXI4-Stream ports on the
1.05 GHz core clock ``clk``, and it has an APB register port on its own 100 MHz clock ``pclk`` and 16 scan chains.

Sections Clocks and Power give release 1.2 (run X), which stops the core clock between frames behind a root gate.
The other figures come from run S (commit 9d7e284), built from a clean checkout with ``make signoff``. Layout
figures come from its own checks, its DEF, its timing views and the hand-off folder that ``make handoff`` wrote from
the same database, and the sign-off figures from the whole sign-off run that ``make signoff`` made on run S. That
run ended in SIGNOFF PASS with 28 checks passed and the rest not applicable. One figure under Reserved tracks, for
the merged abstract, is still run N's.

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

Power
=====

The block works about 1.64 us in every 4 ms hop. Between frames release 1.2 stops the core clock at the root gate
``u_core_gate``: every core register, every unit gate and the 16 macros see no edge, and only the always-on part
runs on ``clk`` (the reset synchronizers, the ``clk`` side of the register handshakes, both stream inputs and the
gate's controller). The core wakes within two cycles of any work, such as the first beat of a feature frame, a
load, a register write or a reset, and stops 8 cycles after the last, so the top sees no change at any port, and
``feat_tready`` and ``wload_tready`` stay high in idle as before. ``make power`` gives, at TT on the layout of
release 1.3 (run Z):

.. csv-table:: Power at TT, release 1.3 (release 1.2 in brackets)
   :header: Figure, Value

   frames back to back, 35.9 mW (37.2)
   idle between frames, 2.40 mW (2.50)
   energy of one frame (1,727 cycles), 59.0 nJ (61.2)
   average over a 4 ms hop, 2.41 mW (2.51)

Of the idle power, 2.06 mW is the macros' leakage in their Liberty view, an estimate, and 0.089 mW the standard
cells' leakage, 0.079 mW of it in the LVT cells and 0.011 mW in the RVT cells. The rest, 0.25 mW, is the
always-on clock tree (0.17 mW), the clock pins of its 52 registers (0.07 mW) and the ``pclk`` domain with APB idle
(0.01 mW), within the release's targets of 2.43 mW and 0.27 mW. The idle figure holds with ENABLE cleared while a
frame is partly or wholly received, and with a load armed but unused (2.42 mW). Register traffic during idle is
not in these figures. The sign-off's power figure (119.8 mW in run Z) adds the IR-analysis power of every macro,
84 mW for the 16, to the 35.8 mW of its workload's activity, so it bounds the IR analysis and is not the block's
draw.

Clocks
======

``clk`` enters on the north edge at the head of the corridor. Since release 1.2 the pin drives two cells in the
top row below it: the root gate ``u_core_gate``, whose output clocks every core register and the 16 macros, and
the first cell of the always-on branch, which clocks the register side in the north corridor and the stream inputs
at the west end. In release 1.3 that branch has 23 repeaters ahead of its gates: a delay cell and a BUFx4 at the
pin, and below them a BUFx8 that stands 32.7 um down the corridor, so that trunk wire carries part of the delay and
the branch tracks the core at SS and FF. The core's trunk runs on M7 down the corridor and on M6 along the band. The root gate closes between
frames (section Power), so the top sees the same pin load in every cycle, whether the core runs or not, and no
port shows the difference. ``pclk`` enters beside ``clk`` and reaches the 84 registers of the APB side.

The targets for ``clk`` are at most 380 ps of insertion delay and at most 60 ps of skew over every register and
macro clock pin, the always-on ones and those behind the root gate alike, at every corner, with the root gate's own
delay counted; release 1.3 holds skew to 45 ps. ``pclk`` has no target. Each pin counts midway between its early
and late arrival, derates included.

.. csv-table:: Clock tree in ps, clock report of run Z (release 1.3)
   :header: Corner, clk insertion, clk mean, clk skew, always-on mean against the core's, pclk insertion, pclk mean, pclk skew

   SS, 332.5 to 375.8, 351.8, 43.3, +2.4, 127.6 to 153.2, 144.8, 25.7
   TT, 245.2 to 274.8, 262.7, 29.6, -4.5, 92.7 to 111.3, 105.1, 18.6
   FF, 191.2 to 226.6, 213.1, 35.4, -8.6, 72.8 to 87.5, 82.6, 14.8

Every corner meets the targets (record Clock tree of release 1.3). The ``clk`` pin still drives the root gate and
the branch's delay cell directly; the hand-off views of 1.3 (``make handoff`` on the clean build of run Z) give
its load as 3.54, 3.70 and 3.97 fF at SS, TT and FF, against 3.49, 3.66 and 3.93 fF in release 1.2's. To balance a neighbour's tree against this block, the
top treats each clock pin as a sink whose registers lie one mean insertion delay behind it.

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
If it balanced the pin itself against them, they would see the edge some 363 ps early at SS in release 1.2, which
takes 363 ps of the 380 ps of the mask outputs and lets input data change before the block's registers have taken
them. Any smaller difference comes out of the budget on one side and out of hold on the other.

Sign-off run X (release 1.2), which takes the mean over the registers alone, puts it at 362.7, 271.3 and 219.9 ps at
SS, TT and FF (313.1, 238.5 and 196.3 ps in run S), and the registers at the ``clk`` ports within 27.8 ps of it (the
sign-off's port skew, limit 47.6 ps). A top that times the block from its timing views sees arcs from the ``clk``
pin with the insertion delay inside them (``clk`` to ``mask_tdata[15]`` is 397 ps early and 415 ps late at SS in run
S, at the smallest slew and load).

Resets
======

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Both are active low and asynchronous to
both clocks, and the top may assert and release them at any time, in either order and with any overlap. Each pin is
sampled by a two-flop synchronizer of its own domain, so the internal reset asserts and releases 2 to 3 cycles after
the pin, and each pin is also carried into the other domain through a synchronizer. Both clocks must therefore run
through a reset and the resend after it (the interface specification, section Ports). The constraints bound each pin
to its synchronizers at one core period with no hold check, so the top adds no synchronizer and no timing on the
reset nets.

The minimum length of each reset is given in the interface specification, section Resets, and derived in the
specification, section Resets. No reset writes the macros, so the weights survive every reset, but after power-up
the weight image must be loaded before the first frame (the interface specification, section Weight load).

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
two domains crosses inside the block through a two-flop synchronizer, or is a word held stable until a synchronized
toggle has qualified it. Control, status and errors use toggle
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
   spare cell list, "every spare cell with its master and place (section Spare cells and metal-only changes)"
   revision tie table, "each REVISION bit with its two ties, their places and the tie that is wired"
   view check, "ports, arcs, pin edges and layers of the views, and both lists against the DEF and the netlist"
   manifest, "every file with its size and checksum, the commit and the run"

From release 1.3 the netlist, the DEF and the routed database hold cells of two threshold voltages, LVT and RVT
(the specification, section Threshold voltages). The hand-off GDS already holds the layouts of both. A top that
reads the netlist with the SPEF, or the DEF, rather than the abstract and the block's own views, loads the kit's
views of both flavours:

.. csv-table:: Kit views for the block's cells, with C for SS, TT or FF
   :header: View, LVT, RVT

   LEF, ``asap7sc7p5t_28_L_1x_220121a.lef``, ``asap7sc7p5t_28_R_1x_220121a.lef``
   GDS, ``asap7sc7p5t_28_L_220121a.gds``, ``asap7sc7p5t_28_R_220121a.gds``
   "Liberty, flops, latches and clock gates", ``asap7sc7p5t_SEQ_LVT_C_nldm_220123.lib``, ``asap7sc7p5t_SEQ_RVT_C_nldm_220123.lib``
   "Liberty, inverters and buffers", ``asap7sc7p5t_INVBUF_LVT_C_nldm_220122.lib.gz``, ``asap7sc7p5t_INVBUF_RVT_C_nldm_220122.lib.gz``
   "Liberty, simple gates", ``asap7sc7p5t_SIMPLE_LVT_C_nldm_211120.lib.gz``, ``asap7sc7p5t_SIMPLE_RVT_C_nldm_211120.lib.gz``
   "Liberty, AND-OR gates", ``asap7sc7p5t_AO_LVT_C_nldm_211120.lib.gz``, ``asap7sc7p5t_AO_RVT_C_nldm_211120.lib.gz``
   "Liberty, OR-AND gates", ``asap7sc7p5t_OA_LVT_C_nldm_211120.lib.gz``, ``asap7sc7p5t_OA_RVT_C_nldm_211120.lib.gz``

The written SDC names each port budget's reference register by its clock pin, so the top reads it with the
routed netlist. Two groups of inputs have no arcs in the views because nothing inside reads them: ``apb_paddr[1:0]``
and ``apb_pwdata[31:11]``.

Spare cells and metal-only changes
==================================

The base layers hold 116 spare modules and the eight tie pairs of the ID register's REVISION field, so that a logic
fix or a new revision can be made in the routing alone. We call such a change an ECO. Here the base layers are M1
and everything below it, and an ECO may change V1 and the layers above. The router lands its V1 cuts inside the
cells' M1 pins and draws no M1 of its own, so no ECO needs M1.

The figures in this section come from ``make handoff`` on the layout of release 1.1 (run U).

Spare modules
-------------

The modules stand on a grid over every area that holds standard cells. Each area is cut into equal grid cells of
at most 20 um each way, with one module at the centre of each, and a module may stand up to 4 um from its point to
clear taps and halos. The areas follow the units as placed, and the specification, section Spare cells, puts every
other standard cell within 25 um (Manhattan) of a module of its own area.

.. csv-table:: Spare modules by area
   :header: Area, Region, Modules

   ``score``, "the band west of the lanes, under the score unit", 20
   ``lanes_west``, "the band, west half of the lanes", 16
   ``sequencer``, "the band between the lane halves, under the corridor", 8
   ``lanes_east``, "the band, east half of the lanes", 16
   ``gate``, "the band east of the lanes, under the gate unit", 20
   ``corridor_south``, the corridor between the south macros, 10
   ``kv_south``, the strip beside the south K and V macros, 8
   ``kv_north``, the strip beside the north K and V macros, 8
   ``corridor_north``, the corridor between the north macros, 6
   ``registers``, "the top of the north corridor, at the APB pins", 4

A module is one row of 16 cells, named ``spare_<area>_r<row>_c<column>`` by its area and its place in the grid of
that area, and each cell adds its own suffix to that name (``spare_gate_r01_c02_nand2a``). Its two ties drive the
nets ``<module>_high`` and ``<module>_low``.

.. csv-table:: Cells of a module, west to east
   :header: Suffix, Master, Inputs on

   ``tiehi``, ``TIEHIx1_ASAP7_75t_L``, drives ``<module>_high``
   ``inv1``, ``INVx1_ASAP7_75t_L``, ``<module>_high``
   ``nand2a``, ``NAND2x1_ASAP7_75t_L``, ``<module>_high``
   ``nor2a``, ``NOR2x1_ASAP7_75t_L``, ``<module>_high``
   ``xor2``, ``XOR2x2_ASAP7_75t_L``, ``<module>_high``
   ``buf2``, ``BUFx2_ASAP7_75t_L``, ``<module>_high``
   ``aoi22``, ``AOI22x1_ASAP7_75t_L``, ``<module>_high``
   ``oai22``, ``OAI22x1_ASAP7_75t_L``, ``<module>_high``
   ``ao22``, ``AO22x1_ASAP7_75t_L``, ``<module>_low``
   ``flop0``, ``SDFHx1_ASAP7_75t_L``, "``<module>_low``, the clock pin included"
   ``flop1``, ``SDFHx1_ASAP7_75t_L``, "``<module>_low``, the clock pin included"
   ``buf4``, ``BUFx4_ASAP7_75t_L``, ``<module>_low``
   ``inv2``, ``INVx2_ASAP7_75t_L``, ``<module>_low``
   ``nand2b``, ``NAND2x1_ASAP7_75t_L``, ``<module>_low``
   ``nor2b``, ``NOR2x1_ASAP7_75t_L``, ``<module>_low``
   ``tielo``, ``TIELOx1_ASAP7_75t_L``, drives ``<module>_low``

Every output is open. The cells and their tie nets are fixed and dont_touch, so no repair, tree or scan step
touches them, and the spare flops stay off the scan chains. The kit has no 2:1 mux, so an ECO builds one from the
``ao22`` and an inverter on one select input (the specification, section Spare cells).

Every spare cell is LVT, as the masters above show, while from release 1.3 the logic around them is partly RVT.
The ECOs that the spares serve are repairs of setup or of logic, where the faster flavour serves, and their
leakage is small: the 1,856 cells leak about 2.4 uW at TT (the specification, section Threshold voltages).

The hand-off folder lists all 1,856 spare cells in ``spare_cells.csv``, one row a cell, as the hand-off DEF places
them. The view check reads the list against the DEF and the netlist, and fails on a missing, extra or moved row and
on a spare cell that the netlist lacks or holds with another master.

.. csv-table:: Columns of spare_cells.csv
   :header: Column, Contents

   ``instance``, the cell's name
   ``master``, its library cell
   ``x_um``, "lower left corner in um from the die origin, as in the DEF"
   ``y_um``, the same in y
   ``orientation``, "``N`` or ``FS``, by its row"
   ``status``, ``FIXED`` for every spare
   ``module``, the module's name
   ``area``, the area of the grid

Revision field
--------------

Each bit ``i`` of REVISION has a pair of tie cells, ``u_apb_regs.u_revision.g_bit[i].u_high`` (``TIEHIx1``) and
``u_apb_regs.u_revision.g_bit[i].u_low`` (``TIELOx1``). The pair abuts in one row of the register area, within
10 um of the gate that reads the bit. Only one tie of each pair drives the read net of its bit, and the other
drives a net of its own with no load. Release 1.3 wires the high ties of bits 0, 4 and 5 and the low ties of the
other five, so REVISION reads 0x31 and the ID register (offset 0x000) reads 0x4E534531. Release 1.1 read 0x11 and
release 1.2 read 0x21.

A metal change of one bit moves the loads of its read net from the wired tie to the other tie of its pair. Both
ties keep their place, and the move spans less than a micron. From 0x31 to 0x32, for example, bit 0 goes from its
high tie to its low tie and bit 1 the other way.

The hand-off folder gives the field in ``revision_ties.csv``, one row a bit. The view check reads it against the
DEF and the netlist, and fails when a pair lacks a tie, a tie has another master, both or neither tie of a pair is
wired, the DEF and the netlist wire different ties, or the value differs from ``METAL_REVISION`` of the RTL
package.

.. csv-table:: Columns of revision_ties.csv
   :header: Column, Contents

   ``bit``, 0 to 7
   ``value``, the bit as wired
   ``wired``, ``high`` or ``low``
   ``read_net``, the net of the wired tie
   ``loads``, the input pins and ports on that net
   ``high_instance`` and ``low_instance``, the two ties
   ``high_master`` and ``low_master``, their library cells
   "``high_x_um``, ``high_y_um``, ``low_x_um``, ``low_y_um``", "lower left corners in um, as in the DEF"
   ``high_orientation`` and ``low_orientation``, their orientations

Making a metal-only change
--------------------------

Each ECO has a folder of its own under ``eco/``:

.. csv-table:: ECO folder
   :header: File, Contents

   ``rtl.patch``, "the change to the RTL, as a patch on ``rtl/``"
   ``edits.tcl``, "the layout edits, each a ``move_pin`` or ``move_loads`` on pins of cells in the base"
   ``README.rst``, what the ECO changes and why
   ``base.sha256``, "SHA-256 of the base GDS (optional, else ``ECO_BASE_SHA256`` on the command line)"

``move_pin PIN OTHER`` puts one pin on the net of another pin, and ``move_loads PIN OTHER`` puts every load of the
net on the first pin on the net of the second. The edits may only reconnect pins. They may not add, remove, move
or resize a cell, which is why a fix must draw on the spares. A spare input comes off its tie this way, and a spare
output is joined to the loads it is to drive.

``make eco ECO=eco/NAME BASE=<base build>`` makes the change in ``<build>/eco/NAME``, starting over there on every
run, and ``BASE`` is the build itself unless given. The steps below run in this order, and each stops the stage
when it fails.

.. csv-table:: Steps of make eco
   :header: Step, Check

   base, "the base GDS has the expected checksum, else the base is refused before anything is written"
   RTL, "``rtl.patch`` applies to a copy of ``rtl/`` with no fuzz"
   edits, "``edits.tcl`` runs on the base database, and the nets whose pins changed are listed"
   placement, "every instance keeps its master, place and orientation, and no top-level pin changes"
   route, "only the changed nets are routed, every other net is held as it is, and the router's rule check is clean"
   base check, "instances as above, every net outside the changed list written as in the base DEF, and every GDS layer below V1 equal to the base's by XOR"
   timing, "one session a corner (SS, TT and FF) with both modes, on the ECO's own parasitics, and no negative setup or hold slack"
   equivalence, "the ECO's netlist against the patched RTL, with a synthesis of the patched RTL as hints only"
   views, "the Liberty views at each corner, and a summary of every step"

The ECO's folder then holds ``final/penticton.def``, ``.v``, ``.spef`` and ``.gds``, a Liberty view for each corner
and ``reports/eco_summary.txt``. The summary gives the base checksum, the changed nets, the base check, the timing
lines of each corner and mode, and the verdict of the equivalence check.

``eco/trial_revision`` raises REVISION from 0x31 to 0x32 with the two moves above, and CI runs it on its own layout
with ``make eco-trial``, and ``make signoff`` runs it on the release layout. ``make eco-selftest`` shows the stage
failing on bad input, each at its own line: a base with another checksum, an edit that moves a cell, an M1 shape
on a changed net, and a register put behind a spare buffer 220 um away, which fails setup at SS.

On the layout of release 1.1 (run V), where it raised 0x11 to 0x12, the trial changes 4 nets and reroutes only
those. Its base check reads 0 shapes of difference on the 17 frozen layers, no instance moved and 0 of the other
109,857 nets rewired, the proof passes, and the worst slack is +41.3 ps setup at SS and +11.5 ps hold at FF, in
func and shift alike. The whole stage takes about 4 minutes on 4 threads.

A real fix takes more than the trial. The ECO's author picks the spares by name from ``spare_cells.csv``, near the
logic to be changed, since the stage does not choose them. A spare flop taken into use needs its clock pin on the
nearest leaf of the tree, which changes that leaf's load and skew, so the clock report should be read again. The
stage checks no antenna rule of its own, and the kit's technology LEF has none.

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
   "power at TT, frames back to back and idle", "35.9 and 3.52 mW, of them 6.9 and 2.06 mW in the macros", "make power, run V", the macros' power and leakage
   static IR drop, "0.70% VDD, 0.65% VSS", "sign-off, run S", the macros' share of the current
