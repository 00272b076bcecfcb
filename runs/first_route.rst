First routed layout
===================

Run H (commit 9f9a80c, ``make gds views`` at 8 threads from the placement of run G) builds the clock tree,
routes, repairs hold after extraction and streams the GDS. Placement to GDS took about 12 minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Clock tree
     - Global route
     - Routed
   * - Setup WNS at SS (ps)
     - +26.2
     - +29.9
     - +25.1
   * - Hold WNS (ps)
     - -19.3
     - +6.6
     - +4.7
   * - Insertion at SS, every register and macro clock pin (ps)
     -
     - 290 to 390
     - 284 to 348
   * - Skew at SS (ps)
     -
     - 100.3
     - 64.6
   * - Router DRC markers
     -
     -
     - 0
   * - Utilization with taps
     - 67%
     - 67%
     -

Figures in this table are the flow's own, from its reports with extracted parasitics at the routed stage.

.. code-block:: text

   [INFO GRT-9010] 2164 gcell edges exceed the adjusted capacity by 2245 tracks; all have free tracks.
   [INFO DRT-0199]   Number of violations = 0.
   slow: 22101 pins (84 untimed), insertion 283.6 to 348.2 ps, mean 327.0, skew 64.6 ps
   fast: 22101 pins (84 untimed), insertion 188.2 to 226.3 ps, mean 204.6, skew 38.1 ps

Clock tree
----------

The trunk nets carry a double-spacing rule and route on M6 and M7. Freeing the larger clock gates (ICGx2 to
x5) for the tree took its insertion from about 400 ps to about 330 ps, because each gate then drives its branch
without a buffer of its own. The skew at SS is 4.6 ps over the 60 ps target. The earliest pins are the macros'
clock pins: each sits at the far end of its channel, about 88 um from the nearest row, so its wire is slow to
load at SS and its arrival is early, and the same wire gives 67 to 86 ps of slew at TT on the outer weight
macros (the flow's estimate on run E). A clock buffer site near each macro's clock pin needs a change to the
floorplan, and is the next step for both figures.

Hold
----

Hold repair added about 14,000 delay cells: 11,000 at the clock tree and 3,000 after extraction. Most sit on
short paths at the fast corner. Which share are scan hops between tree branches has not been measured.
