First placement at 115 MHz
==========================

The first placements ran ``make check-floorplan`` (synthesis, pad ring, floorplan, scan replacement, power
grid, global placement, chain stitching, detailed placement and the floorplan check) on 8 threads. Timing is
read at the slow corner from the flow's own report after detailed placement, with scan flops, clock gates,
5% derate, uncertainty and ideal clocks.

.. list-table::
   :header-rows: 1

   * - run
     - ``NUM_GROUPS``
     - core (um)
     - utilization
     - ``clk`` WNS
     - ``clk`` TNS
     - line clocks WNS
     - time
   * - RTL of commit f5782aa
     - 16
     - 1,188 x 3,916
     - 49.0%
     - -0.831 ns
     - -44.0 ns
     - +0.025 ns (``tx_clk_out``)
     - 13 min
   * - RTL of commit 4e08b96
     - 8
     - 1,128 x 3,916
     - 49.2%
     - -0.005 ns
     - -0.008 ns
     - +0.060 ns (``tx_clk_out``)
     - 10 min

The targets at this stage were ``clk`` no worse than -0.43 ns and the line clocks no worse than -0.64 ns. The
second run meets both.

In the first run every failing endpoint was in the trace checker: ``compare_index`` to ``g_path[*].tim_flag``
(-0.831 ns, 48 endpoints) and to ``g_path[*].cycle_expected`` (-0.664 ns). The byte compare decodes the path
index and fans out to all 48 paths through ``xnor2_1`` and ``nand3_1`` cells, which have no stronger sizes in
this library. In the second run the worst path is again in ``u_trace``, from the lane arbiter to a path's
trace index:

::

  Startpoint: u_core/u_trace/next_lane[0]$_DFFE_PN0P_
  Endpoint: u_core/u_trace/g_path[38].index[4]$_DFFE_PN0P_
     1    0.143    2.168    2.317    4.997 ^ u_core/_159533_/Y (sg13g2_o21ai_1)
  ...
                                     8.113   data arrival time
                                     8.108   data required time
                                    -0.005   slack (VIOLATED)

An ``o21ai_1`` driving 0.14 pF with a 2.2 ns slew is the main cost, so the fix belongs in the RTL: register
the decoded path and lane before the per-path update.

The core is 1,128 um wide at 52% of cells plus macros, with scan flops and an 18% allowance for the clock tree
and repairs. That is far above the 765 um that horizontal 2-port macros need with 30 um channels, so no
rotation was considered. Each 2-port macro has about 210 um of channel to either core edge. The floorplan
check passed its 444 items, and its own test on a spoiled database (an SRAM in R180, a cell in a halo and
signals allowed on TopMetal2) failed as it should.

In the second run the 14 ``clk`` chains hold 900 to 912 flops each, the ``rx_clk`` chain 587 and the ``tx_clk`` chain 73.
Global placement ended with a weighted routability congestion of 1.08. No global route was run here, so
overflow is not known from this run.
