First clock tree and route
=========================

These runs took the placed database of the second placement (RTL of commit 4e08b96, ``NUM_GROUPS`` 8,
80,950 instances on a 1,128 x 3,916 um core) through ``make cts route`` with ``flow/backend.mk``, on 7 or 8
threads pinned to their own cores. Timing is the flow's own report: setup at the slow corner, hold at the fast
corner, both corners loaded in one session, with 5% derate, uncertainty, propagated clocks and parasitics
estimated from placement or from the global routes. No run reached extraction. The transmit bus against
``tx_clk_out`` is left out of these sessions and timed with one corner loaded (see below).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS
     - setup TNS
     - hold WNS
     - overflow
     - DRC
     - cell area
     - time
   * - clock tree (``4_cts``)
     - -0.102 ns
     - -0.24 ns
     - +0.010 ns
     -
     -
     - 1,533,551 um2
     - 1.7 min
   * - global route, one repair round
     - -0.801 ns
     - -148.6 ns
     - -0.484 ns
     - 0
     -
     - 1,547,719 um2
     - 12 min
   * - global route, second repair round
     - +0.008 ns
     - 0
     - +0.014 ns
     - 0
     -
     - 1,550,586 um2
     - 1.6 min
   * - detailed route, iteration 0
     -
     -
     -
     -
     - 105,665
     -
     - 38 min
   * - detailed route, iteration 1
     -
     -
     -
     -
     - 70,449
     -
     - 34 min

Clock tree
----------

``clk`` has its own trunk: a root buffer in the top row between the ``clk`` and ``spi_miso`` pads, five
``sg13g2_buf_16`` repeaters about 590 um apart down the west strip and across to the centre of the middle
band, and the tree builder's tree below the last one (``clock_tree_synthesis -clk_nets`` with the trunk's
last net, the 64 clock-gate outputs and the two line-clock pad nets). Nets from the pad down the trunk and
two buffer levels below the centre, twelve in all, carry a rule of twice the minimum width and spacing. The
MISO data and enable registers sit beside the root buffer on its own net.

Three things changed the first tree:

- The tree builder skipped the centre net (``CTS-0105 Net ... already has clock buffer``), because
  ``insert_buffer`` marks its cells as made by timing repair. The trunk buffers are now marked as netlist
  cells.
- With ``-distance_between_buffers 100`` the register tree took 2.5 ns below the centre and the latest
  register was clocked 4.96 ns after the pad. At 400 um it was 3.62 ns.
- ``spi_miso`` missed by 0.41 ns with the MISO registers where placement had left them: a buffer in the pad's
  path sat 1.2 mm away beside another load of ``miso_reg``. That buffer was removed, a new one beside the
  register drives the far load, and the registers moved beside the root buffer. ``spi_miso`` then met its
  budget with the registers clocked 0.67 ns after the edge at the pin.

After the tree the ``clk`` registers are clocked 0.67 ns (MISO registers) and up to 3.75 ns after the pin, mean
3.25 ns, at the slow corner. The receive clock reaches its 587 registers at 1.71 to 1.95 ns and the transmit
clock its 73 registers at 1.63 to 1.81 ns.

The 64 gated slot-map clocks are not balanced against the rest, and their registers lie up to 500 um apart. On the
global routes the latest ``clk`` register was clocked 4.40 ns after the pin, and 96 clock pins had a slew above
0.15 ns at the slow corner (the worst 0.93 ns, on ``u_delay_track/mframe_din[7]``), so the sign-off limit of
150 ps at the typical corner is likely missed on some of them.

Global route
------------

With the reductions of the kit's notes (0.65 on Metal2, 0.5 on Metal3, 0.15 on Metal4 and Metal5) the router
did not converge. A diagnostic run with three extra iterations ended at::

  Metal2          418734        189187           45.18%             1 /  6 / 5926
  Metal3          865270        295948           34.20%             5 /  2 / 4148
  Metal4         1023704        373677           36.50%             1 /  8 / 6801
  Total          3773499       1025189           27.17%            12 / 18 / 17501

The overflow sat at y 2,600 to 2,900 um, across ``u_ctx_sts1``, and in the west and east pad rows, where nets
had been pushed out of the core. About 60 gcell columns over the macro were used with no capacity. 872 nets
have pins both north and south of ``u_ctx_sts1``, and they can only cross it on Metal2 and Metal4 in the two
strips of 212 um beside it. The full run also dropped the wide rule of one clock trunk net after another
(``GRT-0273 Disabled NDR (to reduce congestion)``) and restarted its 50 iterations each time, so it was
stopped after 54 minutes.

