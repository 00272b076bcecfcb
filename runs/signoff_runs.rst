Whole sign-off runs on runs H, K, L, M, Q and R
==============================================

Each run below is ``signoff run signoff/penticton.toml`` at 8 or 10 cores on the files of one layout, copied to
the paths that the configuration names. Runs on H and K were stopped once a later layout replaced theirs.

.. list-table::
   :header-rows: 1

   * - Check
     - H (stopped at 96 min)
     - K (stopped at 69 min)
     - L (whole, 64 min)
     - M (whole, 59 min)
   * - crossings
     - not reached
     - stale pending row only
     - pass
     - pass
   * - slack
     - not reached
     - stale pending row only
     - hold at FF -1.3 ps, one pin
     - pass
   * - electrical
     - pass
     - pass
     - one pin 0.3225 ns against 0.32 ns
     - one pin 0.3221 ns against 0.32 ns
   * - gatesim
     - not reached
     - not reached
     - scan run fails on both netlists
     - scan run, listed as a tool fault
   * - rtl
     - failed, see below
     - pass
     - pass
     - pass
   * - lvs
     - failed, see below
     - pass
     - pass
     - pass
   * - drc
     - not judged
     - M6.W.2, 643 markers
     - pass
     - pass
   * - ir
     - pass
     - pass
     - pass, 0.76%
     - pass, 0.76%

Run H
-----

The rtl check failed on 20,198 of 20,285 registers. The run read the RTL of the working tree, where
``reset_sync`` had been changed while it ran, against the netlist of the old RTL, so that result says nothing
about the design. We no longer change RTL, bench or configuration files while a whole run is going. Its lvs
failed because the GDS had come out at a quarter of its size:

.. code-block:: text

   fail gds/wires: 7057836 wires, vias or pins of the database are missing from the GDS

The DEF is written at 1,000 units a micron and the kit's cell layouts at 4,000. A layout read into another
takes the newer unit without scaling what it already holds, so the DEF shrank by four. The GDS is now streamed
in the cell layouts' unit, and lvs passed on K and L.

Run K
-----

The deck found the grid's M6 pads too tall:

.. code-block:: text

   fail rule/M6.W.2: 643 of 'Max. vertical width of M6 : 640nm' at (234.66, 48.06) in penticton, ...

The stacks from the M5 straps up to the 1.6 um M8 straps left M6 pads as tall as the M8 strap. The stacks now
keep to four rows of cuts (commit e9ec47b). Every M6 pad of the grid is then under 0.64 um, against 8,832 of
8,832 before, and drc passed on L.

Run L
-----

.. code-block:: text

   fail hold/func/FF: -0.00131 ns (at least 0), u_datapath.u_activation_store.reset_gate[7][6][1]$_DFF_P_/QN
        to u_datapath.u_kv_store.g_kind[0].u_high.u_macro/wd_in[241]; 1 of 48689 endpoints miss
   fail slew/func/SS: 1 pins over; worst hold37229/Y 0.3225 ns (at most 0.32)
   fail synth/test=scan: fails from seed1, seed2, seed3, ones: BENCH FAIL cycle 10286 time 9791915:
        rst_n in scan_mode left a port open after the first clk edge: 1 1 0

The hold miss sits behind one of the clock buffers that the route stage adds at the macros, where the flow read
+3.9 ps. Run M widens the margin of the routed hold ECO from 4 to 8 ps, and the flow then reads +7.9 ps at FF.

For the scan run we rebuilt the same gate-level bench with a print at the failing check:

.. code-block:: text

   DEBUG p481=1 p3=0
   DEBUG t=9791915 scan_mode=1 rst_n=0 presetn=0 feat_tready=1 n_so700=0 n_so680=0 n_so674=1 n1054=1

The netlist's ``n_so700`` is ``scan_mode & ~rst_n``. Its two inputs read 1 and 0, and it still reads 0, so the
simulator had not evaluated the gate again after the bench set the two pins from inside a class task. A small
module-level bench on the same netlist and cell models sees the ports close at once. The equivalence proof, with
``scan_mode`` free, and scripts/check_scan_reset.py in the project's simulator cover the case, and both pass. The
two rows stand in signoff/pending as a tool fault.

