Coffeeberry projector slice: plan
==================================

The slice forward-projects or backprojects one tile of 16 x 16 voxel columns against the four flying-focal-spot source positions of a view. Each lane holds one z-plane of the slab, so a column is ``LANES`` voxels that share a detector channel and differ in detector row. The block is one flat level, ``coffeeberry``, on ASAP7 at 1.5 GHz, with 16 two-port row banks (fakeregfile_128x64) and four single-port tile buffers (fakeram_256x128). Ports, frames and registers are in the interface note (Coffeeberry projector slice: interface).

Normal operation
----------------

The host loads a tile into a tile-buffer pair over s_tile, then streams view-set frames over s_view. A frame carries the geometry of four source positions and, in backprojection, their detector samples. For each view set the slice visits all 256 columns of the tile once per position, position-major, in serpentine order (x rising on even rows y, falling on odd ones), so consecutive columns are neighbours.

- Backprojection reads the samples of a column's four detector neighbours in two rows for every lane, interpolates them and adds the value to the voxel's running sum. Sums ping-pong between the two tile-buffer pairs, one pass per position, and are back in the work pair after the fourth pass. The tile is unloaded over m_tile when the host asks.
- Forward projection reads each voxel from the work pair, splits it into four bilinear contributions and adds them into the detector bins, which are held in the row banks. At the end of a view set the bins go out as one frame on m_view and the bank half is returned to zero.

View sets run back to back. While one runs on one half of the row banks, the other half is loaded with the next set's samples (backprojection) or unloaded and cleared (forward projection), and the next header waits in the shadow geometry table.

Number formats
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - quantity
     - format
   * - detector sample
     - signed 16-bit integer
   * - voxel, voxel sum, detector bin
     - signed 32 bits, 8 fraction bits, sums taken modulo 2^32
   * - coordinate ``u``, ``v``
     - signed 32 bits, 24 fraction bits (8 integer bits), channel or row units relative to the window corner
   * - interpolation weights ``fu``, ``fv``, ``w11``
     - unsigned 8 bits, weight = value / 256
   * - geometry coefficients
     - as in the interface note, header beats 1 to 6

Geometry
--------

For column (x, y) with x, y in 0 to 15, each function is evaluated exactly in 32-bit two's complement as::

    S = c0 * 2^8 + (cx * x + cy * y) * 2^4 + (cxx * x*x + cxy * x*y + cyy * y*y) * 2^2

which is the function in units of 2^-24. The channel is ``u = S_u``. Plane ``l`` has row ``v_l = S_v0 + l * S_dv``. A coordinate ``S`` is rounded to the weight grid as ``R = S + 2^15``, with integer part ``R >>> 24`` (arithmetic shift) and weight ``R[23:16]``. So ``c`` and ``fu`` come from ``u``, and ``r_l`` and ``fv_l`` from ``v_l``. The corner weight is ``w11 = (fu * fv + 128) >> 8``.

The host fits the coefficients per view, position and tile as a second-order expansion about the tile centre. We keep the error of that fit below 1/1024 of a channel and a row over the tile. The quantisation of the coefficients adds at most 2^-17 + 15 * 2^-21 * 2 + 225 * 2^-23 * 3, about 1.0e-4, to one function. The row of plane ``l`` takes the ``dv`` error ``l`` times, so the top plane of an eight-lane slab can reach about 8e-4, still within 1/512 of the exact projection. The host geometry of the testbench (a cylindrical detector with four focal spots half a channel and half a row apart) gives a largest fit error of 2.1e-4 and a largest evaluated error of 5.8e-4 over 64 tiles across the field of view. The 8-bit weight then rounds it to the nearest 1/256, as both directions do alike.

A lane-column is inside the window when ``0 <= c <= 30`` and ``0 <= r_l <= 14``. Outside it, backprojection adds zero to the voxel and forward projection drops the contributions, and ERR_WINDOW counts the lane-column. The host keeps every lane inside with the rows condition of the architecture: over the tile's columns at one position, ``floor(max(v0 + (LANES - 1) dv)) + 1 - floor(min v0) <= 15``, with the window's corner row at ``floor(min v0)``.

Interpolation and splitting
---------------------------

Both directions use the same three weights on the same three multipliers (32 x 9 bits, two pipeline stages), so the forward and back projectors are exact transposes of each other.

Backprojection of lane ``l`` with samples ``s00 = s(r, c)``, ``s01 = s(r, c+1)``, ``s10 = s(r+1, c)``, ``s11 = s(r+1, c+1)`` of its position::

    d1 = s01 - s00        d2 = s10 - s00        d3 = s11 - s10 - s01 + s00
    value = s00 * 256 + fu * d1 + fv * d2 + w11 * d3
    sum   = sum + value

Forward projection of voxel ``V``, where ``>>>`` is an arithmetic shift (floor)::

    pu = (fu * V) >>> 8     pv = (fv * V) >>> 8     pw = (w11 * V) >>> 8
    bin(r,   c)   += V - pu - pv + pw
    bin(r,   c+1) += pu - pw
    bin(r+1, c)   += pv - pw
    bin(r+1, c+1) += pw

The four contributions add up to ``V`` exactly. Products are formed in full and all sums are taken modulo 2^32.

Row banks
---------

Bank ``b`` holds window row ``b`` of every position. Address bit 6 selects the half and bits 5:0 are ``16p + j``.

- Backprojection: word ``j`` holds the samples of channels 2j to 2j+3 (channel 2j in bits 15:0), so neighbouring words overlap by two samples and every pair (c, c+1) lies in word ``c >> 1`` at offset ``c & 1``. Channels 32 and 33 read as zero. One column reads the same address in all 16 banks, and each lane takes its two rows from the bank outputs. The reads never collide, so backprojection never stalls.
- Forward projection: word ``j`` holds the bins of channels 2j (bits 31:0) and 2j+1 (bits 63:32).

view_rx writes a sample pair into the word below it as the next pair of that row arrives, keeping the previous pair in a register for each bank. Word 15 is written in the free cycle that follows pair 15. When a frame ends early among its samples, the last pair that arrived for each row group is written the same way, into the lower half of its word with the upper half masked by the macro's write mask, so that the pair that never came keeps the bank's value. The frame counts as received only after that write.

Forward accumulation
--------------------

All lanes share the channel, so every contribution to one bank in one cycle falls on the same bin pair (c, c+1).

