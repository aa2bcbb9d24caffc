Coffeeberry projector slice: integration
========================================

The slice is one flat ASAP7 block, ``coffeeberry``, that the chip places 16 times beside its HBM3 channels. The base revision is signed off on the routed block that a clean checkout of commit 0007c1d builds (RTL frozen at commit 4c1b5d1), in its whole sign-off run (run record: Clean-checkout sign-off of the base revision). Every measured figure below comes from that run or from our own checks on the same build. Ports, frames and registers are in Coffeeberry projector slice: interface, and the reasons behind the floorplan are in Coffeeberry projector slice: plan, section Floorplan. All coordinates are in um from the die's lower-left corner.

Outline and macros
------------------

The outline, the macro placement and the pin placement have been fixed since RTL freeze. They are held in ``flow/outline.tcl``, ``flow/macro_placement.tcl`` and ``flow/pin_placement.tcl``, which ``make freeze`` wrote and the floorplan stages read as inputs. The corridors are held in ``flow/corridors.tcl`` and the supply grid in ``flow/grid.tcl``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - value
   * - die
     - 273.24 x 211.14 um (57,691.9 um2)
   * - core
     - 268.92 x 206.82 um, from (2.16, 2.16) to (271.08, 208.98), inside a 2.16 um margin
   * - row banks (16 fakeregfile_128x64, 8.36 x 33.6 um, R0)
     - bank ``b`` at x = 38.24 + 12.86 b, y = 163.38, under a 12 um strip that holds the view stream registers
   * - tile buffers (4 fakeram_256x128, 16.72 x 84 um, R0)
     - at x = 189.20, 210.92, 232.64 and 254.36, y = 2.16, in the south-east corner

Pins
----

All 1,167 signal pins sit on the die edge, on M4 to M6. The north edge carries 518 pins on M5, the east edge 259 on M4 and 259 on M6, and the south edge 131 on M5. The west edge has none. The supply pins are on M9 (see Supply). The ranges below are the smallest and largest pin coordinates of each group in ``flow/pin_placement.tcl``.

.. list-table::
   :header-rows: 1
   :widths: 14 46 10 8 22

   * - side
     - group
     - layer
     - pins
     - range
   * - north (y = 211.14)
     - ``s_view_tdata`` and ``m_view_tdata``, alternating by bit. Bits 16b to 16b + 15 of both buses lie within the width of row bank ``b``
     - M5
     - 512
     - x = 38.364 to 239.388
   * - north
     - ``s_view_tvalid``, ``s_view_tlast``, ``s_view_tready``, ``m_view_tvalid``, ``m_view_tlast``, ``m_view_tready``
     - M5
     - 6
     - x = 137.436 to 140.796
   * - east (x = 273.24)
     - ``s_tile_tdata``
     - M4
     - 256
     - y = 87.228 to 162.156
   * - east
     - ``m_tile_tdata``, each bit beside the same bit of ``s_tile_tdata``
     - M6
     - 256
     - y = 87.376 to 162.320
   * - east
     - ``s_tile_tvalid``, ``s_tile_tready`` and ``m_tile_tlast`` on M4, ``s_tile_tlast``, ``m_tile_tvalid`` and ``m_tile_tready`` on M6
     - M4, M6
     - 6
     - y = 124.428 to 125.136
   * - south (y = 0)
     - ``scan_out[15:0]`` and ``scan_in[15:0]``, alternating, chain 15 at the west end
     - M5
     - 32
     - x = 49.836 to 64.716
   * - south
     - ``scan_en``, ``rst_n``, ``hresetn``, ``hclk``, from west to east
     - M5
     - 4
     - x = 65.196 to 66.636
   * - south
     - AHB-Lite control and response: ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``, ``ahb_hburst``, ``ahb_hprot``, ``ahb_hmastlock``, ``ahb_hready``, ``ahb_hreadyout``, ``ahb_hresp``
     - M5
     - 30
     - x = 69.132 to 83.052
   * - south
     - ``ahb_hwdata`` and ``ahb_hrdata``, alternating by bit
     - M5
     - 64
     - x = 83.532 to 113.772
   * - south
     - ``clk``, at the middle of the edge
     - M5
     - 1
     - x = 136.620

