Fourth pass: strips without rows, narrow supply stacks, ring joins and the clk trunk
==================================================================================

This pass took the frozen RTL (commit 71194e3, synthesis unchanged) through the flow of commits 2217bf3,
7fe9fe5 and 74802b4 with ``make route`` at 7 threads on CPUs 8 to 14, in the working build folder. It answers
the third pass's slow detailed route (runs/third_pass.rst) and the follow-pins' electromigration
(runs/em_follow_pins.rst). Timing figures are the flow's own (both corners in one session, 5% derate,
uncertainty, propagated clocks after the tree, parasitics from placement or from the global routes with the
fitted values of runs/layer_rc.rst).

Changes
-------

- Strips (``flow/floorplan.tcl``): the four strips between the two-port SRAMs' halos and the core's edge,
  186 x 177 um each, lose their rows (192 row pieces) under a hard blockage instead of a soft one. No
  follow-pin, via stack or cell stands there now. The floorplan check fails on a row or a cell in a strip
  (``make check-floorplan-fails``).
- Supply via stacks (``flow/grid.tcl``): two cuts on each via level from Metal1 to TopMetal1
  (``-max_columns 2``), a pad of 0.7 um on Metal2 to Metal4 instead of the strap's width. The follow-pins
  stop at the core's edge, the ring is joined to the eight core supply pads only, so that every TopMetal2
  strap but one of each net reaches it, and the TopMetal1 straps are 10 um at 80 um pitch again
  (doc/plan.rst, Power).
- Global route (``flow/global_route.tcl``, ``flow/route_layers.tcl``): each column of stacks, 120 of them,
  is an obstruction on Metal2 and Metal4 while the global router runs, since a pad at every row leaves no
  vertical track under the column.
- Clock trunk and tree (``flow/cts.tcl``, ``flow/backend.mk``): runs/clock_insertion.rst.

What the router sees
--------------------

.. code-block:: text

   second pass:  Metal2 Vertical 1257360 756093 39.87%    Metal4 Vertical 1270248 1270248 0.00%
   fourth pass:  Metal2 Vertical 1556952 940106 39.62%    Metal4 Vertical 1569840 1569840 0.00%

The global router's vertical resources on Metal2 and Metal4 rose by 24%, with the stack columns counted as
obstructions. At mid-height of ``u_ctx_sts1`` (y = 2,730 um) the global routes cross the strips with 1,039
nets (west 165 on Metal2 and 359 on Metal4, east 169 and 346), against 1,208 in the third pass and 1,118 in
the second. The strips' 388 tracks a layer are whole: no stack column stands in them.

Figures
-------

.. list-table::
   :header-rows: 1

   * - stage
     - third pass
     - fourth pass
   * - detailed placement, ``clk`` WNS (ideal clocks)
     - -0.34 ns
     - -0.459 ns
   * - clock trees, setup WNS at slow (``clk`` group / all groups)
     - -0.398 ns (all)
     - +0.019 / -0.244 ns
   * - clock trees, hold WNS at fast
     - -0.054 ns
     - -0.192 ns
   * - global route, overflow
     - 0 after 44 extra iterations
     - 0 after 5
   * - global route, before repair, setup WNS
     - -3.043 ns
     - -2.682 ns (TNS -153 ns)
   * - before detailed routing, setup / hold WNS
     - +0.003 / -0.108 ns
     - +0.005 / +0.041 ns
   * - ``clk`` arrival at the registers before detailed routing, slow
     - not recorded
     - 0.680 to 4.856 ns, mean 3.108 ns
   * - cells and cell area before detailed routing
     - 84,058, 1,563,198 um2
     - 83,351, 1,552,103 um2
   * - detailed route, markers after iterations 0, 1, 2, 3, 4
     - 70,987, not recorded, not recorded, not recorded, not recorded
     - 52,686, 24,614, 21,865, 817, 86
   * - detailed route, end
     - 0 after 30 iterations, 4 h 27 min at 8 threads
     - 0 after 7 iterations, 1 h 02 min at 7 threads (6.1 h of processor time)
   * - wire, vias
     - 6,670,836 um, 738,744
     - 6,463,059 um, 686,346

The detailed route now takes a quarter of the third pass's time and less than the second pass's 85 minutes.
Its early iterations ran at 6.6 of 7 threads, and iteration 3 removed 96% of the markers, where the third
pass kept over a thousand for eight more iterations at the SRAM's side edges.

The clock-tree stage's setup miss in the whole (-0.244 ns) is the path-delay group from ``scan_en`` to the
clock gates' test enables, and its hold miss (-0.192 ns) a scan input of the slot map; the repairs on the
global routes cleared both. The trunk now ends at the H-tree's start, but the latest register still sees
4.86 ns on this placement.

Antenna repair, timing ECO and GDS
----------------------------------

``make gds`` then ran from the same build folder on commit 13f0e13. Antenna repair took three rounds (109, 11
and 3 nets) and left 2. The timing ECO stopped at its first inserted buffer (``EST-0104 inconsistent
parasitics state``): an estimate from placement ahead of ``read_spef`` left the resizer's parasitics
inconsistent. Without the estimate (commit 13f0e13) the ECO read sign-off-scaled extractions, put a delay cell
ahead of each of the 40 transmit pads, repaired, rerouted 1,103 nets and ran three antenna rounds (15, 1 and
1 nets).

