Clock tree, macro clocks and scan order
=======================================

After the whole sign-off of the flow at commit 7ef33f5, ``make clock-report`` gave clk insertion from 268 to 404 ps at SS over register and macro clock pins, and the routed block carried 12,822 hold buffers (10,597 from the clock-tree stage, 2,225 from the ECO), about 9% of its cells. We looked at where the spread and the buffers came from, changed the clock-tree stage (``flow/cts.tcl``, ``flow/scan_reorder.tcl``) and ran the flow again from the same placed database (``make finish THREADS=8``), first at commit 0adad29 and, after a fault in the new stitch, at commit 2930ef0.

Where the spread came from
--------------------------

The clock report now lists the registers alone, each gated branch and each macro clock pin against the mean late arrival of the registers that drive the macro's inputs (the lead). To compare the two layouts with one timer we read both with the layout tool's timer and its parasitics (``make run-script SCRIPT=scripts/clock_report.tcl``).

- The macros were late. Each macro hung on a copy of its nearest leaf buffer, of the leaf's own size, driving two 25 fF clock pins at the end of a long input wire. Their clocks came 11 to 77 ps after their registers' at SS (8 to 32 ps at FF), so every macro data pin had to make up the lateness and the 50 ps hold of the macro in buffers.
- The registers were not. Their late arrivals spread over 43 ps at SS, and their mean is the same in every 40 um band from y = 40 um to the bank row (within 1.8 ps), so the trunk from the south-centre entry to the north is balanced. Inside a leaf group the spread is 1.2 ps on average. A third of the reported skew is the 5% early and late derate over some 300 ps of insertion.
- The gates near the root are not register pairs. The merge accumulators' clock gate sits three levels below the root, and ``report_clock_skew`` pairs its clock pin with the register that drives its enable (214 ps of setup skew), which is the gate's early clock by design. The gated branches' means lie 24 ps apart at SS.
- The scan chains, stitched by location before the tree, crossed leaf groups on 14,103 of 27,682 shift links once the tree was built. In the old routed layout the links inside a group carried 228 hold buffers in all, those across groups 6,309.

Hold buffers of the old routed block by what they end on: 6,144 on scan inputs, about 4,500 on macro data pins, 1,083 on register data pins, the rest on logic.

Fixes
-----

- Each macro is clocked from the input net of the buffer that drives its nearest leaf buffer, through a BUFx12f of its own placed beside that tree buffer, so its clock skips one stage. The tree's own repair step runs after the macros are hung, as before. In two trials that ran it before the macros were hung, the registers that share a tree net with the macro buffers came up to 20 ps later (latest register 382 ps against 371 ps at SS, layout timer), with the macro buffer beside the pins or beside the tree buffer alike.
- After the tree the chains are stitched again: the flops of a domain are grouped by the leaf that clocks them, the groups taken in serpentine order of their centres over 30 bands, each group's flops by nearest neighbour, and the order cut into chains of equal length. No chain ends on a synchroniser's first stage. The scan shift check now runs on the final netlist.

Fault in the first stitch
-------------------------

The flow of commit 0adad29 passed every layout check, but ``make equiv-final`` found the data of ``u_datapath.g_merge[11].u_merge.slot[0][0]`` changed (exit 2 on the paired job, and no relation found on the free one). Netlists written just before and after the stitch showed 16 repair buffers (``load_slew*``) with their input moved: the walk back from each ``scan_out`` went through every buffer up to the last flop, so where the repair had buffered that flop's functional output, the shared buffer was moved to the new last flop. The walk now stops at the first net with other loads, and the netlist after the stitch proves equal to the one before it (paired job, exit 0). The figures below are those of the mended flow.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - before (flow of 7ef33f5)
     - after (flow of 2930ef0)
   * - clk insertion, all sinks, SS / FF (``make clock-report``)
     - 268.4 to 403.9 / 154 to 218 ps
     - see the clean-checkout sign-off record
   * - clk insertion, all sinks, SS / FF (layout timer)
     - 278.8 to 421.0 / 164.7 to 230.0 ps
     - 282.5 to 370.7 / 163.6 to 223.8 ps
   * - clk registers alone, SS / FF (layout timer)
     - 84.2 / 57.5 ps
     - 88.1 / 60.2 ps
   * - gated branches' mean late arrival, SS (layout timer)
     - 325.1 to 350.5 ps
     - 331.8 to 357.5 ps
   * - macro lead over its registers, SS / FF (layout timer)
     - -77.0 to -10.9 / -31.9 to -7.3 ps
     - -2.0 to +16.6 / -6.6 to +10.0 ps
   * - shift links across leaf groups
     - 14,103
     - 1,136
   * - hold buffers after the tree / in the ECO / total
     - 10,597 / 2,225 / 12,822
     - 3,771 / 696 / 4,467
   * - cells of the routed block (fillers and taps not counted)
     - 137,575
     - 129,326
   * - setup at SS / hold at FF, routed and extracted (``13_finish.log``)
     - +12.4 / +12.9 ps
     - +10.6 / +12.7 ps

