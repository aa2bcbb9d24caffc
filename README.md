# Coffeeberry projector slice

Coffeeberry-PRJ is one slice of a CT reconstruction accelerator: a forward and back projector for flying-focal-spot iterative reconstruction. It projects or backprojects a tile of 16 x 16 voxel columns, one z-plane per lane, against the four source positions of a view, with 16 two-port row banks and four single-port tile buffers. It is one flat block, `coffeeberry`, on ASAP7 at 1.5 GHz, with four 256-bit AXI4-Stream ports and an AHB-Lite slave. The base revision ships without aperture weighting; the final revision adds it as a patch in `eco/`, in the same outline and pins.

![routed layout](doc/layout.png)

The picture is the routed base block of commit 0007c1d (`make picture PICTURE_DEF=build/flow/final/coffeeberry.def`): the 16 row banks across the north under the view pins, the four tile buffers at the south-east beside the tile pins on the east edge, the four M7 corridors kept for the chip's HBM buses (shaded, full die height), and the AHB-Lite, clock, reset and scan pins on the south edge. Standard cells, wires and the supply mesh are not drawn, and the columns of tap cells show as thin vertical lines. `make picture` and `make final-picture` on the release run's routed DEFs of commit 2b98704 drew the same picture byte for byte, since both revisions share outline, macros, pins and corridors. `doc/units.png` shows the placed cells by unit.

**Status. Release 1.0 is commit 2b98704 and release 1.1 is commit b9a03ef.** Release 1.1 adds spare cells for metal-only changes to both revisions and a clock trunk that the flow builds the same way in both, so that the final revision's clock insertion is the base's and it can replace the base at the chip's top (plan, sections Spare cells and Clock trees; record: Spare cells and common clock trunk). One clean-checkout `make signoff THREADS=8 SIGNOFF_FLAGS=--release` of commit b9a03ef ended in SIGNOFF PASS with the release bars on the base revision (29 checks passed, the record included) and on the final revision (30, frozen pins, pin order and outline included), our own checks passed on both, and the final revision's 1,193 pin shapes equal the base's (run record of the releases, section Release 1.1: the release run). Release 1.1 misses three clock figures of release 1.0's base: register spread, macro lead and hold buffers (see Open). Release 1.0 is still built by its own commit.

After release 1.1, commit 087300d adds a clock balance on the routed block (plan, section Clock trees; record: Spare cells and common clock trunk, section Balance after routing). On a working-tree build it meets the three figures in both revisions, and a sign-off subset of its base passed; its clean-checkout `make signoff THREADS=8` with the record (146.4 minutes, memory in use at most 26.3 GB) gave SIGNOFF PASS on the base (28 checks, setup +6.8 ps, hold +6.3 ps) and on the final revision (29, setup +9.3 ps, hold +2.8 ps), our own checks passed on both and the pins equal the base's; `runs/signoff.csv` holds its figures. Its release run is not made, so it is not a release. The final revision's hold at sign-off is thin (+2.8 ps against +7.2 ps in the layout timer).

Release 1.0: both revisions are signed off: one clean-checkout `make signoff THREADS=8 SIGNOFF_FLAGS=--release` of that commit built both from RTL to GDS and hand-off views, passed our own checks on both, and ended in SIGNOFF PASS on each configuration with the release bars (`signoff run --release`): the base revision with 29 checks passed, the final revision with aperture weighting with 30, the frozen pins, pin order and outline included, and nothing open (record: Release 1.0). The final revision's 1,193 routed pin shapes equal the base's.

## Targets and results

The base RTL is frozen at commit 4c1b5d1. The figures of both revisions come from the release run, the clean-checkout `make signoff THREADS=8 SIGNOFF_FLAGS=--release` of commit 2b98704 (158 minutes for both revisions, machine memory in use at most 26.4 GB; record: Release 1.0), unless a row names another run. They equal those of the earlier clean-checkout runs of commits 0007c1d (base) and 0d54630 (final), whose figures `runs/signoff.csv` holds and which the release run's `record` check compared.

