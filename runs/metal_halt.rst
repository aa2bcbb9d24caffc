Halt on frame error
===================

The base now carries the halt in its RTL and is laid out again (run record: Stream inputs), so this stage is no longer built. Its files stand in ``eco/metal_halt`` and run at commit 2b01dad, under the paths named below.

Release 1.3 adds the halt on frame error (plan, section Halt on frame error) to the base revision in metal only. ``flow/metal_halt.tcl`` rewires 28 spare cells on the routed, extracted base of release 1.2 and routes only the changed nets again. All stage runs below ran on the base that ``make`` builds from the committed flow, whose routed DEF is byte for byte release 1.2's (``eco/halt_start.sha256``, PASS start_digest). The sign-off run is the whole ``signoff run signoff/coffeeberry_halt.toml -j 4`` on the last stage run, without the record.

The stage
---------

The stage finds its nets by the names of the base netlist, checks each against its driving cell and polarity, takes the nearest spares, cuts four loads of the base onto new nets, joins the four new flops to the scan chains, and routes with an incremental global and detailed route. It writes the changed database, DEF and netlist, the remaining spare list, the chain report and ``metal_change.txt`` (spares, moves, scan joins and each changed net with its routed length).

.. code-block:: text

   [WARNING GRT-1278] This incremental session removed the detailed wires of 26 net(s) whose global routes it kept (first: spare_01_00_low2).
   [INFO DRT-9862] 44 nets go on from parts of the wires that an incremental global route took off.
   [INFO LPN-0001] detailed_route: wall 2.83 s, cpu 15.54 s, peak 2245 MB
   router violations after the route: 0
   [INFO ANT-0002] Found 0 net violations.
   after the change, extracted
   worst slack max 5.20
   worst slack min 8.20

The block's worst ends are the base's own (+5.2 ps setup at SS, +8.2 ps hold at FF after the ECO stage of release 1.2). The new paths, from a timing session on the changed database with its SPEF:

.. list-table:: New and changed ends (layout timer, extracted)
   :header-rows: 1
   :widths: 46 18 18 18

   * - end
     - setup at SS
     - hold at FF
     - note
   * - ``u_core_regs.halted`` (``spare_07_04_sdfhx1_0/D``)
     - +108.2 ps
     - +104.2 ps
     - clear pulse's path
   * - ``u_core_regs.halt_on_error`` (``spare_03_00_sdfhx1_0/D``)
     - +136.5 ps
     - +103.5 ps
     -
   * - ``u_ahb_regs.halt_on_error`` (``spare_02_00_sdfhx1_2/D``)
     - +769.1 ps
     - +20.2 ps
     - port ``ahb_hwdata[3]``, with the BUFx2
   * - ``u_ahb_regs.halt_held`` (``spare_02_00_sdfhx1_3/D``)
     - +692.1 ps
     - +46.9 ps
     -
   * - ``u_core_regs.status_image[5]``
     - +116.0 ps
     - +68.3 ps
     - moved load
   * - ``u_ahb_regs.ahb_hrdata[3]``, ``[12]``
     - +447.7, +427.3 ps
     - +68.2, +63.2 ps
     - moved loads
   * - ``u_sequencer.gen_count[2]`` (behind the start term)
     - +39.8 ps
     -
     - the worst end behind the OR2
   * - new scan links (SI of the four flops, functional mode)
     -
     - +24.6 to +34.5 ps
     -

Faults met on the way
---------------------

- The first stage runs stopped in the script: a list of triples read as a dictionary, a placement that waited for every neighbour of a cell and so never began, and a net check that compared names with escaped brackets as patterns. Each stopped the stage before it wrote anything.
- The first routed change met timing with +10.8 ps of setup into ``halted``. The clear pulse's register drives 15 loads, and its far leg to the halt's terms read 403 ps of slew at the far pin (397 ps at the register), against the kit's 320 ps. A spare BUFx4f beside the register now drives the far leg, and the path keeps +108.2 ps.
- The same run read +7.9 ps of hold from ``ahb_hwdata[3]`` into ``u_ahb_regs.halt_on_error``. A spare BUFx2 in the write data raised it to +20.2 ps.
- A later check named the driving inverter of two read-data nets where the net's source is the AND3 behind it, and stopped the stage. The expectation was corrected.
- Our own equivalence jobs between the changed netlist and the synthesis of the patch answer 2: the paired one pairs no ``voxel_delay`` registers, whose clock gate the new synthesis merged otherwise, and the free one finds no relation without a named reset, while with one it refuses the two clocks. The sign-off's equivalence check proves the pair (below), and CI runs it (``make halt-equiv-signoff``).

Clock report
------------

``make halt-clock-report`` on the changed block, against the base of the same build:

.. code-block:: text

   clk slow insertion_mean_ps         346.5                          346.7                          +0.2
   hclk slow insertion_mean_ps        182.7                          182.8                          +0.1
   clk slow macro_lead_ps             0.5 to 11.0                    0.5 to 11.0                    +0.0
   clk fast insertion_mean_ps         200.2                          200.4                          +0.2
   hclk fast insertion_mean_ps        98.1                           98.2                           +0.1
   clk fast macro_lead_ps             -1.2 to 12.5                   -1.3 to 12.5                   -0.1

The clk register spread at SS with derates is 71.9 ps (71.7 in the base). Every mean stays in the band that both revisions are built to (PASS clock_band on all eight).

Sign-off of the changed base
----------------------------

``signoff run signoff/coffeeberry_halt.toml -j 4`` on the stage's outputs of this session took 80 minutes. Every check passed but the record, which has no row for the changed base yet:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 558 s
   PASS  equiv        6 of 6 items passed, 540 s
   PASS  gatesim      24 of 24 items passed, 2687 s
   PASS  slack        42 of 42 items passed, 1555 s
   PASS  drc          3 of 3 items passed, 4248 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for coffeeberry_halt: run once with --record, and commit it
   SIGNOFF FAIL coffeeberry_halt (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

.. list-table:: Sign-off figures, release 1.2's base and the changed base
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.2 base (33ea0d6)
     - changed base (this run)
   * - setup at SS
     - +6.8 ps
     - +9.0 ps (``s_view_tdata[58]``)
   * - hold at FF
     - +6.3 ps
     - +6.3 ps
   * - cells added, removed, moved, resized
     -
     - 0, 0, 0, 0 (frozen base layers, pins, pin order, outline)
   * - nets rerouted
     -
     - 87 (goal at most 90)
   * - static drop VDD, VSS
     - 1.98%, 1.89%
     - 1.98%, 1.89%
   * - power at the workload
     - 260.0 mW
     - 260.0 mW
   * - router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
   * - lines, mutants (control)
     - 99.5%, 28 of 30 (19 of 20)
     - 99.5%, 29 of 30 (19 of 20)
   * - equivalence, gate simulation
     - pass
     - pass: 27,704 registers against the synthesized patch; the bench on the changed netlist

The two surviving mutants lie in base logic (``u_datapath.late`` and ``u_merge_tracker.stage_route``) and are the ones argued in the run record of the mutants. The run was made on an earlier stage run of this work. The stage of commit 5435456, which adds the checks of eight more base nets and of the moved loads, rebuilt the same DEF and netlist byte for byte (SHA-256 977449cb… and 23d5bc9e…). The clean-checkout ``make signoff`` of commit dd57edb rebuilt the same DEF and gave the same figures with its record (run record of the releases, section Release 1.3: the sign-off with the record): SIGNOFF PASS with 29 checks, and the changed base's rows in ``runs/signoff.csv``.

Final revision with the change
------------------------------

The final revision's patch now applies after the halt's (``eco/halt.patch``, then ``eco/final.patch``). Its RTL carries ``halt_on_error`` as image bit 259, after the table, and its bench runs every halt phase of the base's bench plus three with the weighting on and off (a set held with ``aperture`` = 1 and a table written while it waits, the same with ``aperture`` = 0, and a release that changes ``aperture`` in the same write). Built by its own flow from a clean tree of commit 242c709 (``make final-layout-revision THREADS=8``) and in the CI dry run of that commit:

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - figure
     - release 1.2 final (33ea0d6)
     - final with the change
   * - synthesized cells, registers
     - 124,502, 29,212
     - 119,961, 29,216
   * - layout timer after the ECO and fill, setup at SS, hold at FF
     - +4.9 ps, +7.2 ps
     - +5.8 ps, +6.3 ps
   * - router violations
     - 0
     - 0
   * - pins against the base's
     - 1,193 equal
     - 1,193 equal
   * - scan chains
     - clk 1,892 to 1,893, hclk 822
     - clk 1,892 to 1,893, hclk 824
   * - SLVT share
     - 8.6% of 145,358 cells (routed)
     - 7.5% of 134,195 cells (placed: this figure came from the placed check and is not the routed one; the routed figure of the later build is in section Final revision: the port buffer)
   * - clk insertion mean at SS, FF (band 352 and 200 ps, each within 7.5 ps)
     - 353.7 ps, 198.2 ps
     - 365.2 ps, 208.8 ps: outside the band by 5.7 and 1.3 ps
   * - hclk insertion mean at SS, FF (band 181 and 99 ps)
     - 179.9 ps, 100.0 ps
     - 181.4 ps, 103.1 ps
   * - macro lead at SS
     - 2.3 to 10.9 ps
     - 2.2 to 11.9 ps

Our floorplan, routed, scan, reset and both equivalence checks pass on it, and the CI dry run's bench, mutants and coverage of its patch pass. Its whole sign-off was not run in this work.

The clk means miss the band. At the tree step the trunk's mean was 379.6 ps against the 392 ps target, and no delay buffer landed within 4 ps over the target, so the trim took a BUFx16f anyway and ended at 405.0 ps, 13 ps over. The base (365.3 ps before trimming) and release 1.2's final found a buffer that fitted. The trim now takes, in that case, the buffer that comes nearest the target, and only if it comes nearer than none (``flow/clock_insertion.tcl``). On the final revision it took a BUFx2 and ended the tree step at 400.9 ps, and the routed block (same flow otherwise, ``make clock-report`` in a folder of its own) gave:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - final, trim as before
     - final, trim as now
   * - clk mean at SS, FF
     - 365.2 ps, 208.8 ps (outside the band)
     - 358.2 ps, 205.3 ps (inside, by 1.3 and 2.2 ps)
   * - hclk mean at SS, FF
     - 181.4 ps, 103.1 ps
     - 180.8 ps, 102.6 ps
   * - macro lead at SS, FF
     - 2.2 to 11.9 ps, 2.2 to 11.5 ps
     - 2.6 to 12.5 ps, 1.5 to 12.0 ps
   * - layout timer, setup at SS, hold at FF
     - +5.8 ps, +6.3 ps
     - +6.0 ps, +8.3 ps

The final revision stays close to the band's upper edge at SS. The base must keep its build: its tree step never reaches the changed case, and the base rebuilt from the tree step on with the new trim gave its routed DEF byte for byte (PASS start_digest, and in CI the metal-only stage checks it again).

Final revision: the port buffer
-------------------------------

A sign-off subset on the final revision of the record run's build (commit dd57edb, ``--only clocks,electrical``) failed one item of the electrical check::

    FAIL  electrical   12 of 13 items passed, 1125 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: s_view_tvalid

In the placed database ``s_view_tvalid`` drove ``_20590_`` (AND2x2) directly. Before the placement stage's ``buffer_ports`` the port already met one buffer of an earlier stage's repair (``rebuffer10868``, BUFx3), so that command left it, and the stage's setup repair then took that buffer out. In the base the same port meets no buffer before ``buffer_ports``, gets one, and keeps it, and release 1.2's final kept its own. Our checks do not look at port buffers; the sign-off's electrical check does, and CI's early sign-off on the placed database does not include it.

``flow/port_buffers.tcl`` (commit b18e264) lists after ``buffer_ports`` every input port that meets one buffer alone, with its cell (552 in the base, 558 in the final revision), and after each setup repair of the placement, tree and ECO stages puts a buffer of that cell back on a listed port that no longer meets one buffer alone, kept from later repair. In the final revision it put back one, at placement::

    port buffers: s_view_tvalid met _20590_/A; BUFx3_ASAP7_75t_SL port_buffer_s_view_tvalid20900 put back
    port buffers: 558 listed, 1 put back

and none at the tree and ECO stages; in the base none at any stage, and the base's routed DEF and the changed base's are unchanged byte for byte. The final revision's layout changed from placement on. From a fresh clone of commit b18e264 (``make -j 2 layout-revision final-layout-revision THREADS=8``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - final, dd57edb
     - final, b18e264
   * - port buffers
     - ``s_view_tvalid`` meets an AND gate
     - every listed port meets one buffer
   * - layout timer after the ECO and fill, setup at SS, hold at FF
     - +6.0 ps, +8.3 ps
     - +7.3 ps, +8.5 ps
   * - clk tree step, before trim and after
     - 379.6 ps, 400.9 ps
     - 376.9 ps, 398.1 ps
   * - clk mean at SS, FF (band 352 and 200 ps, each within 7.5 ps)
     - 358.2 ps, 205.3 ps
     - 356.7 ps, 204.3 ps
   * - hclk mean at SS, FF (band 181 and 99 ps)
     - 180.8 ps, 102.6 ps
     - 184.6 ps, 101.9 ps
   * - clk registers at SS with derates, macro lead at SS
     - 323.7 to 395.1 ps (71.4), 2.6 to 12.5 ps
     - 321.6 to 392.5 ps (70.9), 0.6 to 14.0 ps
   * - hold buffers (tree stage, ECO)
     - 171 and 3,874, 26 (4,071)
     - 186 and 3,912, 35 (4,133)
   * - routed cells (fillers and taps not counted), SLVT share
     - not counted (the run stopped before the final's own checks)
     - 139,982, 10.7%

The whole sign-off of the final revision from that clone (run record of the releases, section Release 1.3: the sign-off with the record) ended in SIGNOFF PASS with 29 checks and its record: electrical 13 of 13 (port_buffers included), setup +8.3 ps at SS, hold +6.1 ps at FF (release 1.2's final: +9.3 and +2.8 ps), 262.8 mW, drop 1.98% on VDD, frozen pins, pin order and outline unchanged against the base, mutants 29 of 30 (19 of 20), lines 99.6%. Our own checks passed on it, and its 1,193 pin shapes equal the base's.

