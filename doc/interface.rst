Coffeeberry projector slice: interface
=======================================

The slice is seen from outside through four AXI4-Stream ports on the core clock, an AHB-Lite slave on the fabric clock, two resets and the scan ports. This note gives every port, frame and register, and the outcome wherever two requests can meet on one address or resource. Arithmetic, geometry formats and the pipeline are in the plan (Coffeeberry projector slice: plan).

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 28 8 14 50

   * - port
     - dir
     - clock
     - function
   * - ``clk``
     - in
     -
     - core clock, 666 ps
   * - ``rst_n``
     - in
     - async
     - core reset, active low, asserted asynchronously
   * - ``hclk``
     - in
     -
     - fabric clock, 2.0 ns, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - ``hclk``
     - fabric reset, active low, released synchronously to ``hclk``
   * - ``s_view_tdata[255:0]``, ``s_view_tvalid``, ``s_view_tlast``
     - in
     - ``clk``
     - view-set frames (geometry header and, in backprojection, samples)
   * - ``s_view_tready``
     - out
     - ``clk``
     -
   * - ``m_view_tdata[255:0]``, ``m_view_tvalid``, ``m_view_tlast``
     - out
     - ``clk``
     - forward-projection results, one frame per view set
   * - ``m_view_tready``
     - in
     - ``clk``
     -
   * - ``s_tile_tdata[255:0]``, ``s_tile_tvalid``, ``s_tile_tlast``
     - in
     - ``clk``
     - tile commands and voxel columns
   * - ``s_tile_tready``
     - out
     - ``clk``
     -
   * - ``m_tile_tdata[255:0]``, ``m_tile_tvalid``, ``m_tile_tlast``
     - out
     - ``clk``
     - unloaded tiles
   * - ``m_tile_tready``
     - in
     - ``clk``
     -
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``, ``ahb_hmastlock``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     - ``hclk``
     - AHB-Lite slave
   * - ``ahb_hreadyout``, ``ahb_hrdata[31:0]``, ``ahb_hresp``
     - out
     - ``hclk``
     -
   * - ``scan_en``, ``scan_in[15:0]``
     - in
     -
     - scan shift enable and chain inputs
   * - ``scan_out[15:0]``
     - out
     -
     - chain outputs

The streams follow AXI4-Stream: a beat moves in a cycle with ``tvalid`` and ``tready`` both high, ``tvalid`` never waits for ``tready``, and ``tdata``/``tlast`` hold while ``tvalid`` is high and ``tready`` low. Every stream output and every ``tready`` is driven from a register.

Stream frames
-------------

View-set frame (s_view)
~~~~~~~~~~~~~~~~~~~~~~~~

A frame holds one view set: four source positions of one view. It starts with seven header beats. A backprojection frame continues with 128 sample beats, so it has 135 beats. A forward-projection frame has only the header. ``tlast`` is set on the last beat.

.. list-table:: Header beat 0 (control)
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - 0
     - ``direction``: 0 backprojection, 1 forward projection
   * - 2:1
     - ``passes_log2``: forward projection issues every column in 2^passes_log2 passes (1, 2, 4 or 8). Must be 0 in backprojection
   * - 3
     - ``work_pair``: tile-buffer pair that holds the tile (0 pair A = T0/T1, 1 pair B = T2/T3)
   * - 255:4
     - reserved, ignored

Header beats 1 to 6 hold twelve coefficient sets of 128 bits. Set ``f = 3p + q`` belongs to position ``p`` (0 to 3) and function ``q`` (0 channel ``u``, 1 row of plane 0 ``v0``, 2 row step per plane ``dv``). It lies in beat ``1 + f/2`` at bits ``[128(f mod 2) + 127 : 128(f mod 2)]``.

.. list-table:: Coefficient set (128 bits)
   :header-rows: 1
   :widths: 15 15 20 50

   * - bits
     - name
     - format
     - weight
   * - 23:0
     - ``c0``
     - signed, 16 fraction bits
     - constant
   * - 47:24
     - ``cx``
     - signed, 20 fraction bits
     - times x
   * - 71:48
     - ``cy``
     - signed, 20 fraction bits
     - times y
   * - 87:72
     - ``cxx``
     - signed, 22 fraction bits
     - times x*x
   * - 103:88
     - ``cxy``
     - signed, 22 fraction bits
     - times x*y
   * - 119:104
     - ``cyy``
     - signed, 22 fraction bits
     - times y*y
   * - 127:120
     - reserved
     -
     - ignored