Setup at SS was +36.9 ps, the static IR drop 0.76% (5.3 mV) with the macros at their stated power, and
utilization 67.4%. The record check failed because runs/signoff.csv did not exist yet.

Run M
-----

Run M widens the margin of the routed hold ECO to 8 ps. Its whole run, made with ``--record``, passed slack at
every corner and mode (hold +1.6 ps at FF) and failed only on slew, again at one hold cell:

.. code-block:: text

   fail slew/func/SS: 1 pins over; worst hold37384/Y 0.3221 ns (at most 0.32)
   SIGNOFF FAIL penticton (not signed off): 26 passed; failed: electrical; open: gatesim

The flow's slew ECO reads the timer's violators after the hold ECO, and the timer had put this pin just under the
limit. Run N repairs slew and capacitance with a 10% margin inside each round of the hold ECO, before the new cells
are routed. It found 48 pins there, and left none for the slew ECO. ``signoff run --only slack,electrical`` on run
N, with a copy of the configuration that names run N's files:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed

Setup at SS is +36.9 ps and hold at FF +1.4 ps. The other checks were not run on run N. Its rule report counts
zero, and its clock report gives 41.0, 36.1 and 40.3 ps of skew at SS, TT and FF.

Run Q
-----

Run Q is ``make signoff`` from a clean clone at commit 3c21ea8, built from synthesis to GDS and views by make
(the flow of run P, with the scan chains stitched by clock leaf and the 12 ps macro hold margin). The own scripts
passed on it, and the whole run, made with ``--record``, took 30 minutes. It was the first whole run with the
bench driving the reset and scan pins from module scope, and the gate-level scan run passed on both netlists
(gatesim 18 of 18). One check failed:

.. code-block:: text

   FAIL  crossings    7 of 8 items passed
           fail unlisted/func: 1 crossings with no [[crossing]] entry: u_apb_regs.prdata_q[10] (pclk) to
           scan_out[15] (clk)
   SIGNOFF FAIL penticton (not signed off): 27 passed; failed: crossings; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

Stitching by leaf put the APB side's leaf last in the serpentine, so chain 15 ended on an APB read-data register.
In func that register runs on ``pclk``, while ``scan_out`` carries the shift budget against ``clk`` in both modes,
so the port became a crossing. The stitch already moved a synchronizer's first stage off the end of a chain, by one
place, which loops when two such flops are last. It now ends each chain on its last flop that is neither a first
stage nor behind the test clock mux, found by walking the mux output through the ``pclk`` tree, and moves that flop
to the end. The rest of run Q passed: setup +46.5 ps at SS, hold +5.3 ps at FF, static IR drop 0.71% on VDD.

Run R
-----

Run R is ``make signoff`` from a clean clone at commit d4ef461, which ends every chain on a core-clock flop. The
whole run passed:

.. code-block:: text

   PASS  crossings    8 of 8 items passed
   PASS  slack        36 of 36 items passed
   PASS  routing      6 of 6 items passed
   SIGNOFF PASS penticton: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup at SS was +54.3 ps and hold at FF +6.9 ps. The target still failed, because the rule report failed on the
new layout:

.. code-block:: text

   trunk layers       0.168 um of trunk wire off M6/M7 away from pins, in 3 pieces; longest clknet_leaf_2_clk
                      M4 (112.380 88.332)-(112.476 88.332) 0.096 um ... FAIL
   trunk spacing      ... 0.049 um of default-rule wire on M6/M7 away from pins in 1 pieces (longest
                      clknet_0_u_datapath_u_weight_store__0040_ M7 (265.040 51.088)-(265.040 52.112) 0.049 um) FAIL

The new chain order moved enough scan wiring for the router to join two M6 pieces of ``clknet_leaf_2_clk`` one
track apart through an M5, M4 and M5 step, about 3 um from the nearest clock gate, and to run a default-width M7
piece 49 nm past the 1 um pin-access window of a clock gate on the weight store. Neither is in the global-route
guides, which keep trunks on M6 and M7. The routing stage now looks for such trunk nets after the hold and slew
ECOs, removes their wiring and routes them again, for up to two rounds. On the same layout it found these two
nets, and the second round found none. The rule report then counted zero, and the flow's slack stayed at +46.7 ps
setup and +8.1 ps hold.