The view pins stand over the banks that use them, the tile pins on the east edge above the tile buffers, and the AHB-Lite, clock, reset and scan pins on the south edge. Every stream output and every ``tready`` is driven from a register. The final revision's routed pins are compared with the base's in layer and position (``make final-check-routed``).

HBM corridors
-------------

Four corridors on M7 are kept for the top's HBM buses. Each runs the full die height, from y = 0 to 211.14, and together they take one third of the core width (89.712 um, 0.334). ``flow/corridors.tcl`` gives their edges as fractions ``f`` of the core width, and the floorplan places each edge at x = 2.16 + 268.92 f, rounded to the 1 nm grid of the DEF. The table gives the result, which matches the M7 blockages in the block's DEF.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - corridor
     - x from
     - x to
     - width
     - fraction of the core width
   * - 1
     - 8.426
     - 30.854
     - 22.428
     - 0.0233 to 0.1067
   * - 2
     - 46.075
     - 68.503
     - 22.428
     - 0.1633 to 0.2467
   * - 3
     - 202.048
     - 224.476
     - 22.428
     - 0.7433 to 0.8267
   * - 4
     - 242.386
     - 264.814
     - 22.428
     - 0.8933 to 0.9767

We keep every shape of the block off M7 in the corridors. The supply crosses them on M6, and the signal router works on M2 to M7 with the corridors blocked. ``make check-routed`` shows it on the routed block of commit 0007c1d (items ``corridor_supply`` and ``corridor_wires``, 0 supply and 0 signal shapes or vias on M7 in the corridors, 0 signal shapes above M7). Signal pins under corridors 2 and 3 (view bits 15 to 40 and 208 to 235, and the scan, reset and ``hclk`` pins on the south edge) are on M5 and are reached like the others.

The LEF abstract that ``make views`` writes leaves the corridors open on M7: the block's routing blockages there are taken off before the abstract is written, since no block shape lies in them. M8 is covered by the block's supply straps and is obstructed as a whole in the abstract.

Clocks
------

Both clocks enter on the south edge on M5. The tree of ``clk`` starts at its pin in the middle of the edge and is built over the registers and clock gates. The macro clock pins are hung on it afterwards. ``hclk`` drives only the AHB-Lite slave in the south-west, and it is asynchronous to ``clk``. The top need not relate the two clocks, since the crossings use a held-data handshake through synchronisers and the SDC only bounds their delay to one ``clk`` period (666 ps, no hold check).

.. list-table::
   :header-rows: 1
   :widths: 10 18 12 12 24 24

   * - clock
     - pin
     - func
     - shift
     - insertion at SS, min to max (mean)
     - insertion at FF, min to max (mean)
   * - ``clk``
     - x = 136.620, M5
     - 666 ps
     - 10 ns
     - 273.9 to 353.5 ps (308.7)
     - 154.0 to 208.7 ps (177.0)
   * - ``hclk``
     - x = 66.636, M5
     - 2.0 ns
     - 10 ns
     - 89.7 to 108.2 ps (98.7)
     - 47.9 to 58.1 ps (52.8)

The table gives release 1.0. Its insertion figures are those of ``make clock-report`` on the block of commit 0007c1d, extracted, with the SDC's derates; the release run of commit 2b98704 gave the same for both revisions. They cover 27,435 ``clk`` sinks (the registers and the 36 macro clock pins) and the 301 ``hclk`` registers. The mean takes each sink midway between its early and late arrival. Each macro is clocked one tree stage ahead of the registers that drive it, between 1 ps after and 16 ps before them at SS.

The top balances its tree to the block's mean insertion. Each block's ``clk`` pin is taken as a sink whose own insertion is 308.7 ps at SS and 177.0 ps at FF (``hclk`` 98.7 ps and 52.8 ps), so that the block's registers are clocked with the top's. The port budgets below count from that mean arrival.

From release 1.1 on, both revisions are built to one insertion (Coffeeberry projector slice: plan, section Clock trees), so the top balances either revision to the same figure. ``make clock-report`` on the clean-checkout build of commit 43a5dc5, whose sign-off wrote release 1.1's record (run record of the releases, section Release 1.1: the sign-off with the record), gave these means over the registers in release 1.1:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - clock
     - the top balances to
     - base revision, SS / FF
     - final revision, SS / FF
   * - ``clk``
     - 352 ps at SS, 200 ps at FF, each within 7.5 ps
     - 348.9 / 201.1 ps
     - 354.6 / 198.6 ps
   * - ``hclk``
     - 181 ps at SS, 99 ps at FF, each within 7.5 ps
     - 182.7 / 98.1 ps
     - 179.9 / 100.0 ps

