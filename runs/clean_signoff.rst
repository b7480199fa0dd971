Sign-off from a clean checkout
==============================

What was run
------------

``make signoff`` on a fresh clone of commit 781c3c8 in an empty build folder, with the Makefile's defaults
(8 threads, back end pinned to cores 0 to 7), started 2026-12-20 16:56:53 UTC. Another run shared the
machine's other seven cores for most of the time. ``make signoff`` builds every view to GDS, then runs
``signoff run signoff/hopt_chip.toml`` and our own checks (``make -k checks core-test``), and fails when any of
them fails.

Stage times
-----------

From the modification times of each stage's database in the run's build folder:

.. list-table::
   :header-rows: 1

   * - stage
     - done at (UTC)
     - minutes
   * - synthesis
     - 16:58:31
     - 1.6
   * - pad ring, floorplan, scan, grid
     - 16:58:53
     - 0.4
   * - global placement, chains, detailed placement
     - 17:06:31
     - 7.6
   * - clock trees
     - 17:08:00
     - 1.5
   * - global route with repairs
     - 17:14:49
     - 6.8
   * - detailed route
     - 18:39:51
     - 85.0
   * - antenna repair and fill
     - 19:15:24
     - 35.6
   * - final database, seal ring, stream, GatPoly and metal fill
     - 19:26:06
     - 10.7

GDS came 2 hours 29 minutes after the start, and sign-off began at 19:26. Its DRC finished last, 10,236 s
(2 hours 51 minutes) after sign-off's start, and LVS at 6,491 s; our own checks followed. ``make signoff``
ended at 22:21:15 with exit status 2, 5 hours 24 minutes (19,462 s) after the start.

Sign-off
--------

The layout is the same as the second pass's (runs/second_pass.rst, runs/signoff.rst): the same RTL and flow,
and each stage gave the same figures. Sign-off's verdict per check:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure or first failure
   * - design, size, structure, crossings, bench, equiv, coverage, antenna, placement, grid, corners,
       gatesim, power, constrained, exceptions, sdc, macros, mutants, ir, rtl
     - pass
     - bench 12 of 12 items in 48 s, crossings 8 of 8, gatesim 14 of 14, mutants 2 of 2, IR 2 of 2
   * - slack
     - open (pending)
     - setup -3.20 ns at slow on 502 endpoints; hold -0.010 ns on 4; transmit bus output hold -0.028 ns on
       12 ports; shift-mode hold -1.19 ns at slow and -0.43 ns at typical on the scan inputs
   * - electrical
     - open (pending)
     - slew 167 pins (worst 4.61 ns against 2.51 ns), capacitance 113 pins (worst 474 fF against 300 fF);
       SRAM input slew 0.706 ns at typical against 0.476 ns
   * - clocks
     - open (pending)
     - 120 clock pins over 150 ps at typical, worst 580 ps
   * - parasitics
     - open (pending)
     - 8 wide-rule trunk nets with partial parasitics
   * - routing
     - open (pending)
     - 8 trunk nets open, 11 minimum-area markers on them, 3 Metal2 shorts at the clk pad, 84 ports above
       Metal5
   * - lvs
     - fail (no pending row at the time)
     - 26 of 27 items; 8 opens, the same trunk nets (``clknet_0_u_core/net41908_regs`` in 3 pieces)
   * - drc
     - fail (no pending row at the time)
     - 3 of 13 items; 44 markers: minimum area on Metal2 to Metal4 (``M2.d`` 3, ``M3.d`` 5, ``M4.d`` 3, at
       the trunk nets' minimum-area places of the routing check), fill coverage under 25% in 800 um windows
       (``M2Fil.h`` 12, ``M3Fil.h`` 7, ``M4Fil.h`` 5, ``M5Fil.h`` 2, ``AFil.g2`` 5), global density under 35%
       (``M2.j``, ``AFil.g``). Sign-off did not count 1,085 markers of the recommended pad exit-length rules
       inside black boxes, where a bond pad meets its I/O cell
   * - goals
     - pass
     - 3 of 3
   * - record
     - error
     - ``runs/signoff.csv`` has no row yet: it is written by a run with ``--record``
   * - levels, faults
     - not applicable
     - no hardened block; no project fault listed

Its figures line: ``synth_cells=1.3544e+05 die_area_um2=8.7797e+06 core_area_um2=4.3685e+06
cell_area_um2=1.5334e+06 wire_length_um=6.6293e+06 power_mw=198.56 period_ns=8.695 setup_slack_ns=-3.1999
hold_slack_ns=-1.1892``. The verdict: ``SIGNOFF FAIL hopt_chip (not signed off): 21 passed; failed: drc, lvs,
record; open: routing, parasitics, slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels,
faults`` (lock is not applicable in a clone outside the project's folder).

Our own checks after it: four-state (RTL and netlist), utilization (52.5%), clock-trunk width (9 nets at
2.00 times) and scan shift (16 chains at 25 MHz) pass, and the core-latency benches pass; electromigration
fails as before (27 of 133,000 grid shapes, worst 148.6% on a VSS Metal1 follow-pin).

The LVS and DRC misses were not on the pending list, so the verdict is FAIL rather than OPEN; the list now has
rows for both and for the record. The minimum-area markers and the LVS opens come from the trunk nets that the
third-pass flow routes whole. The fill-density misses belong to the stream stage: the kit's metal fill runs
there and its Activ fill is left out (``flow/backend.mk``); that stage has not been changed yet.
