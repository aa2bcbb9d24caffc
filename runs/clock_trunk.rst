Spare cells and common clock trunk
==================================

Release 1.0 left two things open for a chip that will take up the final revision after the base layers are fixed: the block had no spare cells, and the final revision's clock insertion was not the base's. ``make clock-report`` on a rebuild of commit f070372 (the release 1.0 flow, same figures as the release run) gave a mean of 308.7 ps over all ``clk`` sinks at SS in the base and 424.8 ps in the final revision, and 98.7 ps and 175.6 ps for ``hclk``. The final revision's tree builder had cut its registers into smaller leaf groups with one stage more. We added a spare pattern and a trunk that the flow builds the same way in both revisions (plan, sections Spare cells and Clock trees), and ran both revisions side by side from global placement on (``make -j 2 finish final-finish THREADS=7``, then ``make clock-report``). All layout runs below were made in this session's working tree, after commit f070372; the committed flow is the one of the last row of each table.

Spares
------

The first pattern put a group on every point of a 24 um grid outside the macros. Three faults showed in the first runs and were mended in ``flow/spares.tcl``:

- Groups placed over the rows of the tile buffers' pin channels fell outside the rows (``DPL-9522``, 277 cells), since the rows there are only 0.92 um wide. Free sites are now found in the row segments, and a group in such a row keeps only the cells that fit, which leaves out the four flops.
- A group on a grid point inside a bank's pin channel found no room in 40 rows and stopped the stage. Those points now get no group: no logic sits between the banks.
- The database refuses to rewire a cell marked don't-touch, so the mark is set after the ties are wired.

The pattern now gives 90 groups, 78 with flops, and 2,832 cells. The floorplan check counts them on the routed blocks:

.. code-block:: text

   base   PASS spare_area   338.1 um2 of spares over 20438.6 um2 of standard cells, 1.65%, allowed 1% to 2%
   base   PASS spare_reach  90 groups, worst 29.9 um at input16646, 0 cells beyond 40 um: none
   final  PASS spare_area   338.1 um2 of spares over 22136.2 um2 of standard cells, 1.53%, allowed 1% to 2%
   final  PASS spare_reach  90 groups, worst 29.9 um at input15730, 0 cells beyond 40 um: none

With the spares, placement repair of the base ended with one path at -25.9 ps (``u_view_rx.stage_beat[2]`` into a bank wrapper, 15 cells) where the same stage without spares ended at +9.1 ps. The tree stage's repair closes it. The sign-off's structure and equivalence checks pass on the base block with the spares (``signoff run --only structure,equiv``), the spare flops having their clocks tied.

Trunk
-----

Every trial below ran the tree stage from the same placed databases of the two revisions. Figures are those of the layout timer at the tree step (SS, placement wire estimate): the builder's latency report, the spread that it reports between registers with derates (``CTS-0928``), and setup after the stage's repair.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - structure
     - base latency, spread, setup
     - final latency, spread, setup
     - outcome
   * - builder alone (release 1.0 flow)
     - 339.0 to 359.1, 78.5, +12.1 ps
     - 410.9 to 426.5, 76.8, +0.2 ps
     - final one stage deeper
   * - root and centre buffer, builder below
     - 352.0 to 372.8, 79.5
     - 403.5 to 424.1, 83.6
     - final still one stage deeper
   * - H-tree to 16 taps, gate copies per tile
     - 367.8 to 402.3, 103.6, -28.8 ps
     - 369.8 to 397.8, 87.7
     - equal, but 60 ps between neighbouring taps' registers on the geometry paths
   * - 4 taps without gate copies
     - 510.7 to 521.0, 84.7, -52.0 ps
     - not run
     - gated branches reached across quarters
   * - 4 taps with gate copies
     - 347.2 to 372.8, 84.2, +1.8 ps
     - 365.1 to 388.0, 82.2, +1.7 ps
     - equal within 20 ps before trimming
   * - same, with the gate balance (kept)
     - 84.2, +0.9 ps
     - 82.2, +1.7 ps
     - 4,064 hold buffers at the tree step in the base, against 4,228
   * - same, tree builder's skew bound 25 ps
     - 380.4 to 402.5, 86.7, -34.3 ps
     - not run
     - worse
   * - same, trunk cells moved out of the macro rows
     - 78.3, -29.2 ps
     - 74.4, +2.0 ps
     - base setup lost on geometry paths
   * - same, and taps at their sinks' centre
     - -32.9 ps
     - +3.0 ps
     - base setup lost on geometry paths

