# Coffeeberry projector slice

Coffeeberry-PRJ is one slice of a CT reconstruction accelerator: a forward and back projector for flying-focal-spot iterative reconstruction. It projects or backprojects a tile of 16 x 16 voxel columns, one z-plane per lane, against the four source positions of a view, with 16 two-port row banks and four single-port tile buffers. It is one flat block, `coffeeberry`, on ASAP7 at 1.5 GHz, with four 256-bit AXI4-Stream ports and an AHB-Lite slave.

![placed layout](doc/layout.png)

The picture is the placed block (`make picture`, commit 4c1b5d1): the 16 row banks across the north under the view pins, the four tile buffers at the south-east beside the tile pins on the east edge, the four M7 corridors kept for the chip's HBM buses (shaded), and the AHB-Lite, clock, reset and scan pins on the south edge. Standard cells and the supply mesh are not drawn.

**Status: not signed off.** The design is placed, clock-tree synthesized and routed at full size on its floorplan, and streams to GDS. Setup misses by 14.5 ps after routing, and the whole sign-off run has not been made yet (see Closed and open).

## Targets and results

Figures come from commit 4c1b5d1 (RTL, testbench and flow up to placement) unless a row names another. The RTL has not changed since.

| target | specification | measured | run |
|---|---|---|---|
| view-set interval | <= 1,100 cycles | 1,040 (backprojection), 1,030 (forward) | bench `workload` |
| position-switch latency | <= 8 cycles | 6 (5 backprojection, 6 forward) | bench `workload` (PERF_SWITCH) |
| core clock, setup at SS after placement | 666 ps, WNS within -33 ps | WNS -3.8 ps, TNS -13 ps | `make place` |
| core clock, setup at SS after routing (extracted) | 666 ps, no negative slack | WNS -14.5 ps, TNS -99 ps | `make finish` (commit 03afaf9) |
| hold at FF after routing | no negative slack | +2.6 ps | `make finish` (commit 03afaf9) |
| router violations | none | 0 | `make route` (commit 03afaf9) |
| clk insertion and skew (extracted, SS) | | 274 to 364 ps at register and macro clock pins | `make finish` (commit 03afaf9) |
| size | about 78,000 cells (base) | 111,771: off the estimate (see below) | `make synth` |
| LANES | 4 to 8, planned 8 | 4 | `make synth` |
| starting utilisation | 52% at 1.3:1 | 52.0%, core 268.92 x 206.82 um | `make floorplan` |
| SLVT share | <= 25% | 0% | `make synth` |
| M7 corridors | one third of the core width | 0.333 | `make check-floorplan` |
| scan | 16 chains, one clock domain each | 15 clk chains of 1,826 to 1,827 flops, 1 hclk chain of 301 | `make check-floorplan`, `make scan-check` |
| static IR drop | within 3% per rail | VDD 24.5%, VSS 10.8% (north-east banks) | first whole sign-off run, `runs/first_signoff.rst` |
| sign-off timing (extracted, all modes and corners) | no negative slack | setup -11 ps at SS (4 endpoints), hold -1.2 ps at FF (1 endpoint) | first whole sign-off run |

## Building

    make synth            # synthesis at the slow corner
    make place            # floorplan, macros, pins, grid, scan, placement and repair
    make groute           # global route
    make finish           # clock tree, repair, routing, fill, final DEF and netlist
    make gds              # GDS of the finished block
    make check-floorplan  # floorplan and scan targets of the placed design
    make early            # sign-off's early constraint run on the placed DEF
    make reset-check      # four-state simulation: no control output unknown after reset
    make equiv            # synthesized netlist against the RTL
    make scan-check       # shift through every chain of the placed netlist
    make ci               # what CI runs (the test command)

Each layout stage reads the previous stage's database and reruns only when the content of its inputs changes. Results go to `build/`, which is kept out of the repository.

## Tools

The project needs the installed synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), Verilator, OpenROAD, Python 3 with NumPy, and the sign-off command `signoff` (configuration in `signoff/`). Only SIGNOFF PASS from `signoff` counts as signed off.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench and simulation models of the two macros |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `flow/` | constraints by mode and the layout stages |
| `tools/` | everything specific to the four team tools |
| `scripts/` | own checks (floorplan and scan targets, cell count, layout picture) |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | plan (specification), interface, design review |
| `runs/` | run table and records |

## Closed and open

Closed:

- Specification (`doc/plan.rst`, `doc/interface.rst`) and design review (`doc/design_review.rst`).
- Bit-exact reference model and the testbench: all twelve runs pass through `signoff run --only lock,design,bench`, with `FIGURE viewset_cycles 1040` and `FIGURE switch_cycles 6`.
- Full-size placement on the designed floorplan, placed WNS at SS within 5% of the period, with scan chains stitched and the floorplan check passing (it fails on the damaged case in `tests/cases/floorplan_bad/`).
- Mutants: 27 of 30 caught over all modules and 19 of 20 in control logic (commit 5632222); the survivors are explained in `runs/mutants.rst`.
- Four-state reset check: no ready, valid, qualified tlast or AHB-Lite response output is unknown after reset (`make reset-check`).
- Equivalence: the synthesized netlist is proved equal to the RTL (`make equiv`, about 30 s); the check fails on a netlist with one register input inverted (`make equiv-bad`).
- Scan: all 16 chains of the placed netlist shift a random pattern through in the four-state simulator (`make scan-check`), and a held chain input fails.
- `signoff run --early` on the placed DEF: lock, placement (taps), sdc, constrained and exceptions pass.

Open (`signoff/pending` lists those that sign-off judges):

- Size: 111,771 cells against the planned 78,000, with `LANES` = 4. The 16 merge accumulators (39,000 cells) and geometry (13,000) do not scale with `LANES`. The block is above the single-level sign-off capacity of about 110,000 cells, so `LANES` may have to drop to 3 at RTL freeze.
- Setup after routing: -14.5 ps at SS on geometry and lane corner-weight paths (`signoff/pending`); no timing repair after routing yet.
- The first whole sign-off run (`runs/first_signoff.rst`, routed block of commit 03afaf9) passed lock, size, design, bench, placement, coverage, grid, equiv, lvs, electrical, parasitics, corners, power, macros, gatesim and sdc. It failed slack (setup -11 ps, hold -1.2 ps), ir (VDD 24.5%, VSS 10.8% at the north-east banks) and rtl (96 geometry registers that synthesis holds constant). structure and crossings failed on missing configuration, which is now in place and passes. A 50-minute limit on our command line stopped it before routing, drc, clocks, constrained, exceptions, mutants, goals and record reported. The macros have no layout in the kit, so they are empty in the GDS. The RTL is not frozen, and the outline is still computed by the floorplan stage.
- Own scripts still to write: skew and insertion delay at every corner, and the corridor check on routed wires.
- Forward projection with more than one pass per column (row steps below 0.5) takes `4 x (1 + 256 k) + 2` cycles a view set, beyond 1,100, as the specification states.