| target | specification | base revision | final revision |
|---|---|---|---|
| view-set interval | <= 1,100 cycles | 1,040 (backprojection), 1,030 (forward), bench `workload` | 1,040 with weighting on and off, bench `workload` |
| position-switch latency | <= 8 cycles | 6 (5 backprojection, 6 forward) | 6 with weighting on |
| core clock 666 ps, setup at SS, 5% OCV | no negative slack | +7.5 ps (115,542 timed endpoints) | +13.8 ps (121,590 timed endpoints) |
| hold at FF | no negative slack | +12.1 ps | +5.5 ps |
| setup and hold in the flow (routed, extracted) | | +10.6 ps at SS, +12.7 ps at FF (flow of 0007c1d) | +5.1 ps at SS, +9.8 ps at FF (flow of 0d54630) |
| router violations, DRC, LVS | none | 0 router violations; drc and lvs pass | 0 router violations; drc and lvs pass |
| static IR drop | within 3% per rail | VDD 1.98% (13.9 mV), VSS 1.89% (13.2 mV), an estimate: the macros count their Liberty power plus the limits' macro power (10.2 mW a row bank) | VDD 1.98% (13.8 mV), VSS 1.89% (13.2 mV), an estimate as for the base |
| power at the workload | | 259.7 mW (192.3 mW in the macros, an estimate) | 263.3 mW (an estimate) |
| slew, capacitance, fanout | kit limits | pass | pass |
| size | about 78,000 cells base, about 8% more final | 111,751 synthesized: off the estimate (see Open) | 124,502 synthesized, 11.4% more |
| LANES | 4 to 8, planned 8 | 4 | 4 |
| outline | 52% starting utilisation at 1.3:1, fixed at RTL freeze | 52.02%, core 268.92 x 206.82 um, die 273.24 x 211.14 um (57,692 um2, the goal's limit) | the base's outline, 54.90% of its core |
| pins | final revision's match the base's in layer and position | view north, tile east, the rest south, on M4 to M6, supply on M9 | 1,193 pin shapes equal to the base's (`make final-check-routed`) |
| SLVT share | <= 25% | 8.1% of 129,326 cells (routed, fillers and taps not counted) | 9.2% of 146,275 cells |
| M7 corridors | one third of the core width, free of block shapes | 0.334 (89.7 um), no supply or signal shape on M7 in them | the same |
| scan | 16 chains, one clock domain each | 15 clk chains of 1,826 to 1,827 flops, 1 hclk chain of 301 | 15 clk chains of 1,892 to 1,893, 1 hclk chain of 822 |
| clk insertion at SS / FF (extracted, `make clock-report`) | | clk 273.9 to 353.5 ps / 154.0 to 208.7 ps, hclk 89.7 to 108.2 ps / 47.9 to 58.1 ps; macros 1 ps after to 16 ps before their registers at SS | clk 364.3 to 489.6 ps / 194.7 to 266.8 ps, hclk 157.0 to 194.6 ps / 83.4 to 105.8 ps |
| equivalence | final netlist equal to the RTL | pass (RTL to synthesized, synthesized to final, both jobs) | pass |
| coverage, mutants | sign-off bars | pass (28 of 30, 19 of 20 in control) | pass (29 of 30, 19 of 20 in control) |

Release 1.1, commit b9a03ef, from its release run (167.5 minutes for both revisions, machine memory in use at most 28.8 GB while it ran alone). Its figures equal those of the clean-checkout sign-off with the record of commit 43a5dc5, which has the same flow, and which `runs/signoff.csv` holds:

| figure | base revision | final revision |
|---|---|---|
| setup at SS / hold at FF, sign-off | +5.0 ps / +12.4 ps (115,874 timed endpoints) | +10.3 ps / +13.9 ps (122,140 timed endpoints) |
| static IR drop, power at the workload | VDD 1.98%, VSS 1.89%, 260.2 mW (estimates, as above) | VDD 1.98%, VSS 1.89%, 263.8 mW (estimates) |
| clk insertion, mean over registers at SS / FF | 348.9 / 201.1 ps | 354.6 / 198.6 ps |
| hclk insertion, mean over registers at SS / FF | 182.7 / 98.1 ps | 179.9 / 100.0 ps |
| macro clock pins, mean at SS / FF | 343.6 / 195.2 ps | 352.4 / 196.2 ps |
| clk registers at SS, min to max with derates | 303.6 to 419.1 ps (115.5) | 311.0 to 400.8 ps (89.8) |
| macro lead over their registers at SS | 2.9 ps after to 19.2 ps before | 5.4 to 16.8 ps before |
| hold buffers | 5,195 (release 1.0: 4,467) | 4,928 (release 1.0: 7,622) |
| spare cells | 2,832 in 90 groups, 338.1 um2, 1.65% of the standard-cell area, every cell within 29.9 um of a group | the same groups, 1.53% |

Commit 087300d, after release 1.1, with the clock balance on the routed block, from a working-tree build of both revisions (`make finish final-finish THREADS=4`, then `make clock-report`), not yet from a clean-checkout sign-off:

| figure | base revision | final revision |
|---|---|---|
| clk registers at SS, min to max with derates | 311.8 to 383.6 ps (71.7) | 316.6 to 389.6 ps (73.0) |
| macro lead over their registers at SS | 0.5 to 11.0 ps before | 2.3 to 10.9 ps before |
| clk insertion, mean over registers at SS / FF | 346.5 / 200.2 ps | 353.7 / 198.2 ps |
| hclk insertion, mean over registers at SS / FF | 182.7 / 98.1 ps | 179.9 / 100.0 ps |
| macro clock pins, mean at SS / FF | 343.3 / 195.3 ps | 349.9 / 195.2 ps |
| hold buffers (tree stage and ECO) | 4,074 | 3,986 |
| setup at SS / hold at FF, layout timer after the ECO (extracted) | +5.2 / +8.2 ps | +4.9 / +7.2 ps |
| setup at SS / hold at FF, sign-off subset (`slack`, `electrical`, `corners`, `parasitics` passed) | +6.8 / +6.3 ps | not run |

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

Each layout stage reads the previous stage's database and reruns only when the content of its inputs changes. Results go to `build/`, which is kept out of the repository. On this machine a revision's flow takes about 10 minutes, its own checks about 15 and its whole sign-off run about 64 minutes (base) and about 75 minutes (final), and `make ci` about 25 minutes.

## Tools

The project needs the installed synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), Verilator, OpenROAD, KLayout, Python 3, and the sign-off command `signoff` (configuration in `signoff/`). Only SIGNOFF PASS from `signoff` counts as signed off.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog of the base revision, one module per file |
| `tb/` | top-level testbench, four-state reset and scan-shift benches, simulation models of the two macros |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `eco/` | the final revision: a patch of the RTL, model, testbench and vectors on the base |
| `flow/` | constraints by mode, the layout stages and the frozen outline, macro and pin placement |
| `tools/` | everything specific to the four team tools |
| `scripts/` | own checks (floorplan, corridor, pin and scan targets, clock report, cell count, pictures) |
| `signoff/` | sign-off configuration of each revision, locked limits and open items |
| `doc/` | plan (specification), interface, design review, integration notes |
| `runs/` | run table, records and the figures of the whole sign-off runs (`runs/signoff.csv`) |

