Release 1.0: both revisions from one clean checkout, with the release bars
==========================================================================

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

Release 1.3: the sign-off with the record
-----------------------------------------

Release 1.3 adds the halt on frame error: a metal-only change to release 1.2's routed base (``signoff/coffeeberry_halt.toml``, run record: Halt on frame error) and the same change in the final revision's RTL, laid out again by its own flow. ``make signoff`` now builds the base, the changed base and the final revision, runs our own checks on each and then its whole sign-off, one at a time.

We cloned the repository at commit dd57edb into a fresh folder, with ``build/`` a link to an empty folder and an empty home folder, and ran ``make signoff THREADS=8`` from 21:47 UTC. The base and the final revision were laid out side by side in 9 minutes, then the metal-only stage proved its start (``PASS start_digest``, the routed DEF e5344d90…) and rebuilt the changed base's DEF 977449cb… and netlist, byte for byte those of the stage runs in the run record.

Base revision (``signoff/coffeeberry.toml``), 81 minutes, excerpt::

    PASS  equiv        6 of 6 items passed, 531 s
    PASS  slack        42 of 42 items passed, 1461 s
    PASS  ir           2 of 2 items passed, 2387 s
    PASS  gatesim      24 of 24 items passed, 3106 s
    PASS  drc          3 of 3 items passed, 4333 s
    PASS  routing      6 of 6 items passed, 4739 s
    PASS  mutants      2 of 2 items passed, 4889 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS coffeeberry: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its 16 figures equal release 1.2's to the digits recorded, so the base's rows of ``runs/signoff.csv`` did not change: setup +6.8 ps, hold +6.3 ps, 259.98 mW, drop 1.98% on VDD, mutants 28 of 30 (19 of 20 in control), lines 99.5%. Our own checks passed on the base, with no ``own check failed`` line.

Changed base (``signoff/coffeeberry_halt.toml``), 64 minutes, excerpt::

    PASS  equiv        6 of 6 items passed, 571 s
    PASS  frozen       4 of 4 items passed, 632 s
    PASS  slack        42 of 42 items passed, 1234 s
    PASS  gatesim      24 of 24 items passed, 2569 s
    PASS  routing      6 of 6 items passed, 3702 s
    PASS  drc          3 of 3 items passed, 3707 s
    PASS  mutants      2 of 2 items passed, 3825 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS coffeeberry_halt: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check found 0 changes to base layers, pins, pin order and outline, and the goals 0 cells added, removed, moved and resized and 87 nets rerouted (at most 90). Setup +9.0 ps (``s_view_tdata[58]``), hold +6.3 ps, 259.99 mW, drop 1.98% on VDD and 1.89% on VSS, equivalence of 27,704 registers against the synthesized patch, mutants 29 of 30 (19 of 20), lines 99.5%. These are the figures of the stage run's sign-off in the run record; the record check of that run had failed only for want of these rows.

Of the changed base's own checks, the clock report (every mean in the band), scan shift, four-state reset, synthesis equivalence and the LEF pins with their failing case passed, and the routed check stopped: ``couldn't open "build/halt/synth/coffeeberry.v"``. The check reads the synthesis of the patch, which the changed base's flow does not need and which the equivalence check, later in the list, builds; CI had run the two in the other order. Commit 26c1b7d makes the check depend on the netlist. In a working copy with the Makefile and flow of commit 26c1b7d, on the same changed DEF (977449cb…) built there, ``make halt-check-routed`` then synthesized the patch and passed every item (1,193 pin shapes equal to the base's, 2,804 spares listed and in place, clk chains 1,826 to 1,828 flops, SLVT 7.9% of 131,654 cells).

The run was stopped before the final revision's sign-off. A sign-off subset of the final revision on the run's build (``--only slack,frozen`` and ``--only clocks,electrical``, each with its own folder), started beside the base's sign-off, had failed the electrical check::

    FAIL  electrical   12 of 13 items passed, 1125 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: s_view_tvalid

Setup repair at placement had taken out the buffer of ``s_view_tvalid``, which then drove an AND gate directly; the port was one that met a single buffer before ``buffer_ports``, so that command left it as it was (run record: Halt on frame error, section Final revision: the port buffer). Commit b18e264 lists after ``buffer_ports`` every input port that meets one buffer, and the placement, tree and ECO stages put a buffer of the same cell back where setup repair took one out. It leaves the base's and the changed base's DEFs byte for byte as they were (e5344d90… and 977449cb… again in the clone below).

