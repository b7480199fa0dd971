First pass through clock trees and routing
==========================================

The first back-end pass started from the placed database of the 8-group netlist (RTL of commit 4e08b96, one
commit before the freeze, which changed only how four queues write their entries). It ran ``flow/cts.tcl``,
``flow/global_route.tcl`` and ``flow/detail_route.tcl`` on 8 threads. The figures come from the stages'
own reports (``flow/report.tcl``), with the slow corner for setup and the fast corner for hold.

.. list-table::
   :header-rows: 1

   * - point
     - setup WNS / TNS (ns)
     - hold WNS / TNS (ns)
     - cells
     - cell area (um2)
   * - after the clock trees and their repair
     - -0.102 / -0.239
     - +0.010 / 0
     - 83,789
     - 1,533,551
   * - global route, before repair
     - -1.862 / -1,003.9
     - -0.421 / -42.3
     -
     -
   * - global route, after repair
     - -0.801 / -148.6
     - -0.484 / -10.3
     - 85,002
     - 1,547,719
   * - repair at the start of detailed routing
     - +0.002 / 0
     - +0.014 / 0
     -
     -

Global routing ended with no overflow on any layer (5.54 M resources, 16.4% used, 8.56 m of wire) after 50
extra iterations, with the layer adjustments of the IHP notes. Setup at global route reads about 1 ns worse
than after the tree, as the notes lead one to expect, and most of it was recovered by repair before detailed
routing.

Clock arrivals at the slow corner after global route:

.. list-table::
   :header-rows: 1

   * - clock
     - registers
     - arrival (ns)
     - mean (ns)
   * - ``clk``
     - 12,769
     - 0.670 to 4.524
     - 3.475
   * - ``rx_clk``
     - 587
     - 1.726 to 1.985
     - 1.874
   * - ``tx_clk``
     - 73
     - 1.579 to 1.824
     - 1.698

The earliest ``clk`` arrival belongs to the MISO registers on their short branch from the root, as planned.
The mean insertion of 3.5 ns is more than the planned 2.2 ns, and the spread of the other registers is wide.
Both move the SPI and port budgets, and sign-off has not yet judged them.

What is open in this pass: the ``tx_clk_out`` group had no endpoints in the stage reports, so the transmit bus
was not timed against its forwarded clock here. Detailed routing, fill, the seal ring, the GDS and the sign-off
run had not finished when this record was written, so DRC, antenna, IR drop and electromigration have no figure
from this pass.
