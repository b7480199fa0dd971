Third pass: the flow's estimates, trunk routing, ports and supply straps
========================================================================

This pass took the frozen RTL (commit 71194e3, synthesis unchanged) through the flow of commits daaaea6 and
a505f00, stage by stage with ``make gds`` at 8 threads in the working build folder. It answers the first
sign-off run (runs/signoff.rst): timing that the flow saw met and sign-off saw 3.2 ns short, trunk nets open,
ports above Metal5, slow clock pins behind the slot map's gates, shift-mode hold on the scan inputs and the
Metal1 follow-pins' current. Detailed routing ran twice from the same global route, the second time to the end;
antenna repair was running when this record was last written, and the layout has not been to sign-off yet. Timing figures are the flow's own (both corners in one session, 5% derate,
uncertainty, propagated clocks after the tree, parasitics estimated from placement or from the global routes
with the fitted values of runs/layer_rc.rst).

Changes and what each rests on
------------------------------

- Wire parasitics (``flow/layer_rc.tcl``): fitted to sign-off's extraction of the second-pass layout,
  runs/layer_rc.rst.
- Trunk routing: every incremental detailed route first removes the wires of the wide-rule nets and routes them
  whole (``route_again`` in ``flow/route_layers.tcl``). In the second pass the antenna rounds wrote eight trunk
  nets back with long Metal3 and Metal4 pieces missing (``clknet_0_u_core/net41908_regs`` had its Metal3 run
  from x = 852 to 936 um and its Metal4 run from y = 2,058 to 2,318 um in the detailed route's database and not
  after the antenna rounds) and dropped the taper at the clk pad's pin, which made the three Metal2 shorts.
  Applied to the second pass's routed database (wide-rule nets destroyed, detailed route, 6 minutes, 0 markers),
  with the port move below, sign-off's routing check passed every item (``signoff run --only routing`` on that
  database; opens, shorts, rules and ``top_layer``); only the pending row for routing then stood with nothing
  under it.
- Ports (``flow/pad_ports.tcl``, in ``flow/finish.tcl``): each of the 84 signal ports is drawn on its pad cell's
  pad pin at Metal5 instead of the bond pad's TopMetal2. Supply ports stay on the bond pads.
- Timing ECO (``make eco``) is now in the path to GDS: it reads a SPEF for each corner with sign-off's
  capacitance scaling, holds the trunk's wide-rule nets and their buffers out of the repairs, and routes them
  whole again.
- Clock leaves (``flow/cts.tcl``): the clock pins of a leaf net whose driver and registers span more than
  150 um go behind cluster buffers (8 pins at most within 60 um). On the second pass's placement, with the
  fitted parasitics, clock pins over 0.2 ns of slew at the slow corner fell from 141 to 7 (a scratch run of the
  clock-tree stage, not recorded as a pass). This pass added 507 such buffers.
- MISO registers (``flow/global_place.tcl``): placed beside the clock root before global placement. In the
  scratch run above, placed where the rest of the SPI block left them and moved after, their data came
  1,250 um from that block (setup -1.6 ns after the tree).
- Scan inputs (``constraints/hopt_chip_flow.sdc``): hold against ``clk`` at the shift mode's budget on
  ``rx_data[13:0]``, and the functional receive budget cut from the chains' scan inputs, so that hold repair
  can pad them (it had left 15 of them at up to -2.1 ns at the slow corner).
- Supply grid (``flow/grid.tcl``): TopMetal1 straps 5 um wide at 40 um pitch per net instead of 10 um at 80 um,
  so that the follow-pins' via stacks stand half as far apart (doc/plan.rst, Power).
- Global route: 60 congestion iterations. With 30 this placement kept 46 overflows in gcells over the edges of
  ``u_ctx_sts1``, on nets that cross that SRAM north to south; it reached 0 after 44.

Figures
-------