## Closed and open

Closed:

- Specification (doc/plan.rst, doc/interface.rst) and design review (doc/design_review.rst): rows R1 to R11, S1 to S4 and D1 to D2 for the base, F1 to F6 for the final revision, each with its test or run.
- RTL freeze at commit 4c1b5d1 with `LANES` = 4. The outline (core 268.92 x 206.82 um, die 273.24 x 211.14 um), macro placement and pin placement are fixed in `flow/`, and the locked limits hold the outline as a goal.
- Release 1.0 at commit 2b98704: one clean-checkout `make signoff` with `SIGNOFF_FLAGS=--release` gave SIGNOFF PASS with the release bars on both configurations and our own checks passed on both (record: Release 1.0). The base revision had passed before from a clean checkout at commit 0007c1d and the final revision at commit 0d54630, with the same figures.
- Clock tree: each macro is clocked one tree stage ahead of its registers and the scan chains are stitched again after the tree by leaf group, which took the hold buffers from 12,822 to 4,467 and the clk insertion over all sinks at SS from 268 to 404 ps down to 274 to 354 ps (record: Clock tree, macro clocks and scan order). The first version of the new stitch changed a function, which the final-netlist equivalence found, and the scan shift check found inverted chains in the final revision; both are mended.
- Scan port budgets: 100 ps in func and 3 ns in shift, the functional ports keeping their budgets in shift, alike in the plan, both SDC files and the sign-off configuration.
- Equivalence: the synthesized netlist equals the RTL, and the final netlist equals the synthesized one by a paired and a free-register job. The failing cases must find a difference: an inverted register gives exit 1, an inverted output gives exit 1 on the free job (the paired job answers 2).
- Placement by unit: `make unit-picture` draws the placed cells by unit (`doc/units.png`). Region guides for the merge accumulators and for geometry were tried and made timing worse, so the flow uses none (record: Placement by unit and placement guides).
- Two-pass forward projection measured: 2,054 cycles a view set at 0.25 mm planes (bench `forward_steps`, FIGURE `viewset_cycles_two_pass`), needed below a plane pitch of 0.347 mm for the bench scanner (plan, section Pipeline and throughput).
- Final revision: specified, reviewed and fixed before the RTL; patch in `eco/final.patch`; 124,502 synthesized cells; routed in the base outline and pins with setup +5.1 ps at SS, hold +9.8 ps at FF and no router violation; its 1,193 pin shapes equal the base's; bench passes with the weighted workload at 1,040 cycles and a switch latency of 6; mutants (29 of 30, 19 of 20 in control) and coverage pass; equivalence from RTL to final netlist and our own checks pass (record: Final revision: aperture weighting in the base outline).
- Hand-off views of each revision by `make views` and `make final-views`, in `build/flow/final` and `build/final/final`: GDS, LEF abstract (the M7 corridors left open), Liberty at SS and at FF written in sessions of their own from an SDC without the port driving cell, SDC, SPEF, netlist and DEF. Integration notes in doc/integration.rst.
- Release 1.1 at commit b9a03ef: one clean-checkout `make signoff` with `SIGNOFF_FLAGS=--release` gave SIGNOFF PASS with the release bars on both configurations, the record check included, and our own checks passed on both (run record of the releases, section Release 1.1: the release run). The record itself came from the clean-checkout sign-off of commit 43a5dc5, which has the same flow.
- Spare cells (release 1.1): 90 groups on a 24 um grid in both revisions, 2,832 cells with tied inputs and open outputs, placed after global placement and kept from every later step, 1.65% and 1.53% of the standard-cell area, every placed cell within 29.9 um of a group. Our floorplan check counts them by type against the flow's list and fails on a moved, removed or connected spare (plan, section Spare cells).
- Common clock structure (release 1.1): a trunk that the flow builds from the floorplan in both revisions, the builder left to the leaves of four quarters, with gate copies per quarter and trims to one insertion per clock. The final revision's mean register insertion now lies within 6 ps of the base's for both clocks at SS and FF, and its macros' within 9 ps, against 116 ps (clk) and 77 ps (hclk) in release 1.0. `make clock-report` prints both revisions side by side (plan, section Clock trees; record: Spare cells and common clock trunk).
- Review of both before the flow change: rows C1 to C10 in doc/design_review.rst. Review of the clock balance after routing, after its flow change and before its sign-off: rows C11 to C19.
- CI (`.ci/run`, about 25 minutes): both revisions side by side, each with vectors, reset check, bench, mutants and coverage through sign-off, synthesis equivalence, the flow through detailed routing, the clock balance and the ECO with the slack and DRC gate, final-netlist equivalence, placed and routed floorplan checks, scan check and `signoff run --early`, each failing case included, then the final revision's pins against the base's, and the failing case of the clock insertion band.

