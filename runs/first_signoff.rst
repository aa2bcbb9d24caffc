First whole sign-off run
========================

We ran ``signoff run signoff/coffeeberry.toml -j 4`` once on the routed block (RTL of commit 4c1b5d1, flow of commit 03afaf9, ``make gds``), before the structure and crossing entries of commit c6282f3 existed. Our command line gave it 50 minutes, and it stayed below 17 GB.

Checks that passed: lock, size, design, bench, placement, coverage, grid, equiv (final netlist against the synthesized one, scan_en held at 0), lvs (metal and vias traced to the cell pins, macros as black boxes), electrical, parasitics, corners, power, macros, gatesim (24 of 24 runs on both netlists from random starts and all ones), sdc.

Checks that failed, with the report's lines:

::

    FAIL  structure    4 of 6 items passed
            fail constant_output: ... ahb_hreadyout, ahb_hresp
            fail unread_input: 44 unread inputs ... ahb_haddr[0], ahb_haddr[1], ahb_hburst[0] ...
    FAIL  crossings    1 of 2 items passed
            fail unlisted/func: 264 crossings with no [[crossing]] entry
    FAIL  slack        39 of 42 items passed
            fail setup/func/SS: -0.010967 ns ... u_geometry.channel_fraction_late[3] to
                 g_lane[0].u_lane.corner_weight_late[7]; 4 of 57183 endpoints miss
            fail hold/func/FF: -0.001202 ns ... bank[9].u_row_bank.write_data[44] to
                 bank[9].u_row_bank.u_ram/wdata_in[44]; 1 of 57179 endpoints miss
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 24.506 % (at most 3), 172 mV at bank[15].u_row_bank.u_ram
            fail drop/VSS: 10.817 % (at most 3), 75.7 mV at bank[14].u_row_bank.u_ram
    FAIL  rtl          5 of 6 items passed
            fail registers: 96 of 28176 registers' next states differ from the RTL:
                 u_datapath.u_geometry.constant_term[0][10] ...

Diagnosis and next steps:

- structure and crossings: configuration only. The AHB-Lite inputs that the slave ignores, its two constant outputs and the five crossings are now listed (commit c6282f3), and a run of those two checks passes 7 of 7 each.
- slack: the setup miss is the corner-weight product of the geometry output into the lanes, and the hold miss is one bank write-data pin by 1.2 ps. Both are small enough for a scripted ECO on the routed database.
- ir: the worst drop sits at the north-east banks, where the east corridor leaves no M7 straps above them, so their current reaches the M8/M9 mesh only through the narrow M5 and M6 straps. The corridors and the macro grids need to be placed together with the banks.
- rtl: the differing registers are the geometry's constant term and its neighbours, whose bits synthesis holds constant. The equivalence proof of the synthesized netlist passes, so these registers need either a synthesis setting that keeps them as written or a [[retimed]] entry with that proof as its reason.

The 50-minute limit stopped the run before routing, drc, clocks, constrained, exceptions, mutants, goals and record reported, so those checks are unknown for this layout. The next whole run needs about an hour (or ``patience`` in the configuration for the slow checks).