.. list-table::
   :header-rows: 1

   * - stage
     - second pass (flow 403d68a)
     - third pass
   * - detailed placement, ``clk`` WNS (ideal clocks)
     - +0.029 ns
     - -0.34 ns
   * - clock trees, setup WNS / TNS at slow
     - -0.100 / -0.100 ns
     - -0.398 / -2.967 ns
   * - clock trees, hold WNS at fast
     - -0.042 ns
     - -0.054 ns
   * - ``clk`` arrival at the registers after the tree, slow
     - not recorded
     - 0.69 to 4.60 ns, mean 3.84 ns
   * - global route, before repair, setup WNS
     - not recorded
     - -3.043 ns (TNS -151 ns)
   * - global route, overflow
     - 0 after 7 iterations
     - 0 after 44 iterations
   * - after the repairs on the global routes, setup WNS / hold WNS
     - -0.065 / +0.040 ns
     - +0.003 / -0.108 ns
   * - cell area before detailed routing
     - 1,532,165 um2
     - 1,563,198 um2 (84,058 cells)
   * - detailed route
     - 59,961 markers after iteration 0, 0 after 30
     - 70,987 markers after iteration 0, 421 after iteration 12, 0 after iteration 29 (4 h 27 min, 15.6 h of
       processor time); 6,670,836 um of wire, 738,744 vias

Before repair on the global routes the flow now reads -3.04 ns, close to what sign-off read on the second
pass's routed layout (-3.20 ns); ``repair_design`` (255 buffers, 43 resized) and ``repair_timing`` then bring
it to +0.003 ns. The placement stage's timing-driven repair added 9.2% of area in buffers with the fitted
parasitics.

Detailed routing converges more slowly than in the second pass (1,281 markers after iteration 8, against 202
then), and on few cores at a time: iteration 8 took 13 minutes of processor time in 8 minutes, about 1.6 of
its 8 threads, since the markers sit in a few places. In the report of iteration 8, 1,058 shorts and 223 spacing markers on Metal2 to Metal5, nearly all
at the west and east edges of ``u_ctx_sts1`` (x = 560 to 600 um and 1,280 to 1,300 um, y = 2,620 to 2,800 um)
and near x = 1,220 to 1,300 um, y = 2,940 um: the gcells that overflowed at global route with 30 congestion
iterations. The nets named there at global route cross the SRAM north to south and turn at its corners; the
room left in the strips beside it is measured below. Spreading those routes (less capacity along the
macro's side edges at global route, or fewer crossing nets from placement) is the next step.

The second run of the stage, at the same 8 threads, repeated the first one's marker counts iteration by
iteration, then went on: 336 after iteration 13, 126 after 15, 67 after 16 and 17, 26 after 21, and 0 after
29, the last eight in the router's stubborn-tile mode. Its last iterations took 6 to 15 minutes each on an
average of 3.5 busy threads.

Two scratch global routes on this pass's database (guides cleared, 60 congestion iterations, 3 threads, 20
minutes each, no repair) tried the first idea. Unchanged, the router reached 0 overflow after 44 iterations, as
in the stage. With the capacity of Metal2 to Metal5 cut by 0.7 within 3 um of every SRAM's side edges it kept
13 overflows after 60. Cutting Metal2 and Metal4 inside the two-port SRAMs' side edges changed nothing, since
their obstructions already take those tracks. At mid-height of ``u_ctx_sts1`` (y = 2,730 um) the stage's global
routes cross the west strip with 243 nets on Metal2 and 383 on Metal4, and the east strip with 218 and 364. A
strip's Metal2 has about 280 tracks after the 0.35 reduction, so Metal2 there is 78 to 87% used. The second pass's guides, in its routed
database, crossed the same line with 223 and 336 nets (west) and 226 and 333 (east): the third pass brings 8%
more wires through the strips (1,208 against 1,118), where the second pass's detailed route converged in 30
iterations. That the difference alone makes the slow tail above was not shown. The strips are short of room rather than badly shared, so
the next pass has to bring fewer nets across them or give them more tracks.

The strips have rows, so the supply grid drops a via stack from each TopMetal1 strap to every Metal1
follow-pin there: in the west strip beside ``u_ctx_sts1`` 365 vias of VDD and 450 of VSS, in columns 5 um wide
every 20 um (x = 388, 408, ... 568 um), with a 5 x 0.44 um pad on Metal2 to Metal5 at each row. Those columns
take a quarter of the strips' vertical tracks, and the global router, which sees a pad 0.44 um tall in a gcell
7.2 um tall, counts most of them as free. The strips beside ``u_ctx_sts1`` still hold 80 cells (west) and 70
(east): logic that the soft blockages let in, antenna cells and a clock-trunk buffer at (480, 2,660) um. Cutting
the strips' rows, with a hard blockage so that those cells go elsewhere, removes the follow-pins and the stacks
with them. That is the next floorplan change; it has not been tried.

Not done in this pass when it was recorded: antenna repair (126 nets in the first round), the timing ECO,
GDS and sign-off.