Open:

- Size: the base has 111,751 synthesized cells against the planned 78,000 with `LANES` = 4, 1.6% above the single-level sign-off capacity of about 110,000 cells; the 16 merge accumulators (39,000 cells) and geometry (13,000) do not scale with `LANES`. The final revision has 124,502 cells, 11.4% more than the base against the specification's estimate of 8%, and about 13% above that capacity. `LANES` stays 4 in both.
- The macros have no layout in the kit and are empty in the GDS, and their views are typical-only models, so power, IR drop and the macro timing are estimates.
- The limits' macro power (2 mW a row bank, 3 mW a tile buffer) is added by the sign-off to the power that the macros' Liberty models give at the workload, so each row bank counts 10.2 mW in the drop, about five times the specification's 2 mW. The drop passes with it.
- Forward projection at row steps below 0.5 needs two passes per column, and the view-set interval is then 2,054 cycles (bench `forward_steps`, PERF_VIEWSET alike), 1.87 times the specification's target of 1,100 cycles. For the bench scanner this starts at plane pitches under 0.347 mm; at 0.5 mm the row step runs from 0.720 to 0.988 over a field of view of 93.5 mm radius. With `LANES` = 4 two passes cover every smaller pitch. The host accepts the longer interval, and the sign-off goal covers only the one-pass figure.
- Release 1.1 misses three clock figures of release 1.0's base (record: Spare cells and common clock trunk). Its base's register spread at SS with derates is 115.5 ps against 79.6 ps in release 1.0, and the final revision's is 89.8 ps (115.7 ps in release 1.0). Its base's macro lead runs from 2.9 ps after to 19.2 ps before its registers, against 1.2 ps after to 16.2 ps before. Its base takes 5,195 hold buffers against 4,467; 1,131 of them come from the ECO stage's hold repair, which padded ends that met its margin. Setup at sign-off fell from +7.5 to +5.0 ps. Most of the spread comes with routing, which the balance and trim steps of the tree stage do not see.
- Commit 087300d adds a clock balance after routing: flavor swaps of the clock cells on the extracted block, smaller clock buffers for macros that still lead too far, and an ECO hold repair that pads only the ends that miss its margin. On a working-tree build it gives spreads of 71.7 ps (base) and 73.0 ps (final), macro leads of 0.5 to 11.0 ps and 2.3 to 10.9 ps, and 4,074 hold buffers in the base (table above). The price is hold margin: 8.2 ps in the layout timer and 6.3 ps in a sign-off subset of the base, against 12.4 ps in release 1.1. Its clean-checkout sign-off with the record passed on both revisions (final hold +2.8 ps at sign-off), and the release run of the commit that holds that record is not made. A review of the balance (rows C11 to C19 of the design review) led to corrections of the plan; `make clock-report` now fails when a revision's mean insertion leaves the band that both are built to (C12; added after commit 087300d, so its sign-off with the record does not run it), and a hold path between branches of different flavors has no margin beyond the kit's views and the derates (C13).
- Release 1.0's final revision keeps its larger insertion, about 116 ps (clk) and 77 ps (hclk) above its base at SS, since its tree builder cut its registers into smaller leaf groups with one stage more (record: Clock tree, macro clocks and scan order, section Final revision: why its insertion is larger). The integration notes give each revision's insertion for release 1.0, and one for both from release 1.1 on.
- Mutant survivors: three in the base and two in the final revision, all in base logic, are argued to be unobservable within the specification (run record: Mutants); no test kills them.
- The final revision's bench accepts either revision's identification and CTRL read-back in its base phases and checks the final values in its own phases. Its hresetn sweep is argued, not observed, to hit each hclk cycle of a transfer, since the bench cannot see the handshake, and the host's table rule is tested in its determinate case only.