Sample beats follow in backprojection. Beat ``7 + 32p + 2j + h`` carries the channel pair ``j`` (channels 2j and 2j+1, j = 0 to 15) of position ``p`` for the eight detector rows ``8h`` to ``8h + 7``. Its 32-bit slice ``k`` (bits ``[32k+31:32k]``) belongs to row ``8h + k``: bits 15:0 hold the sample of channel 2j and bits 31:16 that of channel 2j+1. Samples are signed 16-bit integers. Rows and channels count from the corner of the position's detector window (16 rows by 32 channels).

A frame whose ``tlast`` does not fall on its last beat is counted in ERR_FRAME. If ``tlast`` comes early, the frame ends there, header beats not received keep the previous frame's values (unknown after ``rst_n``), and the samples not received keep whatever the bank held. If it is missing, the beats after the last one are discarded up to and including the next ``tlast``. The view set runs in both cases.

Result frame (m_view)
~~~~~~~~~~~~~~~~~~~~~~

Every forward-projection view set sends one frame of 256 beats, in the order of the view sets. Beat ``64p + 4j + g`` carries the bins of position ``p``, channel pair ``j``, rows ``4g`` to ``4g + 3``. Its 64-bit slice ``k`` belongs to row ``4g + k``, with the bin of channel 2j in the low 32 bits and that of channel 2j+1 in the high 32 bits. Bins are signed 32-bit sums with eight fraction bits. ``tlast`` is set on beat 255.

Tile commands (s_tile) and tiles (m_tile)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every s_tile frame starts with a command beat.

.. list-table:: Command beat
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - 1:0
     - ``operation``: 0 load, 1 unload, 2 and 3 reserved (the frame is discarded and counted in ERR_FRAME)
   * - 2
     - ``pair``: 0 pair A (T0, T1), 1 pair B (T2, T3)
   * - 255:3
     - reserved, ignored

A load frame continues with 256 column beats and has ``tlast`` on beat 256. An unload frame is the command beat alone, with ``tlast`` set, and the slice answers with one m_tile frame of 256 column beats, ``tlast`` on the last. Column beat ``n`` holds voxel column ``n = 16y + x`` of the tile (x, y from 0 to 15, raster order). Its 32-bit slice ``l`` is the voxel of lane ``l`` (plane ``l`` of the slab), a signed 32-bit value with eight fraction bits. Bits 127:0 are kept in T0 or T2 and bits 255:128 in T1 or T3. Slices of lanes at and above ``LANES`` are stored as given and are not processed, and a backprojection view set leaves them zero in both pairs. Length errors are handled as for view-set frames.

Registers
---------

The AHB-Lite slave has zero wait states: ``ahb_hreadyout`` is always 1 and ``ahb_hresp`` always OKAY. A transfer is taken when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high. Every access is a 32-bit access to the word at ``ahb_haddr[11:2]``, whatever ``ahb_hsize``, ``ahb_hburst``, ``ahb_hprot`` and ``ahb_hmastlock`` say. Addresses not listed read as zero and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 12 54

   * - offset
     - name
     - access
     - reset
     - content
   * - 0x000
     - ID
     - RO
     - 0x434201nn
     - bits 7:0 hold ``LANES``
   * - 0x004
     - CTRL
     - RW
     - 0
     - bit 0 ``enable``: view sets start only while it is 1. Bit 1 ``clear``: writing 1 clears VIEWSETS, the error counters and both performance counters once, and reads 0
   * - 0x008
     - STATUS
     - RO
     - 0
     - bit 0 ``core_ready`` (the core is out of reset and the status words below are current), bit 1 ``busy`` (a view set is in flight: from its start until its last op is done, 14 cycles after that op in backprojection and 11 in forward projection; a forward result still waiting on ``m_view`` holds only its bank half), bit 2 ``forward`` (direction of the last view set started), bit 3 ``pending`` (a view-set header waits in the shadow table), bit 4 ``tile_busy`` (a tile command has been taken and its operation has not ended, waiting for its pair included)
   * - 0x00C
     - VIEWSETS
     - RO
     - 0
     - view sets completed, 16 bits, wrapping
   * - 0x010
     - ERR_WINDOW
     - RO
     - 0
     - lane-columns that fell outside the detector window, 16 bits, saturating
   * - 0x014
     - ERR_FRAME
     - RO
     - 0
     - s_view and s_tile frames with a length or command error, 16 bits, saturating
   * - 0x018
     - ERR_STEP
     - RO
     - 0
     - forward-projection columns that broke the step rules, 16 bits, saturating
   * - 0x01C
     - PERF_SWITCH
     - RO
     - 0
     - largest position-switch latency in cycles since the last clear, 8 bits, saturating
   * - 0x020
     - PERF_VIEWSET
     - RO
     - 0
     - cycles between the starts of the last two view sets, 16 bits, saturating
   * - 0x100 to 0x17C
     - APERTURE[0..31]
     - reserved
     - 0
     - aperture weights of the final revision; read as zero and ignore writes in the base revision

