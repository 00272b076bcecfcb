==================================
Always-on branch of the clock tree
==================================

Run W, the first layout of release 1.2, missed three targets, and the clock tree caused all of them. Insertion at
SS reached 357.9 to 398.7 ps against 380 ps, idle power at TT was 2.73 mW against 2.65 mW, and its part other
than leakage 0.49 mW against 0.35 mW (records Release 1.2, run W and Clock tree through the root gate). Commit
e435fa9 changes the tree step alone (flow/cts.tcl and its settings), and run X is that commit built from a clean
clone.

Cause
=====

We traced the finished tree of run W from the ``clk`` pin and priced each buffer with the idle window's activity.

* The builder balanced the always-on sinks (16 bank and register gates of ``feature_in``, ``weight_load`` and
  ``register_sync``, and 52 ungated registers) against the core's 375 ps with 57 buffers of BUFx4 to BUFx24.
  They took 0.405 mW in idle, 0.26 mW of it internal power. The 33 buffers of BUFx8 and larger drew 0.33 mW,
  and chains of up to four buffers led to a single register.
* The builder put a BUFx24 of fanout 1 between the root gate, an ICGx1, and the corridor wire. On the path to
  the latest macro the gate took 24.2 ps at SS and the buffer 30.3 ps.

.. code-block:: text

   always-on buffers in idle, run W     count    uW
   BUFx4                                   21   71.2
   BUFx8                                   19  142.7
   BUFx12                                   8   76.7
   BUFx16f                                  6   58.9
   BUFx24                                   3   55.2

Fix
===

The tree step now does three things after the builder has built the whole tree.

* The root gate becomes an ICGx5 and drives the corridor wire itself, without the buffer behind it.
* The always-on branch is removed down to the gates and registers, which then hang on one BUFx4 in the top row
  below the ``clk`` pin. The builder is run again on that net alone with BUFx2 to BUFx4f. Small buffers on the
  long wires to the west end are slow anyway, so the branch needs little padding.
* BUFx2 cells are put ahead of that BUFx4, one at a time, until the mean arrival of the always-on sinks at SS
  lies within 7.5 ps of the core's.

.. code-block:: text

   buffer behind the root gate removed
   [INFO CTS-0018]     Created 24 clock buffers.
   [INFO CTS-0102]  Path depth 5 - 7
   always-on branch: 25 buffers, 1696 sinks at 353.1 ps against the core's 20419 at 371.1 ps
   always-on delay chain: 1 cells, sinks at 370.7 ps against the core's 371.1 ps

At the tree step the resized gate alone moved the mean over all sinks from 385.2 to 372.7 ps. The latest sink was
then a register behind a bank gate of ``weight_load`` on the old always-on branch (398.2 ps). With the new branch
the sinks spread from 358.4 to 385.7 ps at SS, where run W had 377.6 to 400.1 ps. After routing, the macros that
came before every register got their copy buffers as before (11 of 16), and the latest sink is a macro.

Results
=======

.. list-table:: Run W (commit 527a580) and run X (commit e435fa9), both from a clean clone
   :header-rows: 1

   * - Figure
     - Run W
     - Run X
   * - insertion at SS, clock report
     - 357.9 to 398.7 ps
     - 338.7 to 371.9 ps
   * - insertion at TT and FF
     - 272.2 to 310.2, 217.9 to 260.2 ps
     - 245.2 to 286.4, 187.8 to 240.2 ps
   * - skew at SS, TT, FF
     - 40.8, 38.0, 42.4 ps
     - 33.2, 41.2, 52.4 ps
   * - buffers of the always-on branch
     - 57
     - 26 (24 from the builder, the BUFx4 at the pin and one BUFx2)
   * - flow's setup and hold after routing
     - +20.7, +1.2 ps
     - +32.8, +7.4 ps
   * - rule report
     - zero
     - zero, 581 trunk nets

Idle power is given in the record Release 1.2, run X, since it was measured on the release build.

Cost
====

At FF the always-on branch comes 19 ps ahead of the core, 198.0 ps against 217.3 ps on the mean, while both meet
at SS (355.4 and 357.3 ps). Small buffers speed up more from SS to FF than the core's large buffers and long
wires. Skew at FF rose from 42.4 to 52.4 ps, still under 60 ps, and the earliest sink at FF is a register of
``feature_in``. The paths from ``weight_load`` into the macros' write data then lacked hold after two rounds of the
hold ECO (-1.1 ps with the macros' extra 4 ps of uncertainty), and a third round met them (+7.4 ps). A branch that
tracks the core over the corners would need the core's large buffers or more wire, which is what cost the power,
so we did not try one.

Not tried
=========

* Balancing the chain at a point between SS and FF. One BUFx2 more would put the always-on sinks about 16 ps
  late at SS and still 9 ps early at FF.
* A hand-built trunk above the unit gates of the core, and rules of double width on the trunk nets.
