Release 1.0: both revisions from one clean checkout, with the release bars
=========================================================================

We cloned the repository at commit 2b98704 into a fresh folder, with ``build/`` a link to an empty folder and an empty home folder, and ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``. It built both revisions side by side from synthesis to GDS and the hand-off views, then, one revision at a time, ran our own checks and the whole sign-off ``signoff run CONFIG -j 4 --release`` on ``signoff/coffeeberry.toml`` and on ``signoff/coffeeberry_final.toml``, and last compared the final revision's routed pins with the base's (``make final-check-routed``). Nothing stood in ``signoff/pending``. A release run writes no figures: it compares its own with ``runs/signoff.csv`` (check ``record``), so the record was not rewritten.

The whole command took 158.3 minutes and ended with exit 0. The machine's memory in use, sampled each minute over the whole command, peaked at 26.4 GB.

An earlier attempt at commit 365f48c passed ``--record`` with ``--release``, which the sign-off refuses, since a release compares with the record and does not write it. Both layouts and the base's own checks had passed when it was stopped. That attempt also showed that the base's rows in ``runs/signoff.csv`` had been overwritten with the figures of the earlier sign-off of commit 7ef33f5 when the final revision's rows were added. Commit 2b98704 restores the base's rows from its clean-checkout run of commit 0007c1d and makes ``make signoff`` leave out ``--record`` in a release run.

Sign-off verdicts
-----------------

