Trial synthesis and the choice of LANES
=======================================

We synthesized the first complete RTL (before the merge and stream-slice changes of commit 1fd82df) at the slow corner with ``LANES`` set to 8, 4 and 2 in copies of the package.

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - registers
     - estimated clock miss
   * - 8
     - 151,221
     - 32,244
     - 38 ps
   * - 4
     - 117,781
     - 28,052
     - 2 ps
   * - 2
     - 101,178
     - 25,874
     - 47 ps

Each lane costs about 8,300 cells, and about 85,000 cells do not depend on ``LANES``. The merge accumulators (16 of about 2,900 cells) and geometry (13,400) make up most of that fixed part, so no value of ``LANES`` in its range comes near the planned 78,000 cells.

We set ``LANES`` = 4, the value in 4 to 8 nearest 78,000. Two adders instead of four in each merge bank, narrower geometry registers and the lighter stream slices then brought the block to 111,771 cells (commit 4c1b5d1). Moving the forward fetch one stage later would save about 200 cells a bank, but it moved the unload timing at m_view by a cycle and was not kept.

Open: the block is above the single-level sign-off capacity of about 110,000 cells. A whole sign-off run decides at RTL freeze whether ``LANES`` must drop to 3.