The hold buffers fell by 65%. By what they end on, the new block has 444 on scan inputs, about 2,270 on macro data pins and 847 on register data pins. The register-to-register spread did not shrink: it is the tree's balance between leaves, at 43 ps of late arrival before and after. The spread over all sinks fell from 142 to 88 ps at SS (layout timer), because the macros no longer come last.

The two trials with the tree's repair before the macros were hung (both with the first stitch) ended at +5.1 and +4.5 ps of setup and 4,439 and 5,215 hold buffers, and were not kept. Whether the first stitch's fault cost setup there was not measured.

Final revision: why its insertion is larger
-------------------------------------------

The final revision's clk insertion at SS is 364.3 to 489.6 ps (mean 424.8) against the base's 273.9 to 353.5 ps (mean 308.7), and its hclk insertion 157.0 to 194.6 ps against 89.7 to 108.2 ps (``make clock-report`` and ``make final-clock-report`` on the clean-checkout builds of commits 0007c1d and 0d54630). ``scripts/clock_shape.tcl`` (``make clock-shape``, ``make final-clock-shape``) reads each finished DEF and counts the tree's stages to every sink, its cells by stage and its leaf nets. We ran it on the same two builds' DEFs:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - base, 0007c1d
     - final, 0d54630
   * - clk registers by tree stages from the pin
     - 7: 10,050, 8: 16,119, 9: 1,230
     - 9: 23,758, 10: 4,632
   * - clk macro clock pins, stages
     - 7
     - 8
   * - clk tree cells (buffers and clock gates)
     - 1,374
     - 1,801
   * - clk leaf nets, mean / largest register count
     - 1,127, 24.3 / 49
     - 1,376, 20.6 / 43
   * - clk leaf nets, mean sink half-perimeter
     - 16.8 um
     - 15.3 um
   * - latency at the tree step (tree builder's report, before repair and routing)
     - 339.0 to 359.1 ps, 9 levels
     - 410.9 to 426.5 ps, 10 levels
   * - hclk registers by stages
     - 2: 301
     - 4: 306, 5: 516
   * - hclk tree cells
     - 13 buffers
     - 104 buffers and 82 clock gates

What the figures show:

- clk. The registers spread over the core alike in both revisions (435 and 448 occupied 10 um squares, read from the tree step's databases with a scratch query). The final revision's tree cut them into 22% more leaf nets with 15% fewer registers each, and added one stage above them: most of its registers sit nine stages from the pin, most of the base's eight. Its leaf stage is mostly BUFx8 and BUFx10 (915 of 1,179 cells), where the base's mixes BUFx2 to BUFx24. Only the final revision's tree-step log holds the builder's note that it kept to the BUFx10 and INVx11 families for equal paths; why the builder took that choice for the final revision and not for the base was not found. The 67 to 72 ps at the tree step grow to about 116 ps at sign-off's mean, since every added stage is also derated and routed.
- hclk. The aperture table gives each of its 32 entries a clock gate on its write enable, and the tree builder copied gates further, so 822 registers now hang behind 82 gates, four and five stages from the pin, where the base's 301 registers hang two stages from it. That accounts for the 77 ps on the hclk mean.

Not tried: naming the tree's cells and cluster size for the final revision (``-buf_list``, ``-sink_clustering_size``). It would change the signed-off layout, and the top balances its tree to the revision that it places in any case (integration notes, section Revisions). It stays open.
