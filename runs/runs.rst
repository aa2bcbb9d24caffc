Runs
====

Every run is at full size. Setup is timed at the slow corner (SS, 0.63 V, 100 C) and hold at the fast corner (FF), with scan flops, clock gates, 5% derates and the uncertainties in. Rows before the clock tree have ideal clocks, and hold, overflow and DRC are not measured there.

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
   * - 4c1b5d1
     - 4
     - clock tree, repaired
     - -15.4
     - -0.34
     - +10.0
     -
     -
     - 111,771
   * - 4c1b5d1
     - 4
     - detailed route, extracted
     - -14.5
     - -0.10
     - +2.6
     - none
     - 0
     - 111,771

   * - 4c1b5d1
     - 4
     - final, M7 straps by span, setup repair twice, routed ECO (flow of 15d6eb9 before SLVT)
     - -17.0
     - -1.06
     - +2.5
     - none
     - 0
     - not counted
   * - 4c1b5d1
     - 4
     - final, as above with ten times the repair's area allowance
     - -29.9
     - -2.24
     - +2.1
     - none
     - 0
     - not counted
   * - 4c1b5d1
     - 4
     - final, SLVT in layout repair
     - +5.4
     - 0
     - +12.3
     - none
     - 0
     - 143,121 with taps
   * - 4c1b5d1
     - 4
     - final, bank macro grid and M6 at 2.7 um (flow 15d6eb9)
     - +13.6
     - 0
     - +11.5
     - none
     - 0
     - 136,917
   * - 4c1b5d1
     - 4
     - final, full-height corridors, M8 at 5.4 um, M6 band (flow e6eb847)
     - +12.4
     - 0
     - +12.9
     - none
     - 0
     - 137,568
   * - 4c1b5d1
     - 4
     - final, scan_en slew repair in the ECO (flow 7ef33f5)
     - +12.4
     - 0
     - +12.9
     - none
     - 0
     - 137,575
   * - 4c1b5d1
     - 4
     - placed, merge accumulators and bank wrappers held under their banks (not kept)
     - -623.2
     - -207.6
     - not run
     - not run
     - not run
     - not counted
   * - 4c1b5d1
     - 4
     - placed, merge accumulators held under their banks (not kept)
     - -321.6
     - -121.0
     - not run
     - not run
     - not run
     - not counted
   * - 4c1b5d1
     - 4
     - placed, geometry held to the west edge (not kept)
     - -5.8
     - -0.007
     - not run
     - not run
     - not run
     - not counted
   * - 4c1b5d1
     - 4
     - final, macros one stage ahead, chains stitched again by leaf (flow 0adad29, functional fault in the stitch)
     - +5.1
     - 0
     - +11.0
     - none
     - 0
     - 129,055
   * - 4c1b5d1
     - 4
     - final, stitch fault mended (flow 2930ef0)
     - +10.6
     - 0
     - +12.7
     - none
     - 0
     - 129,326
   * - final revision (patch)
     - 4
     - final, first layout in the base outline and pins (flow 2bc3eb6, chains 4 and 13 inverted)
     - +4.9
     - 0
     - +12.0
     - none
     - 0
     - not counted
   * - final revision (patch)
     - 4
     - final, chain ends mended (flow 50fb71c)
     - +5.1
     - 0
     - +9.8
     - none
     - 0
     - 146,275
   * - 4c1b5d1
     - 4
     - final, spares and common clock trunk (flow 01b9a3f, 7 threads)
     - +3.8
     - 0
     - +12.8
     - none
     - 0
     - 132,774
   * - final revision (patch)
     - 4
     - final, spares and common clock trunk (flow 01b9a3f, 7 threads)
     - +5.0
     - 0
     - +14.1
     - none
     - 0
     - 146,300
   * - 4c1b5d1
     - 4
     - final, clock balance after routing (flow 087300d, working tree, 4 threads)
     - +5.2
     - 0
     - +8.2
     - none
     - 0
     - 131,654
   * - final revision (patch)
     - 4
     - final, clock balance after routing (flow 087300d, working tree, 4 threads)
     - +4.9
     - 0
     - +7.2
     - none
     - 0
     - 145,358
   * - 4c1b5d1
     - 4
     - final, release 1.2 release run (commit 33ea0d6, clean checkout, 8 threads)
     - +5.2
     - 0
     - +8.2
     - none
     - 0
     - 131,654
   * - final revision (patch)
     - 4
     - final, release 1.2 release run (commit 33ea0d6, clean checkout, 8 threads)
     - +4.9
     - 0
     - +7.2
     - none
     - 0
     - 145,358
   * - 4c1b5d1 with the halt patch
     - 4
     - final, changed base: the metal-only stage on release 1.2's routed base (record run of commit dd57edb, clean checkout, 8 threads)
     - +5.2
     - 0
     - +8.2
     - none
     - 0
     - 131,654
   * - final revision with the halt (patches)
     - 4
     - final, port buffers put back (commit b18e264, clean checkout, 8 threads)
     - +7.3
     - 0
     - +8.5
     - none
     - 0
     - 139,982
   * - 99b9f24 (halt and stream mends in the base RTL)
     - 4
     - final, base laid out again (record run of commit d8a0705, stopped after the base's own checks: hclk mean 190.6 ps at SS, outside its band)
     - +6.2
     - 0
     - +8.1
     - none
     - 0
     - 132,835
   * - final revision on 99b9f24 (patch)
     - 4
     - final (the same run; hclk mean 191.0 ps at SS)
     - +5.2
     - 0
     - +8.2
     - none
     - 0
     - not measured
   * - 99b9f24 (halt and stream mends in the base RTL)
     - 4
     - final, hclk mean balanced (record run of commit 24a1f1c, clean checkout, 8 threads)
     - +6.2
     - 0
     - +8.1
     - none
     - 0
     - 132,835
   * - final revision on 99b9f24 (patch)
     - 4
     - final (the same run)
     - +5.2
     - 0
     - +8.2
     - none
     - 0
     - 139,700

Cells of the final rows are the instances of the routed block other than fillers and taps (``make check-routed``, item ``slvt_share``), except where noted. The whole sign-off runs of these layouts are in ``second_signoff.rst`` and, from release 1.0 on, in ``release.rst``.

Records: ``trial_synthesis.rst``, ``first_bench.rst``, ``placement.rst``, ``mutants.rst``, ``route.rst``, ``first_signoff.rst``, ``power_grid.rst``, ``timing_closure.rst``, ``second_signoff.rst``, ``unit_placement.rst``, ``clock_tree.rst``, ``clean_signoff.rst``, ``final_revision.rst``, ``release.rst``, ``clock_trunk.rst``, ``metal_halt.rst``, ``stream_inputs.rst``.
