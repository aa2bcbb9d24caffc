Coffeeberry projector slice: design review
==========================================

The plan was reviewed against the requirements before design work, by working concrete cases through it. Each row gives the failing case, its severity, the fix (or the reason for none) and the test or run that covers it. Rows S1 to S4 come from a second review of the plan, and rows D1 and D2 record changes that the specification made to the plan's stall rules. Every bench run named below passes at commit 4c1b5d1 in the whole sign-off run (bench, 16 of 16 items). The four-state reset simulation of R6 passes (``make reset-check``), and so does the floorplan check of R9 on the placed and on the routed block (``make check-floorplan``, ``make check-routed``). For R10 the sign-off grid and ir checks pass on the routed block (1.98% on VDD, 1.89% on VSS, against 3%), and so does our corridor check on its supply and signal shapes (``runs/power_grid.rst``).

Rows F1 to F6 come from a review of the final revision's specification (Coffeeberry projector slice: plan, Final revision), made before its RTL. The runs named in them belong to the final revision and are planned, so none of them is part of the base's sign-off.

Rows C1 to C10 come from a review of the spare cells and the common clock structure (Coffeeberry projector slice: plan, sections Spare cells and Clock trees), made before the flow was changed for release 1.1. The reviewer worked a new control bit wired from spares, the reach from the densest logic, the insertion of a gated branch and a macro in each revision, and the hold of a scan link across taps.

Rows C11 to C19 come from a review of the clock balance after routing (Coffeeberry projector slice: plan, section Clock trees), made after the flow change of commit 087300d and before its sign-off with the record. The reviewer worked the balance at FF, a macro whose clock buffer is made smaller, the lower hold margin on port and scan paths, the SLVT limit, and a later metal-only change on the balanced tree.

Rows H1 to H10 come from a review of the halt on frame error (Coffeeberry projector slice: interface, section Halt on frame error; plan, section Halt on frame error), made after the first run of its metal-only stage and before its sign-off. The reviewer worked the new CTRL bit's write, crossing, read-back and reset from its spare group, the farthest new net, the halt set in the same cycle as the start of a set, the hold of a rewired net with only spare buffers, and a scan link cut in metal. Row H11 records a fault that a sign-off subset found in the final revision's layout after that review. The base now carries the halt in its RTL and is laid out again, so the metal-only stage that rows H3 to H6 and H8 to H10 cover is no longer built. Its files are kept in ``eco/metal_halt`` and run at commit 2b01dad, where the targets named in those rows exist.

