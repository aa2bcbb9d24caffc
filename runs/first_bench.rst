First testbench runs on the RTL
===============================

The testbench was written from the specification and run on the first complete RTL (``LANES`` = 8). Two runs passed and ten failed.

- Backprojection corrupted voxel column 0, the first column of every pass. With a zero tile and flat samples of 1, 16, 256 and 4,096 per position, the work pair should end at 4,369 x 256 and gave 4,097 x 256. Each pass read column 0's old sum before the previous pass had written it. The datapath reads the old sum in cycle 9 and writes the new one in cycle 13, so four idle cycles are needed before each position, and the package said three. With ``TILE_TURNAROUND`` = 4 the eleven data runs passed, and the backprojection interval became 1,040 cycles.
- Run ``conflicts`` failed with "s_view took the first header beat of frame 2 at cycle 607 while the shadow table was in use". The sequencer held ``s_view_tready`` low correctly, but the two-word input slice in front of view_rx still took two beats. view_rx now drives ``s_view_tready`` itself from the slice's ready rule plus the hold, and the control beat is taken at cycle 675, after frame 1's first op at 673.

.. list-table::
   :header-rows: 1

   * - commit
     - runs passing
     - viewset_cycles
     - switch_cycles
   * - de7be61 (TILE_TURNAROUND 3, in the working tree)
     - 2 of 12
     - 1,036
     - 6
   * - de7be61
     - 11 of 12
     - 1,040
     - 6
   * - 1fd82df
     - 12 of 12
     - 1,040
     - 6