Control reaches the core through a handshake, so a write to CTRL takes effect in the core some cycles later: at most 6 ``hclk`` cycles after the data phase with the functional clocks. Status words are copies taken in the core at every handshake, so a read may be up to 10 ``hclk`` cycles old with the functional clocks. A read in the data phase of a write to the same register returns the new value. Outside the data phase of a read, ``ahb_hrdata`` holds the data of the last read, or zero after ``hresetn``.

Conflicts and order
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - requests that meet
     - outcome
   * - AHB write to CTRL while a view set runs
     - The view set in flight completes. ``enable`` = 0 stops the next view set from starting. A clear acts between two cycles of the running set and loses no event after it. Clears written before the next transfer starts act once, and a clear caught by either reset may be lost.
   * - View-set frame arriving while the previous set still uses the shadow table
     - ``s_view_tready`` stays low on the first header beat until the table is free, that is until the previous frame's view set has issued its first op, 7 ``clk`` cycles after its start in backprojection and 3 in forward projection.
   * - Backprojection samples arriving while their bank half is still in use
     - Frames go to the two halves in turn. The first two sample beats are taken into the input register, and ``s_view_tready`` stays low on the third until the half has no running view set and, after forward projection, has been unloaded.
   * - Forward view set ready while its half still holds samples or unknown data (after reset or backprojection)
     - The half is cleared first (64 cycles) and the view set then starts.
   * - Forward result frame not yet taken on m_view when the next forward view set finishes
     - The next set's bins stay in its half; the set after it waits until a half is free.
   * - Tile command for a pair that a view set uses
     - The command beat is taken. Its operation waits until no view set in flight uses the pair (forward projection uses the work pair, backprojection both pairs), and a load's column beats are not taken (``s_tile_tready`` low) until then. From the second cycle after the command beat is taken, no new view set that uses the pair starts until the operation ends. A view set never waits for a tile operation on a pair that it does not use.
   * - Tile load into the pair that forward projection does not use
     - Takes its column beats as fast as with no view set running: one a cycle, after at most two idle cycles that follow the command beat.
   * - Tile command and view set ready to start in the same cycle on one pair
     - The tile operation goes first.
   * - Two tile commands
     - Executed one after the other in arrival order; the second command beat is taken when the first operation ends. A load ends with its last column beat. An unload ends once its last column has been read from the pair, when at most six of its beats are still to leave on m_tile. A frame that starts no operation (a reserved command, or a load with ``tlast`` on its command beat) ends with its command beat, and the command beat of the next frame can be taken in the second cycle after it, so that such frames sent back to back are taken one every two cycles.
   * - Performance counters read while a view set runs
     - A consistent copy from the last handshake is returned.
   * - Write to a reserved APERTURE address
     - Ignored; the read returns zero.
   * - Write to an APERTURE entry or to CTRL.aperture while a view set runs (final revision)
     - The set in flight keeps the table and bit that it took. The write reaches the core within 6 ``hclk`` cycles of its data phase. Every set whose first column issues 6 ``hclk`` cycles or more after the end of the data phase uses it, and no set whose first column issued by then does. A set never mixes two tables or two settings of the bit, but writes that span the cycle in which a set takes the table can give that set part of a new table. To give a set the whole of a new table, the host clears ``enable``, ends the data phase of the first table write 10 ``hclk`` cycles or more after that of the clear, and then sets ``enable`` again.
   * - Write to an APERTURE entry or to CTRL during ``rst_n`` alone (final revision)
     - The write completes with OKAY, is kept in the slave and reads back. The core takes the whole image, table and bit included, in the first transfer after release, and no view set starts before it, because ``enable`` arrives in the same image.
   * - ``hresetn`` alone with a table loaded (final revision)
     - The entries and ``aperture`` return to 0 and read as 0. The image of a transfer in flight is not reset, so in whichever ``hclk`` cycle of the transfer ``hresetn`` is asserted the core takes only that whole image, never old entries mixed with reset values. The core keeps its copy until the first transfer after release, which starts at the third or fourth ``hclk`` edge after the first edge that samples ``hresetn`` high (one edge later when a synchroniser resolves late). The set in flight and any set that starts before then use the old table and bit. That transfer brings the reset image (entries 0, ``aperture`` 0, ``enable`` 0) with every write whose data phase ended before it, and the host loads the table again.
   * - Both resets (final revision)
     - The slave is at its reset values and the core takes the reset image in the first transfer after both releases, in either order. No view set uses the old table.
   * - Access to an APERTURE entry or to CTRL in the first ``hclk`` cycle after a reset is released (final revision)
     - It is taken. A read returns the slave's value, which is 0 after ``hresetn`` and the kept value after ``rst_n`` alone. A write reaches the core with the first transfer after the restart, because that transfer starts at a later ``hclk`` edge than the one that ends the write's data phase.

