====
Runs
====

Each run below is the committed flow at the commit named, unless the row says otherwise. Slack is setup at SS
(0.63 V, 100 C) with scan flops, clock gates, 5% OCV and 30 ps uncertainty. Clocks are ideal until the clock tree
exists, so hold is not judged before it. Area is cells, taps and macros over the core.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Utilization
   * - A (flow under development)
     - placement
     - -38.4
     - -191.1
     - not judged
     - not run
     - not run
     - 86,194
     - 66%
   * - E (flow under development, rebuilt from clean)
     - placement, then a trial global route
     - -27.0
     - -568.6
     - not judged
     - none at raw capacity
     - not run
     - 86,194
     - 66%
   * - F (commit e700a63, ``make place``)
     - placement
     - -27.02
     - -568.61
     - not judged
     - not run
     - not run
     - 86,194
     - 66%

   * - G (commit be5cca5, ``make place``)
     - placement
     - -2.36
     - -2.36
     - not judged
     - not run
     - not run
     - 84,841
     - 66%
   * - H (commit 9f9a80c, ``make gds views`` from run G)
     - detailed route, GDS
     - +25.1
     - 0
     - +4.7
     - none on real tracks
     - 0
     - 84,687 synthesized
     - 67%

Records of the runs that decided something:

* `First synthesis and the lane count <first_synthesis.rst>`_
* `First placement <first_placement.rst>`_
* `Lane control copies and the weight-load count <placement_g.rst>`_
* `First routed layout <first_route.rst>`_