- Lane-group sum: lanes with equal ``r`` are adjacent, except where ``v_l`` wraps in 32 bits (a row step of -128 rows); lanes that share a row there are summed alike. When lane ``l`` and lane ``l + 1`` share a row, lane ``l`` takes both lanes' contributions and lane ``l + 1`` sends none. For ``dv >= 0.5`` no row holds three lanes, so each bank then receives at most two lane-rows per cycle: the lower row of the group with ``r = b`` and the upper row of the group with ``r = b - 1``. The crossbar adds them into one pair of addends per bank.
- Smaller row steps: the header field ``passes_log2`` makes the sequencer issue each column in ``k`` passes, lane ``l`` contributing only in pass ``l mod k``, so the row step seen in one pass is ``k dv``. Three lanes on one row in a pass are counted in ERR_STEP, and every lane after the first two in lane order on that row is dropped.
- Accumulation window: each bank keeps two word slots in registers. A column needs words ``c >> 1`` and ``(c + 1) >> 1``. A needed word that is not in a slot replaces the slot whose word is not needed, and the replaced word is written back. The add into a slot, with the choice between the slot's own value and an entering word, closes in one cycle, since consecutive columns hit the same bins.
- Fetch ahead: all banks share the channel, so one tag tracker decides every slot replacement for all banks, six cycles before the add, from the channel sequence alone. Each replacement fetches the entering word from all banks at once into a fetch queue, one entry per replacement in flight. Every write-back compares its address with every queue entry and with the fetch issued in the same cycle, and overwrites the data of each match, so a word that leaves and comes back is never taken stale from the bank. Each bank uses at most one read and one write per cycle.
- Steps: consecutive columns of one position must be at most two channels apart, so at most one word enters per column. A larger step is counted in ERR_STEP and the bins of that view set are not valid.
- Position switch: before the first column of each position the sequencer issues one preload cycle with the first column's coordinates and no contributions, which fetches the first word, and the first column fetches the second. After the last column of a view set two flush cycles write both slots back.

The fetch for a position's first column is issued from the geometry output, ahead of the multipliers, which keeps the switch latency within the limit of 8 cycles.

Tile buffers
------------

Pair A is T0 and T1, pair B is T2 and T3. T0 and T2 hold lanes 0 to 3, T1 and T3 lanes 4 to 7, at address = column index. Backprojection position ``p`` reads the pair ``work_pair XOR (p & 1)`` and writes the other. The old sum is read as late as the pipeline allows, so the distance from a column's tile read to its tile write is small. Because the macros are single-port, the sequencer leaves that distance as idle cycles before the first column of each backprojection position. Forward projection reads the work pair only, and the other pair is free for tile loads and unloads.

tile_rx drives ``s_tile_tready`` from one flop, as view_rx does for ``s_view_tready``. It holds a frame's command beat while a tile operation is valid or the input register holds a beat, and a load's column beats until its operation has its pair, so the port takes a beat only when tile_rx acts on it in the next cycle, and the order of tile operations and view sets, ERR_FRAME and the halt follow the port. A load into the pair that no view set uses takes its first column beat two idle cycles after its command beat, then one a cycle.

Pipeline and throughput
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - event (op issued in cycle 0)
     - backprojection
     - forward
   * - channel ``c`` and ``fu`` registered
     - 4
     - 4
   * - lane rows ``r_l``, ``fv_l``, ``w11`` and window flags registered
     - 5
     - 5
   * - row-bank read request (gather or fetch)
     - 4
     - 5
   * - row-bank read address at the bank pins
     - 5
     - 6
   * - row-bank read data registered
     - 7
     - 8
   * - voxel tile read request
     -
     - 1
   * - add into the window, write-back request
     -
     - 10
   * - old-sum tile read request
     - 9
     -
   * - new-sum tile write request
     - 13
     -
   * - ``set_done`` after the set's last op
     - 14
     - 11

A view set issues ``4 x 256`` columns. The steady-state interval between view-set starts is ``4 x (256 + B) + F`` cycles, with ``B`` idle or preload cycles before each position and ``F`` flush cycles.

- Backprojection leaves ``B = 4`` idle cycles, the distance from a column's old-sum read (cycle 9) to its new-sum write (cycle 13), so the interval is 1,040 cycles.
- Forward projection issues one preload op (``B = 1``) and two flush ops (``F = 2``), so the interval is 1,030 cycles with one pass. With ``k`` passes it is ``4 x (1 + 256 k) + 2``, which the host accepts for row steps below 0.5.
- The switch latency is the read address at the pins less the issue cycle: 5 cycles in backprojection and 6 in forward projection, so PERF_SWITCH reads 6 after a workload in both directions.

The targets are at most 1,100 cycles for the view-set interval and at most 8 cycles for the switch latency.

The row step is ``dv = D p / (rho h)``, with plane pitch ``p``, detector row pitch ``h``, source-to-detector distance ``D`` and ``rho`` the in-plane distance from the source to the voxel. The testbench scanner has ``D`` = 1,085.6 mm, a source radius of 595 mm, ``h`` = 1.095 mm and ``p`` = 0.5 mm, and its tiles reach 93.5 mm from the axis. Over that field of view ``dv`` runs from 0.720 on the side away from the source to 0.988 on the side near it, and one pass is enough. ``dv`` drops below 0.5 somewhere in the field of view once the plane pitch is under 0.347 mm, and everywhere under 0.253 mm. Below 0.347 mm the host must ask for two passes, and the interval becomes 2,054 cycles, 1.87 times the specification's target. The testbench measures 2,054 cycles at 0.25 mm planes (run ``forward_steps``, FIGURE ``viewset_cycles_two_pass``), and PERF_VIEWSET reads the same. With ``LANES`` = 4 a pass holds only two lanes, so two passes also serve every smaller pitch. Result frames of successive views can start one cycle early or late on m_view, because the unload reads give way to the fetches of the running set.

Performance counters
--------------------

PERF_SWITCH (8 bits, saturating) is the largest number of cycles from the issue of a position's first column (the cycle in which it enters the geometry unit) to the cycle in which its first row-bank read address is at the bank pins: the gather read in backprojection, the first fetch in forward projection. Every position's first column makes this read, inside the window or not. PERF_VIEWSET is the number of cycles between the first column issues of the last two view sets. Its timer runs on through a clear, so the first start after a clear records the interval from the previous start. It reads 0 until two view sets have started since ``rst_n``.

Clocks and resets
-----------------

``clk`` drives every register but the AHB-Lite slave, and every macro clock pin. Each lane, the merge accumulators and the stream units are gated by clock gates (kit ICG behind the ``clock_gate`` wrapper) whose test enable is ``scan_en`` and whose enable is ORed with the domain's reset, so gated registers see edges during reset.

``hclk`` drives only ``ahb_regs``. The register image crosses to ``clk`` by a toggle handshake through two-flop synchronisers with the data held (a qualified crossing): the hclk side toggles ``req`` with the control image held, the clk side takes the image, copies its status words into a held image and toggles ``ack``, and the hclk side copies the status on ``ack``. The hclk side starts the next transfer at once, so the image is refreshed continuously, and it changes the held image only after the acknowledge.

- ``rst_n`` is released through ``reset_sync`` on ``clk``, and control registers use the synchronised reset synchronously. Only ``reset_sync`` has asynchronous-clear flops, outside the scan chains. Data registers have no reset.
- ``hresetn`` is used directly by ``ahb_regs`` as a synchronous reset, so a transfer in the first cycle after release is taken.
- Neither reset acts in the other domain as a reset. Each side publishes an ``alive`` flag, which crosses through a synchroniser. While the core's flag is low the hclk side holds ``req`` at 0 and marks the status stale. While the fabric's flag is low the clk side holds ``ack`` at 0 and follows ``req`` without taking it. The first transfer after either reset therefore carries the whole image.
- Minimum lengths: ``rst_n`` 16 ``clk`` and 8 ``hclk`` cycles, ``hresetn`` 8 ``hclk`` and 8 ``clk`` cycles. They cover the synchroniser (2 cycles), the clock-gate latch, the clearing of the pipeline valids, and the round trip of the alive flags, which must finish within the reset so that no transfer is in flight when the other side comes back.