Resets
------

Each reset may be asserted alone or with the other, in any cycle. Minimum lengths are: ``rst_n`` at least 16 ``clk`` cycles and 8 ``hclk`` cycles, ``hresetn`` at least 8 ``hclk`` cycles and 8 ``clk`` cycles.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - reset
     - effect
   * - ``rst_n`` alone
     - The core stops from the next ``clk`` edge. The stream ports take and give nothing (``s_view_tready``, ``s_tile_tready``, ``m_view_tvalid`` and ``m_tile_tvalid`` low) until the core is out of reset. A frame in progress is lost on every port, and an output frame ends without ``tlast``. Bank halves and tile buffers hold unknown data afterwards, so a forward view set clears its half first. Counters return to zero. The AHB slave keeps working, writes complete with OKAY, STATUS.core_ready reads 0, and the core takes the whole register image once after release.
   * - ``hresetn`` alone
     - The registers return to their reset values and the core receives that image once the handshake restarts, so no new view set starts (``enable`` = 0). The view set in flight completes and the streams keep running. A transfer in the first ``hclk`` cycle after release is taken. VIEWSETS and the error and performance counters read 0 until the first acknowledge after release, then the core's counts, which ``hresetn`` does not clear.
   * - both
     - As ``rst_n``, with the registers at their reset values.

During ``hresetn`` the slave drives ``ahb_hreadyout`` high, ``ahb_hresp`` OKAY and ``ahb_hrdata`` zero.

Final revision
--------------

The final revision adds aperture weighting to backprojection. Its arithmetic, table index and timing are in the plan (Coffeeberry projector slice: plan, Final revision). Ports and frames are those of the base revision. The final revision gives meaning to one reserved header field and to the reserved registers below, and the rest of this note holds for both revisions.

The field ``aperture_origin`` takes bits 127:120 of the ``v0`` coefficient set of each position (set ``3p + 1``). It is a signed 8-bit integer, the aperture table index of window row 0 at that position. Forward projection ignores it, and the base revision ignores it in both directions.

.. list-table:: ``aperture_origin`` in the header (final revision only)
   :header-rows: 1
   :widths: 20 20 60

   * - position
     - beat
     - bits
   * - 0
     - 1
     - 255:248
   * - 1
     - 3
     - 127:120
   * - 2
     - 4
     - 255:248
   * - 3
     - 6
     - 127:120

