Placement by unit and placement guides
======================================

The plan places geometry, lanes, crossbar and merge accumulators by data flow, but no stage of the flow holds a unit to a region: the timing-driven global placement decides. ``make unit-picture`` draws the placed cells coloured by top-level unit (``doc/units.png``) and lists each unit's cell count, centre and spread. On the routed block of the flow at commit 7ef33f5 it showed:

- The 16 merge accumulators in one band at y 94 to 123 um over the western half of the core, 40 to 70 um below the bank row. Only merges 2, 6 and 7 lie within 10 um of their bank in x, and merge 12 sits 249 um from bank 12. The bank wrappers' registers are pulled west with them.
- Geometry in the north-east under banks 11 to 15, about 110 um east and 95 um north of the lanes it feeds.
- The lanes across the south, west of the tile buffers, with the crossbar in their middle. The view units under the view pins, the tile units by the east edge, the register block in the south-west corner.

Merge ``b`` talks only to bank ``b``, so we tried to put it there. Each run below starts from the same placed-and-scanned database (stage 5 of the flow at commit 7ef33f5) and changes only the global placement stage.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - global placement
     - WNS placed (ps)
     - TNS placed (ns)
     - WNS repaired (ps)
     - TNS repaired (ns)
   * - no guide (the flow)
     - -69.1
     - -1.26
     - +9.1
     - 0
   * - merge ``b`` and bank ``b``'s wrapper held to a column under bank ``b`` (12.86 um wide, y 87 to 163 um, inclusive region)
     - -203.5
     - -138.3
     - -623.2
     - -207.6
   * - merge ``b`` alone held to that column
     - -157.0
     - -37.0
     - -321.6
     - -121.0
   * - geometry held to the west edge (42 um wide, y 22 to 142 um)
     - -62.1
     - -1.68
     - -5.8
     - -0.007

With the wrappers under the banks, the worst paths ran from the wrappers' read registers to the view transmit queue (``u_view_tx.u_queue.slot[*].stored[227]``, -623 ps) and to the lanes' sample registers (``s01``, ``s11``, -410 to -435 ps). With the merges alone under the banks, they ran from the merges' eviction slots to the wrappers' write-data registers (``evict_slot`` to ``write_data``, -322 ps over 7 cells) and into the merges' fetch queues from the crossbar (-211 to -216 ps).

The one-cycle paths of the design run between the lanes and crossbar, the merges and the wrappers' registers. The macro side of a wrapper is registered at both ends and had 121 ps of setup slack or more at the macro outputs and 149 ps at the macro inputs on the routed block, so the placer keeps the merges and wrappers beside the lanes and spends the distance on the macro paths. That is the better choice for this design, and the flow keeps it: no unit gets a placement guide. Holding geometry to the west edge, as the first floorplan drew it, gave no gain either.

The picture and the centres are those of the routed block. The guided runs were stopped after placement repair, so their clock tree, routing and sign-off were not run.
