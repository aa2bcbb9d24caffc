Stream inputs: the s_tile port hold and the cut frame's masked write
====================================================================

Two faults of the stream inputs were found against the interface note after release 1.2, in the RTL of both revisions (design review rows E1 and E2). Both are mended in the base RTL, which now also carries the halt on frame error, and both revisions are laid out again in the frozen outline, macro placement and pin placement. The metal-only change of the halt (run record: Halt on frame error) is no longer built.

The faults
----------

- s_tile. The input register (``u_tile_in``, a two-beat skid buffer) drove ``s_tile_tready`` from its own occupancy, so the port took up to two beats that tile_rx had not taken: a second command beat while an unload waited for m_tile, and the first column beats of a load that waited for its pair. tile_rx acts on a beat only when it takes it from the register, so its pair block, ERR_FRAME and the halt followed the register, not the port. A reserved command behind a held unload was counted some 2,000 cycles after its beat, and a view set could start on a pair whose load command the port had taken.
- s_view. view_rx writes word ``j - 1`` of a row group when pair ``j`` arrives, and word 15 after pair 15. A frame cut among its samples left the last pair of each row group in the held register, and its set read the bank's earlier samples for those two channels.

The mends
---------

- tile_rx drives ``s_tile_tready`` from one flop, as view_rx does for ``s_view_tready``. A command beat is taken only when no operation is valid, no discard runs and the register is empty in the next cycle, and a beat after it only once the operation has its pair or the frame is being discarded. Both outcomes of the port handshake are worked out ahead, so the port inputs are two gates from the flop. A load into the free pair takes its first column beat two idle cycles after its command beat, then one a cycle.
- view_rx keeps each row group's held address and marks a held pair that is not yet written. When a frame's last sample beat completes in the stage, each marked pair is written through the word-15 path with only the lower half enabled (``wmask_in`` upper half low, from a flop in each row bank), and the frame counts as received after that write. A complete frame ends on pair 15 in both groups and leaves nothing marked, and its writes stay cycle for cycle as they were.
- The model keeps the samples of each bank half, and the generator takes a set's samples from it, so a cut frame's set reads exactly what arrived over what the half held.
- The bench checks the order of s_tile frames in every run: no command beat is taken while an unload has more than six beats still to leave on m_tile (the interface note's bound after an unload has ended). ``conflicts`` phases 20 to 25 send the five cases of the fault (a second unload, a load and a reserved command behind a held unload, a set on a pair whose load waits, a reserved command between two queued operations, a reserved command and a cut load with ``halt_on_error`` set) and read ERR_FRAME and STATUS against the cycle in which the error beat was taken. ``errors`` phases 20 and 21 send twelve backprojection frames, eight of them cut (on beats 65, 84, 103, 37, 133, 7, 50 and 131), each onto a zero tile that is unloaded after its set. The sets of the last two read odd channels, so that in every row bank the masked upper half of the word written at the cut holds an earlier nonzero sample and is read with weight. ``errors`` phase 3 ends with 16 reserved commands back to back, which the port must take within 34 cycles.

Bench before and after
----------------------

The bench of commit 99b9f24 was run by the sign-off command (``--only lock,design,bench``) in a working copy with three RTL versions: the RTL before the mends (commit 4447ba9), the tile mend alone, and both mends.

.. list-table:: Bench runs (16 items: 12 runs, 4 figures)
   :header-rows: 1
   :widths: 40 60

   * - RTL
     - result
   * - before the mends (4447ba9)
     - 12 of 16 items. ``backpressure``, ``zero_bins``, ``conflicts`` and ``errors`` fail on the s_tile order check
   * - tile mend alone
     - 15 of 16. ``errors`` fails on the cut frames (10 mismatches)
   * - both mends (99b9f24)
     - 16 of 16, figures unchanged (1,040, 6 and 2,054 cycles)

.. code-block:: text

   before: BENCH FAIL: s_tile took a command beat (operation 0) at cycle 14483 while the unload
           taken at cycle 14482 had 256 beats left on m_tile                        (conflicts)
   tile mend alone: ERROR cycle 325765: m_tile frame 9 beat 13 at column 13 (x 13, y 0) lane 0:
           expected ...003d147d005c1f4d000591dcffdfcee2, got ...001dd578003e5034002ab3510009a8b6

The final revision's bench (its patch rebuilt on the new base) passes 16 of 16 items with both mends, with the new phases run unweighted.

Mutants
-------

The base's whole sign-off in the record run of commit 24a1f1c passed its mutant bars (28 of 30, 19 of 20 in control) with two survivors in the new logic:

.. code-block:: text

   survivor 24 (all): rtl/row_bank.sv:50: bank[4].u_row_bank.write_lower stuck at 0
   survivor 93 (control): rtl/tile_rx.sv:84: '!s_ready | !slice_ready' inverted in
                          's_valid & (!s_ready | !slice_ready)', in the logic of u_tile_rx.ready_kept

- Survivor 24 writes the whole word at the cut in one bank, so the pair that never arrived reads zero. The cut frames' sets read channel ``2x`` of each word alone, so no set read the masked upper half. Commit 6b14ff8 adds two cut frames whose sets read odd channels, and the generator stops unless these reads cover every row bank. With ``lower_only`` held low at bank 4 (and alike at banks 0, 10 and 15) in a scratch copy, ``errors`` fails (``m_tile frame 17 beat 5 at column 5 (x 5, y 0) lane 3``).
- Survivor 93 leaves data and registers as they are, but the port then takes one-beat frames one every three cycles. The interface note now gives the rate (one every two cycles), and ``errors`` phase 3 sends 16 reserved commands back to back and checks that the port takes them within 34 cycles (30 on the mended RTL, 45 with the mutation: ``s_tile frames 11 to 26 took 45 cycles, limit 34``).

The bench, coverage and mutant checks of the sign-off (``make bench-signoff`` and ``make final-bench-signoff``) on a clean clone of commit 6b14ff8 then gave 29 of 30 mutants caught and 20 of 20 in control in both revisions, lines 99.5% (base) and 99.6% (final). The one survivor is the old one in ``u_datapath.late`` (run record: Mutants). The whole sign-offs of the record run ran the bench of commit 24a1f1c, before these cases.

Layouts
-------

Before the record run, the base flow ran in working copies: the base with the halt in its RTL (commit 4447ba9) ended at +6.2 ps setup at SS and +8.2 ps hold at FF after the finish stage, with no router violation, and with the cut frame's mend added at +7.8 ps and +8.3 ps. The tile mend was first laid out in the record runs below.

The record run of commit 24a1f1c (run record of the releases, section Release 1.3: laid out again) laid out both revisions from a clean checkout:

.. list-table:: Release 1.2 against release 1.3 (release run of commit 33ea0d6, record run of commit 24a1f1c)
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - release 1.2, base / final
     - release 1.3, base
     - release 1.3, final
   * - synthesized cells
     - 111,751 / 124,502
     - 114,062
     - 119,912
   * - setup at SS, hold at FF (sign-off)
     - +6.8, +6.3 / +9.3, +2.8 ps
     - +8.6, +5.8 ps
     - +6.5, +7.3 ps
   * - clock means at SS, clk and hclk
     - 346.5, 182.7 / 353.7, 179.9 ps
     - 354.0, 182.6 ps
     - 349.8, 182.4 ps
   * - hold buffers
     - 4,074 / 3,986
     - 3,651
     - 4,178

The base has 2,311 synthesized cells more than release 1.2's, for the halt and the two mends together; we did not split that figure by change. The final revision has 119,912, against 119,961 with the halt alone (commit b18e264) and 124,502 in release 1.2.

Weaknesses and what was not run
-------------------------------

- The skid stage of the s_tile input register never fills now, since tile_rx takes every beat in the cycle after the port. It stays, so that the register's own ready rule still guards the data if the port rule and tile_rx ever part. It costs 257 flops.
- Back-to-back one-beat s_tile frames (reserved commands, loads with ``tlast`` on the command beat) are taken one every two cycles, against one a cycle before.
- The interface note said that a frame is counted in the cycle after the beat that shows its error. The slice counts it in the second cycle after the port takes that beat on both streams, since the beat passes the input register first, and the note now says so. The bench reads the count after the status settle time, so it does not check that cycle exactly.
- Case c of the fault (a reserved command between two queued operations) is checked by its command order alone, since its data is the same either way once the port holds the beats.
- The model refuses to predict a set that reads samples of a half that last held forward bins, so no cut frame into such a half is tested. The final revision's new phases run with the weighting off.
- Directed port benches for cases a to e and a random run of 120 frames were run in working copies before the bench cases were written, and are not committed: 19 rule breaks before the tile mend and none after, and 13,767 and none in the random run.
