Runs
====

Each row is one run that decided something. Setup slack is at the slow corner and hold at the fast one.
Before clock-tree synthesis clocks are ideal. Area is standard-cell area without fill. The records beside
this table give the cause and the fix.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - ``clk`` WNS / TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - synthesis, ``NUM_GROUPS = 16``
     - f5782aa
     - detailed placement
     - -0.831 / -44.0
     - not run
     - not run
     - not run
     - not read
     - first_synthesis.rst, first_placement.rst
   * - synthesis, ``NUM_GROUPS = 8``
     - 4e08b96
     - detailed placement
     - -0.005 / -0.008
     - not run
     - not run
     - not run
     - 1,415,553
     - first_placement.rst
   * - clock trees, first pass
     - 4e08b96
     - clock-tree synthesis
     - -0.102 / -0.239
     - +0.010
     - not run
     - not run
     - 1,533,551
     - first_pass.rst
   * - global route, first pass
     - 4e08b96
     - global route
     - see first_pass.rst
     - see first_pass.rst
     - 0
     - not run
     - see first_pass.rst
     - first_pass.rst
   * - detailed route, first two iterations
     - 4e08b96
     - detailed route, stopped after iteration 1
     - +0.008 / 0 before routing
     - +0.014 before routing
     - 0
     - 105,665 markers after iteration 0, 70,449 after iteration 1
     - 1,550,586
     - first_route.rst
   * - second pass, placement
     - 71194e3
     - detailed placement
     - +0.029 / 0
     - not run
     - not run
     - not run
     - not read
     - second_pass.rst
   * - second pass, global route
     - 71194e3
     - global route, two repair rounds
     - -0.065 / -0.065
     - +0.040
     - 0
     - not run
     - 1,532,165
     - second_pass.rst
   * - second pass, detailed route
     - 71194e3
     - detailed route, antenna repair, fill cells
     - -2.230 / -28.6 extracted
     - -0.043 extracted
     - 0
     - 0 markers after 30 iterations
     - 1,532,165 before antenna diodes
     - second_pass.rst
   * - ``make signoff`` from a clean checkout of 781c3c8
     - 71194e3
     - GDS and sign-off, in one go
     - -3.200 / -196.2 at sign-off
     - -0.010 at sign-off
     - 0
     - DRC 44 markers, LVS 8 opens
     - same as the second pass
     - clean_signoff.rst
   * - third pass, clock trees
     - 71194e3
     - clock-tree synthesis
     - -0.398 / -2.967
     - -0.054
     - not run
     - not run
     - not read
     - third_pass.rst
   * - third pass, global route
     - 71194e3
     - global route, two repair rounds
     - +0.003 / 0
     - -0.108
     - 0 after 44 congestion iterations
     - not run
     - 1,563,198
     - third_pass.rst
   * - third pass, detailed route
     - 71194e3
     - detailed route, 29 iterations in 4 h 27 min
     - +0.003 / 0 before routing
     - -0.108 before routing
     - 0 after 44 congestion iterations
     - router: 0 markers
     - 1,563,198
     - third_pass.rst
   * - layout fill on the stream of 781c3c8
     - 71194e3
     - GDS streamed again, the kit's density deck
     - not run
     - not run
     - not run
     - density deck: 0 markers (33 before)
     - not read
     - layout_fill.rst
   * - clock trees, trunk change, on the third pass's placement (scratch)
     - 71194e3
     - clock-tree synthesis
     - +0.025 / 0
     - -0.029
     - not run
     - not run
     - 1,536,421
     - clock_insertion.rst
   * - fourth pass, global route
     - 71194e3
     - global route, two repair rounds
     - +0.005 / 0
     - +0.041
     - 0 after 5 congestion iterations
     - not run
     - 1,552,103
     - fourth_pass.rst
   * - fourth pass, detailed route
     - 71194e3
     - detailed route, 7 iterations in 1 h 02 min, antenna repair, fill cells
     - +0.005 / 0 before routing
     - +0.041 before routing
     - 0 after 5 congestion iterations
     - router: 0 markers
     - 1,552,103 before antenna diodes
     - fourth_pass.rst
   * - fourth pass, timing ECO, GDS and sign-off (all but DRC and the function checks)
     - 71194e3
     - GDS; sign-off with ``--only``
     - -1.134 / -10.37 at sign-off (25 scan-input paths in ``func``; every functional path met)
     - met at sign-off
     - 0
     - router: 0 markers; routing check passes; LVS not finished, DRC not run
     - 1,554,955
     - fourth_pass.rst
   * - function checks after the B3 change
     - f6999f1
     - RTL simulation
     - not run
     - not run
     - not run
     - not run
     - not read
     - b3_rtl_change.rst
   * - fifth pass, detailed placement to global route
     - f6999f1
     - global route, two repair rounds
     - -0.147 / -0.452 (-0.012 after the repair ahead of routing)
     - -0.065 (+0.043 after that repair)
     - 0 after 5 congestion iterations
     - not run
     - 1,572,620
     - fifth_pass.rst
   * - fifth pass, detailed route and timing ECO
     - f6999f1
     - detailed route, 14 iterations in 1 h 47 min; timing ECO with two antenna rounds; GDS
     - +0.395 / 0 after the ECO (its own extraction)
     - -0.071 after the ECO (its own extraction)
     - 0
     - router: 0 markers; antenna check clean
     - 1,575,322
     - fifth_pass.rst
   * - fifth pass, sign-off of the first ECO's layout (three parts, no function checks)
     - f6999f1
     - GDS; sign-off with ``--only``
     - -0.054 / -0.089 at sign-off (2 slot-map read endpoints)
     - -0.031 at sign-off (6 SPI endpoints)
     - 0
     - DRC and LVS clean; antenna clean
     - 1,575,322
     - fifth_pass.rst
   * - fifth pass, second ECO round (timing checks only)
     - f6999f1
     - final database, not streamed; sign-off with ``--only``
     - -0.825 / -2.971 at sign-off (4 slot-map read endpoints)
     - met at sign-off
     - 0
     - not run; antenna clean
     - 1,575,986
     - fifth_pass.rst
   * - fifth pass, reworked second ECO round without its setup step (by hand; timing checks only)
     - f6999f1
     - final database, not streamed; sign-off with ``--only``
     - -0.070 / -0.070 at sign-off (1 register read endpoint)
     - +0.041 at sign-off
     - 0
     - not run; antenna and routing pass; slew and capacitance met
     - 1,575,832
     - eco_residual.rst
   * - fifth pass, reworked second ECO round with its setup step (by hand; timing checks only)
     - f6999f1
     - final database, not streamed; sign-off with ``--only``
     - +0.121 / 0 at sign-off
     - +0.032 at sign-off
     - 0
     - not run; antenna and routing pass; slew and capacitance met
     - 1,575,864
     - eco_residual.rst
   * - rtl check on placed databases of four RTL versions (scratch checkouts)
     - 71194e3; 0d1ae55 as committed, with the old restart and with one restart delay
     - detailed placement; sign-off ``rtl`` alone
     - not run
     - not run
     - not run
     - not run
     - not read
     - rtl_check.rst
   * - sixth pass, to GDS (3 h 18 min); sign-off in part, stopped by a restart
     - 0d1ae55
     - GDS; detailed route, 12 iterations in 1 h 20 min at 14 threads
     - -0.236 / -3.311 before routing; all 39 slack items met at sign-off
     - +0.006 before routing; met at sign-off
     - 0 after global route
     - not reported; capacitance 302 fF against 300 fF at one buffer
     - 1,572,934 before routing
     - sixth_pass.rst
   * - seventh pass, ``make signoff`` from an empty build folder at 775bcff (2 h 42 min)
     - 57efad9
     - sign-off: FAIL on slack, clocks, electrical; 26 checks passed
     - +0.107 at sign-off
     - +0.019 at the fast corner; -0.248 at the slow corner
     - 0 after global route
     - 0 (sign-off); router 0 markers after 10 iterations in 44 min
     - 1,569,783
     - seventh_pass.rst
   * - seventh pass with the third ECO round, ``make signoff`` at 4c0a60e
     - 57efad9
     - sign-off: PASS, 29 checks
     - +0.145 at sign-off
     - +0.022 (fast), +0.078 (typical), +0.123 (slow)
     - 0 after global route
     - 0 (sign-off)
     - 1,570,185
     - seventh_pass.rst
   * - release 1.0: sign-off with ``--release`` on the layout of 4c0a60e
     - 57efad9
     - sign-off: PASS, 30 checks, record within 2%
     - +0.145 at sign-off
     - +0.022 at sign-off
     - 0 after global route
     - 0 (sign-off)
     - 1,570,185
     - release_1_0.rst
   * - release 1.1: ECO 1 on release 1.0's database, ``make eco1-signoff`` at ea06f4d
     - release 1.0 with eco/eco1_rtl.patch
     - sign-off: PASS, 30 checks, goals of the ECO met (7 cells added, 55 nets rerouted)
     - +0.145 at sign-off
     - +0.022 at sign-off (fast); +0.030 on the ECO's own extraction, as release 1.0
     - not reported by the incremental global route of the 24 nets
     - 0 (sign-off); router 0 markers
     - 1,570,265
     - eco1.rst
   * - release 1.1: sign-off with ``--release`` on the layout of ea06f4d
     - release 1.0 with eco/eco1_rtl.patch
     - sign-off: PASS, 31 checks, record within 2%
     - +0.145 at sign-off
     - +0.022 at sign-off
     - not reported
     - 0 (sign-off)
     - 1,570,265
     - release_1_1.rst
   * - both levels: ``make signoff`` from a clean checkout of 98ddb8e (4 h 19 min)
     - release 1.0, and its copy with eco/eco1_rtl.patch
     - sign-off: PASS for ``hopt_chip`` (28 checks) and ``hopt_chip_eco1`` (29), lock not compared in the clone; both final databases equal the released ones
     - +0.145 at sign-off, both levels
     - +0.022 at sign-off, both levels
     - 0 after global route
     - 0 (sign-off)
     - 1,570,185 and 1,570,265
     - clean_signoff_levels.rst
   * - clock trees with ``buf_2`` to ``buf_8``, sink buffer ``buf_4`` and no dummy loads, on release 1.0's placement (``make power-cts``)
     - release 1.0
     - clock-tree synthesis and its repair
     - -1.149 / -12.828 (release 1.0's settings: -1.592 / -9.617)
     - -0.171 (release 1.0's settings: -0.238)
     - not run
     - not run
     - 1,493,485 (release 1.0's settings: 1,552,972)
     - power_1_1.rst
   * - function checks and mutant draws on the folded sources
     - 8d03559 (release 1.1's function)
     - placement in CI; sign-off's lock, design, bench, coverage and mutants pass
     - not run
     - not run
     - not run
     - not run
     - not read
     - sources_1_1.rst
   * - lane queues of 20 entries, pick registered, core held at the frozen outline
     - 968a2e6
     - placement; CI failed at the floorplan check (52.8% over 52%)
     - -0.379 / -0.379
     - not run
     - not run
     - not run
     - 1,571,806
     - lane_queues.rst
   * - lane queues of 18 entries, the queued B3 sum, the copy's order and the transmit FIFO's drained answer
     - 2814dfa
     - placement in CI; sign-off's lock, design, bench, coverage and mutants
     - -0.505 / -1.995
     - not run
     - not run
     - not run
     - 1,518,214
     - lane_queues.rst
   * - layout of main: multiframe phase, role change, line-clock trunks, crossings and Gray bounds
     - 9cbf755 (signed off at 72cd396)
     - GDS and sign-off; SIGNOFF FAIL on one typical-corner clock-pin slew (195 ps)
     - +0.089 / 0
     - +0.042
     - 0
     - clean
     - 1,683,810
     - main_layout.rst
   * - layout of main: last ECO round's clock-pin buffer, directed runs for M3 and M4
     - 72d8de0 (signed off at a5b037a)
     - GDS and sign-off; SIGNOFF PASS, worst clock-pin slew 128.5 ps at the typical corner
     - +0.089 / 0
     - +0.042
     - 0
     - clean
     - 1,683,749
     - main_layout.rst
   * - C2 and G1 restart flag in every queue entry (171 flops)
     - 3f325f1
     - placement 52.25% of the core, over the floorplan check's 52%; stopped in the first timing ECO round
     - -1.494 / -2.331 (placement)
     - not run
     - 0 (global route)
     - not run
     - not run
     - queued_restart.rst
   * - layout of main: C2 and G1 counts restart once the overhead unit is idle
     - 3ef229a (signed off at d07eef9)
     - GDS and sign-off; SIGNOFF PASS, worst clock-pin slew 121.4 ps at the typical corner
     - +0.112 / 0
     - +0.037
     - 0
     - clean
     - 1,685,768
     - queued_restart.rst

Run times and CI
================

Full builds and sign-off
------------------------

Before commit 98ddb8e, ``make signoff`` built and signed off release 1.0 alone. From that commit on it also built
ECO 1 on that layout and signed off release 1.1, until ECO 1 was folded into the sources.

.. list-table::
   :header-rows: 1

   * - commit
     - run
     - time
     - result
   * - 775bcff
     - ``make signoff`` from an empty build folder, 15 processors
     - 2 h 42 min: 1 h 52 min to the streamed layout (8 min to detailed placement, 9 for clock trees and global
       route, 44 for detailed route, 39 for the two ECO rounds, 9 for the stream and fill), then 48 min of
       sign-off with our own checks beside it
     - FAIL on slack, clocks and electrical (seventh_pass.rst)
   * - 4c0a60e
     - ``make signoff``, rerun from the third ECO round on, since the second round's extraction at three corners
       had been written by an earlier start of the same command
     - 1 h 10 min: 16 min for the round, 9 for the stream, 44 for sign-off and a few for the supply checks
     - SIGNOFF PASS, release 1.0 (seventh_pass.rst)
   * - caa7a2f (the code of release 1.0)
     - ``make signoff`` on a clean checkout in an empty build folder, idle machine of 15 processors
     - 3 h 03 min
     - SIGNOFF PASS (29 checks), our own checks passed, ``6_final.odb`` SHA-256 ee4497320bce rebuilt bit for
       bit, runs/signoff.csv unchanged
   * - 98ddb8e
     - ``make signoff`` on a clean checkout in an empty build folder, 15 processors, a CI run beside it for its
       first 16 minutes
     - 4 h 19 min 37 s: 2 h 17 min to release 1.0's GDS, 47 min for its part, 28 min for ECO 1's stages to
       release 1.1's GDS, and 47 min for its part
     - SIGNOFF PASS for ``hopt_chip`` and ``hopt_chip_eco1``, our own checks passed at both levels, final
       databases equal to the released ones (``6_final.odb`` SHA-256 ee4497320bce and 0d3eff66346f;
       clean_signoff_levels.rst)
   * - 9cbf755, then 72d8de0 and a5b037a
     - ``make gds`` on a clean checkout in an empty build folder, 15 processors; the clone moved to each later
       commit, where ``make`` redid the stages whose inputs changed
     - 3 h 06 min to the streamed layout of 9cbf755 (59 min of detailed route, 1 h 43 min for the three ECO
       rounds); at 72d8de0 23 min from the last ECO round to the stream; at a5b037a 66 min of ``make signoff``
       (LVS 56 min)
     - SIGNOFF PASS (28 checks) at a5b037a, our own checks passed (main_layout.rst)
   * - 3ef229a, then d07eef9
     - ``make gds`` on a clean checkout in an empty build folder, back end on processors 0 to 12, a CI run on
       processors 9 to 14 from 01:13 to 02:08; then ``make signoff`` at d07eef9 on the same clone
     - 2 h 32 min to the streamed layout (57 min of detailed route, 62 min for the three ECO rounds), then 62 min
       of ``make signoff`` (LVS 61 min)
     - SIGNOFF PASS (28 checks) at d07eef9, our own checks passed (queued_restart.rst)

In the signed-off run of release 1.0 at 4c0a60e, the detailed route ended with 0 markers after 10 iterations in
44 min at 14 threads. In release 1.1 at ea06f4d, the ECO's two router calls took about 16 of its logic stage's 19
minutes at 8 threads (eco1.rst). The bench took 30.0 s of RTL simulation in release 1.0's sign-off (7 runs),
against the 40 s advice, and 21.9 s in release 1.1's (8 runs).

The back end runs at 14 threads on processors 0 to 13 unless ``BACKEND_CORES`` and ``BACKEND_CPUS`` say
otherwise. Sign-off runs on processors 0 to 12 and our own checks on 13 and 14. ``build/`` may be a link to a
cache folder. Each stage saves a database and reruns only when the content of its inputs changes.

CI
--

Each row is one run of ``.ci/run`` (``make ci``). From commit f889a14 to c22aa5c, CI also ran the lock, design
and bench checks of release 1.1 on its patched copy, so the runs of ea06f4d, 98ddb8e, 8d87c4f and c22aa5c
include them.

.. list-table::
   :header-rows: 1

   * - commit
     - conditions
     - time
   * - 4b53b43
     - 7 processors of an idle machine
     - 1,249 s
   * - cf7b396
     - 4 pinned processors beside a detailed route
     - 2,262 s
   * - 775bcff
     - clean clone, empty home folder, 6 pinned processors (9 to 14) while a clean ``make signoff`` ran its
       back end on processors 0 to 13
     - 754 s (12 min 34 s)
   * - ea06f4d
     - clean clone, empty home folder, 7 pinned processors (8 to 14) while sign-off of release 1.1 ran on the
       others
     - 932 s (15 min 32 s)
   * - 98ddb8e
     - clean clone, empty home folder, 6 pinned processors (9 to 14) beside the first stages of a clean ``make
       signoff``
     - 953 s (15 min 53 s)
   * - 8d87c4f (records only)
     - otherwise idle machine
     - 730 s (12 min 10 s)
   * - c22aa5c (adds the power study)
     - clean clone, empty home folder, otherwise idle machine
     - 612 s (10 min 12 s)
   * - 76f228b (ECO 1 folded in, eight bench cases with a planted fault, six of them in CI)
     - clean clone, empty home folder, 13 pinned processors (0 to 5 and 8 to 14), a mutant run on two others for
       its first minutes
     - 1,039 s (17 min 19 s)
   * - 4287be9 (lane queues of 20 entries)
     - clean clone, empty home folder, 11 pinned processors (3 to 11, 13, 14)
     - failed in 1,313 s at the floorplan check (utilization 52.8%)
   * - 2814dfa (lane queues of 18 entries)
     - clean clone, empty home folder, 13 pinned processors (0 to 12)
     - failed in 1,192 s at ``bench-alarm-slip-hold-fails`` (an error on path 43), all else passed
   * - 4659871 (the lane-queue work complete)
     - clean clone, empty home folder, 13 pinned processors (0 to 12), two bench cases on two others
     - 1,180 s (19 min 40 s)
   * - 514c098 (main's layout signed off, the races run)
     - clean clone, empty home folder, 13 pinned processors (0 to 12), otherwise idle machine
     - 1,744 s (29 min 4 s)
   * - e8779f7 (C2 and G1 restart flag in every queue entry)
     - clean clone, empty home folder, 13 pinned processors (2 to 14) beside a detailed route
     - stopped after 40 min: the floorplan check had failed (utilization 52.3%), and the function checks,
       bench cases and early run had passed
   * - 6669f17 (C2 and G1 counts restart once the overhead unit is idle)
     - clean clone, empty home folder, 6 pinned processors (9 to 14) beside a detailed route
     - 3,266 s (54 min 26 s)
