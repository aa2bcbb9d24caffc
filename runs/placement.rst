Placement timing
================

The first placement at ``LANES`` = 4 (RTL of commit de7be61) missed the target of -33 ps at SS:

::

    slack  cells  start -> end
    -57.3     11  u_datapath.op[4][21] -> bank[13].u_row_bank.read_address[2]
    -19.7      9  u_datapath.valid[4] -> bank[12].u_row_bank.read_address[0]
    -10.3     21  u_datapath.u_geometry.step_dv[1] -> u_datapath.u_geometry.row[6]

The bank read address was formed from stage 4 and crossed the core to banks 12 to 15 at the north-east, with about 350 ps of buffered wire. The merge and geometry changes of commit 1fd82df shortened that path, and the stream slices stopped hanging 257 register enables on each valid and ready port (port slack from +12 to +53 ps on s_view_tvalid, from +12 to +63 ps on m_tile_tready). The next placement missed by 34.0 ps on one path family:

::

    -34.0     10  u_tile_tx.return_pair[2] -> u_tile_tx.u_queue.slot[1].stored[223]

One select flop chose between the two tile-buffer pairs for all 256 bits of the unload queue. Commit 4c1b5d1 gives each 64-bit quarter its own copy.

.. list-table::
   :header-rows: 1

   * - commit
     - placed WNS (ps)
     - placed TNS (ns)
     - global-route WNS (ps)
   * - de7be61
     - -57.3
     - -0.31
     - -30.6
   * - 1fd82df
     - -34.0
     - -0.20
     - not run
   * - 4c1b5d1
     - -3.8
     - -0.013
     - -5.7

The worst paths are now in geometry (``partial`` to ``step_dv``, 17 cells) and the corner weight into the lanes. The clock is still ideal; clock tree, hold and detailed routing have not been run.