The record run of commit dd57edb started at 21:47 and was stopped at 00:54 UTC, when the changed base's sign-off had ended; the base's sign-off took 81 minutes while the sign-off subsets of the final revision shared the machine, the changed base's 64.

Commit b18e264: the final revision's sign-off with the record
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We cloned the repository at commit b18e264 into a fresh folder, with ``build/`` a link to an empty folder and an empty home folder, and ran from 23:50 UTC the steps of ``make signoff`` that the final revision needs: ``make -j 2 --output-sync=recurse layout-revision final-layout-revision THREADS=8`` (13 minutes), ``make halt-layout-revision THREADS=8``, then, once the record run above had stopped, ``make final-signoff-revision THREADS=8`` (our own checks, then ``signoff run signoff/coffeeberry_final.toml -j 4 --record``) and ``make final-check-routed``. The base's routed DEF (e5344d90…) and the changed base's (977449cb…) equal those of the record run of commit dd57edb byte for byte, so that run's rows stand for them. The final revision's DEF is 83951b48….

Final revision (``signoff/coffeeberry_final.toml``), 64 minutes, excerpt::

    PASS  equiv        6 of 6 items passed, 243 s
    PASS  frozen       3 of 3 items passed, 330 s
    PASS  electrical   13 of 13 items passed, 1011 s
    PASS  slack        42 of 42 items passed, 1014 s
    PASS  gatesim      24 of 24 items passed, 2274 s
    PASS  drc          3 of 3 items passed, 3415 s
    PASS  routing      6 of 6 items passed, 3677 s
    PASS  mutants      2 of 2 items passed, 3862 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS coffeeberry_final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Figures: setup +8.3 ps at SS (``s_view_tdata[64]`` into ``u_view_in.m_data[64]``), hold +6.1 ps at FF (``ahb_haddr[6]`` into ``u_ahb_regs.aperture_index[4]``), 262.8 mW, drop 1.98% on VDD and 1.89% on VSS, 119,961 synthesized cells, mutants 29 of 30 (19 of 20 in control), lines 99.6%, view-set interval 1,040 cycles and switch latency 6 with the weighting on and off, frozen pins, pin order and outline with 0 changes. Our own checks passed with no ``own check failed`` line: placed and routed floorplan checks (routed: 139,982 cells, SLVT 10.7%; 16 chains, clk 1,892 to 1,893 flops), the clock report (clk means 356.7 ps at SS and 204.3 ps at FF, hclk 184.6 and 101.9 ps), scan shift, four-state reset and both equivalence jobs (EQUIVALENT, exit 0). ``make final-check-routed`` found 1,193 pin shapes equal to the base's. The final revision's hold at FF, +2.8 ps in release 1.2, is +6.1 ps here.

The clean clone's commands took 140 minutes in all, of which 50 were spent waiting for the record run. The machine's memory in use, sampled each minute, peaked at 37.4 GB at 00:00 UTC, while this clone's two layouts, the record run's changed-base own checks and a working copy's layout ran side by side; during the final's sign-off, which ran alone, it peaked at 28.4 GB.

``runs/signoff.csv`` now holds the base's rows (unchanged, from the record run of commit dd57edb), the changed base's (new, from that run) and the final revision's (from this run). The release run, one clean-checkout ``make signoff SIGNOFF_FLAGS=--release`` of the commit that holds them, is still to be made; release 1.3 is not declared before it passes.

Release 1.3: laid out again, the sign-off with the record
---------------------------------------------------------

Release 1.3 now carries the halt on frame error and the two mends of the stream inputs in the base RTL, and both revisions are laid out again (run record: Stream inputs). The metal-only record above is superseded: its configuration is no longer built, and its rows left ``runs/signoff.csv``.

We cloned the repository at commit d8a0705 into a fresh folder, with ``build/`` a link to an empty folder and an empty home folder, and ran ``make signoff THREADS=8`` from 11:03 UTC. The two layouts took 15 minutes side by side (base +6.2 ps setup and +8.1 ps hold after the finish stage, final +5.2 and +8.2 ps, no router violation). The base's own clock report then failed the band:

