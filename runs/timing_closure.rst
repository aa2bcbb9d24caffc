Timing closure after the clock tree
===================================

The first routed block missed setup by 14.5 ps at SS, and sign-off read 11 ps on four endpoints (geometry channel fraction into the lane corner weight) and 1.2 ps of hold at FF on one bank write-data pin. The M7 grid of ``power_grid.rst`` moved the placement a little, and the same flow then missed by much more after the tree: -42 ps, TNS -6.35 ns, 700 endpoints.

Two causes showed in the reports of that run (``cts_unrepaired_ends.txt``, ``10_cts.log``):

- Before repair the worst end is the synchronised reset into the clock-gate enables, 228 ps short: the gates sit near the root, 170 ps ahead of the registers, and the ICG takes 115 ps of setup. Setup repair judged the clock out of reach from that first miss and took fewer steps. It buffers the reset net, so the miss is gone after repair, but the rest of the repair was cut short.
- The ends that stay are the 32 x 9 multipliers' first stage and the geometry outputs into the lanes, with the launch about 45 ps later than the capture (ungated geometry against gated lanes) and four full-adder cells in series.

We tried three changes on the same placement, each in a build of its own at 8 threads:

.. list-table::
   :header-rows: 1

   * - flow
     - after the tree, repaired (SS / FF)
     - routed, extracted, before ECO
     - final (SS / FF)
   * - setup repair twice after the tree, margins 10 ps setup and 15 ps hold
     - -42.1 / +1.9 ps
     - -28.5 / -2.9 ps
     - -17.0 / +2.5 ps (ECO)
   * - and repair allowed to spend ten times the area for a share of the period
     - -53.2 / +1.4 ps
     - -47.9 / -2.0 ps
     - -29.9 / +2.1 ps
   * - SLVT cells allowed in layout repair (synthesis unchanged), area allowance dropped
     - +9.5 / +15.0 ps
     - -3.2 / +2.7 ps
     - +5.4 / +12.3 ps

The larger area allowance made things worse and was dropped. SLVT closed timing. The layout takes SLVT only where repair needs it, 7.6% of the cells at the end against a limit of 25% (``make check-routed``, item ``slvt_share``).

The routed ECO stage (``flow/eco.tcl``, stage 12) extracts the routed block, repairs setup and hold with 5 ps margins on it, and routes the changed nets again incrementally. On the final floorplan it took the block from -8.7 ps of hold at FF (7 ends) to +12.7 ps with 2,225 hold buffers, setup stayed at +12.9 ps at SS, and the router left no violation.

Hold repair adds many buffers: 10,597 after the tree and 2,225 in the ECO. Most of them sit on the scan chains' Q-to-SI links and on the macros' data pins, which need about 50 ps of hold at every corner. The final block has 137,623 cells besides fillers and taps, against 111,751 in the synthesized netlist.

The final figures come from ``13_finish.log`` (flow of this record's commit, ``make finish THREADS=8``): setup +12.85 ps at SS, TNS 0, hold +12.70 ps at FF, 0 router violations. The sign-off's own figures are in ``second_signoff.rst``.