Clock trees
~~~~~~~~~~~

Both revisions have the same clock structure, so the chip's top can balance its clock to one insertion whichever revision it places. The trunk of each clock is built by the flow from the floorplan (``flow/clock_trunk.tcl``), and the tree builder only builds the leaves below the trunk's taps.

- ``clk`` enters at the south centre. A root buffer beside the pin drives a buffer at the centre of the core, about 100 um north, which drives four taps, one for each quarter of the core (134 x 103 um). A tap stands at the centre of its quarter. The south-east quarter's centre falls on the first tile buffer, so its tap moves past the buffer's west edge and stands at (185.9, 53.7), beside the tile registers and the lanes' east end. The view registers above the bank row belong to the two northern taps and the tile stream registers to the eastern ones. The border between the southern and northern quarters runs through the band of merge accumulators under the bank row, so many one-cycle paths from the crossbar into the merges cross it. They share only the root and the centre buffer, and the derates on the rest cost them about 15 ps against a path inside one quarter.
- Every register and clock gate on ``clk`` is moved to the tap of its quarter before the builder runs. A clock gate whose registers lie in several quarters gets a copy in each of them, placed at the centre of its registers there, with the same enable and test enable. A gated branch is then as local as the rest of its quarter, and the builder balances it against the quarter's ungated registers.
- The trunk cells are BUFx16f, placed by the script, legalised with the other cells and kept from every later step. A point that falls on a macro moves sideways past the macro's nearer edge. The builder adds an inverter pair after the centre buffer, because the wire to a tap is long.
- The macro clock pins are taken off the net while the builder runs and are hung on the tree afterwards. Each macro takes its clock from the input net of the buffer that drives its nearest leaf buffer, or from the leaf buffer's own input where that net is a trunk net, through a BUFx12f of its own beside that buffer, so it arrives about one leaf stage ahead of the registers that drive its inputs. That lead covers part of the 50 ps of hold that the macro pins ask for, and hold repair pads the rest. The macros are hung before the balance and trim steps below, which therefore see their load.
- ``hclk`` has a root buffer beside its pin and one tap at the centre of its registers, which stand together by the AHB-Lite pins. Its registers and clock gates move to the tap.

Sixteen taps in two steps of four were tried first. They gave 104 ps between the earliest and the latest register at the tree step (derated, layout timer) against 84 ps with four taps, because more of the one-cycle paths then cross a border that only the root and the centre buffer share. With the builder alone (the tree of release 1.0) the final revision's registers sat one stage deeper than the base's.

After the builder, three steps bring the insertion to a stated value (``flow/clock_insertion.tcl``). First, a clock gate whose registers arrive more than 12 ps before the mean of its tap's registers gets delay buffers at its clock input, since the builder may leave one gated branch a stage shallower than the next, which costs hold buffers between them. Second, a tap whose registers arrive more than 12 ps before the latest tap's gets delay buffers at its input. Last, each root takes delay buffers at its input, and its own size is chosen from BUFx8 to BUFx24, until the mean late arrival of the clock's registers at SS, with the placement's wire estimate, is nearest to the target below. The root's delays are common to every sink of their clock and add no skew. The targets lie a few picoseconds above the later revision's own insertion, so each revision takes only the delay that it lacks.

Where no delay buffer lands within 4 ps over the target and 10 ps or more are missing, the root takes the buffer that comes nearest only if it comes nearer than none; before release 1.3 it took a BUFx16f there, which left the final revision with the halt on frame error 13 ps over its target and its routed clk means outside the band (run record: Halt on frame error). The base never reaches that case, and its build is unchanged.

The steps are set at SS. At FF a delay buffer adds about half of its SS delay, while the branches that it balances differ by wire as well as cells, so the balance at FF is looser than at SS. The routed figures at both corners come from ``make clock-report`` (table below), and the root trim adds at most a few picoseconds of spread, since its delay is common.

Routing moves the branches apart again. On the routed base of release 1.1, geometry's two largest beat gates (240 registers each, spread over 76 x 92 um) arrived 31 ps after their tap's mean, where at the tree step the gate balance had found them more than 12 ps early and given each a delay buffer, and the register spread at SS with derates grew from 84 ps at the tree step to 115.5 ps. Two steps on the routed block, from commit 087300d on (release 1.2), take it back:

- A balance stage (``flow/balance.tcl``) reads the extracted block at SS alone and swaps the threshold-voltage flavor (R, L or SL) of clock cells below the taps, gate copies and gate delay buffers included. The flavors of a cell share its footprint and pins, so no cell moves and no wire changes. Each register should arrive within a window centred between the mean late and mean early arrival, and each macro clock pin should lead the registers that drive its inputs by 1 to 14 ps. The window narrows from 84 to 70 ps. Each round keeps every swap that lowers the picoseconds outside by half a picosecond or more, as long as no two swaps share a sink.
- The same stage then brings the ``hclk`` registers' mean (midway between early and late arrival at SS, as the clock report takes it) within 3 ps of 185 ps in the layout timer, by flavor swaps of the cells that every ``hclk`` register passes: the trunk's root, its trim buffers and the first buffer below them. Such a swap moves every register alike. ``hclk`` has no window balance, and its routed mean moves with the placement of the AHB-Lite slave: the base laid out again with the halt and the stream mends came out at 190.6 ps in the clock report, 9.6 ps over the 181 ps that both revisions are built to. The layout timer reads that mean about 4 ps later than the clock report, hence 185 ps. ``clk`` keeps the mean that its window balance leaves.
- In the ECO stage, a macro whose clock buffer is already of the slowest flavor and still leads by more than 14 ps gets a smaller buffer that fits the same place, and its two nets are routed again. Its input net is a tree net, never a trunk net, and the clock report after the ECO measures that net's other registers again.
- The ECO stage's repairs follow: slew, setup with a margin of 5 ps and hold with a margin of 8 ps. A swap that moves a branch earlier or later takes or gives setup on the paths that it captures or launches, and the setup repair mends what the balance costs. Setup and hold figures are slacks at SS and FF after the uncertainties and derates.

The spread of 79.6 ps that the base had in release 1.0 leaves only about 24 ps for the registers' late arrivals to differ, since the timer parts a register's early and late arrival at SS by 48 to 63 ps (56 ps on average, read on the routed base at an insertion of about 385 ps). That is more than the derates' 10% of the insertion, so the balance takes each register's own early and late arrival from the timer. The last window, 70 ps, asks for about 14 ps. The balance ends above it, at about 72 ps, where the cells above the outlying registers have no faster or slower flavor left. The ECO's hold repair then pads only the ends that miss 8 ps. Without that limit it had also padded ends that met the margin, 1,277 buffers on the balanced base where 5 ends missed. Sign-off's hold slack in the base falls from 12.4 ps to 6.3 ps, 1.9 ps under the layout timer's, and the integration notes state it for the chip's own timing.

