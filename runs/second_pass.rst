Second pass: floorplan fixes and detailed routing
=================================================

This pass rebuilt the frozen RTL (commit 71194e3) from synthesis on a new machine with ``make place`` and
``make route`` at 8 threads, after two floorplan changes that the first route called for. Timing figures up to
detailed routing are the flow's own (both corners in one session, 5% derate, uncertainty, propagated clocks,
parasitics estimated from placement or from the global routes).

Synthesis and placement
-----------------------

Synthesis of the same RTL and flow settings gave 62,300 logic cells and 13,416 flops, against 65,226 and
13,416 in the first pass, so the pad-ring script sized a slightly narrower core at 52%:

.. list-table::
   :header-rows: 1

   * - figure
     - first pass (4e08b96)
     - this pass (71194e3 RTL)
   * - logic cells (no buffers, ties)
     - 65,226
     - 62,300
   * - cell area with scan flops
     - not recorded
     - 1,282,300 um2
   * - core
     - 1,127.5 x 3,916.1 um
     - 1,115.5 x 3,916.1 um
   * - die
     - 1,888 x 4,680 um
     - 1,876 x 4,680 um
   * - placed utilization (cells and macros)
     - 49.2%
     - 49.4%
   * - ``clk`` WNS placed
     - -0.005 ns
     - +0.029 ns

Floorplan changes
-----------------

The mirrored 256x32 SRAMs (``u_cnt_live``, ``u_poh_accepted``) are 118.78 um high, 0.34 um over a multiple of
the 0.42 um track pitch, so in MX their Metal2 pins lay between horizontal tracks. ``flow/floorplan.tcl`` now
moves each mirrored macro whose pins miss the grid up until a track runs through the pins' centre (0.21 um for
both). The detailed router reported no pin-access warning (DRT-0418) this time, against 166 pins before.

The strips beside the two context SRAMs, between the core edge and the halo, are now soft blockages over their
whole width (207 um), not only 30 um, so that their vertical tracks serve the wires that cross the macro rows.
In this placement 1,043 nets cross the row of ``u_ctx_sts1`` and 407 that of ``u_ctx_multi``.

Global routing capacity
-----------------------

Each setting was judged on the clock-tree database with ``global_route -allow_congestion``:

.. list-table::
   :header-rows: 1

   * - reduction on Metal2 / Metal3 / Metal4 / Metal5
     - result
   * - 0.5 / 0.5 / 0.15 / 0.15
     - 6,566 overflow after 10 iterations, the clock trunk lost its wide rule
   * - 0.5 / 0.3 / 0 / 0.15
     - still overflowing after 20 iterations, stopped
   * - 0.35 / 0.3 / 0 / 0.1
     - 0 overflow in 2 min
   * - 0.2 (region, strips only)
     - capacities wrapped (GRT-0114, Metal2 at -37% reduction), stopped

The overflow of the first setting had two places. Vertical overflow sat over ``u_ctx_sts1`` (y 2,640 to
2,780 um), where the crossing nets found too few tracks beside the macro and were pushed across it. Horizontal
overflow sat in the gcells of the pads' core-side pins, which lie inside the pads' obstructions and had no
Metal3 track left at a reduction of 0.5. Metal4 now keeps all its tracks, Metal2 two thirds and Metal3 0.7.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          756093        264793           35.02%             0 /  0 /  0
   Metal3         1170359        260587           22.27%             0 /  0 /  0
   Metal4         1270248        294113           23.15%             0 /  0 /  0
   Metal5         1553008         70512            4.54%             0 /  0 /  0

Timing to detailed routing
--------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS (ns)
     - hold WNS / TNS (ns)
     - cell area (um2)
   * - clock tree (``4_cts``)
     - -0.100 / -0.100
     - -0.042 / -0.237
     -
   * - global route, before repair
     - -1.464 / -128.5
     - -0.483 / -48.2
     -
   * - global route, first repair
     - -0.169 / -1.264
     - -0.249 / -2.813
     -
   * - second repair, start of detailed routing
     - -0.065 / -0.065
     - +0.040 / 0
     - 1,532,165

The last setup miss before detailed routing is one ``clk`` endpoint. ``clk`` reaches its 12,769 registers
0.67 to 3.99 ns after the pad at the slow corner (mean 3.28 ns). The early end is the MISO branch.

Detailed routing
----------------

Detailed routing (``flow/detail_route.tcl``, 8 threads) started from 0 global-route overflow and ended clean
after 30 iterations in 84 minutes. The first route of the first pass had 105,665 markers after iteration 0 and
took 38 minutes for it.

.. list-table::
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 8
     - 16
     - 21
     - 29
   * - markers
     - 59,961
     - 29,692
     - 28,193
     - 2,470
     - 547
     - 213
     - 53
     - 1
     - 0
   * - minutes
     - 16.6
     - 13.7
     - 12.8
     - 8.3
     - 2.5
     - 3.2
     - 0.1
     - 3.2
     - 0.0

Most markers of the first iterations were Metal2 shorts and spacing between cells, where Metal2 keeps two
thirds of its tracks for routing. The last one, a Metal3 short, took eight more iterations.

Antenna repair (``flow/route_finish.tcl``) found 114 nets over the ratio, inserted 218 diodes and routed again,
then 4 and 1 more, and ended with none. 500,587 fill cells went into the rows.

Routed timing
-------------

Extracted with the flow's RC rules, the routed database missed setup badly, where the global routes had
promised -0.065 ns:

.. code-block:: text

   routed: setup slow clk          worst  -2.230 ns  total   -28.579 ns   26752 endpoints
   routed: hold  fast clk          worst  -0.043 ns  total    -0.540 ns   26753 endpoints

Every failing path ends in a small driver on a long net of the register block or the slot map, for example:

.. code-block:: text

   Fanout      Cap     Slew    Delay     Time   Description
        1    0.176    2.646    2.184   10.238 ^ u_core/_122798_/Y (sg13g2_o21ai_1)
        1    0.182    2.128    2.706   12.944 v u_core/_122800_/Y (sg13g2_o21ai_1)
                      2.136    0.111   13.055 v u_core/u_regs/sticky[5]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                                        -2.230   slack (VIOLATED)

These nets carry 0.18 to 0.32 pF after detailed routing. A scripted ECO stage (``flow/eco.tcl``) therefore
works on the routed database with extracted parasitics: it removes the fill, repairs slew and capacitance, then
setup to a margin of 0.15 ns (sign-off's slow corner has about 11% more wire RC than this extraction) and
hold, legalises only new and resized cells, reroutes the nets they touch, repeats antenna repair and refills.

The first run of that stage repaired the extracted timing from -2.227 ns to -0.642 ns by its own estimate
(117 buffers and 10 resized cells for slew and capacitance, 129 cells sized up, 29 pin swaps, 19 hold buffers;
2,194 nets to reroute). Its detailed routing went from 18,803 markers to 2,667 in three iterations and then
stopped on broken connections of the clock trunk's wide-rule nets (``u_core/net41910``, ``u_core/net41912``,
``clknet_0_u_core\/net41908`` and three more: "pin not visited"). The repairs had touched cells on those nets,
so their wires were destroyed and rerouted under the wide rule. The stage is therefore kept out of the path
to GDS (``make eco`` runs it alone) until the trunk nets and their buffers are held out of the repair. The
layout that sign-off judged is the routed database before the ECO.
