Clock tree and routing
======================

The first run of the stages after placement (``make gds``, RTL of commit 4c1b5d1) built the tree with the macro clock pins taken off and hung on the tree afterwards, repaired at SS and FF, and routed. Two problems came up.

Every clock gate stood near the root of the tree, about 230 ps ahead of its registers, so each gate's enable missed setup by up to 256 ps and setup repair gave up early at -102 ps on the datapath. The tree is now built with copies of the gates (94 copies), and the repair closed to -15 ps.

Detailed routing stopped at 1,159 to 1,232 violations whatever the options, and every one stood at the west edge of a row bank. The fakeregfile pins are 24 nm squares at the macro edge at three tracks' pitch, and some lie in line with the macro's own M4 supply stripes, which begin 24 nm further in:

::

    Violations left: 482 Metal Spacing on M4, 252 Short on M4, 172 Lef58EolKeepOut on M4,
    84 Lef58EolKeepOut on M5, 60 Cut Spacing on V4, ...
    srcs: net:bank\[6\].u_row_bank._0082_ net:VSS  (115.448, 163.440) on Layer M4

The router landed V4 vias on the pins, and their enclosure reached the stripes. The route stage now blocks M5 over a 0.16 um column at each bank edge, so the pins are reached on M4 from the channel. The route then closed in seven iterations.

.. list-table:: Results (``make gds THREADS=8 BUILD=build/route`` from scratch, 2 min 49 s)
   :header-rows: 1

   * - stage
     - setup WNS / TNS at SS (ps)
     - hold WNS at FF (ps)
     - router violations
   * - tree, before repair
     - -262.1 / -13,976
     - -33.2
     -
   * - tree, after repair (7,971 hold buffers)
     - -15.4 / -338
     - +10.0
     -
   * - global route, estimated
     - -14.7 / -484
     - -4.6
     -
   * - detailed route, extracted
     - -14.5 / -99
     - +2.6
     - 0

The clk tree has 27,399 sinks, 980 buffers and 9 levels, with 346.7 to 365.0 ps of insertion and 18.3 ps of skew by the builder's count. Extracted at SS, register and macro clock pins lie between 274 and 364 ps, and the bank clock pins are the latest. hclk has 13 buffers and 111 ps of insertion, with 1.1 ps of skew. Global routing has no overflow, and antenna and wiring checks find nothing (ASAP7 has no antenna rules).

Not yet checked: the whole sign-off run on the final DEF and GDS, the shift mode, and the setup miss of -14.5 ps (geometry and lane corner-weight paths).