The window follows each revision's own mean, so the balance moves the mean a little: the base's ``clk`` registers went from 348.9 to 346.5 ps at SS, still inside the 352 ps with 7.5 ps that both revisions are built to. The balance reads SS alone, and the spread at FF narrowed with it (base 60.7 to 48.8 ps). Each flavor is timed with its own views at each corner and the same derates, and the kit gives no variation between flavors beyond that, so a hold path between branches of different flavors has no further margin. The lead window keeps release 1.0's range, for which the macro pins' setup and hold were closed.

.. list-table:: Insertion, mean over the registers (targets in ``flow/clock_insertion.tcl``, routed figures from ``make clock-report`` on the layouts of commit 01b9a3f and on the clean-checkout build of commit 43a5dc5, which gave the same, base and final)
   :header-rows: 1
   :widths: 16 24 30 30

   * - clock
     - built to (tree step, SS, wire estimate)
     - routed and extracted, SS
     - routed and extracted, FF
   * - ``clk``
     - 392 ps
     - 352 ps within 7.5 ps (348.9 and 354.6 ps)
     - 200 ps within 7.5 ps (201.1 and 198.6 ps)
   * - ``hclk``
     - 206 ps
     - 181 ps within 7.5 ps (182.7 and 179.9 ps)
     - 99 ps within 7.5 ps (98.1 and 100.0 ps)

Routing and extraction take the figures below those of the tree step, alike in both revisions. The tolerance of 7.5 ps each side keeps the two revisions within 15 ps of each other. The macro clock pins' mean lies within 9 ps between the revisions (343.6 and 352.4 ps at SS, 195.2 and 196.2 ps at FF). ``make clock-report`` gives insertion and skew at both corners for all sinks, the registers alone, each gated branch and each macro, and prints both revisions side by side when both are built. The port budgets are held against the registers' mean arrival (SDC helper ``at_mean_arrival``), so the common delay moves the port timing with the clock.

Against the tree of release 1.0 the final revision gained on every clock figure, and the base lost on three (run record: Spare cells and common clock trunk). The base's register spread at SS with derates grew from 79.6 to 115.5 ps (the final's is 89.8 ps), its macros arrive between 2.9 ps after and 19.2 ps before their registers (1.2 ps after to 16.2 ps before), and it takes 5,195 hold buffers (4,467). Most of the spread comes with routing, after the steps above. Release 1.1 keeps these figures. From commit 087300d (release 1.2) the balance after routing brings the spread to 71.7 ps (base) and 73.0 ps (final), the macro leads to 0.5 to 11.0 ps and 2.3 to 10.9 ps before their registers, and the base's hold buffers to 4,074 (run record: Spare cells and common clock trunk, section Balance after routing).

Scan
----

Sixteen chains, each within one clock domain, are stitched by location after global placement and stitched again after the clock tree, so that a shift link stays inside one leaf group of the tree wherever the chain lengths allow (1,137 of 27,682 links cross a group at the flow of this revision). A link inside a leaf group has almost no skew and needs no hold buffer. Chains 0 to 14 hold the clk flops (1,826 or 1,827 each at commit 4c1b5d1) and chain 15 the 301 hclk flops. No chain ends on the first stage of a synchroniser, and the reset synchronisers stay out of the chains. The ASAP7 scan flop has only QN, so chains invert. ``scan_en`` gets a buffer tree. In mode ``shift`` both clocks run at 10 ns and ``scan_en`` is held at 1 by case analysis, in ``func`` at 0. The scan ports get 100 ps each way in ``func``, where they carry no data and the budget only keeps them timed, and 3 ns in ``shift``, where the tester's pads and the chip's wiring take that much of the 10 ns period. The functional ports keep their functional budgets (330 ps, 270 ps and 0.9 ns) in ``shift``.

Size
----

Trial synthesis of the first complete RTL at the slow corner gave 151,221 cells with ``LANES`` = 8, 117,781 with 4 and 101,178 with 2, so each lane costs about 8,300 cells and about 85,000 cells do not depend on ``LANES``. We set ``LANES`` = 4, the value in 4 to 8 nearest 78,000 cells. The design is far off the planned size: the 16 merge accumulators alone take 39,000 cells (two 64-bit slots, a five-entry fetch queue and two adders for each bank), and geometry 13,000.

.. list-table:: Cells by unit, ``LANES`` = 4 (``make synth``, commit of this note)
   :header-rows: 1
   :widths: 60 20

   * - unit
     - cells
   * - merge accumulators (16)
     - 39,230
   * - lanes with their multipliers (4)
     - 20,515
   * - geometry
     - 13,323
   * - row-bank wrappers (16)
     - 7,410
   * - top-level muxes and glue
     - 5,658
   * - datapath pipeline and crossbar
     - 7,359
   * - stream slices (4)
     - 7,731
   * - tile-buffer wrappers (4)
     - 3,188
   * - stream units, sequencer, counters
     - 5,320
   * - AHB-Lite slave and register crossing
     - 1,588
   * - total
     - 111,751

The total is 27,700 registers, 24.7% LVT and 75.3% RVT cells, and no SLVT. It lies 1.6% above the single-level sign-off capacity of about 110,000 cells. We keep ``LANES`` = 4: the whole sign-off of the routed block ran in about 60 minutes with four cores, and ``LANES`` = 3 would cut the slab below the accepted range of 4 to 8. Synthesis maps to LVT and RVT only. The layout's timing repair may take SLVT cells where paths stay short after the clock tree, within the limit of 25% of the cells.

Floorplan
---------

The outline follows from the base netlist: standard cells counted as the scan flops that replace them (18,820 um2) plus the 20 macros (10,112 um2), at 52% utilisation and 1.3:1. The core is 268.92 x 206.82 um inside a 2.16 um margin, rounded to the site and to pairs of rows, so the die is 273.24 x 211.14 um. It is fixed since RTL freeze in ``flow/outline.tcl``, with the macro placement in ``flow/macro_placement.tcl`` and the pin placement in ``flow/pin_placement.tcl``.

