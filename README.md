# Coffeeberry projector slice

Coffeeberry-PRJ is one slice of a CT reconstruction accelerator: a forward and back projector for flying-focal-spot iterative reconstruction. It projects or backprojects a tile of 16 x 16 voxel columns, one z-plane per lane, against the four source positions of a view, with 16 two-port row banks and four single-port tile buffers. It is one flat block, `coffeeberry`, on ASAP7 at 1.5 GHz, with four 256-bit AXI4-Stream ports and an AHB-Lite slave.

![placed layout](doc/layout.png)

The picture is the placed block (`make picture`): the 16 row banks across the north under the view pins, the four tile buffers at the south-east beside the tile pins, and the power mesh with the four free M7 corridors.

**Status: not signed off.** The design is placed at full size on its floorplan. Clock tree, routing, GDS and the whole sign-off run are open (see Open items).

## Targets and results

Figures come from commit FIGURES_COMMIT unless a row says otherwise.

| target | specification | measured | run |
|---|---|---|---|
| view-set interval | <= 1,100 cycles | RESULT_VIEWSET | bench `workload` |
| position-switch latency | <= 8 cycles | RESULT_SWITCH | bench `workload` (PERF_SWITCH) |
| core clock, setup at SS after placement | 666 ps, WNS within -33 ps | RESULT_WNS | `make place` |
| size | about 78,000 cells (base) | RESULT_CELLS | `make synth` |
| LANES | 4 to 8, planned 8 | 4 | `make synth` |
| starting utilisation | 52% at 1.3:1 | RESULT_UTIL | `make floorplan` |
| SLVT share | <= 25% | 0% | `make synth` |
| M7 corridors | one third of the core width | 0.333 | `make check-floorplan` |
| scan | 16 chains, one clock domain each | 15 clk chains of 1,838 to 1,839 flops, 1 hclk chain | `make check-floorplan` |
| hold at FF, IR drop, DRC, LVS, routing | sign-off | not run yet | |

## Building

    make synth            # synthesis at the slow corner
    make place            # floorplan, macros, pins, grid, scan, placement and repair
    make groute           # global route
    make check-floorplan  # floorplan and scan targets of the placed design
    make early            # sign-off's early constraint run on the placed DEF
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

OPEN_ITEMS