.. list-table::
   :header-rows: 1

   * - Metal2
     - Metal3
     - Metal4, Metal5
     - overflow after 3 iterations
     - result
   * - 0.65
     - 0.5
     - 0.15
     - 17,501
     - no convergence in 54 min
   * - 0.4
     - 0.35
     - 0.05
     - 4,461
     - not run further
   * - 0.1
     - 0.2
     - 0.0
     - 0 after 15 iterations
     - used

The flow now stops if the router drops a wide rule. The crossing beside ``u_ctx_sts1`` is a floorplan matter:
a wider core, or fewer wires between the middle band and the north block, would let the usual reductions
return.

Repair at global route
----------------------

Before repair the routed parasitics gave -1.862 ns of setup slack (TNS -1,004 ns, most of it on ``scan_en``,
whose bound is a core period) and -0.421 ns of hold slack. One round of ``repair_design``, setup and hold
repair reached -0.060 ns and -0.122 ns, but legalising its buffers and rerouting their nets left -0.801 ns
and -0.484 ns, with the gated slot-map clocks now arriving up to 4.52 ns after the pin. A second round on the
new routes, at the start of ``flow/detail_route.tcl``, brought both back above zero.

Transmit bus
------------

With both corners loaded, the generated clock ``tx_clk_out`` took its latency from the other corner, and the
transmit bus showed -2.2 ns of hold slack that no single corner has. Repair would have padded the bus, so the
flow sessions leave those 40 ports out and ``flow/forwarded_clock.tcl`` times them with one corner loaded. On
the global-route database it read +2.769 ns of setup slack at the slow corner and +0.123 ns of hold slack at
the fast corner.

Detailed route
--------------

The detailed router ran on 7 threads. Its first iteration took 38 minutes and ended with::

  [INFO DRT-0199]   Number of violations = 105665.
  [INFO DRT-0267] cpu time = 04:16:45, elapsed time = 00:37:53, memory = 6149.44 (MB), peak = 6495.38 (MB)

The second iteration took 34 minutes and ended at 70,449 violations. At that pace the router would have needed
many more hours on 7 cores, so it was stopped in its third iteration, and no routed database or stream exists
from these runs. The router's marker file is written only every ten iterations, so the kinds of violation were
not seen. Two causes are known:

- 166 signal pins of ``u_cnt_live`` and ``u_poh_accepted`` have no access on the routing grid
  (``DRT-0418 Term ... has no pins on routing grid``). Both are 1-port 256x32 macros in MX, 118.78 um high,
  which is no multiple of the 0.42 um horizontal track pitch, so mirroring moves their pins between tracks:
  in ``u_cnt_live`` the pin row spans y 783.80 to 784.06 um, between the tracks at 783.72 and 784.14 um. The R0
  copies (pin row from 907.20 um in ``u_cnt_snap``) and the 512x32 macros in MX reach a track. Moving the two
  mirrored macros down by 0.16 um would put their pins on the track at 783.72 um.
- Global routing needed reductions of only 0.1 and 0.2 on Metal2 and Metal3, so the guides fill those layers
  closer to their tracks than the detailed router can follow.

The next route should start from a floorplan that has both fixed: the mirrored macros on the track grid, and
room for the 872 nets beside ``u_ctx_sts1`` (a wider core, or fewer nets between the middle band and the north
block), so that the usual reductions return. The router's markers should then be written after every
iteration (``-drc_report_iter_step 1``) until the kinds of violation are known.

Stream
------

The stream steps (seal ring, DEF to GDS, GatPoly fill and the kit's metal fill) were tried on the clock-tree
database instead. They took 4 s, 7 s, 7 s and 3 min 49 s. The kit's density deck on that stream, which had no
fill cells in its rows yet and the first tiles (an Activ square and a GatPoly bar), read:

.. list-table::
   :header-rows: 1

   * - layer
     - density
     - limits
   * - Activ
     - 33.4%
     - 35 to 55%
   * - GatPoly
     - 9.4%
     - at least 15%
   * - Metal1
     - 39.5%
     - 35 to 60%
   * - Metal2 to Metal5
     - 40.4 to 47.0%
     - 35 to 60%
   * - TopMetal1, TopMetal2
     - 54.1%, 47.9%
     - 25 to 70%

The tiles were then made GatPoly alone, and on the same stream they added 1.63 mm2 of GatPoly, 18% of the die on
their own. The rows' fill cells are mostly Activ, so Activ is expected above its minimum once they are placed.
Neither figure was measured on a routed stream.