- The 16 row banks (8.36 x 33.6 um) stand in one row of R0 macros across the north, each with a 4.5 um channel on its west side for its M4 pins, under a 12 um strip for the view stream registers. The row spans about 210 um, so it fits the core width.
- The four tile buffers (16.72 x 84 um) stand in one row at the south-east corner, each with a 5 um pin channel, beside the tile pins on the east edge.
- View pins are on the north edge in bit order above the banks that use them, tile pins on the east edge above the tile buffers, and AHB-Lite, clocks, resets and scan on the south edge.
- Every input port that the logic reads meets one buffer before any logic, clocks and ``scan_en`` aside. Setup repair may take such a buffer out where the port's path is short of time, so the placement, tree and ECO stages put a buffer of the first one's cell back and keep it from later repair (``flow/port_buffers.tcl``). Since release 1.3 this holds the buffer of ``s_view_tvalid`` in the final revision; the base keeps every port buffer without it.
- The grid has M1/M2 rails, M5 straps (0.12 um at 5.4 um pitch), M6 straps (0.288 um at 2.7 um), M7 straps (0.544 um) between the corridors, M8 straps (1.6 um at 5.4 um) and M9 straps (1.6 um at 21.6 um), which are the supply pins. Each span of M7 between two corridors has two VDD/VSS pairs at each end and pairs at most 21.6 um apart inside it. Each tile buffer has M5 straps at 2.16 um over its M4 supply pins, and each row bank M5 straps at 1.08 um and M7 straps at 4.32 um.
- A row bank draws its current at its middle, and a bank under a corridor is fed sideways on M6 from the corridor's edges. In a band of 16 um around the middle of the bank row the M6 straps stand at 0.9 um.
- Four M7 routing blockages run the full die height and add up to one third of the core width. They are placed where a global route without them shows the least vertical demand (``make corridors``). No supply shape, via or signal wire lies in them, so the supply crosses them on M6.

We give the placer no region. In the routed block of the flow at commit 7ef33f5 (``make unit-picture``, picture ``doc/units.png``) the lanes fill the south of the core west of the tile buffers, with the crossbar among them, and geometry lies in the north-east below row banks 12 to 15, about 110 um east and 95 um north of the lanes it feeds. The merge accumulators form one band 40 to 70 um below the bank row over the western half of the core. Only merges 2, 6 and 7 lie within 10 um of their own bank in x, and merges 8 to 15 sit 39 to 165 um west of theirs (merge 12 at x = 32 um, its bank at 197 um), with the wrapper cells of their banks pulled west as well. The view units and slices lie along and below the bank row by the view pins, the tile units and slices beside the tile buffers and the east edge, the AHB-Lite slave, register crossing and counters in the south-west corner by their pins, and the sequencer beside the merge tracker between geometry and the merge band. We tried regions that hold merge ``b``, with and without bank ``b``'s wrapper, to a column under bank ``b``, and one that holds geometry to the west edge (run record: Placement by unit and placement guides). The columns made placement repair end at -623 ps and -322 ps against +9.1 ps without them, and the geometry region at -5.8 ps. The one-cycle paths run between the lanes, the crossbar, the merges and the wrappers' registers, while the macro side of each wrapper is registered at both ends and keeps 120 ps or more of setup slack, so the placer keeps the merges beside the lanes and spends the distance on the macro paths. The flow therefore gives no unit a placement guide.

Spare cells
~~~~~~~~~~~

Once the base layers are fixed, a functional fix or a timing repair can only be made in metal, so both revisions carry the same pattern of unused cells for it (``flow/spares.tcl``). The mix of a group follows from the changes that this block can be expected to need:

.. list-table:: One spare group
   :header-rows: 1
   :widths: 22 8 70

   * - cell
     - count
     - use
   * - SDFHx1
     - 4
     - a new control bit: its AHB-Lite register (hclk), its bit in the held image (hclk) and its received copy (clk), or two flops of a synchroniser where a bit needs a crossing of its own
   * - AO22x1
     - 2
     - the bit's read-back into the AHB-Lite read mux, or a data bit muxed with another
   * - AND2x2, OR2x2
     - 2 each
     - an address decode, or a term added to a start or enable condition
   * - NAND2x1, NOR2x1
     - 3 each
     - a gate added in a control path, or a condition inverted
   * - AOI21x1, OAI21x1
     - 1 each
     - a condition with a reset or an override in one gate
   * - XOR2x2
     - 2
     - a data bit or a polarity inverted under control
   * - INVx2
     - 3
     - a select or a level inverted
   * - BUFx2
     - 3
     - hold repair on a rewired net
   * - BUFx4f
     - 2
     - slew repair on a rewired net that runs to the next group
   * - TIELOx1
     - 4
     - the group's ties, each to a quarter of its inputs

A group is 32 cells, 3.95 um2 of area and 14.63 um of row width. The groups stand on a grid with a pitch of 24 um in both directions, starting 12 um inside the core, which puts a group within 24 um (Manhattan) of any point between four of them. The flow places them after global placement, so that legalisation, timing-driven repair and the tree work around them: each group takes free sites in the rows nearest to its grid point, in a window 7.56 um wide centred on it, and is fixed there. Sites are found by query of the rows, the taps and the macros. A grid point inside a macro or in a pin channel of the bank row gets no group. The rows in the tile buffers' pin channels are 0.92 um wide, narrower than a flop, so a group there holds the cells that fit and no flops. This gives 90 groups (78 with flops) and 2,832 cells in both revisions.

Global placement spreads the logic at a target density of 0.60, so outside the macros the cell density is nearly even, and an even grid follows it. On the placed base revision (``make spare-density``) the cell area per 24 um tile of the core, macros and channels left out, has a median of 53.5% and a maximum of 61.3% of the tile, and only tiles at the core's edge fall far below that (12.4% at least). Every dense unit has several groups nearest to its cells: 26 for the lanes, 34 for the merge accumulators, 25 for geometry, 50 for the stream units and 4 for the AHB-Lite slave and the register crossing.

- Every input of a spare, the flops' clock, scan input and scan enable included, goes low through one of its group's tie cells, and every output is left open. A spare flop is on no clock and in no chain, so it draws no clock power and shifts nothing.
- The kit has no flop with an enable. Where the registers that a spare flop joins sit on a gated net, the flop takes that net and needs no feedback mux. In the base revision the control registers of the AHB-Lite slave and the register crossing sit on ungated leaf nets with a hold mux, so a spare flop there takes the leaf net of the register beside it, an AO22 as its hold mux and an inverter on its QN. A sink may join a leaf net in metal, but no clock buffer may be added. A flop can join a chain by cutting the link next to it in metal, which turns the chain's inversion, so the shift check takes the new length and polarity from the changed netlist.
- A control bit with its register, held-image bit, received copy, three hold muxes (AO22) with their inverters, two reset terms (AND2) and a read-back of two AND2 and an OR2 takes three flops and twelve gates, which is more than one group holds (two AO22 and two AND2). The halt on frame error took these from groups 02_00, 02_01 and 03_00, and left group 02_00, next to the slave, with no AO22, AND2 or OR2, so a later change of the slave starts from groups 24 um or more away. The 12 groups in the tile buffers' channels have no flops, so the flops nearest to the channels' cells are those in the rows above the tile buffers, up to 70 um away.
- The spares are placed fixed and are marked don't-touch after wiring, so detailed placement, repair, the tree builder, hold repair and the ECO stage neither move, size, buffer nor remove them.
- A metal-only change reruns neither the clock balance nor the ECO stage's repairs, which change the base layers. It keeps the tree as it stands and uses spares alone. The spares hold no clock buffer of the tree's sizes, so a change to a clock net needs new base layers. The scan stitch and reorder take flops by their clock domain, and the domain script leaves the spare flops out by name.
- Every spare is named ``spare_CC_LL_CELL_N`` (grid column, grid line, cell, index) and its ties ``spare_CC_LL_tieN``, so a change finds the nearest group by query (``get_cells spare_*``) or from the list that the flow writes beside the database (``spares.txt``, name, cell and place).
- Our floorplan check (``make check-floorplan``, ``make check-routed``) counts the spares by cell type against that list and fails when one is missing, moved, resized or connected to anything but its ties. It also measures the spare area against the standard-cell area (fillers, taps and spares not counted), which must lie between 1% and 2%, and the distance from every placed cell to the nearest group's centre, which must be 40 um at most. The scan counts of the same check leave the spare flops out, since they are in no chain. The SLVT share counts the 2,832 spares among the cells, since they are cells of the block. They are all RVT, so they raise the number of SLVT cells that the 25% allows by about 700, which the block does not come near.
- ``make clock-report`` leaves out the spare flops' clock pins by name, since they are tied. A change that uses spares takes them off the list in its own database, so that the check counts them as cells of the block, and it clears their don't-touch mark for its own wiring. Its sign-off configuration names the registers that they become where the equivalence or crossing checks need a name.

