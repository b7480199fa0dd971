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

GDS came 2 hours 29 minutes after the start, and sign-off began at 19:26. Its layout decks ran longest: by
21:55 UTC, 2 hours 29 minutes later, every check had reported except ``drc``, whose deck ``extra0`` (one
KLayout process) was still running, and the project checks after it; our own checks run after sign-off. This
record was written then, so the run's end, its verdict line and its total time are not in it.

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
     - still running at 21:55
     - decks done by then: ``front``, ``wells``, ``extra1`` to ``extra4`` without markers; ``back`` 1,085
       markers, all of the recommended pad exit-length rules ``Pad.fR_M2`` to ``Pad.fR_TM2`` (574 on Metal2);
       ``density`` 33 (Metal2 to Metal5 fill coverage under 25% in some 800 um windows, global Metal2 and
       Activ density under 35%); ``extra5`` 11 minimum-area markers on Metal2 to Metal4 (``M2.d``, ``M3.d``,
       ``M4.d``), as many as the routing check's minimum-area markers on the trunk nets; their places were
       not compared

The LVS miss was not on the pending list, so this run's verdict is SIGNOFF FAIL whatever ``drc`` gives; the
list now has a row for it. The DRC markers found so far are new; their causes have not been read yet (the
markers' places were not looked at), and they stand in ``signoff/pending`` under ``drc`` with these figures.
