Final revision: aperture weighting in the base outline
======================================================

The final revision is the patch ``eco/final.patch`` on the frozen base: RTL, model, testbench and vectors. ``make final-TARGET`` applies it to a copy of the sources in ``build/final/src`` and runs the same stages in ``build/final``, with the base's outline, macro placement, pin placement, corridors and grid as fixed inputs. The specification is the plan's section Final revision, reviewed before the RTL (rows F1 to F6 of the design review).

Synthesis
---------

``make final-synth`` at the slow corner gives 124,502 standard cells and 29,212 registers, against 111,751 and 27,700 for the base: 12,751 cells or 11.4% more, above the specification's estimate of about 8% and the plan's 10,570.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - unit
     - base
     - final
     - added
   * - lanes (4)
     - 20,519
     - 29,236
     - 8,717
   * - AHB-Lite slave and register crossing
     - 1,588
     - 3,193
     - 1,605
   * - merge accumulators (16)
     - 39,230
     - 39,713
     - 483
   * - geometry
     - 13,323
     - 13,436
     - 113
   * - all units
     - 111,751
     - 124,502
     - 12,751

The lanes take most of it: the added 16 x 9 multiplier, the table select and the weight products. Two register copies beyond the plan keep the lanes' new stages within 666 ps: each lane registers its own copy of ``fu`` for the U and W products and of the aperture origin for the index, where one shared register had made synthesis aim at 761 ps. No row of the plan's pipeline table moved. The block lies about 13% above the single-level sign-off capacity of about 110,000 cells, and ``LANES`` stays 4.

Bench
-----

The final revision's tests are appended to the base's twelve runs, since the sign-off takes twelve runs at most: weighting on and off, flat tables, entries 0 and 31 and rows beyond them, weights 0 and 255, a table write and an enable change during a running backprojection set, each reset alone and both with a table loaded, hresetn in ten consecutive hclk cycles with a table loaded, an access in the first cycle after each reset, and the weighted workload. The base phases of the runs accept either revision's identification and CTRL read-back, and the appended phases check the final revision's values exactly. The workload prints ``FIGURE viewset_cycles_weighted 1040`` and ``FIGURE switch_cycles_weighted 6``, so the weighting costs no cycle.

Layout
------

The first layout of the final revision routed with setup +4.9 ps at SS, hold +12.0 ps at FF and no router violation, but ``make final-scan-check`` found chains 4 and 13 returning every bit inverted. The repair had put an inverter pair on the way to ``scan_out``, and the second stitch cut the branch between the two inverters. The stitch now cuts where whole pairs stay behind (commit 50fb71c), and the base, which has no inverter there, comes out the same.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (``make final-finish THREADS=8``)
     - base (flow of 2930ef0)
     - final (flow of 50fb71c)
   * - placed, repaired (SS)
     - +9.1 ps
     - +3.8 ps
   * - after the tree, repaired (SS / FF)
     - +12.1 / +15.0 ps
     - +0.2 / +15.0 ps
   * - routed and extracted, after the ECO (SS / FF)
     - +10.6 / +12.7 ps
     - +5.1 / +9.8 ps
   * - router violations
     - 0
     - 0
   * - hold buffers after the tree / in the ECO
     - 3,771 / 696
     - 6,187 / 1,435
   * - shift links across leaf groups
     - 1,136
     - 1,470