.. list-table:: Spare area (``make check-routed`` and ``make final-check-routed`` on the layouts of commit 01b9a3f)
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - base
     - final
   * - standard-cell area without spares, fillers and taps
     - 20,438.6 um2
     - 22,136.2 um2
   * - spare area and share
     - 338.1 um2, 1.65%
     - 338.1 um2, 1.53%
   * - farthest cell from a group's centre
     - 29.9 um
     - 29.9 um
   * - core taken by standard cells and macros, without and with the spares
     - 54.9%, 55.5%
     - 58.0%, 58.6%

Halt on frame error
-------------------

The halt on frame error stops the start of view sets after a frame that ERR_FRAME counts, until software releases it (interface note, section Halt on frame error). Both revisions carry it in their RTL.

The change adds four registers and the gates around them:

.. list-table:: Registers of the halt
   :header-rows: 1
   :widths: 28 10 62

   * - register
     - clock
     - next state
   * - ``u_ahb_regs.halt_on_error``
     - hclk
     - 0 under ``hresetn``, ``ahb_hwdata[3]`` in the data phase of a CTRL write, else held
   * - ``u_ahb_regs.halt_held``
     - hclk
     - ``halt_on_error`` at a transfer start (``hresetn`` high), else held; no reset, as ``ctrl_held``
   * - ``u_core_regs.halt_on_error``
     - clk
     - 0 under ``rst_n``, image bit 3 at the take, else held
   * - ``u_core_regs.halted``
     - clk
     - ``halt_on_error & (view_frame_error | tile_frame_error | (halted & !clear_pulse))``; no reset

The sequencer's ``enable`` becomes ``enable & !halted``. STATUS bit 5 is ``halted`` in the live status word, so the existing image and copy carry it. In the base the image carries the bit as bit 3, so that bit 2 stays free for the final revision's ``aperture``. The final revision's image holds its table in bits 258:3, so there the bit travels as bit 259.

``halted`` has no reset term, which saves a reset net at the sequencer: ``rst_n`` clears the core's ``halt_on_error`` at its first ``clk`` edge and ``halted`` at the second, well inside the 16 cycles of the shortest ``rst_n``. The four-state reset check shows every control output known after reset.

The bit crosses in the existing register handshake. ``halt_held`` is loaded only at a transfer start and held until the acknowledge, and the core takes it on the synchronised ``req`` toggle with the rest of the image, so it needs no synchroniser of its own. The sign-off configuration names it beside ``u_ahb_regs.ctrl_held`` under the qualified crossing. ``halted`` crosses back as bit 5 of the status image, which is already qualified.

The four registers are synthesized, placed, clocked and stitched into the scan chains of their domains by the flow like every other register.

RTL freeze
----------

The RTL was frozen at commit 4c1b5d1, with ``LANES`` = 4. Outline, macro placement and pin placement are fixed inputs of the floorplan from then on. A later change to the RTL needs a reason from a report, a review or a failing test, and the final revision comes as a patch on this base. Since then the base RTL has taken the halt on frame error and the two mends of the stream inputs (sections Row banks and Tile buffers), each with a bench case that fails without it, and both revisions are laid out again from it in the same outline, macro placement and pin placement.

Final revision
--------------

Aperture weighting in backprojection: each lane scales its row weights by an 8-bit weight from a 32-entry table indexed by detector-row offset, written over AHB-Lite at APERTURE[0..31] and enabled by a CTRL bit. The base revision reserves these addresses and has the same ports. The final revision is an RTL patch built on the base outline, macro placement and pin placement.

In the final revision the reserved addresses hold the table, CTRL bit 2 (``aperture``) switches the weighting on, and a reserved byte of the header gives each position's place on the table. ID reads 0x434202nn, so software can tell the revisions apart without probing the table. Ports, frames and every other register are the base revision's. The registers, the header field and the outcome of each conflict are in the interface note (Coffeeberry projector slice: interface, Final revision).

Weighted interpolation
~~~~~~~~~~~~~~~~~~~~~~

In the base, the four sample weights of a lane add up to ``256 - fv`` on row ``r`` and to ``fv`` on row ``r + 1``. The weighting scales these row weights by the table entries of the two rows, ``a0`` for row ``r`` and ``a1`` for row ``r + 1``, so the lane's total weight becomes the two entries interpolated at ``fv``. An entry is used as a 9-bit weight ``a`` (weight ``a / 256``). Codes 0 to 254 are taken as they are and code 255 is read as 256, so a table can reach unity. With ``aperture`` = 0 both weights are 256. The channel weights are then formed again from the row weights, so each row keeps its own split between channels ``c`` and ``c + 1``::

    G  = (256 * a0 + fv * (a1 - a0) + 128) >> 8      rows r and r + 1
    g1 = (fv * a1 + 128) >> 8                        row r + 1
    U  = (fu * G + 128) >> 8
    W  = (fu * g1 + 128) >> 8
    value = G * s00 + U * d1 + g1 * d2 + W * d3
    sum   = sum + value

``s00``, ``d1``, ``d2`` and ``d3`` are those of Interpolation and splitting, and the sum is taken modulo 2^32 as there. ``G`` is one product of ``fv`` (8 bits, unsigned) and ``a1 - a0`` (10 bits, signed, -256 to 256), added to ``256 * a0 + 128``. That sum equals ``(256 - fv) * a0 + fv * a1 + 128``, so it is never negative and at most 65,664 (17 bits), and ``G`` is 0 to 256. The other three weights are exact 8 x 9 or 8 x 8 bit products plus 128, at most 65,408, and are bits 15:8 of it. g1 is at most 255, U at most 255 and W at most 254, so all three fit 8 bits. Every rounding is half up.

Row ``r + 1`` receives exactly g1 and row ``r`` receives ``G - g1``, which is never negative because the sum behind ``G`` exceeds that behind g1 by ``(256 - fv) * a0`` before the same shift. Samples ``s00`` and ``s01`` carry ``G - U - g1 + W`` and ``U - W``, and ``s10`` and ``s11`` carry ``g1 - W`` and ``W``. The two row weights therefore add up to ``G``, the table weight interpolated between the rows and rounded once. Up to that rounding, row ``r`` takes ``(256 - fv) * a0 / 256`` and row ``r + 1`` takes ``fv * a1 / 256``, so each sample is scaled by the entry of its own detector row. A column whose rows are flat along the channel (``s01 = s00``, ``s11 = s10``) gives exactly ``(G - g1) * s00 + g1 * s10``.

