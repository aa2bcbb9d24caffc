Clean-checkout sign-off of the base revision
============================================

We cloned the repository at commit 0007c1d into a fresh folder with an empty ``build/`` and ran ``make signoff THREADS=8`` with an empty home folder. It synthesized the base RTL, ran every layout stage, wrote the GDS and the hand-off views, ran our own checks and then the whole ``signoff run signoff/coffeeberry.toml -j 4 --record``. The locked limits now hold the outline as the goal ``die_area_um2`` (at most 57,692 um2). The run took 79.5 minutes, about 64 of them in the sign-off command. Its memory was not recorded.

The first attempt, at commit 01674cd, was stopped during its own checks, once the CI dry run of the same commit had found that the routed netlist did not prove equal to the synthesized one: the new scan stitch had moved a shared repair buffer (run record: Clock tree, macro clocks and scan order, section Fault in the first stitch). The stitch was mended at commit 2930ef0 before this run.

Result
------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 42 s
    PASS  size         2 of 2 items passed, 44 s
    PASS  bench        16 of 16 items passed, 76 s
    PASS  equiv        6 of 6 items passed, 465 s
    PASS  lvs          7 of 7 items passed, 627 s
    PASS  rtl          7 of 7 items passed, 872 s
    PASS  ir           2 of 2 items passed, 1467 s
    PASS  drc          3 of 3 items passed, 3035 s
    PASS  mutants      2 of 2 items passed, 3156 s
    PASS  clocks       16 of 16 items passed, 3714 s
    PASS  routing      6 of 6 items passed, 3818 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS coffeeberry: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check that applies passed: lock, design, size, bench, structure, placement, coverage, crossings, equiv, grid, lvs, rtl, macros, power, parasitics, electrical, slack, corners, ir, gatesim, drc, mutants, exceptions, clocks, constrained, sdc, routing and goals. ``signoff/pending`` is empty.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - sign-off of 7ef33f5 (fifth run)
     - clean checkout of 0007c1d
   * - setup at SS (func and shift)
     - +16.0 ps
     - +7.5 ps (``s_view_tdata[14]`` to ``u_view_in.m_data[14]``)
   * - hold at FF
     - +10.1 ps
     - +12.1 ps (lane remainder to the crossbar)
   * - static drop VDD / VSS
     - 1.98% / 1.89%
     - 1.98% / 1.89% (13.9 / 13.2 mV at row bank 13)
   * - power at the workload (TT)
     - 260.5 mW
     - 259.7 mW, 192.3 of it in the macros (an estimate)
   * - cell area / wire length
     - 21,038 um2 / not recorded
     - 20,345 um2 / 1.258 m
   * - die area (goal at most 57,692 um2)
     - 57,692 um2
     - 57,692 um2
   * - DRC markers judged
     - 0
     - 0 (132,450 markers in 16 rules that stock blocks break too are not judged)
   * - port skew at SS, clk
     - not recorded
     - 15.1 ps (at most 33.3)

The figures are also in ``runs/signoff.csv``, which the run wrote.

Own checks
----------

All passed on the same build: ``make check-floorplan`` and ``check-routed`` (utilisation 52.02%, corridors free, 16 chains of 1,826 to 1,827 and 301 flops, SLVT 8.1% of 129,326 routed cells), ``make scan-check`` on the final netlist, ``make reset-check``, ``make equiv`` and ``make equiv-final`` (both jobs, exit 0).

``make clock-report`` on the routed and extracted block:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - SS
     - FF
   * - clk insertion, all sinks
     - 273.9 to 353.5 ps (mean 308.7)
     - 154.0 to 208.7 ps (mean 177.0)
   * - clk registers alone
     - 79.6 ps apart
     - 54.7 ps apart
   * - gated branches' mean late arrival
     - 322.3 to 344.1 ps
     - 182.3 to 199.9 ps
   * - macro lead over its registers
     - -1.2 to +16.2 ps
     - -1.9 to +12.0 ps
   * - hclk insertion
     - 89.7 to 108.2 ps (mean 98.7)
     - 47.9 to 58.1 ps (mean 52.8)

Not run here
------------

``signoff run --release`` was not run on this commit. The CI dry run of the same commit on a fresh clone with an empty home folder passed in 23 minutes.
