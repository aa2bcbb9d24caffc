# Coffeeberry projector slice

Coffeeberry-PRJ is one slice of a CT reconstruction accelerator: a forward and back projector for flying-focal-spot iterative reconstruction. It projects or backprojects a tile of 16 x 16 voxel columns, one z-plane per lane, against the four source positions of a view, with 16 two-port row banks and four single-port tile buffers. It is one flat block, `coffeeberry`, on ASAP7 at 1.5 GHz, with four 256-bit AXI4-Stream ports and an AHB-Lite slave. The base revision ships without aperture weighting; the final revision adds it as a patch in `eco/`, in the same outline and pins.

![routed layout](doc/layout.png)

The picture is the routed base block of commit 0007c1d (`make picture PICTURE_DEF=build/flow/final/coffeeberry.def`): the 16 row banks across the north under the view pins, the four tile buffers at the south-east beside the tile pins on the east edge, the four M7 corridors kept for the chip's HBM buses (shaded, full die height), and the AHB-Lite, clock, reset and scan pins on the south edge. Standard cells, wires and the supply mesh are not drawn, and the columns of tap cells show as thin vertical lines. `make picture` and `make final-picture` on the release run's routed DEFs of commit 2b98704 drew the same picture byte for byte, since both revisions share outline, macros, pins and corridors, and so did `make picture`, run after the release run of commit 33ea0d6 on its build, and on the routed base of commit 24a1f1c, laid out again with release 1.3, in a working copy whose DEF equals that of the record run byte for byte. `doc/units.png` shows the placed cells by unit.

**Status. Release 1.2 is commit 33ea0d6, and both revisions are signed off in it.** One clean-checkout `make signoff THREADS=8 SIGNOFF_FLAGS=--release` of that commit ended in SIGNOFF PASS with the release bars on the base revision (29 checks passed, the record included) and on the final revision (30, frozen pins, pin order and outline included). Our own checks passed on both, and the final revision's 1,193 pin shapes equal the base's (run record of the releases, section Release 1.2: the release run). Against release 1.0, release 1.2 adds spare cells for metal-only changes to both revisions and one clock structure for both: a trunk built from the floorplan and balanced again on the routed block, so that the final revision can replace the base at the chip's top at the same clock insertion (plan, sections Spare cells and Clock trees; record: Spare cells and common clock trunk). Release 1.1 (commit b9a03ef) had the spares and the trunk without the balance and missed three clock figures of release 1.0. Each release is still built by its own commit. Release 1.3 (halt on frame error and two mends of the stream inputs, below) lays both revisions out again and has its record from the clean-checkout run of commit 24a1f1c; its release run is still to be made.

## Targets and results

The base RTL was frozen at commit 4c1b5d1 and has since taken release 1.3's changes, whose figures are in its section below. The table gives release 1.2's figures, from the release run of commit 33ea0d6 (166.0 minutes for both revisions, machine memory in use at most 27.7 GB), unless a row names another run. They equal those of the clean-checkout sign-off with the record of commit 087300d, whose flow release 1.2 has. `runs/signoff.csv` now holds release 1.3's record.