- Where ``a0 = a1 = a``, as in a flat table or on two rows clamped to one end entry, the product is 0 and ``G = (256 * a + 128) >> 8 = a`` for every fv. A constant table is then a constant gain of ``a / 256``, with no banding along the row phase.
- With ``a0 = a1 = 256`` (``aperture`` = 0, or code 255 in both entries) the lane takes ``G`` = 256, ``g1 = fv``, ``U = fu`` and ``W = w11``, and row ``r`` receives ``256 - fv``. Every sum is then the base revision's, bit for bit. The base weights are thus the same datapath with both weights forced to 256, and no bypass is needed.
- Forward projection reads neither the table nor the bit. Its weights, splits and bins are the base revision's, bit for bit, whatever the table holds. With ``aperture`` = 1 the two directions are no longer exact transposes.

Table index
~~~~~~~~~~~

The slice counts rows from the window corner, and the host's fit chooses the corner row per position (``floor(min v0)``). The host therefore gives each position's place on the table in ``aperture_origin``, a signed 8-bit field in bits 127:120 of the position's ``v0`` coefficient set, which the base revision ignores. It is the table index of window row 0. Entry ``k`` belongs to detector row ``centre_row - 16 + k`` for a centre row that the host chooses, and with the window's corner at detector row ``corner_row``::

    aperture_origin = corner_row - centre_row + 16

Lane row ``r`` takes::

    k0 = min(max(aperture_origin + r, 0), 31)        a0 = APERTURE[k0]
    k1 = min(max(aperture_origin + r + 1, 0), 31)    a1 = APERTURE[k1]

The sums are formed in 9 bits and never wrap, and ``a0`` and ``a1`` are the 9-bit weights of the two entries. Only lane-columns inside the window use the weights, so ``r`` is 0 to 14 wherever a result is kept.

- Rows beyond the table take the end entry, entry 0 below and entry 31 above. We clamp rather than give such rows a zero weight because clamping leaves the choice to the host. A profile that has flattened at its ends keeps its end value, and a hard cut-off is a zero written in the end entry.
- The offset is not folded about the centre row. The table then covers 32 rows rather than 64, but it can hold a profile that is not symmetric, and the approved profile is not tied to that assumption.
- The field travels with the other coefficients through the shadow and active geometry tables, and changes only with the view set. The geometry selects it with the position in the issue cycle and delays it to stage 5, beside the lane rows, where it forms ``k0`` and ``k1`` of every lane.

Lane and pipeline
~~~~~~~~~~~~~~~~~

In backprojection the lane's three multipliers take ``U``, ``g1`` and ``W`` in place of ``fu``, ``fv`` and ``w11``. All three fit the existing 8-bit weight inputs, and the operands are the differences as before. The term ``G * s00``, a shift in the base, needs a fourth multiplier in each lane, 16 x 9 bits, signed by unsigned, with a 24-bit signed result. It is built in two stages like the other three. Its product arrives with theirs, and the sum stage adds four products instead of three products and a shifted sample.

The crossing from geometry into the lanes has a stage of its own. In the base placement geometry lies about 110 um east and 95 um north of the lanes, about 205 um of route. A lookup that ran from geometry's stage-5 registers through the add, the clamp and the 32-entry select into the lanes' stage-6 registers would arrive at 609.5 ps against 618.4 ps at SS in a netlist built for speed, with ideal clocks and a straight route, and would fail by about 80 ps in one built for area. Stage 5 therefore holds only the two 9-bit index sums and their clamps, formed in geometry from ``aperture_origin`` and ``r_l``, ahead of the route. That is less logic than the base's corner-weight product, which starts from the same geometry registers and ends in the same lane stage.

The lane registers ``k0`` and ``k1`` at 6. In stage 6 it selects both entries from the active table copy, which is placed beside the lanes, maps code 255 to 256, forces both weights to 256 when the set's bit is 0 and forms ``a1 - a0``, so that no stage holds a subtraction ahead of a product. Stage 7 forms ``G`` and g1, and stage 8 forms ``U`` and ``W``. A 9 x 8 bit product with its rounding takes about 494 ps at SS, and the 8 x 10 bit product for ``G`` adds one row of partial products to that, so each weight product fits one stage of the 666 ps clock.