The 36 macro clock pins average 343.6 and 352.4 ps at SS and 195.2 and 196.2 ps at FF in the two revisions. The registers of one revision spread further than in release 1.0 (``clk`` at SS 303.6 to 419.1 ps in the base and 311.0 to 400.8 ps in the final revision, with the derates), which the block's own sign-off covers. Release 1.1 also carries 90 groups of spare cells (2,832 cells, all with tied inputs and open outputs) for metal-only changes, named ``spare_CC_LL_CELL_N`` and listed with their places in the layout database's ``spares.txt`` (plan, section Spare cells).

Release 1.2 balances each revision's tree again on the routed block (plan, section Clock trees). The means stay inside the same targets, so the top balances to the same figures: ``clk`` registers at 346.5 and 353.7 ps at SS and 200.2 and 198.2 ps at FF in the base and final revision, ``hclk`` registers at 182.7 and 179.9 ps at SS and 98.1 and 100.0 ps at FF, macro clock pins at 343.3 and 349.9 ps at SS. The registers spread over 71.7 ps (base) and 73.0 ps (final) at SS with the derates, and the macros lead their registers by 0.5 to 11.0 ps and 2.3 to 10.9 ps. These figures come from ``make clock-report`` in the release run of commit 33ea0d6. Hold at FF inside the block is met with less to spare than in release 1.1 (+6.3 ps in the base and +2.8 ps in the final revision at sign-off, against +12.4 and +13.9 ps), so a top whose own timing of the block reads hold a few picoseconds worse than the block alone should be checked flat.

Both modes use 20 ps of setup and 8 ps of hold uncertainty, 5% early and late derates on cells and wires, and 10% on the macros (see Estimates). At these constraints the sign-off run timed 115,542 endpoints with +7.5 ps of setup slack at SS and +12.1 ps of hold slack at FF over both modes.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 12 28 20 40

   * - reset
     - timing
     - minimum length
     - asserted alone
   * - ``rst_n``
     - Active low, asserted asynchronously, released through ``reset_sync`` on ``clk``
     - 16 ``clk`` and 8 ``hclk`` cycles
     - The core stops from the next ``clk`` edge. The stream ports take and give nothing (``s_view_tready``, ``s_tile_tready``, ``m_view_tvalid`` and ``m_tile_tvalid`` low), a frame in progress is lost on every port, and counters return to zero. The AHB-Lite slave keeps working, STATUS.core_ready reads 0, and the core takes the whole register image once after release.
   * - ``hresetn``
     - Active low, used synchronously on ``hclk`` and timed as an AHB-Lite input
     - 8 ``hclk`` and 8 ``clk`` cycles
     - The registers return to their reset values and the core receives that image once the handshake restarts, so no new view set starts (``enable`` = 0). The view set in flight completes and the streams keep running. A transfer in the first ``hclk`` cycle after release is taken. VIEWSETS and the error and performance counters read 0 until the first acknowledge after release, then the core's counts, which ``hresetn`` does not clear.

Both resets together act as ``rst_n`` with the registers at their reset values. Neither reset acts as a reset in the other domain, and each side tells the other through a synchronised alive flag that it is out of reset. The minimum lengths cover the synchroniser, the clock-gate latch, the clearing of the pipeline valids and the round trip of the alive flags (Coffeeberry projector slice: plan, section Clocks and resets). During ``hresetn`` the slave drives ``ahb_hreadyout`` high, ``ahb_hresp`` OKAY and ``ahb_hrdata`` zero.

Port budgets
------------

Both SDC files assume a BUFx4_ASAP7_75t_R driving every input (pin Y) and 4 fF on every output, about 20 um of M4/M5 wire. Every port delay is counted from the block's mean clock arrival. The SDC takes it against the register clock pin nearest the mean at both corners (``at_mean_arrival``), and the SDC that ``make views`` writes names that pin as ``-reference_pin``, so the top can read it without the sign-off's procedures. The figures are the top's share of the period, as the maximum input and output delay. The block has the rest, less the 20 ps setup uncertainty. Every minimum delay is 0.

