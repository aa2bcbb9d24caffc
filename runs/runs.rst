Runs
====

Every run is at full size on the slow corner (SS, 0.63 V, 100 C) with scan flops, clock gates, 5% derates and the setup uncertainty in, before the clock tree. Hold, routing overflow and DRC are not measured before a clock tree and detailed routing exist.

.. list-table::
   :header-rows: 1
   :widths: 12 10 12 10 10 8 12 8 10

   * - RTL commit
     - LANES
     - stage
     - WNS (ps)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - cells
   * - de7be61
     - 4
     - placed
     - -57.3
     - -0.31
     - not run
     - not run
     - not run
     - 117,235
   * - de7be61
     - 4
     - global route
     - -30.6
     - -0.26
     - not run
     - none
     - not run
     - 117,235
   * - 1fd82df
     - 4
     - placed
     - -34.0
     - -0.20
     - not run
     - not run
     - not run
     - 112,945
   * - 4c1b5d1
     - 4
     - placed
     - -3.8
     - -0.013
     - not run
     - not run
     - not run
     - 111,771
   * - 4c1b5d1
     - 4
     - global route
     - -5.7
     - -0.044
     - not run
     - none (48 edges over the adjusted capacity, all with free tracks)
     - not run
     - 111,771

Records: ``trial_synthesis.rst``, ``first_bench.rst``, ``placement.rst``, ``mutants.rst``.