| target | specification | base revision | final revision |
|---|---|---|---|
| view-set interval | <= 1,100 cycles | 1,040 (backprojection), 1,030 (forward), bench `workload` | 1,040 with weighting on and off, bench `workload` |
| position-switch latency | <= 8 cycles | 6 (5 backprojection, 6 forward) | 6 with weighting on |
| core clock 666 ps, setup at SS, 5% OCV | no negative slack | +6.8 ps (115,874 timed endpoints) | +9.3 ps (122,140 timed endpoints) |
| hold at FF | no negative slack | +6.3 ps | +2.8 ps (an input port, see Open) |
| setup and hold in the flow (routed, extracted, after the ECO) | | +5.2 ps at SS, +8.2 ps at FF | +4.9 ps at SS, +7.2 ps at FF |
| router violations, DRC, LVS | none | 0 router violations; drc and lvs pass | 0 router violations; drc and lvs pass |
| static IR drop | within 3% per rail | VDD 1.98% (13.9 mV), VSS 1.89% (13.2 mV), an estimate: the macros count their Liberty power plus the limits' macro power (10.2 mW a row bank) | VDD 1.98% (13.8 mV), VSS 1.89% (13.2 mV), an estimate as for the base |
| power at the workload | | 260.0 mW (192.3 mW in the macros, an estimate) | 263.6 mW (an estimate) |
| slew, capacitance, fanout | kit limits | pass | pass |
| size | about 78,000 cells base, about 8% more final | 111,751 synthesized: off the estimate (see Open) | 124,502 synthesized, 11.4% more |
| LANES | 4 to 8, planned 8 | 4 | 4 |
| outline | 52% starting utilisation at 1.3:1, fixed at RTL freeze | 52.02%, core 268.92 x 206.82 um, die 273.24 x 211.14 um (57,692 um2, the goal's limit) | the base's outline |
| pins | final revision's match the base's in layer and position | view north, tile east, the rest south, on M4 to M6, supply on M9 | 1,193 pin shapes equal to the base's (`make final-check-routed`) |
| SLVT share | <= 25% | 7.9% of 131,654 cells (routed, fillers and taps not counted) | 8.6% of 145,358 cells |
| M7 corridors | one third of the core width, free of block shapes | 0.334 (89.7 um), no supply or signal shape on M7 in them | the same |
| scan | 16 chains, one clock domain each | 15 clk chains of 1,826 to 1,827 flops, 1 hclk chain of 301; the 312 spare flops left out | 15 clk chains of 1,892 to 1,893, 1 hclk chain of 822 |
| spare cells | | 2,832 in 90 groups, 338.1 um2, 1.66% of the standard-cell area, every cell within 29.9 um of a group | the same groups, 1.53% |
| clock insertion at SS, mean over registers (`make clock-report`, extracted) | one figure for both revisions | clk 346.5 ps, hclk 182.7 ps; macros 343.3 ps | clk 353.7 ps, hclk 179.9 ps; macros 349.9 ps |
| clk registers at SS with derates, macro lead | | 311.8 to 383.6 ps (71.7); macros 0.5 to 11.0 ps before their registers | 316.6 to 389.6 ps (73.0); 2.3 to 10.9 ps before |
| hold buffers (tree stage and ECO) | | 4,074 | 3,986 |
| equivalence | final netlist equal to the RTL | pass (RTL to synthesized, synthesized to final, both jobs) | pass |
| coverage, mutants | sign-off bars | pass (lines 99.5%; 28 of 30, 19 of 20 in control) | pass (lines 99.6%; 29 of 30, 19 of 20 in control) |

The three releases, each from its own release run:

| figure | release 1.0 (2b98704) | release 1.1 (b9a03ef) | release 1.2 (33ea0d6) |
|---|---|---|---|
| setup at SS, base / final | +7.5 / +13.8 ps | +5.0 / +10.3 ps | +6.8 / +9.3 ps |
| hold at FF, base / final | +12.1 / +5.5 ps | +12.4 / +13.9 ps | +6.3 / +2.8 ps |
| clk insertion at SS, base / final | 273.9 to 353.5 / 364.3 to 489.6 ps over all sinks | means over registers 348.9 / 354.6 ps | means over registers 346.5 / 353.7 ps |
| clk register spread at SS with derates, base / final | 79.6 / 115.7 ps | 115.5 / 89.8 ps | 71.7 / 73.0 ps |
| macro lead at SS, base | 1.2 ps after to 16.2 ps before | 2.9 ps after to 19.2 ps before | 0.5 to 11.0 ps before |
| hold buffers, base / final | 4,467 / 7,622 | 5,195 / 4,928 | 4,074 / 3,986 |
| spare cells | none | 2,832 | 2,832 |

## Release 1.3 in progress: halt on frame error and stream inputs

Release 1.3 adds a halt on frame error: with CTRL bit 3 (`halt_on_error`) set, a frame that ERR_FRAME counts stops the slice from starting view sets until software clears it, and STATUS bit 5 (`halted`) shows the halt. ID reads 0x434211nn in the base and 0x434212nn in the final revision (interface note, section Halt on frame error). It also mends two faults of the stream inputs that release 1.2 has in both revisions: s_tile took up to two beats ahead of the tile unit, so the order of tile operations and view sets, ERR_FRAME and the halt followed the input register instead of the port, and a backprojection frame cut among its samples lost the last channel pair that it sent for each row group (design review rows E1 and E2, run record: Stream inputs). Both changes are in the base RTL, and both revisions are laid out again from it in release 1.2's outline, macro placement and pin placement, so the base revision's base layers change. The metal-only change that first carried the halt on release 1.2's routed base is no longer built; its patch, start digest, stage and sign-off configuration stand in `eco/metal_halt` and run at commit 2b01dad.

The record is written for both revisions, the release run is not made yet. We cloned commit 24a1f1c into a fresh folder with an empty `build/` and an empty HOME and ran `make signoff THREADS=8`: both layouts side by side, then each revision's own checks and its whole sign-off with `--record`, one at a time. The base gave SIGNOFF PASS (28 checks) and the final revision SIGNOFF PASS (29 checks, frozen pins, pin order and outline included), and our own checks passed on both (run record of the releases, section Release 1.3: laid out again). An earlier run of commit d8a0705 was stopped after the base's own checks, since the clock report put the `hclk` means of both revisions 9.6 and 10.0 ps over their band; commit 24a1f1c balances that mean after routing (plan, section Clock trees).

| figure | base, release 1.2 (33ea0d6) | base, release 1.3 (record run of 24a1f1c) | final, release 1.2 (33ea0d6) | final, release 1.3 (record run of 24a1f1c) |
|---|---|---|---|---|
| whole sign-off | SIGNOFF PASS, 29 checks (release run) | SIGNOFF PASS, 28 checks, record written | SIGNOFF PASS, 30 checks (release run) | SIGNOFF PASS, 29 checks, record written |
| setup at SS, hold at FF | +6.8 ps, +6.3 ps | +8.6 ps (merge accumulator), +5.8 ps (merge accumulator) | +9.3 ps, +2.8 ps | +6.5 ps (port `s_view_tdata[52]`), +7.3 ps (a scan link into a merge accumulator) |
| setup and hold in the flow (finish stage, extracted) | +5.2 ps, +8.2 ps | +6.2 ps, +8.1 ps | +4.9 ps, +7.2 ps | +5.2 ps, +8.2 ps |
| static drop VDD, power | 1.98%, 260.0 mW | 1.97%, 260.0 mW | 1.98%, 263.6 mW | 1.98%, 263.4 mW |
| mutants (control), lines | 28 of 30 (19 of 20), 99.5% | 28 of 30 (19 of 20) in the record run, 29 of 30 (20 of 20) with the bench of 6b14ff8; 99.5% | 29 of 30 (19 of 20), 99.6% | 28 of 30 (19 of 20) in the record run, 29 of 30 (20 of 20) with the bench of 6b14ff8; 99.6% |
| clock means at SS (clk, hclk), macro lead at SS | 346.5 ps, 182.7 ps; 0.5 to 11.0 ps | 354.0 ps, 182.6 ps; 0.7 ps after to 13.6 ps before | 353.7 ps, 179.9 ps; 2.3 to 10.9 ps | 349.8 ps, 182.4 ps; 2.4 to 14.4 ps |
| clock means at FF (clk, hclk) | 200.2 ps, 98.1 ps | 201.6 ps, 96.8 ps | 198.2 ps, 100.0 ps | 206.1 ps, 102.2 ps |
| clk register spread at SS with derates | 71.7 ps | 76.9 ps | 73.0 ps | 75.2 ps |
| hold buffers (tree stage and ECO) | 4,074 | 3,651 | 3,986 | 4,178 |
| scan chains | 15 clk of 1,826 to 1,827, hclk 301 | 15 clk of 1,828 to 1,829, hclk 303 | clk 1,892 to 1,893, hclk 822 | 15 clk of 1,894 to 1,895, hclk 824 |
| synthesized cells, routed cells, SLVT share | 111,751; 131,654; 7.9% | 114,062; 132,835; 7.8% | 124,502; 145,358; 8.6% | 119,912; 139,700; 11.1% |
| pins | | 1,167 signal pins equal to release 1.2's | | 1,193 pin shapes equal to the base's |

The base's signal pins were compared one by one with those that release 1.2's pin stage places (commit 33ea0d6 built to that stage in a working copy); the supply pins come later, with the grid. The final revision's pins are compared with the base's by `make final-check-routed`.

## Building

    make synth            # synthesis at the slow corner
    make place            # floorplan, macros, pins, grid, scan, placement and repair
    make finish           # clock tree, second scan stitch, repair, routing, clock balance and ECO on the routed block, fill
    make gds views        # GDS, abstract, timing views of both corners, SDC and SPEF in build/flow/final
    make check-routed     # floorplan, corridor, pin, scan and SLVT targets of the routed block
    make clock-report     # insertion and skew of both clocks at SS and FF, by branch and macro; both revisions side by side, with the insertion band, when both are built
    make spare-density    # cell area by tile of the spare grid and the spare groups nearest to each unit
    make clock-shape      # stages, cells and leaf nets of both clock trees
    make equiv equiv-final  # synthesized netlist against the RTL, final netlist against the synthesized one
    make scan-check       # shift through every chain of the final netlist
    make reset-check      # four-state simulation: no control output unknown after reset
    make final-TARGET     # any target on the final revision, built from eco/final.patch in build/final
    make signoff          # both revisions from a clean checkout, own checks, then each whole sign-off run
    make signoff SIGNOFF_FLAGS=--release  # the same with the release bars on both whole runs
    make ci               # what CI runs (the test command): both revisions side by side

Each layout stage reads the previous stage's database and reruns only when the content of its inputs changes. Results go to `build/`, which is kept out of the repository. On this machine a revision's flow takes about 10 minutes, its own checks about 15 and its whole sign-off run 60 to 80 minutes, and `make ci` 25 to 40 minutes.

## Tools

The project needs the installed synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), Verilator, OpenROAD, KLayout, Python 3, and the sign-off command `signoff` (configuration in `signoff/`). Only SIGNOFF PASS from `signoff` counts as signed off.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog of the base revision, one module per file |
| `tb/` | top-level testbench, four-state reset and scan-shift benches, simulation models of the two macros |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `eco/` | the final revision (`final.patch`): a patch of the RTL, model, testbench and vectors on the base; in `eco/metal_halt`, the metal-only change of the halt on frame error, outside the build (it runs at commit 2b01dad) |
| `flow/` | constraints by mode, the layout stages and the frozen outline, macro and pin placement |
| `tools/` | everything specific to the four team tools |
| `scripts/` | own checks (floorplan, corridor, pin and scan targets, clock report, cell count, pictures) |
| `signoff/` | sign-off configuration of each revision, locked limits and open items |
| `doc/` | plan (specification), interface, design review, integration notes |
| `runs/` | run table, records and the figures of the whole sign-off runs (`runs/signoff.csv`) |