The first trunk stopped with no tree for ``clk`` at all (``CTS-0010``, 0 sinks): moving the sinks to the taps also moved the root buffer's own input. Two more faults came from names. The tree walk that hangs the macros stopped at the builder's ``CKINVDC`` inverter behind the centre buffer and found no leaves in the base, and nets named like their driving cells made the extracted SPEF unreadable for those nets (``STA-1652``, pin ``clk_tap_1_1:107`` not found), so trunk nets now end in ``_out``.

The kept structure has four taps with a copy of each clock gate in each quarter where it has registers. After the builder, a gate balance (gates more than 12 ps early against their tap), a tap balance and a trim at each root bring the mean register insertion to 392 ps for ``clk`` and 206 ps for ``hclk`` at the tree step. The trim took the base's ``clk`` from 365.0 to 391.4 ps (one delay buffer and a BUFx16f root) and its ``hclk`` from 129.3 to 203.1 ps (two delay buffers and a BUFx8 root); the final revision needed no delay buffer (390.2 and 206.1 ps with BUFx10 roots). A gate threshold of 6 ps instead of 12 ps padded 6, 15, 41 and 44 gates in four rounds and pushed the insertion over the target, so 12 ps is kept.

Results
-------

``make clock-report`` on the routed and extracted blocks of the kept flow, both revisions side by side (registers alone, macros alone). The clean-checkout ``make signoff THREADS=8`` of commit 43a5dc5 built the same layouts and its own checks printed the same figures, the hold buffer counts and the flow's slack included:

.. code-block:: text

   figure                          base     final    final - base
   clk slow registers_mean_ps      348.9    354.6    +5.7
   hclk slow registers_mean_ps     182.7    179.9    -2.8
   clk slow macros_mean_ps         343.6    352.4    +8.8
   clk fast registers_mean_ps      201.1    198.6    -2.5
   hclk fast registers_mean_ps      98.1    100.0    +1.9
   clk fast macros_mean_ps         195.2    196.2    +1.0

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - figure
     - base, release 1.0
     - base, trunk
     - final, release 1.0
     - final, trunk
   * - clk registers at SS, min to max, derated (spread)
     - 273.9 to 353.5 (79.6)
     - 303.6 to 419.1 (115.5)
     - 373.9 to 489.6 (115.7)
     - 311.0 to 400.8 (89.8)
   * - hclk registers at SS (spread)
     - 89.7 to 108.2 (18.5)
     - 168.6 to 197.2 (28.6)
     - 157.0 to 194.6 (37.6)
     - 157.8 to 202.3 (44.5)
   * - macro lead over their registers at SS
     - -1.2 to 16.2 ps
     - -2.9 to 19.2 ps
     - 12.3 to 44.9 ps
     - 5.4 to 16.8 ps
   * - hold buffers (tree stage and ECO)
     - 4,467
     - 5,195
     - 7,622
     - 4,928
   * - setup / hold after the tree's repair (layout timer)
     - +12.1 / +15.0 ps
     - +0.9 / +15.0 ps
     - +0.2 / +15.0 ps
     - +1.7 / +15.0 ps
   * - setup / hold routed, before the ECO
     - +10.6 / -1.5 ps
     - -11.6 / -10.8 ps
     - -16.8 / -0.0 ps
     - -3.0 / -1.9 ps
   * - setup / hold after the ECO, extracted (``13_finish.log``)
     - +10.6 / +12.7 ps
     - +3.8 / +12.8 ps
     - +5.1 / +9.8 ps
     - +5.0 / +14.1 ps

The two revisions now arrive within 6 ps of each other on their registers and within 9 ps on their macros, at both corners, where release 1.0 had them 116 ps and 77 ps apart. The final revision gained on every clock figure. The base lost:

- Its register spread at SS grew from 79.6 to 115.5 ps, and the final's is 89.8 ps, both above the 79.6 ps that the trunk was meant to keep. The extremes are a tile stream register in the south-east quarter (303.6 ps) and geometry's beat-gate registers in the north-east (419.1 ps). At the tree step the spread was 84.2 ps, so most of the growth comes with routing and extraction, which the balance and trim steps do not see.
- Its macro lead runs from 2.9 ps after to 19.2 ps before its registers, against 1.2 ps after to 16.2 ps before in release 1.0.
- It takes 5,195 hold buffers against 4,467. By what they end on, register data pins take 1,363 against 714, most of the increase on geometry (427 against 183), the tile input stream (375 against 165) and the lanes and merges (154 against 12). Scan inputs take 330 against 375.

Where the spread lies: on the routed base, read with its extracted SPEF in the layout tool's timer, the four taps' registers have mean late arrivals within 5 ps of each other (385.1 to 390.1 ps), so the taps stay balanced through routing. Inside the taps the late arrivals spread over 30 ps (south-east, 4,346 registers) to 70 ps (north-east, 8,157 registers, 362.3 to 432.0 ps), the north-east quarter holding geometry and its beat-gate branches. Release 1.0's base spread over 43 ps of late arrival in all.

These three stay open. The gate balance took the base's hold buffers from 5,633 to 5,195 in the whole flow, at +0.9 ps of setup after the tree against +1.8 ps without it. It does not act on the spread that routing adds. An ECO step that balances the gated branches again on the extracted block was not tried, and neither was a tree with more than four taps that follows the units rather than the quarters. Balancing the taps again would not help, since they are already within 5 ps.

Balance after routing
---------------------