.. list-table:: Rows added by the final revision (op issued in cycle 0)
   :header-rows: 1
   :widths: 60 20 20

   * - event
     - backprojection
     - forward
   * - view set started, ``enable`` sampled (set's first column in cycle 0)
     - -6
     - -3
   * - active table copy and bit loaded from the received copy (set's first column in cycle 0)
     - 4
     - 3
   * - ``aperture_origin`` of the op's position registered, ``k0`` and ``k1`` formed
     - 5
     - 5
   * - ``k0``, ``k1`` registered in the lane
     - 6
     -
   * - weights ``a0``, ``a1`` (set's bit applied) and ``a1 - a0`` registered
     - 7
     -
   * - ``G``, ``g1`` registered
     - 8
     -
   * - ``U``, ``W`` and the inputs of the four multipliers registered
     - 9
     -
   * - four products registered
     - 11
     -
   * - value registered
     - 12
     -

No row of the base table moves. The weight chain ends in stage 9, where the base registers its multiplier inputs, because the single product for ``G`` takes one stage where ``g0``, ``g1`` and their sum would take two, and so gives back the stage of the crossing. The lane's delays of ``fv`` past stage 7, of ``w11`` and of ``s00`` go, and neither ``s00`` nor the differences need a further delay. The old-sum read stays at cycle 9, the new-sum write at cycle 13 and ``set_done`` at 14. ``B`` therefore stays 4, and the backprojection interval stays ``4 x (256 + 4)`` = 1,040 cycles with the weighting on or off. The row-bank read address is still at the pins in cycle 5 (6 in forward projection), so the switch latency stays 5 and 6 cycles and PERF_SWITCH still reads 6. Both figures stay within the specification's limits of 1,100 and 8 cycles.

Table crossing
~~~~~~~~~~~~~~

The table and the bit travel in the existing control image. ``ahb_regs`` keeps the 32 entries and CTRL bit 2 in its register file, and its held image grows from 2 to 259 bits. ``core_regs`` takes the 257 new bits with the rest of the image into a received copy. No synchroniser is added, because the new bits are qualified by the same ``req`` toggle. The received copy is placed beside the slave so that all 259 bits meet the crossing's bound of one clk period, and the sign-off configuration lists them as part of the held image. A write therefore reaches the core as a CTRL write does, within 6 hclk cycles (18 clk cycles) of its data phase.

The held image has no reset, as in the base. All 259 bits are loaded from the slave's registers only at a transfer start, the hclk edge that toggles ``req``, and ``hresetn`` blocks that load. The image of a transfer therefore stays fixed until the clk side has taken it, in whichever hclk cycle of the transfer ``hresetn`` is asserted. The core takes that whole image, and takes it again on the fall of ``req`` that the reset causes if it sees that fall before ``core_alive`` drops. It never takes old entries mixed with reset values. A write is carried by the first transfer that starts after the end of its data phase.

The handshake restarts as in the base, and the final revision leaves it as it is. Let E0 be the first hclk edge that samples ``hresetn`` high. ``h_alive`` rises at E0, and the clk side echoes it in ``core_alive`` three or four clk edges later (two synchroniser stages and one register), at most 2.67 ns after E0. ``ahb_regs`` holds ``req`` at 0 until its own synchroniser brings that echo back, so the first transfer starts at E3 or E4, or one edge later when a synchroniser resolves late. ``req`` therefore never moves at the edge where the fabric's flag rises. The clk side has followed ``req`` at 0 with ``core_alive`` high for at least five clk cycles by then, so it takes the first toggle and the handshake cannot stall. The first transfer carries the reset values and every write whose data phase ended before it, which includes an access in the first hclk cycle after release. After ``rst_n`` alone, ``core_alive`` rises three or four clk edges after the release (``reset_sync`` and the register), and the first transfer starts at the third or fourth hclk edge after that, or one edge later when its synchroniser resolves late.

A set starts in the clk cycle in which the sequencer's start condition holds, and it samples ``enable`` in that cycle. In backprojection its first column issues six cycles later, in cycle 0 of the table above. Back to back, the previous set's last op issues in cycle -5, and cycles -4 to -1 are the four idle cycles. The set cannot take the received copy at its start, because that last op reads the table in stage 6, in cycle 1. The datapath keeps an active copy of the 257 bits instead, loaded at the end of cycle 4, when the set's first op is at stage 4 (``table_swap`` delayed by four cycles). The previous set's last op is then at stage 9, three stages past its read, and the set's first column reads the copy in cycle 6. Every op of the set reads the copy in stage 6 and registers the bit with its weights, so a set never mixes two tables or two settings of the bit. In forward projection the first column issues three cycles after the start, the preload op in cycle -1 carries the swap and the copy is loaded at the end of cycle 3, but nothing reads it.

The active copy takes the received copy as it stands in cycle 4, ten cycles after the start, which holds every update made by the end of cycle 3. A host that must give the next set the whole of a new table clears CTRL.enable, writes the table with the first data phase ending 10 hclk cycles (30 clk cycles) or more after that of the clear, and then sets enable again. The rule follows from the start cycle. The clear reaches the core's ``enable`` within 18 clk cycles of its data phase, so the last set that can start with ``enable`` = 1 starts within 18 clk cycles of it and takes only the updates made within 27. A table write 30 clk cycles after the clear leaves 3 clk cycles of margin even if it reached the received copy at once. It cannot, because the held image takes it at the next transfer start, at least one hclk cycle after its data phase, and the synchroniser adds two clk cycles, so the margin is 8 clk cycles.

- The entries and ``aperture`` reset to 0 with ``hresetn``. A read after a reset then returns 0 in both revisions, and a table switched on without being loaded adds nothing to the sums, which the host sees at once.
- The core copies are data registers with no reset, except the received bit, which ``rst_n`` clears with ``enable``. No set starts after ``rst_n`` before the first transfer, since ``enable`` arrives in the same image, and a copy is never used before it is loaded.
- Every copy is clock-gated behind ``clock_gate``, because ASAP7 has no flop with an enable. Each entry and the bit have a gate of their own, enabled by a write or by ``hresetn``. The held image is gated by the transfer start alone and never by the reset, since it must stay fixed through ``hresetn``. The received copy is gated by the take, and the received bit stays ungated beside ``enable`` so that ``rst_n`` clears it. The active copy is gated by the delayed ``table_swap`` or by ``rst_n``, as the active geometry table is.

The crossing adds 1,038 registers, 520 on hclk (the entries and the bit, the held image, and the entry index and write flag of the data phase) and 518 on clk (the received and active copies and the swap delay). The hclk scan chain grows from 301 to 821 flops, and with the lanes and geometry each clk chain grows by about 65.

Cell estimate
~~~~~~~~~~~~~

The estimate scales the base's 32 x 8 bit multiplier (about 940 cells with its 120 registers) by the number of partial-product bits, and counts about 200 cells for a 32-entry select of 8 bits. A lane gains about 1,920 cells: 650 for the sample multiplier, 425 for its two selects with the code-255 map and the bit, 420 for ``G`` and ``g1``, 390 for ``U``, ``W`` and ``a1 - a0``, and 35 for the index registers and the registers left after the removed delays. Geometry forms the index sums and clamps of every lane, about 50 cells a lane.

ASAP7 has no flop with an enable, and synthesis puts an inverter on every flop that has only QN, so the table copies are counted as synthesized. A 257-bit copy comes to 558 cells behind clock gates (257 flops, 257 inverters and 43 gates) and to 774 without them. The entries with their read select come to 796 cells (1,019 without gates). The entries, the held image, the received copy and the active copy add up to about 2,490 cells.

.. list-table:: Cells by unit, ``LANES`` = 4, estimate for the final revision
   :header-rows: 1
   :widths: 52 16 16 16

   * - unit
     - base (commit 4c1b5d1)
     - added
     - final
   * - lanes with their multipliers (4)
     - 20,515
     - 7,680
     - 28,195
   * - geometry (origin in both tables, delay to stage 5, index sums and clamps)
     - 13,323
     - 400
     - 13,723
   * - datapath pipeline and crossbar (active copy, swap delay)
     - 7,359
     - 560
     - 7,919
   * - AHB-Lite slave and register crossing (entries, read select, held image, received copy)
     - 1,588
     - 1,930
     - 3,518
   * - other units
     - 68,966
     -
     - 68,966
   * - total
     - 111,751
     - 10,570
     - 122,321

The final revision adds 9.5% to the base, above the specification's estimate of 8% mainly because of the table copies, and about 1,500 registers (1,038 for the crossing, about 330 in the lanes and 104 in geometry). The block comes to about 122,300 cells and 29,200 registers. That is 11% above the single-level sign-off capacity of about 110,000 cells, where the base is 1.6% above it. The standard cells fill about 55.2% of the fixed core instead of 52.0%, which the base outline and pins allow. Synthesis of the patch gave 124,502 cells and 29,212 registers, 11.4% above the base, most of the difference in the lanes, whose own copies of ``fu`` and of the aperture origin keep the new stages within the clock (run record: Final revision: aperture weighting in the base outline). Its layout fills 54.9% of the fixed core.

We keep ``LANES`` = 4 and all of the final revision's function at this size, and cut neither to fit the sign-off capacity. The whole sign-off of the final revision runs as the base's did, and its peak memory and its time are watched and given in its run record. The base took about 60 minutes with four cores, and the larger block can take longer and come close to the machine's 48 GiB. A run that cannot complete is recorded with what stopped it (the step, and the memory and time it had reached) and is listed as an open item.