.. list-table:: Registers changed by the final revision (final revision only)
   :header-rows: 1
   :widths: 10 16 8 12 54

   * - offset
     - name
     - access
     - reset
     - content
   * - 0x000
     - ID
     - RO
     - 0x434202nn
     - bits 7:0 hold ``LANES``
   * - 0x004
     - CTRL
     - RW
     - 0
     - bits 1:0 as in the base revision. Bit 2 ``aperture``: 1 scales the backprojection row weights by the APERTURE table, 0 gives the base revision's sums. Read back as written. Bits 31:3 read as zero
   * - 0x100 + 4k (k = 0 to 31)
     - APERTURE[k]
     - RW
     - 0
     - bits 7:0 hold table entry ``k``, read back as written. Codes 0 to 254 weigh value / 256 and code 255 weighs 1. Bits 31:8 read as zero and ignore writes

These rows replace the base rows at the same offsets. The addresses 0x100 to 0x17C are no longer reserved, and the conflict row for a reserved APERTURE address holds for the base revision only. A read returns the slave's copy, the last value written, whether or not a view set has used it yet. The table and the bit reach the core with the control image, as a CTRL write does. A view set samples ``enable`` in the ``clk`` cycle in which it starts, six cycles before the issue of its first column in backprojection. It takes the table and the bit once, as the core holds them ten cycles after its start (four after the first column), and uses them to its end. The plan gives these cycles in its pipeline table (Coffeeberry projector slice: plan, Final revision).

Halt on frame error
-------------------

Release 1.3 adds a halt on frame error to both revisions, as a metal-only change of the released base revision and as an RTL change of the final revision. A frame that ERR_FRAME counts (an s_view frame whose ``tlast`` is misplaced, an s_tile frame with a length error or a reserved command) can then stop the slice from starting view sets until software has looked. With ``halt_on_error`` = 0 the slice behaves as release 1.2 did, bit for bit and cycle for cycle; only ID differs. The rest of this note holds for both revisions with the change.

.. list-table:: Registers changed by the halt on frame error (both revisions with the change)
   :header-rows: 1
   :widths: 10 16 8 12 54

   * - offset
     - name
     - access
     - reset
     - content
   * - 0x000
     - ID
     - RO
     - 0x434211nn (base), 0x434212nn (final)
     - bits 7:0 hold ``LANES``. Bits 11:8 give the revision (1 base, 2 final) and bits 15:12 the change level (0 in release 1.2, 1 with the halt on frame error), so 0x434201nn, 0x434202nn, 0x434211nn and 0x434212nn tell the four layouts apart
   * - 0x004
     - CTRL
     - RW
     - 0
     - bits 2:0 as before (bit 2 ``aperture`` in the final revision, reserved and read as zero in the base). Bit 3 ``halt_on_error``: 1 halts the start of view sets after a frame error. Read back as written. The other bits read as zero
   * - 0x008
     - STATUS
     - RO
     - 0
     - bits 4:0 as before. Bit 5 ``halted``: the halt is set, and no view set starts until it is released

These rows replace those of the base and of the final revision at the same offsets. In the final revision CTRL bits 0, 2 and 3 read back as written.

The halt. ``halt_on_error`` reaches the core with the control image, as ``enable`` does, within 6 ``hclk`` cycles of its data phase. The core keeps a copy of it and a halt flag. At the end of a ``clk`` cycle in which ERR_FRAME counts a frame (from s_view, from s_tile or from both) while the core's copy is 1, the halt is set. It is judged by the error pulse, not by the count, so it is set when ERR_FRAME is saturated too. While the halt is set, no view set starts, as with ``enable`` = 0: the sequencer's start condition sees ``enable`` & !``halted``. The set in flight completes, its results leave as usual, the streams keep running, frames are taken into the shadow table and the bank halves as far as they have room, and tile commands go on. The halt holds until one of these releases it:

- a clear (CTRL ``clear`` written as 1): the halt is released in the ``clk`` cycle in which the clear acts on the counters;
- ``halt_on_error`` written as 0: the halt is released in the ``clk`` cycle after the core takes the new value;
- ``rst_n``: the core's copy returns to 0 at the first ``clk`` edge of ``rst_n`` and the halt at the second;
- ``hresetn``: the slave's bit returns to 0, and the core takes it, and releases the halt, with the first transfer after the release, as for ``enable``. A write of ``halt_on_error`` = 1 in the first ``hclk`` cycle after the release travels in that same transfer, and the halt then stays set.

A frame that is counted while the core's copy is 0 sets no halt later, whatever is written afterwards. STATUS.``halted`` is taken into the status image at each handshake, as the other status bits are, so it reads the halt as it stood up to 10 ``hclk`` cycles before. CTRL.``halt_on_error`` reads the slave's bit, not the core's copy.