.. code-block:: text

   hclk slow registers_mean_ps 190.6     (base; built to 181 ps within 7.5 ps)
   hclk slow registers_mean_ps 191.0     (final)
   own check failed: clock-report

The tree step trims ``hclk`` with the placement's wire estimate, and routing had left its mean 9.6 ps over the band in the base and 10.0 ps in the final revision, against 182.7 and 179.9 ps in release 1.2. We stopped the run during the base's sign-off (its first eight checks had passed). Commit 24a1f1c makes the balance stage bring the ``hclk`` mean to 185 ps in the layout timer by flavor swaps of the cells that every ``hclk`` register passes (plan, section Clock trees). On a copy of that run's routed base the stage swapped one trim buffer (BUFx4 R to L, 193.2 to 185.3 ps in the layout timer), and the clock report read 182.6 ps at SS and 96.8 ps at FF, with setup and hold unchanged at +6.2 and +8.1 ps.

We then cloned commit 24a1f1c the same way and ran ``make signoff THREADS=8`` from 11:45 UTC. The base's layout ended its finish stage after 8 minutes and the final revision's after 16, side by side, and the base's DEF equals that of the trial copy byte for byte. Base revision (``signoff/coffeeberry.toml``), 76 minutes, excerpt::

    PASS  equiv        6 of 6 items passed, 275 s
    PASS  slack        42 of 42 items passed, 1484 s
    PASS  ir           2 of 2 items passed, 2059 s
    PASS  gatesim      24 of 24 items passed, 2556 s
    PASS  drc          3 of 3 items passed, 3617 s
    PASS  mutants      2 of 2 items passed, 3697 s
            note: survivor 24 (all): rtl/row_bank.sv:50: bank[4].u_row_bank.write_lower stuck at 0
            note: survivor 93 (control): rtl/tile_rx.sv:84: '!s_ready | !slice_ready' inverted in 's_valid & (!s_ready | !slice_ready)', in the logic of u_tile_rx.ready_kept
    PASS  routing      6 of 6 items passed, 4581 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS coffeeberry: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +8.6 ps (``u_datapath.g_merge[3].u_merge.base[1]`` to ``slot[1][23]``), hold +5.8 ps at FF (``g_merge[2].u_merge.entry[7][19]`` to ``entry[8][19]``), 260.03 mW, drop 1.97% (13.8 mV) on VDD, mutants 28 of 30 (19 of 20 in control), lines 99.5%. Our own checks passed: floorplan on the placed and routed block, clock report (every mean in the band), scan shift, four-state reset and both equivalence jobs.

Final revision (``signoff/coffeeberry_final.toml``), 76 minutes, excerpt::

    PASS  equiv        6 of 6 items passed, 316 s
    PASS  frozen       3 of 3 items passed, 421 s
    PASS  electrical   13 of 13 items passed, 1187 s
    PASS  slack        42 of 42 items passed, 1192 s
    PASS  gatesim      24 of 24 items passed, 2636 s
    PASS  routing      6 of 6 items passed, 4491 s
    PASS  drc          3 of 3 items passed, 4516 s
    PASS  mutants      2 of 2 items passed, 4563 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS coffeeberry_final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup +6.5 ps (the port ``s_view_tdata[52]`` into ``u_view_in``), hold +7.3 ps at FF (a scan link from ``u_view_rx.group[0].pairs[1][3]`` into a merge accumulator), 263.35 mW, drop 1.98% (13.8 mV), mutants 28 of 30 (19 of 20 in control, with the same two survivors in the new logic as the base), lines 99.6%, frozen pins, pin order and outline unchanged. Our own checks passed, and ``make final-check-routed`` found the final revision's 1,193 pin shapes equal to the base's:

.. code-block:: text

   PASS pins_as_base       1193 pin shapes against 1193 of the base, differing: none

The run ended at 15:16 UTC, 3 h 31 min after its start. The machine's memory in use peaked at 34.9 GB while a CI dry run of the same commit ran beside the final revision's sign-off at low priority (it passed in 43 minutes). ``runs/signoff.csv`` holds both revisions' figures from this run; the rows of the metal-only changed base left it with its configuration.