We read the routed base of the release 1.1 flow (working-tree build of commit b9a03ef, whose clock report equals the release run's) with its extracted parasitics at SS and grouped the registers' late arrivals by the clock gate and leaf buffer above them. Two branches set the top of the spread. Geometry's beat gates 0 and 3 (240 registers each, over 76 x 92 um) averaged 418.2 and 416.0 ps against 385.3 ps for their tap. Their path runs from the tap's first buffer through the gate balance's delay buffer (BUFx4, R flavor, 60.7 ps at SS), the gate (ICGx8DC, 30 ps) and eight leaf buffers of R and L flavor (55 to 71 ps). The bottom was the tile output's skid registers at 362.3 ps, under two SL leaf buffers. The derates part each register's early and late arrival by 48.5 to 62.8 ps (55.8 ps on average), so a spread of 79.6 ps leaves about 24 ps for the late arrivals to differ, where they differed by 70 ps.

The flavors R, L and SL of a cell share footprint and pins, so a swap needs no placement and no routing. The balance stage (``flow/balance.tcl``, ``flow/clock_balance.tcl``) swaps clock cells below the taps on the extracted block. We tried these searches on the same routed base (layout timer, flow extraction, spread with derates):

.. list-table::
   :header-rows: 1
   :widths: 46 18 12 24

   * - search
     - spread after
     - swaps
     - outcome
   * - swaps on the paths of the latest and earliest register, aim the spread itself
     - 108.5 ps
     - 6
     - stuck: two gates equally late, one swap cannot lower the maximum
   * - window of 74 ps on every register, one swap a round
     - 86.0 ps
     - 78
     - 7 minutes, stuck where the remaining outliers' cells have no flavor left
   * - windows of 84, 78, 74 and 70 ps in turn, one swap a round
     - 75.4 ps at 74, 73.5 ps at 70, 72.2 ps at 66
     - 89, 152, 255
     - 40 minutes, stopped during the window of 62 ps
   * - the same windows, every swap a round that shares no sink (kept)
     - 72.7 ps
     - 181
     - 74 seconds

The first version walked up from each register until a cell whose name held ``_tap_``, which the builder's own buffers below the taps also do, so many registers had no cells to swap. The walk now stops at the taps and trunk cells by their exact names. The first runs also counted the tile buffers' clock pins as registers, which the clock report leaves out.

After the balance, the tile buffers' pins led their 138 registers by 14.1 to 18.5 ps, against a lead window of 1 to 14 ps, and their clock buffers and the buffers above them were of R flavor already. Weighting the leads five times against the registers changed no swap. The ECO stage now gives such a macro a smaller buffer that fits the same place and routes its two nets again. In the base, tiles 0 and 1 took BUFx10 (leads 17.2 and 18.8 ps became 6.3 and 7.6 ps) and tiles 2 and 3 BUFx8 of L flavor (14.3 and 14.5 ps became 10.3 and 9.9 ps). In the final revision banks 3 and 4 took BUFx6f and tile 1 BUFx5.

The ECO's hold repair, left to itself, pads every end under its margin and more. On the release 1.1 base it added 1,131 buffers where 4 ends missed 5 ps, and on the balanced base 1,277 where 5 missed, most on the input ports (457 ends of the tile and view input streams) and on geometry's active table (345). An end of the tile input stream with 19.9 ps of hold before the repair had 32.1 ps after it. Padding only the ends that miss (``ECO_HOLD_ARGS``, with the router's own settings):

.. list-table:: ECO hold margin on the balanced base (layout timer after the ECO, extracted)
   :header-rows: 1
   :widths: 25 25 25 25

   * - hold margin
     - hold buffers added
     - setup at SS
     - hold at FF
   * - 5 ps
     - 6
     - +5.2 ps
     - +6.1 ps
   * - 8 ps (kept)
     - 10
     - +5.2 ps
     - +8.2 ps
   * - 12 ps
     - 95
     - -0.1 ps
     - +11.9 ps

Results on the working-tree build of commit 087300d, both revisions (``make clock-report``, routed and extracted):

.. code-block:: text

   figure                          base     final    final - base
   clk slow registers_mean_ps      346.5    353.7    +7.2
   hclk slow registers_mean_ps     182.7    179.9    -2.8
   clk slow macros_mean_ps         343.3    349.9    +6.6
   clk slow macro_lead_ps          0.5 to 11.0      2.3 to 10.9
   clk fast registers_mean_ps      200.2    198.2    -2.0
   clk fast macros_mean_ps         195.3    195.2    -0.1

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - figure
     - base, release 1.1
     - base, balanced
     - final, release 1.1
     - final, balanced
   * - clk registers at SS, min to max, derated (spread)
     - 303.6 to 419.1 (115.5)
     - 311.8 to 383.6 (71.7)
     - 311.0 to 400.8 (89.8)
     - 316.6 to 389.6 (73.0)
   * - clk registers at FF (spread)
     - 176.4 to 237.2 (60.7)
     - 177.8 to 226.6 (48.8)
     - 173.5 to 226.7 (53.3)
     - 175.3 to 223.3 (48.0)
   * - macro lead over their registers at SS
     - -2.9 to 19.2 ps
     - 0.5 to 11.0 ps
     - 5.4 to 16.8 ps
     - 2.3 to 10.9 ps
   * - hold buffers (tree stage and ECO)
     - 5,195
     - 4,074
     - 4,928
     - 3,986
   * - setup / hold routed, before the ECO
     - -11.6 / -10.8 ps
     - -5.3 / -12.1 ps
     - -3.0 / -1.9 ps
     - -2.6 / -2.9 ps
   * - setup / hold after the ECO, extracted
     - +3.8 / +12.8 ps
     - +5.2 / +8.2 ps
     - +5.0 / +14.1 ps
     - +4.9 / +7.2 ps

The balance stage takes about two minutes a revision. The base's clock cells took 181 swaps and the final's 184. The means of the two revisions stay within 7.2 ps of each other at SS and 2.0 ps at FF, inside the integration notes' 352 and 200 ps with 7.5 ps. A sign-off subset of the balanced base (``signoff run --only slack,electrical,corners,parasitics``) passed, with setup +6.8 ps and hold +6.3 ps against the layout timer's +5.2 and +8.2 ps. Our own floorplan, routed, scan and final-netlist checks passed on both revisions of the working tree, and the final revision's pins equal the base's. The clean-checkout sign-off with the record of commit 087300d is in the run record of the releases.

Although the balance reads SS alone, the spread at FF narrowed too (release 1.1 figures from the release run's own checks). Not done: the hold margin at sign-off fell from 12.4 ps to 6.3 ps in the base. The tree stage keeps its gate balance, whose delay buffers cause the latest branches; a finer choice of delay there was not tried.

Hold at sign-off after the balance
----------------------------------

The clean-checkout sign-off with the record of commit 087300d (run record of the releases, section Commit 087300d: the sign-off with the record) read hold at FF of +6.3 ps in the base and +2.8 ps in the final revision, where the layout timer had read +8.2 and +7.2 ps after the ECO. We read the sign-off's hold reports and constraints as read (``timing/func/FF`` of each configuration) beside the layout's end reports (``final_hold_ends.txt``) of that run's build. Nothing was rerun for this, apart from two reporting sessions on the finished final revision of that build, named below.

- Base: the sign-off's worst hold end is the tile buffer 1 macro's write data (``wd_in[76]``, +6.3 ps). The layout timer has the same end at +8.7 ps, so its extraction and timing read this path 2.4 ps better than the sign-off's. Its own worst end, an input of the tile stream (``u_tile_in.m_data[215]``, +8.2 ps), is not among the sign-off's worst.
- Final revision: the sign-off's worst hold end is an input of the view stream, ``s_view_tlast`` into ``u_view_in.skid_data[256]`` (+2.8 ps). The layout timer has it at +7.7 ps. The data arrive 3.5 ps earlier in the sign-off (238.9 against 242.4 ps) and the end requires 1.4 ps later (236.1 against 234.7 ps). The next end, tile buffer 1's write data (``wd_in[6]``, +5.2 ps), reads +7.2 ps in the layout timer, 2.0 ps better, like the base's.
- The input delays count from a register clock pin near the mean arrival (``at_mean_arrival``). The layout stages time both corners in one session, which takes one pin for both: in the final revision ``u_datapath.g_merge[12].u_merge.entry[10][0]``, whose clock arrives at 196.6 ps at FF in the layout timer. The sign-off times each corner in a session of its own and takes the pin nearest that corner's mean: ``u_datapath.g_merge[0].u_merge.entry[8][46]`` at SS and ``u_datapath.g_merge[5].u_merge.entry[6][0]`` at FF, whose clock arrives at 192.2 ps. So the sign-off starts the input paths 4.4 ps earlier. Its extraction makes the input's own path 0.9 ps slower (46.7 against 45.8 ps), and the end's clock 2.0 ps later (222.1 against 220.1 ps) with 0.7 ps less hold time: 3.5 ps earlier arrival and 1.4 ps later requirement, 4.9 ps in all. We took the layout timer's path from one session like the ECO's, both corners loaded, on the finished final revision of that build.

So the final revision's thin hold is mostly the port reference, not the balance's swaps: the five worst ``clk`` ends at FF in the sign-off's report of each revision are input ports and tile buffer write data, at +2.8 to +6.6 ps (final) and +6.3 to +8.3 ps (base), so every register-to-register end keeps at least 6.6 ps at sign-off. The ECO's 8 ps margin was set to cover the extraction alone, as its comment in ``flow/eco.tcl`` says, and the reference pin's 4.4 ps were not in it. Not done: the ECO's hold repair could time the input ports against the fast corner's own reference pin, or take a margin of 8 ps plus the difference of the two reference pins on the input ends. Either changes the flow, so it needs its own sign-off with the record and release run.

The fast timing view is written without the port driving cell. Its session on the finished final revision of that build (``views_fast.log``, and one report of the same session's paths) reads hold of -3.3 ps on ``s_view_tdata[160]`` into ``u_view_in.m_data[160]``, -2.1 and -0.6 ps on ``s_view_tdata[119]`` into its skid and data registers, with the inputs driven by an ideal edge at the 0 ps minimum delay. The base's session reads -0.9 ps. That is the view's hold requirement at those pins: the chip's own driver and wire delay the edge, and with the SDC's BUFx4 driver the sign-off reads +2.8 ps.