The frame in which the error was counted keeps its place. An s_tile frame is counted in the second ``clk`` cycle after the port takes the beat that shows the error: its command beat for a reserved operation or a misplaced ``tlast`` there, otherwise its last beat. An s_view frame is counted in the ``clk`` cycle after its last beat (the early ``tlast``, or the beat on which ``tlast`` was due when it is missing) leaves the input register, which is the second cycle after the port takes it or later. That is two or more ``clk`` cycles before its view set could start, so its own set never starts while the halt is set; it stays pending and starts once the halt is released and ``enable`` is 1. To drop it, software asserts ``rst_n``, which also drops the banks' contents. A frame that ends on its first or second sample beat while its half is still in use is counted once the half is free. A set that the halt holds has not started, so in the final revision it takes the APERTURE table and the ``aperture`` bit when it starts after the release, as every set does. ERR_FRAME still tells how many frames were damaged, and VIEWSETS how many sets completed.

.. list-table:: Conflicts of the halt on frame error
   :header-rows: 1
   :widths: 40 60

   * - requests that meet
     - outcome
   * - An error counted in the same ``clk`` cycle as a clear acts
     - The clear keeps the events of its own cycle: ERR_FRAME restarts at that frame's count and the halt is set (or stays set). Software that reads ERR_FRAME = 0 after a clear also reads ``halted`` = 0 at the next handshake.
   * - An error counted in the same ``clk`` cycle as the core takes a new ``halt_on_error``
     - The error is judged by the value held before that cycle. Taking 1 then sets no halt for that error; the next error sets it. Taking 0 with the old value 1 sets the halt for one ``clk`` cycle, which the next cycle releases; a set that was due to start in that cycle starts one cycle later.
   * - An error in the frame of a view set that has already started
     - This cannot happen on s_view: a set starts only after its whole frame has been received, and its frame's error is counted before then. An s_tile error while a set runs sets the halt, and the running set completes.
   * - An error in the frame of the next view set
     - The next frame can enter the shadow table only once the previous set has started, so the previous set runs to its end and the damaged set waits, pending, until the halt is released.
   * - Last view set to start after an error, backprojection
     - The last set to start is the one that started in or before the ``clk`` cycle in which ERR_FRAME counted the frame; none starts in the cycles after. An erroneous backprojection frame has written its samples into its bank half as far as they came, and keeps that half until its set runs.
   * - Last view set to start after an error, forward projection
     - As for backprojection. A forward frame has only its header, and its half stays as it is (cleared first when its set starts, as before). A set that has started sends its result frame as usual.
   * - An error while ``enable`` = 0
     - The halt is set if the core's copy of ``halt_on_error`` is 1. Setting ``enable`` later starts nothing until the halt is released.
   * - ``rst_n`` alone, in mid-traffic
     - The core's copy and the halt return to 0, the frames in progress are lost, and the core takes the whole image once after release, ``halt_on_error`` with it. A frame counted between the release and that transfer sets no halt, since the copy is still 0, and no set starts before that transfer, since ``enable`` comes with the same image.
   * - ``hresetn`` alone, in mid-traffic
     - CTRL reads 0 at once and STATUS reads 0 until the first acknowledge after release. The core keeps its copy and the halt until the first transfer after release, which brings ``halt_on_error`` = 0 and ``enable`` = 0, so the halt is released then and no set starts. Errors counted before that transfer still set the halt, which that transfer then releases.
   * - Both resets
     - As ``rst_n`` alone, with the slave at its reset values: the copy and the halt are 0 and stay 0 until software sets ``halt_on_error`` again.
   * - Access to CTRL in the first ``hclk`` cycle after a reset is released
     - It is taken. A read returns 0 after ``hresetn`` and the kept bit after ``rst_n`` alone. A write reaches the core with the first transfer after the restart, because that transfer starts at a later ``hclk`` edge than the one that ends the write's data phase.
   * - Read of STATUS in the first ``hclk`` cycle after a reset is released
     - It returns 0 (after ``hresetn``) or the copy held before the reset with ``core_ready`` = 0 (after ``rst_n`` alone), until the first acknowledge after the restart brings the core's status, ``halted`` = 0 included.