Rows E1 and E2 record two faults of the stream inputs found against the interface note after release 1.2, in the RTL of both revisions. Both are mended in the RTL, and both revisions are laid out again.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - Forward projection at dv = 0.5, v0 = 0.25 puts four lane-rows on rows 1 to 3 in every column, so at two lane-rows per cycle a view set takes 2,048 cycles.
     - Lanes with the same row add their contributions ahead of the crossbar, so each bank receives at most two lane-rows per cycle for dv >= 0.5.
     - bench run ``forward_steps`` (dv = 0.5, 0.75, 1.0 against the model, interval within 1,100)
   * - R2
     - high
     - In raster order a word written back at the end of a row is needed again at the start of the next, and a read issued before the write-back returns a stale copy.
     - Serpentine order, and every write-back overwrites matching entries of the fetch queue, including a fetch issued in the same cycle.
     - bench run ``merge_window``
   * - R3
     - medium
     - Raster order needs two new words per bank at each row wrap (64 stall cycles per view set) and a forward switch of 13 cycles or more.
     - Serpentine order, and the fetch for a new position is issued from the geometry output into a queue sized for every word in flight.
     - bench run ``workload`` (viewset_cycles, switch_cycles)
   * - R4
     - medium
     - dv = 2 with v0 = 3.95 and 4.05 in one tile needs 17 rows, one more than the window.
     - The rows condition over the tile is stated and checked by the host. A lane-column outside the window adds nothing and is counted in ERR_WINDOW.
     - bench run ``window_edges``
   * - R5
     - high
     - rst_n alone after one AHB write repeats the command, and after two writes CTRL reads back a value that the core does not use.
     - Each side publishes a synchronised alive flag. While the other side is down the handshake is held, and the first transfer afterwards carries the whole image. The held image changes only after its acknowledge.
     - bench runs ``core_reset``, ``reset_sweep``
   * - R6
     - medium
     - With rst_n low the gate enables fall, the stream units see no edge, and tready and tvalid stay unknown after release.
     - The synchronised reset is ORed into every clock-gate enable, and the minimum reset length covers synchroniser, gate latch and handshake.
     - four-state simulation of the reset, bench run ``backpressure``
   * - R7
     - medium
     - A write in the first hclk cycle after hresetn release is lost while a release synchroniser still holds the slave in reset.
     - ahb_regs uses hresetn directly as a synchronous reset.
     - bench run ``registers``
   * - R8
     - medium
     - switch_cycles is defined between two internal events, so the bench cannot measure it at the ports.
     - The design measures the latency itself and keeps the largest value in PERF_SWITCH.
     - bench run ``workload`` (FIGURE switch_cycles)
   * - R9
     - high
     - Two stacked tile buffers are 168 um tall, so with the bank row above them the layout needs about 206 um of height.
     - Four tile buffers in one row at the south-east, banks in one row across the north.
     - first placement, floorplan check
   * - R10
     - medium
     - Rails and M8 straps are both horizontal, so most rails never reach the mesh, and no stack can land in the reserved M7 corridors.
     - Vertical M5 and horizontal M6 straps join the rails to the M8/M9 mesh, and supply crosses the corridors on M6.
     - sign-off grid and ir checks, corridor check (after routing)
   * - R11
     - medium
     - The locked cell ceiling of 168,000 lets a netlist three times the planned size pass the size check.
     - None: the ceiling stays, since synthesis settings alone move the count by half. The planned size is held by our own count with LANES.
     - cell count table in the plan
   * - S1
     - high
     - Forward projection at a serpentine turn at 0.75 channel per column: word 13 is fetched while it is still being summed, then the older copy overwrites the bank and the second column's contribution is lost.
     - The write-back of a word, after its last add, overwrites every queued fetch of that word, so the copy that re-enters is final.
     - bench run ``merge_window``
   * - S2
     - high
     - Forward projection after backprojection or after a reset starts on banks that hold samples or stale sums.
     - Each half carries a clean state. A forward view set waits until its half is clean, and a half that is not is cleared first (64 cycles).
     - bench run ``zero_bins``
   * - S3
     - medium
     - A reset of one domain, asserted asynchronously into synchronous logic of the running domain, violates setup at the handshake flops.
     - Neither reset acts as a reset in the other domain. Only the synchronised alive flags carry it, and the handshake waits for both.
     - bench runs ``core_reset``, ``fabric_reset``, ``reset_sweep``
   * - S4
     - medium
     - A two-word prefetch buffer holds too few words at a position switch at one channel per column, so the new position's first fetch waits and the switch takes 9 to 13 cycles.
     - The fetch queue holds every word that can enter during the fetch-to-add latency, and the fetch is issued from the geometry output.
     - bench runs ``workload``, ``merge_window``
   * - D1
     - low
     - The plan stalls the sequencer for a column that needs two new words from one bank. A stall would have to stop about ten pipeline stages within one cycle at 1.5 GHz.
     - Consecutive columns of one position must be at most two channels apart, which the host checks, as it checks the rows condition. A larger step is counted in ERR_STEP.
     - bench run ``errors``
   * - D2
     - low
     - The plan stalls forward projection below dv = 0.5, where three lanes share a row.
     - The header sets 1, 2, 4 or 8 passes per column, with lane l in pass l mod k. A third lane on one row in a pass is counted in ERR_STEP.
     - bench run ``forward_steps`` (dv = 0.3 in two passes)
   * - F1
     - high
     - The final netlist of about 122,300 cells is 11% above the single-level sign-off capacity of about 110,000, so the whole sign-off may run out of memory on the machine.
     - None: function kept. ``LANES`` stays 4 and the final revision keeps all of its function, because neither is cut to fit the sign-off. The run's memory and time are recorded, and a run that cannot complete is recorded with what stopped it and listed as open.
     - whole sign-off run of the final revision, with its peak memory and time in the run record
   * - F2
     - high
     - The table lookup runs from geometry's stage-5 registers through the select into the lanes, about 205 um away, and arrives at 609.5 ps against 618.4 ps at SS in a speed build and fails by about 80 ps in an area build.
     - The crossing has its own stage. Geometry forms the clamped indices in stage 5, the lane registers them at 6 and selects the entries in stage 6. The single product for G gives the stage back, so no base row moves, B stays 4, the interval 1,040 cycles and the switch latency 5 and 6.
     - setup at SS in the final revision's synthesis and whole sign-off, the final revision's bench run ``workload`` (weighted phase, FIGURE viewset_cycles_weighted and switch_cycles_weighted)
   * - F3
     - medium
     - A flat table of 128 gives G = 128 or 129 with the row phase, because g0 and g1 are rounded apart, and no table reaches the base's G = 256.
     - G = (256 a0 + fv (a1 - a0) + 128) >> 8 in one product, g1 kept. The entries are 9-bit weights with code 255 read as 256, and aperture = 0 forces both to 256. A flat table gives G = a for every fv, and 256 gives the base's weights exactly.
     - the final revision's bench run ``window_edges`` (weighting on and off, flat tables of 0, 1, 128, 254 and 255 over every fv, origins reaching entries 0 and 31 and rows beyond them), and the base phases of every run with aperture = 0 against the base results
   * - F4
     - medium
     - hresetn asserted in the cycles after a transfer start could change a held image that resets while the core takes it, and a req toggle at the edge where the fabric's alive flag rises could stall the handshake.
     - The held image has no reset and changes only at a transfer start, as in the base RTL. The first transfer after release starts at the third or fourth hclk edge after the first that samples hresetn high, once the core's echo of the alive flag is back. The conflict rows give the outcomes.
     - the final revision's bench runs ``core_reset``, ``fabric_reset`` and ``reset_sweep`` (each reset alone and both with a table loaded, hresetn asserted in ten consecutive hclk cycles with a table loaded, an access in the first cycle after each reset)
   * - F5
     - low
     - The table copies are counted as 1,480 cells, but with no enable flop and an inverter on every QN flop they come to about 2,490.
     - The copies are clock-gated behind clock_gate and recounted. The estimate is about 122,300 cells (9.5% added) at about 55.2% utilisation.
     - cell count by unit of the final revision's synthesis (``make cell-count``)
   * - F6
     - low
     - The cycle in which a set samples enable is not defined, so the host's 10-hclk rule and its margin cannot be derived or checked.
     - A set samples enable in its start cycle, six cycles before its first column in backprojection and three in forward projection, and takes the received copy ten cycles after its start. The 10-hclk rule then has 3 clk cycles of margin, and 8 with the write's own crossing.
     - the final revision's bench run ``conflicts`` (a table write and an enable change during a running backprojection set, a table written 10 hclk cycles after a clear)
   * - C1
     - high
     - The south-east quarter's centre (201.7, 51.7) lies in the row of tile buffers, and moved sideways it lands in a 5 um pin channel whose rows are 0.92 um wide, narrower than the trunk's BUFx16f (1.19 um), and 20 to 45 um from the quarter's registers.
     - None in the trunk's plan. The tap moves past the west edge of the first tile buffer and detailed placement puts it on a full row at (185.9, 53.7), beside the quarter's registers. Taps at their sinks' centre, and trunk cells moved out of the macro rows, were both tried and cost the base 29 to 33 ps of setup after the tree (run record: Spare cells and common clock trunk).
     - the layout of both revisions (``flow/clock_trunk.tcl``), the sign-off placement check, ``make clock-report``
   * - C2
     - medium
     - The taps are balanced at SS only. A delay buffer at a tap input that sees a slow edge over a 119 um wire adds 17 to 19 ps at SS and about 2 ps at FF, so a tap that is 20 ps early at SS stays about 10 to 20 ps early at FF, the hold corner.
     - The builder buffers the wire from the centre to each tap (an inverter pair behind the centre buffer), so the taps see sharp edges. The plan states that the balance holds at SS and is looser at FF, and the routed spread and insertion at FF are measured.
     - ``make clock-report`` at FF on both revisions (register spread and mean), setup and hold in the whole sign-off
   * - C3
     - medium
     - The border between the northern and southern quarters runs through the merge band, so one-cycle paths from the crossbar into the merges cross taps and lose about 15 ps to derates on a non-common trunk of about 145 ps a side.
     - None in the partition: four quarters gave the narrowest spread of the structures tried (84 ps against 104 ps with sixteen taps, run record: Spare cells and common clock trunk). The plan states the cost, and setup is met at every stage.
     - setup at SS after the tree, after routing and in the whole sign-off of both revisions
   * - C4
     - medium
     - The kit has no flop with an enable, so a new register bit with a held image and a received copy needs three feedback muxes on leaf clocks, more than one group's two AO22.
     - A spare flop that must hold its value takes its clock from the gated net of the registers that it joins. The bit then needs three flops and four gates of one group.
     - plan, section Spare cells (the worked case); no layout run, since no change uses the spares yet
   * - C5
     - medium
     - The spare table put the held image on clk. It is on hclk, and the received copy on clk, so a clk flop sampling the live register would be an unsynchronised crossing.
     - Table corrected: register (hclk), held-image bit (hclk), received copy (clk).
     - plan, section Spare cells
   * - C6
     - medium
     - A change that uses a spare fails our spare check (connected spare), turns a chain's inversion, and needs names for equivalence and crossings.
     - The change takes its spares off the list in its own database and clears their don't-touch mark, the shift check takes lengths and polarity from the changed netlist, and the change's sign-off configuration names the new registers.
     - plan, section Spare cells; no layout run, since no change uses the spares yet
   * - C7
     - low
     - The reach check measures to any group, but the 12 channel groups have no flops, so a cell in the east channel has a group 6 um away and its nearest spare flop 70 um away.
     - None in the pattern: a flop does not fit the channel rows. The plan states the 70 um.
     - ``make check-routed`` (reach to any group)
   * - C8
     - low
     - The group's row width is 14.63 um at kit widths, not 14.3 um.
     - Figure corrected. The script takes each cell's width from the library.
     - plan, section Spare cells
   * - C9
     - low
     - The 312 spare flops are unclocked registers to the timer, and counting 2,832 RVT spares raises the number of SLVT cells that the 25% allows by about 700.
     - The clock report leaves the spare clock pins out by name only. The plan states the SLVT effect, and the SLVT share stays far below 25%.
     - ``make clock-report``, ``make check-routed`` (SLVT share)
   * - C10
     - low
     - Where the builder drives leaf buffers straight from a tap, a macro's clock buffer would hang on the tap's input net, the far end of a 119 um trunk wire, and slow every register under that tap by about 15 ps.
     - The macro's buffer is never hung on a trunk net, and the macros are hung before the balance and trim steps.
     - the layout of both revisions (``flow/cts.tcl``), ``make clock-report`` (macro lead)
   * - C11
     - high
     - The balance keeps a swap for its window alone. Pulling geometry's beat gates 15 to 24 ps earlier takes that much setup from every path that they capture, and the plan named no repair after it.
     - The plan states the ECO stage's setup and hold repairs after the balance, and the run record gives setup before and after the ECO.
     - run record: Spare cells and common clock trunk, section Balance after routing (base -5.3 ps before the ECO, +5.2 ps after); the sign-off with the record of commit 087300d
   * - C12
     - high
     - The window follows each revision's own mean, so nothing holds the insertion that both revisions are built to (352 and 200 ps, 7.5 ps each side) after the balance, and nothing measured FF.
     - The plan gives the mean's move (base 348.9 to 346.5 ps at SS) and the FF spread after the balance. ``make clock-report`` gives both revisions at both corners and fails when a revision's mean register insertion leaves the band of either clock at either corner.
     - ``make clock-report`` (item ``clock_band``), ``make clock-compare-bad``
   * - C13
     - medium
     - A hold path between a branch swapped to SL and one swapped to R has no margin for SL and R drifting apart beyond the corners.
     - None. Each flavor is timed with its own views at each corner and the same derates, and the kit gives no variation between flavors beyond that. The plan states it.
     - plan, section Clock trees
   * - C14
     - medium
     - The plan said the macro lead covers most of the 50 ps of macro hold, which no lead of -3 to 19 ps does. A lead capped at 14 ps and smaller macro buffers leave more hold to pad on every macro input.
     - Wording corrected: the lead covers part of the 50 ps and hold repair pads the rest. The lead window keeps release 1.0's range, for which the macro pins' setup and hold were closed.
     - plan, section Clock trees; sign-off ``slack`` and ``macros``
   * - C15
     - medium
     - A smaller macro clock buffer has its input net routed again, which moves the other registers on that net after the balance measured them.
     - That net is a tree net, never a trunk net, and the clock report after the ECO measures its registers again. The sign-off's electrical check covers the slew at the macro pin.
     - ``make clock-report`` (macro lead and spread after the ECO); sign-off ``electrical``
   * - C16
     - medium
     - The hold figures were not defined against the 8 ps uncertainty, and the 2 ps between the ECO's 8 ps target and sign-off's 6.3 ps was not stated.
     - The plan states that setup and hold figures are slacks after uncertainty and derates, and gives sign-off's 6.3 ps against the layout timer's 8.2 ps. The integration notes give the figure of each revision.
     - plan, section Clock trees; the sign-off with the record of commit 087300d
   * - C17
     - low
     - The ECO's hold repair runs in functional mode. Scan links across leaf groups that the balance moved apart could miss hold in shift mode.
     - None in the flow. Scan inputs are timed for hold in functional mode as well (the worst end before the ECO was one), and the sign-off times the shift mode on its own.
     - sign-off ``slack`` (both modes)
   * - C18
     - low
     - The derates alone part early and late arrival by 10% of the insertion (about 38 ps at 385 ps), not by 48 to 63 ps.
     - The plan states that the 48 to 63 ps are read from the timer on the routed base and exceed the derates alone, and the balance takes each register's own arrivals.
     - plan, section Clock trees
   * - C19
     - medium
     - A metal-only change cannot rerun the balance or the ECO stage's repairs, which change base layers, and the spares hold no clock buffer of the tree's sizes.
     - The plan states that a metal-only change keeps the tree as it stands, uses spares alone, and needs new base layers for a change to a clock net.
     - plan, section Spare cells
   * - H1
     - info
     - A write of 1 to CTRL bit 3, cycle by cycle: the slave register, the held image bit loaded at a transfer start with ``hresetn`` high, the core copy taken with ``enable``, and a read in the data phase of the write.
     - None needed: the spare wiring follows the RTL, and the crossing keeps the image's bound.
     - bench runs ``registers`` and ``conflicts`` on the patch and, in the sign-off's gate simulation, on the changed netlist; sign-off ``crossings`` and ``slack`` (the path delay group)
   * - H2
     - info
     - The four new flops have no reset pin. The slave bit clears at the first ``hclk`` edge of ``hresetn`` through its AND term, the held bit is reloaded by the first transfer after release, the core copy clears at the first ``clk`` edge of ``rst_n`` and ``halted`` at the second, within the 8 and 16 cycles of the shortest resets.
     - None needed.
     - bench runs ``core_reset``, ``fabric_reset`` and ``reset_sweep``; ``make halt-reset-check`` (four-state)
   * - H3
     - medium
     - The plan said that the stage checks each net that it reads against its source, but eight nets (the read decodes, the image load and the status bit's input) were used unchecked, and the check named only the driving cell, not its function.
     - The stage checks every net that it reads against its driving cell and polarity, and each moved load against the net that it leaves. The plan states that the cells' function rests on the equivalence of the changed netlist with the synthesized patch.
     - ``flow/metal_halt.tcl`` (stops on a mismatch); sign-off ``equiv`` and ``rtl`` of the changed base
   * - H4
     - high
     - The Spare cells rule had a held spare flop take the gated net of its neighbours (the CTRL write gate), but the base's slave and crossing registers sit on ungated leaf nets with a hold mux, and a control bit took three flops and twelve gates from three groups, not three flops and four gates of one.
     - The rule is rewritten: a flop takes its neighbour's leaf net, an AO22 hold mux and an inverter on its QN, a sink may join a leaf net but no buffer may be added, and the per-bit cost and the spares left near the slave are stated.
     - plan, section Spare cells; the stage's report of the spares used
   * - H5
     - medium
     - The plan gave whole-net lengths (30 to 51 um) as the wire added to the four clock leaf nets, and no clock report of the changed block. The new slave register sees hclk at 109.4 ps at FF against a mean of about 100 ps.
     - The added wire is 0.6 to 16.6 um per net, the plan names the nets and their lengths before and after, and ``make halt-clock-report`` measures the changed block against the base and the band.
     - ``make halt-clock-report``
   * - H6
     - low
     - The plan gave +108 ps as the setup slack of the farthest net, which belongs to the clear pulse's path. The farthest net (186 um) keeps +241.8 ps of setup and +108.6 ps of hold.
     - Each path is given its own figure.
     - the stage's extracted timing; sign-off ``slack``
   * - H7
     - low
     - The interface note said that an s_view frame is counted at its last beat, but the error register counts it one cycle later, as on s_tile. The damaged set still cannot start: ``halted`` is set two cycles before ``pending_done``.
     - The note says that the frame is counted in the ``clk`` cycle after its last beat, two or more cycles before its set could start.
     - bench run ``errors`` (the damaged set held), and the swept error against a clear in ``conflicts``
   * - H8
     - medium
     - The hold of the write data into the slave register (+7.9 ps without a buffer in the stage) depends on the port launching at the registers' mean arrival while that register's clock arrives 9 ps later, and the sign-off's fast session read port hold up to 4.9 ps below the flow's in release 1.2.
     - A spare BUFx2 in the write data raises the stage's figure to +20.1 ps. The sign-off at FF decides.
     - the stage's extracted timing; sign-off ``slack`` (func and shift at FF)
   * - H9
     - medium
     - The plan said that the hclk chain grows by two and two clk chains by one with their inversions turned. Chain 15 takes both hclk flops and keeps its inversion, chains 0 and 6 turn. The stage timed only the functional mode, and one new link starts at the first stage of the ``req`` synchroniser.
     - The plan names each join, the chains' new lengths and inversions, and that shift mode is timed by the sign-off. The link after the synchroniser's first stage replaces the base's link from the same stage, so the stage still drives one scan input.
     - ``make halt-scan-check`` (chains 0, 6 and 15 shifted through the changed netlist); sign-off ``slack`` (shift) and ``crossings``
   * - H10
     - medium
     - Figures were given without their run (the 403 ps slew before the far buffer, the 87 rerouted nets, the four-state check, the equivalence), and two costs were unstated: the take net grew from 24.7 to 114.7 um and the tile frame error's from 3.0 to 84.9 um, with 233 ps of slew.
     - The run record of the change gives each figure with its run, the plan states the two costs, and every check that was not run is listed.
     - run record: Halt on frame error
   * - H11
     - high
     - In the final revision with the change, the placement stage's setup repair took out the only buffer of ``s_view_tvalid``, which had met that buffer before ``buffer_ports`` and so got none from it; the port then drove an AND gate directly and the sign-off's electrical check failed (port_buffers).
     - The placement, tree and ECO stages put a buffer of the listed cell back on every input port that setup repair leaves without its one buffer, and keep it from later repair (plan, section Floorplan). The base's and the changed base's DEFs are unchanged by it.
     - whole sign-off of the final revision (electrical, port_buffers); run record: Halt on frame error, section Final revision: the port buffer
   * - E1
     - high
     - The s_tile input register took up to two beats that tile_rx had not taken: a second command beat while an unload waited for m_tile, and the first column beats of a load that waited for its pair. tile_rx acted on a beat only when it took it from the register, so a view set could start on a pair whose load command the port had already taken, a reserved command queued behind an unload was counted in ERR_FRAME and set the halt some 2,000 cycles late, and a load cut on column 0 or 1 was counted only once its pair was free.
     - tile_rx drives ``s_tile_tready`` from one flop and holds a command beat while an operation is valid or the register holds a beat, and a load's column beats until its operation has its pair (plan, section Tile buffers). The interface note states when an unload ends.
     - bench runs ``conflicts`` (phases 20 to 25) and the s_tile order check in every run, both seen to fail on the RTL without the mend, and ``errors`` (phase 3, one-beat frames back to back at one every two cycles); the sign-off's bench and mutants
   * - E2
     - medium
     - A backprojection frame cut among its samples left the last pair that it sent for each row group in view_rx's held register, so its set read the bank's earlier samples for those two channels (frame cut on its beat 65: word 13 of rows 0 to 7 and word 12 of rows 8 to 15).
     - view_rx writes the held pair of each row group into the lower half of its word when the frame ends early, with the upper half masked by the macro's write mask, before the frame counts as received (plan, section Row banks).
     - bench run ``errors`` (phases 20 and 21, cuts on eight beats, the last two read so that every row bank's masked upper half counts), seen to fail on the RTL without the mend and with one bank's mask stuck