## Closed and open

Closed:

- Release 1.3 in the RTL of both revisions, record written, release run not yet made: the halt on frame error (interface note with its conflicts and resets, design review rows H1 to H11) and the two mends of the stream inputs (design review rows E1 and E2): `s_tile_tready` from one flop that holds a command beat until the previous operation has ended and a load's column beats until its pair is free, and the masked write of the last pair of each row group when a frame is cut among its samples. Each mend has a bench case that fails on the RTL without it, and the two mutants that survived the first bench in the new logic are caught by two further cases. Both revisions are laid out again in release 1.2's outline, macro placement and pin placement, and both passed their whole sign-off with the record and our own checks in the clean-checkout run of commit 24a1f1c (run record of the releases, section Release 1.3: laid out again; run record: Stream inputs). The metal-only route of the halt is kept in `eco/metal_halt` and runs at commit 2b01dad.
- Specification (doc/plan.rst, doc/interface.rst) and design review (doc/design_review.rst): rows R1 to R11, S1 to S4 and D1 to D2 for the base, F1 to F6 for the final revision, C1 to C10 for the spare cells and the common clock structure, and C11 to C19 for the clock balance after routing, each with its test or run.
- RTL freeze at commit 4c1b5d1 with `LANES` = 4. The outline (core 268.92 x 206.82 um, die 273.24 x 211.14 um), macro placement and pin placement are fixed in `flow/`, and the locked limits hold the outline as a goal.
- Release 1.2 at commit 33ea0d6: one clean-checkout `make signoff` with `SIGNOFF_FLAGS=--release` gave SIGNOFF PASS with the release bars on both configurations, the record check included, and our own checks passed on both (run record of the releases, section Release 1.2: the release run). The record came from the clean-checkout sign-off of commit 087300d, which has the same flow. Releases 1.0 (commit 2b98704) and 1.1 (commit b9a03ef) passed their own release runs in the same way.
- Final revision: specified, reviewed and fixed before the RTL; patch in `eco/final.patch`; 124,502 synthesized cells; routed in the base outline and pins; bench passes with the weighted workload at 1,040 cycles and a switch latency of 6 (record: Final revision: aperture weighting in the base outline).
- Spare cells: 90 groups on a 24 um grid in both revisions, 2,832 cells with tied inputs and open outputs, placed after global placement and kept from every later step, 1.66% and 1.53% of the standard-cell area, every placed cell within 29.9 um of a group. Our floorplan check counts them by type against the flow's list and fails on a moved, removed or connected spare (plan, section Spare cells).
- Common clock structure: a trunk that the flow builds from the floorplan in both revisions, the builder left to the leaves of four quarters, gate copies per quarter and trims to one insertion per clock, then flavor swaps of the clock cells on the extracted routed block and smaller clock buffers for macros that still lead too far. The two revisions' mean register insertions lie within 7.2 ps of each other at SS and 2.0 ps at FF for both clocks, the register spread is 71.7 and 73.0 ps, and `make clock-report` prints both revisions side by side and fails when a mean leaves the band that both are built to (plan, section Clock trees; record: Spare cells and common clock trunk).
- Clock tree: each macro is clocked one tree stage ahead of its registers, and the scan chains are stitched again after the tree by leaf group (record: Clock tree, macro clocks and scan order).
- Scan port budgets: 100 ps in func and 3 ns in shift, the functional ports keeping their budgets in shift, alike in the plan, both SDC files and the sign-off configuration.
- Equivalence: the synthesized netlist equals the RTL, and the final netlist equals the synthesized one by a paired and a free-register job, with the spares left out of the compared copy. The failing cases must find a difference: an inverted register gives exit 1, an inverted output gives exit 1 on the free job (the paired job answers 2).
- Placement by unit: `make unit-picture` draws the placed cells by unit (`doc/units.png`). Region guides for the merge accumulators and for geometry were tried and made timing worse, so the flow uses none (record: Placement by unit and placement guides).
- Hand-off views of each revision by `make views` and `make final-views`: GDS, LEF abstract (the M7 corridors left open), Liberty at SS and at FF written in sessions of their own from an SDC without the port driving cell, SDC, SPEF, netlist and DEF. Integration notes in doc/integration.rst.
- CI (`.ci/run`, 25 to 45 minutes; dry runs of commits 8a29c27 and 24a1f1c from a fresh clone with an empty HOME passed in 38.2 and 43 minutes, the second at low priority beside the final revision's whole sign-off): both revisions side by side, each with vectors, reset check, bench, mutants and coverage through sign-off, synthesis equivalence, the flow through detailed routing, the clock balance and the ECO with the slack and DRC gate, final-netlist equivalence, placed and routed floorplan checks, scan check and `signoff run --early`, each failing case included, then the final revision's pins against the base's, and the failing case of the clock insertion band. The later commits change the bench, whose sign-off subset (bench, mutants, coverage) passed on both revisions at commit 6b14ff8, and documents.

Open:

- Release 1.3 is not declared: its release run, one clean-checkout `make signoff SIGNOFF_FLAGS=--release` of both revisions, is not made yet. The record in `runs/signoff.csv` comes from the clean-checkout run of commit 24a1f1c, whose whole sign-offs ran the bench before commit 6b14ff8 added the cases for two mutant survivors; the release run will be the first whole sign-off with them.
- The base revision's base layers change in release 1.3, since both revisions are laid out again; release 1.2's base masks do not carry it. A metal-only change on release 1.2's routed base was made for the halt alone (commit 2b01dad); the masked write of the cut-frame mend drives 256 mask pins in each row group from new flops, which was not attempted in metal.
- The s_tile input register's skid stage (257 flops) never fills now that tile_rx holds the port; it stays as a guard of its own ready rule. One-beat s_tile frames back to back are taken one every two cycles, against one a cycle in release 1.2.
- ID is unchanged by the stream mends (0x434211nn and 0x434212nn, as for the halt alone), so software cannot tell a slice with the mends from the metal-only changed base of commit 2b01dad, which was never released.
- At SS one macro's clock arrives 0.7 ps after its registers in release 1.3's base (0.5 to 11.0 ps before in release 1.2), and at FF one macro 2.2 ps after in the final revision. The balance aims at 1 to 14 ps before at SS and does not gate the lead.
- The final revision's clk mean at FF is 206.1 ps against the band's 200 ps within 7.5 ps, so 1.4 ps of room, in the record run of commit 24a1f1c (354.0 and 201.6 ps in the base).
- Hold at FF is thin in release 1.2's final revision: +2.8 ps at sign-off on the view stream's input `s_view_tlast`, where the layout timer reads +7.7 ps. The sign-off's fast session counts the input delays from a register pin whose clock arrives 4.4 ps before the pin that the layout's two-corner session takes, and the ECO's 8 ps hold margin covers only the difference of the extractions. Register-to-register ends keep at least 6.6 ps. Timing the ECO's hold repair against the fast corner's own reference pin is not done, since it changes the flow and needs a sign-off with the record and a release run of its own (record: Spare cells and common clock trunk, section Hold at sign-off after the balance). The fast timing view, written without the driving cell, carries a hold requirement of up to 3.3 ps on the view inputs (integration notes, section Port budgets). With the halt on frame error (commit b18e264) the final revision's hold at FF is +6.1 ps at sign-off (`ahb_haddr[6]` into `u_ahb_regs.aperture_index[4]`, again a port input); its hold repair is unchanged.
- CI runs no electrical check on the routed layouts, so an input port left without its buffer, as in the final revision of commit dd57edb, shows only in a whole sign-off or its electrical subset.
- Size: the base has 114,062 synthesized cells in release 1.3 (111,751 in release 1.2) against the planned 78,000 with `LANES` = 4, 3.7% above the single-level sign-off capacity of about 110,000 cells; the 16 merge accumulators (39,000 cells) and geometry (13,000) do not scale with `LANES`. The final revision has 119,912 cells, 5.1% more than the base against the specification's estimate of 8%, and about 9% above that capacity. `LANES` stays 4 in both.
- The macros have no layout in the kit and are empty in the GDS, and their views are typical-only models, so power, IR drop and the macro timing are estimates.
- The limits' macro power (2 mW a row bank, 3 mW a tile buffer) is added by the sign-off to the power that the macros' Liberty models give at the workload, so each row bank counts 10.2 mW in the drop, about five times the specification's 2 mW. The drop passes with it.
- Forward projection at row steps below 0.5 needs two passes per column, and the view-set interval is then 2,054 cycles (bench `forward_steps`, PERF_VIEWSET alike), 1.87 times the specification's target of 1,100 cycles. For the bench scanner this starts at plane pitches under 0.347 mm; at 0.5 mm the row step runs from 0.720 to 0.988 over a field of view of 93.5 mm radius. With `LANES` = 4 two passes cover every smaller pitch. The host accepts the longer interval, and the sign-off goal covers only the one-pass figure.
- A hold path between clock branches of different cell flavors has no margin beyond the kit's views and the derates (design review, row C13).
- Mutant survivors: in the sign-off subset of commit 6b14ff8 one survives in each revision, bit 17 of the op delay line in `u_datapath.late` stuck at 0, which is argued to be unobservable within the specification (run record: Mutants); no test kills it.
- The final revision's bench accepts either revision's identification and CTRL read-back in its base phases and checks the final values in its own phases. Its hresetn sweep is argued, not observed, to hit each hclk cycle of a transfer, since the bench cannot see the handshake, and the host's table rule is tested in its determinate case only.
