Mutants
=======

The first mutant run on the passing testbench (commit 4c1b5d1, ``signoff run --only lock,design,bench,mutants -j 4``, 456 s) caught 24 of 30 mutants over all modules (85% needed) and 17 of 20 in control logic. We answered the survivors with stimulus that the specification decides, in the case generator, with the bench itself unchanged:

- a lane 0 that sits out a pass on every row (forward projection in two and four passes with lane 0's row climbing over the tile), for the upper-row routing of a group head;
- a backprojection frame whose samples wait about 2,800 cycles behind two unloads held by m_view backpressure, for the input slice's free flag;
- serpentine turns with channels c, c+2, c (c odd), so that a word written back by one column is fetched again by the next, which reaches the last stage of the fetch queue;
- PERF_SWITCH read after each direction (5 after backprojection, 6 after forward projection, as the plan states).

.. list-table::
   :header-rows: 1

   * - vectors
     - all modules
     - control logic
   * - first run
     - 24 of 30
     - 17 of 20
   * - with the new stimulus
     - 27 of 30
     - 19 of 20

The testbench then got a monitor for the interface rule that ``ahb_hrdata`` holds the last read's data outside a read data phase. It fails the mutant that loads ``ahb_hrdata`` in the data phase of a write (``ahb_hrdata 00000000 outside a read data phase, last read 00000001`` in the registers run), and the next draw (``signoff run --only lock,design,bench,mutants,coverage -j 4``) caught it (28 of 30 over all modules).

Two survivors of the all-modules draw and one of the control draw remain. No test at the ports can tell them apart within the specification, so they are listed here:

- ``core_alive`` stuck at 1 in the take condition of ``core_regs``. Within the minimum reset lengths, ``req`` never changes while the alive flag is low, so the extra take only rewrites the held status image inside the core reset.
- Bit 17 of the op delay line (``kind[1]`` at stage 10) stuck at 0. From stage 10 the kind only gates the backprojection tile write, and no backprojection op is a flush.
- ``stage_route`` of the merge tracker reset to ones. It only updates slots that hold no word yet, and the next forward set fills both slots before reading them.

Final revision
--------------

The final revision's bench (``make final-bench-signoff``, commit ae495de) caught 29 of 30 mutants over all modules and 19 of 20 in control logic, with coverage at 99.55% of lines and 99.14% of branches. Its two survivors are the base's op delay bit 17 and ``stage_route`` above, in logic that the patch does not touch. The ``core_alive`` mutant is caught there by the table-loaded core reset phases.