.. list-table::
   :header-rows: 1

   * - ECO stage (its own extraction)
     - before
     - after
   * - setup WNS / TNS at slow
     - -0.184 / -0.649 ns
     - +0.385 / 0 ns
   * - hold WNS / TNS at fast
     - -0.046 / -0.167 ns
     - -0.029 / -0.038 ns
   * - cells, cell area
     - 83,351, 1,552,103 um2 (before routing)
     - 83,708, 1,554,955 um2

The ECO's figures after the repair read one unscaled extraction at both corners. The forwarded-clock check
of the final database read +3.052 ns of setup and +0.119 ns of hold over the 40 transmit ports.

Sign-off
--------

``signoff run signoff/hopt_chip.toml --only`` with every check but the function checks, ``drc``, ``frozen``,
``rebuilt``, ``levels``, ``faults`` and ``record``, on this layout (commit 13f0e13, RTL 71194e3), 8 processors:

.. code-block:: text

   PASS  size, structure, crossings, equiv, placement, grid, corners, macros, exceptions, constrained, sdc,
         gatesim (14 of 14), power, ir, rtl
   FAIL  routing      6 of 7 items passed   (only the pending row: nothing fails under it)
   FAIL  clocks       22 of 23 items passed (only the pending row)
   FAIL  parasitics   3 of 4 items passed   (only the pending row)
   FAIL  antenna      fail nets: 1 nets break an antenna rule: u_core/_068820_ on Metal2 at u_core/hold45079/A
                      (ratio 329.82, at most 200.00)
   OPEN  electrical   fail slew/func/slow_1p08V_125C: 7 pins over; worst u_pad_test_mode/p2c 1.432 ns (at most
                      1.2), u_core/u_path_ctx/u_ctx_sts1/u_mem/A_CLK 0.634 ns (at most 0.5952)
                      fail capacitance/func/slow_1p08V_125C: 3 pins over; worst 305.4 fF (at most 300)
   OPEN  slack        fail setup/func/slow_1p08V_125C: -1.1341 ns (at least 0), rx_data[9] to
                      u_core/u_rx_fifo/rd_data[7]$_DFF_PN0_/SCD; 25 of 28099 endpoints miss, by 10.37 ns in all

.. list-table::
   :header-rows: 1

   * - class
     - second pass (runs/clean_signoff.rst)
     - fourth pass
   * - setup, func, slow
     - -3.20 ns on 502 clk endpoints
     - -1.134 ns on 25 scan-input paths (SCD), every functional path met
   * - hold, fast, and the transmit bus against ``tx_clk_out``
     - -0.010 ns, -0.028 ns
     - met
   * - shift-mode hold on the scan inputs
     - -1.19 ns
     - met
   * - slew / capacitance
     - 167 pins (4.61 ns) / 113 pins (474 fF)
     - 7 pins (1.432 ns at a pad's core-side pin, 0.634 ns at two SRAM clock pins) / 3 pins (305.4 fF)
   * - clock-pin slew at typical
     - 120 pins up to 580 ps
     - met
   * - routing, parasitics
     - 8 open trunk nets, 84 ports above Metal5, 3 shorts
     - met
   * - antenna
     - met
     - 1 net
   * - IR drop at workload power, VDD / VSS
     - 0.56% / 0.47%
     - 1.31% / 1.11% (15.8 / 13.3 mV), limit 1.6%
   * - electromigration (``make check-em``)
     - 27 shapes, worst 148.6%
     - 1 shape, 110.4% (a VSS follow-pin from x = 380 to 710 um at y = 2,975 um)
   * - LVS, DRC
     - 8 opens, 44 markers
     - LVS had not finished when this was recorded; DRC not run

The scan-input paths are the cost of the shift-mode hold fix. The flow's constraints cut the functional
receive budget from the chains' scan inputs so that hold repair could pad them, and it padded 25 of them
with three delay cells each (about 2.5 ns at slow). In ``func`` those paths are still crossings from the
receive bus into ``clk`` with an 8.695 ns bound, which 5.8 ns of input delay, the pad and the padding
exceed. With ``clk`` at about 3.3 ns of insertion against the pads' 1.0 ns minimum input delay, shift-mode
hold needs about 1.6 ns of padding at slow and the functional bound allows about 1.4 ns, so the two cannot
both be met by padding alone. The next step is in the constraints or the chains' first flops, and it has
not been decided.

IR drop rose with the narrower via stacks and the ring joined to the supply pads only. Two cuts on each via
level are about 40 ohm a stack (an estimate from the via resistances, not a run), and the stacks under the
straps carry about 0.12 mA each, so they add some 5 mV. The drop stays inside the limit, 1.31% against 1.6%
at workload power, and 19.7 mV against 24 mV at 1.25 times (``make supply-maps``).

Our own checks on this layout: utilization 53.0%, clock-trunk width (every trunk net at 2.00 times), four-state
on the RTL and the netlist, and the scan shift through all 16 chains pass. The hand-off pinout check passes, and
the chain-order script lost chains 8, 10 to 13 and 15 between their last flop and the ``tx_data`` pad, where the
shift simulation finds every chain whole. It counted the ECO's delay cells and the wire buffers ahead of the
pads as gates of the pad's multiplexer; the script of commit e10d57a finds all 16 chains on this database
(runs/scan_bist_netlist.rst).