The sign-off times each corner in a session of its own and takes the pin nearest that corner's mean, so its reference differs from the hand-off SDC's pin by a few picoseconds. In the clean-checkout sign-off with the record of commit 087300d, the final revision's fast session took a pin whose clock arrives 4.4 ps before the SDC's, which leaves the view stream's inputs with the least hold of the block at FF: +2.8 ps on ``s_view_tlast`` with the BUFx4 driver (run record: Spare cells and common clock trunk, section Hold at sign-off after the balance). The fast Liberty view, written without the driving cell, carries a hold requirement of up to 3.3 ps past the 0 ps minimum delay on ``s_view_tdata`` pins of the final revision and 0.9 ps in the base. A top that drives these pins with a fast edge over little wire should check their hold against the fast view or flat, not against the SDC budget alone.

.. list-table::
   :header-rows: 1
   :widths: 22 34 10 17 17

   * - interface
     - ports
     - clock
     - func, in / out
     - shift, in / out
   * - view streams
     - ``s_view_*``, ``m_view_*``
     - ``clk``
     - 330 / 330 ps of 666 ps
     - 330 / 330 ps of 10 ns
   * - tile streams
     - ``s_tile_*``, ``m_tile_*``
     - ``clk``
     - 270 / 270 ps of 666 ps
     - 270 / 270 ps of 10 ns
   * - AHB-Lite
     - ``ahb_*`` and ``hresetn`` (input)
     - ``hclk``
     - 900 / 900 ps of 2 ns
     - 900 / 900 ps of 10 ns
   * - scan, chains 0 to 14
     - ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk``
     - 100 / 100 ps of 666 ps
     - 3 / 3 ns of 10 ns
   * - scan, chain 15
     - ``scan_in[15]``, ``scan_out[15]``
     - ``hclk``
     - 100 / 100 ps of 2 ns
     - 3 / 3 ns of 10 ns

The functional budgets of the streams and of AHB-Lite are the specification's, and they stay the same in shift. The scan ports carry no data in func, where 100 ps only keeps them timed. In shift the tester's pads and the chip's wiring take 3 ns of the 10 ns period each way.

- ``rst_n`` has no budget. Its assertion is asynchronous, and the SDC bounds the block's path from the pin to ``reset_sync`` at 666 ps.
- ``scan_en`` is held constant by case analysis in both modes (0 in func, 1 in shift) and is not timed.

Supply
------

VDD and VSS have 13 pins each on M9, 1.6 um wide straps at 21.6 um pitch over the core height (y = 2.151 to 208.989). VSS straps are centred at x = 8.16 + 21.6 k and VDD straps at x = 10.76 + 21.6 k, for k = 0 to 12, so each VSS strap has its VDD strap 1.0 um to the east. These positions are read from the abstract. They follow from ``flow/grid.tcl`` (offset 6.0 um from the core edge, 1.6 um width, 1.0 um spacing, 21.6 um pitch).

.. list-table:: Supply mesh (``flow/grid.tcl``)
   :header-rows: 1
   :widths: 12 88

   * - layer
     - straps
   * - M1, M2
     - rails along the cell rows
   * - M5
     - 0.12 um at 5.4 um, and over the macros at 2.16 um (tile buffers) and 1.08 um (row banks)
   * - M6
     - 0.288 um at 2.7 um, and at 0.9 um in a 16 um band around the middle of the bank row
   * - M7
     - 0.544 um pairs span by span between the corridors, two pairs at each end of a span and at most 21.6 um apart inside it, and at 4.32 um over the row banks. None in the corridors.
   * - M8
     - 1.6 um at 5.4 um
   * - M9
     - 1.6 um at 21.6 um, the supply pins

The specification gives the block a static drop of 3% per rail as its whole budget. At the workload the sign-off run measured the block's own drop at 1.98% (13.9 mV) on VDD and 1.89% (13.2 mV) on VSS, and its power at 259.7 mW. The sign-off adds the limits' macro power (2 mW a row bank, 3 mW a tile buffer) to the power that the macros' Liberty models give at the workload (8.2 mW a bank, 4.2 mW a tile buffer). Each bank thus counts 10.2 mW in the drop and each tile buffer 7.2 mW, against the specification's 2 mW and 3 mW in all.