Base revision (``signoff/coffeeberry.toml``), excerpt of the run's output::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        16 of 16 items passed, 98 s
    PASS  equiv        6 of 6 items passed, 276 s
    PASS  lvs          7 of 7 items passed, 555 s
    PASS  slack        42 of 42 items passed, 1046 s
    PASS  ir           2 of 2 items passed, 1200 s
    PASS  drc          3 of 3 items passed, 2702 s
    PASS  mutants      2 of 2 items passed, 2883 s
    PASS  routing      6 of 6 items passed, 3379 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS coffeeberry: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Final revision (``signoff/coffeeberry_final.toml``)::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  bench        16 of 16 items passed, 84 s
    PASS  slack        42 of 42 items passed, 1363 s
    PASS  ir           2 of 2 items passed, 1707 s
    PASS  drc          3 of 3 items passed, 3423 s
    PASS  mutants      2 of 2 items passed, 3594 s
    PASS  routing      6 of 6 items passed, 4622 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS coffeeberry_final: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every check that applies passed in both runs, ``record`` included, and ``frozen`` (pins, pin order and outline against the base's routed DEF) in the final's. Both reports give ``"release": true`` and no check left unrun. Every figure in ``runs/signoff.csv``, written by the earlier clean-checkout runs of commits 0007c1d (base) and 0d54630 (final), equals the release run's to the digits recorded there.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (release run of 2b98704)
     - base
     - final
   * - setup slack at SS, both modes
     - +7.5 ps
     - +13.8 ps
   * - hold slack at FF, both modes
     - +12.1 ps
     - +5.5 ps
   * - timed endpoints
     - 115,542
     - 121,590
   * - static drop, worst rail
     - 1.98% (13.9 mV)
     - 1.98% (13.8 mV)
   * - power at the workload (TT), macros in it
     - 259.7 mW, 192.3 mW
     - 263.3 mW, 192.3 mW
   * - synthesized cells / placed cells
     - 111,751 / 129,326
     - 124,502 / 146,275
   * - cell area / wire length
     - 20,345 um2 / 1.258 m
     - 22,317 um2 / 1.296 m
   * - router violations / DRC markers judged
     - 0 / 0
     - 0 / 0
   * - mutants caught, all / control
     - 93.3% / 95.0%
     - 96.7% / 95.0%
   * - lines covered
     - 99.5%
     - 99.6%
   * - view-set interval / switch latency (bench)
     - 1,040 / 6 cycles
     - 1,040 / 6 cycles, weighting on and off

What the runs note and leave out, as their notes say: the DRC deck ran on 124 of the die's 616 windows (the sign-off's sample), and 132,450 (base) and 133,861 (final) markers in rules that stock blocks break too are not judged; LVS traces metal and vias to the cells' pins, since the kit has no LVS deck, and takes the macros as their LEF pins; the macros' timing, power and drop are estimates (typical-only views, power from Liberty and the limits' macro power); activity comes from a run without cell delays; the netlist-to-RTL check rests on random cycles for 24 (base) and 148 (final) of its compare points, the lane weight registers; the equivalence compares with ``scan_en`` = 0 and leaves the scan outputs out, which our scan shift check covers.

Own checks
----------

All passed on both revisions in the same command, and no ``own check failed`` line was printed: ``make check-floorplan`` and ``check-routed`` (base: utilisation 52.02%, corridors free, 16 chains of 1,826 to 1,827 and 301 flops; final: 1,892 to 1,893 and 822, SLVT 9.2% of 146,275 cells), ``make clock-report``, ``make scan-check`` (every chain shifts with 0 mismatches), ``make reset-check``, ``make equiv`` and ``make equiv-final`` (both jobs EQUIVALENT, exit 0), and ``make final-check-routed`` (1,193 pin shapes against 1,193 of the base, none differing).

After the run, ``make clock-shape`` and ``make final-clock-shape`` on the same build gave the same lines as on the builds of commits 0007c1d and 0d54630 (run record: Clock tree, macro clocks and scan order, section Final revision: why its insertion is larger).

Release 1.1: the sign-off with the record
-----------------------------------------

Release 1.1 adds the spare cells and the common clock trunk (record: Spare cells and common clock trunk), so every sign-off figure can move, and the record in ``runs/signoff.csv`` is written again before a release run compares with it. We cloned the repository at commit 43a5dc5 into a fresh folder, with ``build/`` a link to an empty folder and an empty home folder, and ran ``make signoff THREADS=8``, which passes ``--record`` to each whole sign-off run. A first attempt at commit d254958 was stopped after its layouts, since its final-netlist equivalence had no partner for the spare flops (``INCONCLUSIVE (exit 2): guess register spare_00_00_sdfhx1_0 of the candidate has no partner``); commit f1cb0b4 and the tools commit after it leave the spares out of the compared copy.

The layouts are the same as those of the working tree on which the trunk was developed (seven threads there, eight here): our own checks printed the same clock figures, hold buffer counts, spare area and reach.

Base revision (``signoff/coffeeberry.toml``), excerpt of the run's output::

    PASS  structure    7 of 7 items passed, 69 s
    PASS  equiv        6 of 6 items passed, 226 s
    PASS  lvs          7 of 7 items passed, 436 s
    PASS  slack        42 of 42 items passed, 1003 s
    PASS  ir           2 of 2 items passed, 1546 s
    PASS  drc          3 of 3 items passed, 3065 s
    PASS  routing      6 of 6 items passed, 3660 s
    PASS  clocks       16 of 16 items passed, 3696 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS coffeeberry: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Final revision (``signoff/coffeeberry_final.toml``)::

    PASS  frozen       3 of 3 items passed, 388 s
    PASS  slack        42 of 42 items passed, 1099 s
    PASS  ir           2 of 2 items passed, 1595 s
    PASS  gatesim      24 of 24 items passed, 2131 s
    PASS  clocks       16 of 16 items passed, 3603 s
    PASS  drc          3 of 3 items passed, 3627 s
    PASS  routing      6 of 6 items passed, 4067 s
    PASS  mutants      2 of 2 items passed, 4161 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS coffeeberry_final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Our own checks passed on both revisions, and ``make final-check-routed`` found the final revision's 1,193 pin shapes equal to the base's. The whole command took 167.1 minutes and ended with exit 0. The machine's memory in use, sampled each minute from the 52nd minute on (the layouts were not sampled), peaked at 29.1 GB; the largest single process held 20.1 GB.

.. list-table:: Sign-off figures, release 1.0 and the record of commit 43a5dc5
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure
     - base, 1.0
     - base, 43a5dc5
     - final, 1.0
     - final, 43a5dc5
   * - setup at SS
     - +7.5 ps
     - +5.0 ps
     - +13.8 ps
     - +10.3 ps
   * - hold at FF
     - +12.1 ps
     - +12.4 ps
     - +5.5 ps
     - +13.9 ps
   * - static drop, VDD
     - 1.98%
     - 1.98%
     - 1.98%
     - 1.98%
   * - power at the workload
     - 259.7 mW
     - 260.2 mW
     - 263.3 mW
     - 263.8 mW
   * - cell area (sign-off)
     - 20,344.8 um2
     - 20,776.7 um2
     - 22,316.9 um2
     - 22,474.3 um2
   * - timed endpoints
     - 115,542
     - 115,874
     - 121,590
     - 122,140

Release 1.1: the release run
----------------------------

Commit b9a03ef holds that record; its flow is the one of commit 43a5dc5, and the commits between
change documents and the record only. We cloned the repository at commit b9a03ef into a fresh
folder, with ``build/`` a link to an empty folder and an empty home folder, and ran ``make
signoff THREADS=8 SIGNOFF_FLAGS=--release``. Nothing stood in ``signoff/pending``. Both
configurations ended in SIGNOFF PASS with the release bars, and both reports give ``"release":
true`` and no check left unrun.

Base revision (``signoff/coffeeberry.toml``), excerpt of the run's output::

    PASS  structure    7 of 7 items passed, 112 s
    PASS  equiv        6 of 6 items passed, 335 s
    PASS  lvs          7 of 7 items passed, 554 s
    PASS  slack        42 of 42 items passed, 1180 s
    PASS  ir           2 of 2 items passed, 1948 s
    PASS  drc          3 of 3 items passed, 3439 s
    PASS  clocks       16 of 16 items passed, 3482 s
    PASS  routing      6 of 6 items passed, 3840 s
    PASS  mutants      2 of 2 items passed, 3930 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS coffeeberry: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Final revision (``signoff/coffeeberry_final.toml``)::

    PASS  frozen       3 of 3 items passed, 386 s
    PASS  slack        42 of 42 items passed, 1072 s
    PASS  ir           2 of 2 items passed, 1489 s
    PASS  gatesim      24 of 24 items passed, 2046 s
    PASS  drc          3 of 3 items passed, 3385 s
    PASS  clocks       16 of 16 items passed, 3402 s
    PASS  routing      6 of 6 items passed, 3875 s
    PASS  mutants      2 of 2 items passed, 3963 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS coffeeberry_final: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ``record`` check compared the run's figures with those that the sign-off of commit 43a5dc5
wrote into ``runs/signoff.csv``, and all agreed: setup +5.0 ps and hold +12.4 ps in the base,
+10.3 ps and +13.9 ps in the final revision, with the drop, power, cell area and endpoint counts
of the table above. Our own checks passed on both revisions, with no ``own check failed`` line;
they printed the same clock figures as the record run (base ``clk`` registers at SS 303.6 to
419.1 ps with derates, final 311.0 to 400.8 ps) and the same spare counts (2,832 cells, 1.65% and
1.53% of the standard-cell area). ``make final-check-routed`` found the final revision's 1,193
pin shapes equal to the base's.

The whole command took 167.5 minutes (04:52 to 07:40 UTC) and ended with exit 0. The machine's
memory in use, sampled each minute over the whole command, peaked at 28.8 GB while the command
ran alone. From its 128th to its 141st minute a sign-off subset of another working tree
(``slack``, ``electrical``, ``corners`` and ``parasitics``) ran beside it, and the machine then
held up to 33.3 GB.

Release 1.1 is therefore commit b9a03ef. It keeps the three clock figures that it missed against
release 1.0 (record: Spare cells and common clock trunk): the base's register spread at SS of
115.5 ps against 79.6 ps, its macro lead of 2.9 ps after to 19.2 ps before, against 1.2 ps after
to 16.2 ps before, and its 5,195 hold buffers against 4,467.

Commit 087300d: the sign-off with the record
--------------------------------------------

We cloned the repository at commit 087300d (clock balance after routing) into a fresh folder, with ``build/`` a link to an empty folder and an empty home folder, and ran ``make signoff THREADS=8``. The base passed with 28 checks (setup +6.8 ps, hold +6.3 ps, 259.98 mW, record written) and the final revision with 29 (setup +9.3 ps, hold +2.8 ps, 263.63 mW, frozen included). Our own checks passed on both, with the same clock figures as the working tree, and ``make final-check-routed`` found 1,193 pin shapes equal to the base's. The command took 146.4 minutes and ended with exit 0; the machine's memory in use peaked at 26.3 GB, while a CI dry run shared the machine for its first hour. The final revision's hold at sign-off is 4.4 ps under the layout timer's 7.2 ps. The release run of the commit that holds this record follows.

Release 1.2: the release run
----------------------------

Commit 33ea0d6 holds the record of commit 087300d (section above), and its flow is that commit's. The commits between them change a check of the clock report, its failing case and documents, not the layout. We cloned the repository at commit 33ea0d6 into a fresh folder, with ``build/`` a link to an empty folder and an empty home folder, and ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``. Nothing stood in ``signoff/pending``. Both configurations ended in SIGNOFF PASS with the release bars, and both reports give ``"release": true`` and no check left unrun.

Base revision (``signoff/coffeeberry.toml``), excerpt of the run's output::

    PASS  structure    7 of 7 items passed, 86 s
    PASS  equiv        6 of 6 items passed, 299 s
    PASS  lvs          7 of 7 items passed, 948 s
    PASS  slack        42 of 42 items passed, 1393 s
    PASS  ir           2 of 2 items passed, 1736 s
    PASS  clocks       16 of 16 items passed, 3475 s
    PASS  drc          3 of 3 items passed, 3736 s
    PASS  routing      6 of 6 items passed, 3827 s
    PASS  mutants      2 of 2 items passed, 3942 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS coffeeberry: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Final revision (``signoff/coffeeberry_final.toml``)::

    PASS  frozen       3 of 3 items passed, 317 s
    PASS  slack        42 of 42 items passed, 999 s
    PASS  gatesim      24 of 24 items passed, 2059 s
    PASS  ir           2 of 2 items passed, 2175 s
    PASS  clocks       16 of 16 items passed, 3086 s
    PASS  drc          3 of 3 items passed, 3328 s
    PASS  routing      6 of 6 items passed, 3407 s
    PASS  mutants      2 of 2 items passed, 3512 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS coffeeberry_final: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every figure of both reports equals that of the sign-off with the record of commit 087300d, apart from the simulator's run time: setup +6.8 ps and hold +6.3 ps in the base, +9.3 ps and +2.8 ps in the final revision, 260.0 and 263.6 mW, and a drop of 1.98% on VDD in both. The routed DEF of each revision equals the record build's byte for byte, and ``make picture``, run after the command on the same build, drew ``doc/layout.png`` again byte for byte. Our own checks passed on both revisions, with no ``own check failed`` line, and printed the same lines as in the record run. The clock band check, which the record run did not have, passed on all eight means::

    PASS clock_band base clk slow mean 346.5 ps, built to 352 ps within 7.5 ps
    PASS clock_band final clk slow mean 353.7 ps, built to 352 ps within 7.5 ps
    PASS clock_band base clk fast mean 200.2 ps, built to 200 ps within 7.5 ps
    PASS clock_band final clk fast mean 198.2 ps, built to 200 ps within 7.5 ps

``make final-check-routed`` found the final revision's 1,193 pin shapes equal to the base's. The hold buffers are 161 and 3,903 from the tree stage and 10 from the ECO in the base (4,074), and 282, 3,697 and 7 in the final revision (3,986).

The whole command took 166.0 minutes and ended with exit 0. The machine's memory in use, sampled every 30 seconds over the whole command, peaked at 27.7 GB. Nothing else ran beside it apart from two short timing sessions on the record build in its first 15 minutes.

Release 1.2 is therefore commit 33ea0d6. Against release 1.0's base it meets the three clock figures that release 1.1 missed: register spread at SS with derates 71.7 ps (base) and 73.0 ps (final) against 79.6 ps, macro leads of 0.5 to 11.0 ps and 2.3 to 10.9 ps before their registers, within 1.2 ps after to 16.2 ps before, and 4,074 hold buffers in the base against 4,467. Its hold at FF is smaller than release 1.1's, +6.3 ps in the base and +2.8 ps in the final revision (record: Spare cells and common clock trunk, section Hold at sign-off after the balance).