Static drops add across levels, and in the chip the limit is shared between the top's grid and the block. The drop of the top's grid at the block's M9 pins comes on top of the block's own, and the top must leave room for the block's measured drop. Against 3% per rail, that leaves the top 1.02% on VDD and 1.11% on VSS at the block's pins.

Scan
----

Sixteen chains run from ``scan_in[i]`` to ``scan_out[i]``, each within one clock domain, 27,698 scan flops in all. One ``scan_en`` port, behind a buffer tree of its own, drives the scan enable of every scan flop and the test enable of the 138 clock gates.

.. list-table::
   :header-rows: 1
   :widths: 30 14 18 38

   * - chains
     - clock
     - flops
     - bit at ``scan_out``
   * - 0, 1, 3, 5, 7, 9, 11, 13
     - ``clk``
     - 1,826 each
     - as sent
   * - 2, 4, 6, 8, 10, 12, 14
     - ``clk``
     - 1,827 each
     - inverted
   * - 15
     - ``hclk``
     - 301
     - inverted

- Mode ``shift`` runs both clocks at 10 ns with ``scan_en`` at 1, so that every scan flop takes its scan input and every clock gate is held open. In func ``scan_en`` must be 0.
- The chains invert. The ASAP7 scan flop has only QN, so a chain of L flops returns the bit sent L cycles earlier, inverted when L is odd.
- No chain ends on the first stage of a synchroniser, and the reset synchronisers are outside the chains.
- The flow stitches the chains by location after global placement and stitches them again after the clock tree, by leaf group of the tree, so that a shift link rarely crosses a group. The order of the flops is therefore that of the final netlist, and test patterns must be made from the final netlist of the block delivered. ``make scan-check`` shifts a pattern through every chain of it.

Constraints and views
---------------------

.. list-table::
   :header-rows: 1
   :widths: 10 28 30 32

   * - mode
     - constraints
     - clocks and ``scan_en``
     - timing views
   * - func
     - ``flow/coffeeberry_func.sdc``
     - ``clk`` 666 ps, ``hclk`` 2 ns, ``scan_en`` = 0
     - ``coffeeberry_slow.lib``, ``coffeeberry_fast.lib``, ``coffeeberry.sdc``
   * - shift
     - ``flow/coffeeberry_shift.sdc``
     - both 10 ns, ``scan_en`` = 1
     - none, so the top times shift on ``coffeeberry.v`` with ``coffeeberry.spef``

``make gds views`` writes the hand-off views of the base revision to ``build/flow/final``. The routed DEF and the final netlist come from ``make finish`` in the same folder.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - file
     - content
   * - ``coffeeberry.lef``
     - abstract (size 273.24 x 211.14 um, pins, obstructions)
   * - ``coffeeberry_slow.lib``
     - timing model at SS, library ``coffeeberry_slow``
   * - ``coffeeberry_fast.lib``
     - timing model at FF, library ``coffeeberry_fast``
   * - ``coffeeberry.sdc``
     - func constraints as read for the slow view, port delays against the reference pin, no driving cell
   * - ``coffeeberry.spef``
     - parasitics of the finished block for both RC corners: the kit has one set of extraction rules, so the maximum-RC and minimum-RC extractions are the same file, as in the sign-off's own extraction
   * - ``coffeeberry.v``
     - final netlist, without fillers and taps
   * - ``coffeeberry.def``
     - routed block with fillers
   * - ``coffeeberry.gds``
     - the kit's cell layouts merged onto the DEF (the macros are empty, see Estimates)

Each Liberty view is written in a session of its own, so that the fast view cannot take the slow corner's delays. Both are written from the func SDC with the clocks propagated and the block's SPEF read, and without the port driving cell, since the chip's own netlist gives the driver. The abstract, the SDC and the SPEF are written in the slow session.

For the final revision make builds the same set in a folder of its own, ``build/final/final``, with the same file names (``make final-gds final-views``), from the same two SDC files.

Revisions
---------

The base revision ships without aperture weighting. APERTURE at 0x100 to 0x17C reads zero and ignores writes, and ID reads 0x434201nn. The final revision adds aperture weighting to backprojection with a 32-entry table at APERTURE[0..31] (0x100 to 0x17C) and CTRL bit 2 (``aperture``), a header field ``aperture_origin`` in a byte that the base ignores, and ID 0x434202nn (Coffeeberry projector slice: plan, section Final revision, and Coffeeberry projector slice: interface, section Final revision).

The final revision has the same ports, pins, outline, macro placement, corridors and grid. It is built by the same stages from the base's frozen outline, placement, corridor and grid files, and its routed pins are checked against the base's. Its timing, drop and power come from its own sign-off (Coffeeberry projector slice, section Targets and results). In release 1.0 its clock insertion is larger, so the top balances its tree to the revision that it places. Release 1.1 removes the difference (see Clocks). Its clk tree has one stage more than the base's (most registers nine stages from the pin, against eight) and its hclk registers hang behind the aperture table's 82 clock gates (run record: Clock tree, macro clocks and scan order, section Final revision: why its insertion is larger). ``make final-clock-report`` on the final revision's clean-checkout build gave:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - clock
     - insertion at SS, min to max (mean)
     - insertion at FF, min to max (mean)
   * - ``clk``
     - 364.3 to 489.6 ps (424.8)
     - 194.7 to 266.8 ps (229.9)
   * - ``hclk``
     - 157.0 to 194.6 ps (175.6)
     - 83.4 to 105.8 ps (95.4)

Its chains hold 1,892 or 1,893 flops on ``clk`` and 822 on ``hclk``, so test patterns are made from the final revision's own netlist.

Release 1.3
-----------

Release 1.3 adds the halt on frame error and mends the stream inputs in both revisions (Coffeeberry projector slice: interface, sections Halt on frame error and Conflicts and order). For the chip:

- Registers: CTRL bit 3 (``halt_on_error``, RW, reset 0) and STATUS bit 5 (``halted``). ID reads 0x434211nn in the base and 0x434212nn in the final revision, against 0x434201nn and 0x434202nn in release 1.2.
- s_tile: ``s_tile_tready`` comes from one flop and stays low on a command beat until the previous tile operation has ended and the input register is empty, and on a load's column beats while the load waits for its pair. A second command behind an unload therefore waits at the port, and one-beat frames sent back to back are taken one every two cycles. A load into the free pair still takes its first column beat two idle cycles after its command beat.
- s_view: a backprojection frame cut among its samples uses every sample that it delivered.
- With ``halt_on_error`` = 0 and frames that follow these rules, the slice behaves as release 1.2.
- Both revisions are laid out again in release 1.2's outline, macro placement, pin placement, corridors and grid, so the base revision's base layers change and release 1.2's base masks do not carry release 1.3. The base's 1,167 signal pins equal those of release 1.2's pin placement in layer, shape and place, and the final revision's 1,193 routed pin shapes equal the base's (``make final-check-routed``).
- Every hand-off view of both revisions is new: GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC (``make views``, ``make final-views``). The SDC files are unchanged.
- Clock insertion stays inside the band that both revisions are built to (see Clocks). In the clean-checkout build of commit 24a1f1c (``make clock-report``) the register means at SS are 354.0 and 349.8 ps on ``clk`` and 182.6 and 182.4 ps on ``hclk`` (base and final), and at FF 201.6 and 206.1 ps and 96.8 and 102.2 ps. The balance stage now brings the ``hclk`` mean into the band, since routing had moved it 9.6 ps over. At SS the macros' clocks arrive from 0.7 ps after to 13.6 ps before their registers in the base, and 2.4 to 14.4 ps before them in the final revision.
- Timing at sign-off: setup +8.6 ps at SS and hold +5.8 ps at FF in the base, setup +6.5 ps and hold +7.3 ps in the final revision (record run of commit 24a1f1c).
- Scan: the base's clk chains hold 1,828 or 1,829 flops and its hclk chain 303, and the final revision's 1,894 or 1,895 and 824, so test patterns are made from each revision's new netlist.

Estimates
---------

- The macros' views are typical-only models, used at both corners. Their cell delays therefore take a 10% derate, twice the cells' 5%.
- The kit has no layout for the two macros, so they are empty in the GDS. The chip needs their layouts from elsewhere, and DRC and LVS of the block treat them as black boxes.
- The power (259.7 mW) and the static drop rest on the macros' Liberty power plus the limits' macro power, so both are estimates.
