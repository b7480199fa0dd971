Layout of main with the role-change and multiframe fixes
=======================================================

What changed
------------

Main's sources had not been laid out since release 1.1. This layout carries two RTL fixes, three fixes from
a reading of the other pipelines for the same causes, and three constraint, flow and sign-off repairs (design
review rows M1 to M8).

- The frame counter stepped when word 0 of row 0 was read from the receive FIFO, while the delay tracker dated
  each H4 byte at the marked-word stage four cycles later. The H4 bytes of the last words of row 8 took the
  next frame's count. The counter now steps at the marked-word stage (M1).
- A slot-map write that changed a timeslot's role in the cycle before its H2 evaluation gave E1 the new role
  with the old state, and one cycle later E2 wrote the old role's result over the reset. E1 now takes reset
  values on a role change, and an E2 result whose role no longer matches the map is dropped with its events
  (M2).
- The pointer interpreters were reset in the cycle that alignment was lost, with two H2 words still in
  flight. The reset now comes after they leave E2 (M3). The path context's member mask and the delay
  tracker's membership hold while a map write settles, and the delay tracker filters H4 bytes by membership
  when they arrive, not when they are served (M4, M8).
- ``rx_clk`` and ``tx_clk`` get the clock-trunk rule, and the trunk check judges all three clock pads (M6).
  The crossing list names the drained toggle and the SPI pins (M7). The Gray bounds run from the launching
  clock to the pointer synchronisers' first stages (M5).

The reading also found two faults that are not changed here (M9, a queued C2 or G1 byte after a pointer
event, and M11, a group write during a delay scan) and one that the interface document now states (M10).

Failing and passing runs
------------------------

The two directed bench runs were written from the interface document and run on the RTL of da1f2fb (before
the fixes) and of 9cbf755 (after), with the model unchanged.

.. list-table::
   :header-rows: 1

   * - run
     - da1f2fb
     - 9cbf755
   * - ``test=mf_boundary`` (line rate)
     - 24 errors, first ``path 40: multiframe entry at the line rate read 2829fd65, expected 2829fd64 (H4 in
       word 1078 of row 8, frame count 3)``
     - pass
   * - ``test=mf_boundary +rx_ns=8.695 +tx_ns=8.695``
     - 28 errors, first at path 36 (word 1077)
     - pass
   * - ``test=role_race``
     - 6,043 errors, first ``timeslot 19 in LOP marked spe 1 j1 1 in word 76172 (row 3 word 40)``
     - pass

The one-word-per-cycle case of ``mf_boundary`` runs inside the same run after a datapath reset, so the bench
carries only the line-rate invocation. Sign-off's crossings check on the old configuration, on a placed
database of the same RTL, failed with ``1 crossings with no [[crossing]] entry:
u_core.u_tx_fifo.drained_toggle``, and passed 9 of 9 with the new entries.

Two more directed cases came after the layout, for M3 and M4, and need no change to the RTL. ``map_settle``
sweeps a SLOT write that makes an STS-1 head a member of an STS-12c path over the word of the path's B3 byte,
from three cycles before it to four after, with a B3 error in that frame. ``loa_events`` puts NDFs and
justifications in the last three H2 words before a J0 slip at one word per cycle. The bench allows twelve
runs, so ``role_race``, ``map_settle`` and ``loa_events`` run one after the other as ``test=races``. Each was
run with the old behaviour planted in the RTL of a5b037a:

.. list-table::
   :header-rows: 1

   * - planted fault
     - ``test=races``
   * - settle strobe held at 0 (``make bench-map-settle-fails``)
     - 3 errors, ``B3 counter of path 12 is 0 after the SLOT[13] write 0 cycles from its B3 word, expected 1``
   * - interpreters reset on ``align_lost`` (``make bench-loa-events-fails``)
     - 24 errors, first ``PATH[42] after the J0 slip of case 1, decrement in H2 word 22 in E2 as align_lost rose
       read 00150001, expected 00140001``
   * - none
     - pass, 10.1 s of simulation

Receive Gray bound, from the early run's database with the SDC of each commit, slow corner:

.. code-block:: text

   before  u_core/u_rx_fifo/u_sync_rd_gray/stage1[4]$_DFF_PN0_/D   required 12.47   actual 0.41
   after   u_core/u_rx_fifo/u_sync_rd_gray/stage1[4]$_DFF_PN0_/D   required  8.00   actual 0.41
   after   u_core/u_rx_fifo/u_sync_wr_gray/stage1[4]$_DFF_PN0_/D   required  8.01   actual 0.39

In the early run each of the four Gray bounds covers 5 endpoints, the top bits among them.

The layout
----------

``make gds`` on a clean clone of 9cbf755 in an empty build folder, started 10:45 UTC with the Makefile's
defaults (back end at 14 threads on processors 0 to 13). The clone was then moved to each later commit, and
``make`` redid only the stages whose inputs had changed. 72d8de0 changes the last timing ECO round, so the
stages from ``5_6_eco_final`` on ran again at that commit. Every earlier stage is the same database as at
9cbf755.

.. list-table::
   :header-rows: 1

   * - stage
     - done (UTC)
     - figure
   * - synthesis to detailed placement
     - 10:54
     - ``clk`` -0.226 ns at placement (-0.505 on 2814dfa)
   * - clock trees
     - 10:56
     - -0.115 ns, hold -0.107 ns
   * - global route with repairs
     - 11:00
     - -0.114 ns, hold +0.024 ns, no overflow
   * - detailed route
     - 11:59
     - 13 iterations to 0 markers (57,510 at the first)
   * - first two timing ECO rounds
     - 13:30
     - routed extraction -0.547 / -8.48 ns, then +0.231 ns
   * - last timing ECO round, at 72d8de0
     - 17:12
     - +0.388 ns, hold +0.022 ns on the round's own extraction; worst register clock pin 130 ps (typical)
   * - final database, seal ring, stream and fill, at 72d8de0
     - 17:20
     - 91,727 cells, 1,683,749 um2

The first sign-off, of 72cd396 on the database of 9cbf755, failed on one register clock pin:

.. code-block:: text

   FAIL  clocks       20 of 22 items passed, 440 s
     fail slew/func/typ_1p20V_25C: 195.36 ps (at most 150), u_core/u_tx_fifo/u_sync_wr_gray/stage2[0]$_DFF_PN0_/CLK; 1 of 14522 pins over

The pin hangs on ``clknet_4_9__leaf_core_tx_clk_regs``, whose driver lies about 1,000 um (Manhattan) from a
cluster of four flops and their antenna diodes. The last ECO round took the three flops of that cluster that
were within 10% of the bar (140 ps) behind a ``sg13g2_buf_16``. Its input (17 fF) loaded the long net more than
the three clock pins it took over (2.9 fF each), so the fourth flop, within 50 um of them and at 130 ps before
the round, went to 195 ps. The round now takes every input of the net within 50 um of a pin near the bar behind
one ``sg13g2_buf_4`` (3.7 fF). On this net that is the four flops and their four diodes.

.. list-table::
   :header-rows: 1

   * - worst register clock pin, typical corner
     - 9cbf755
     - 72d8de0
   * - last ECO round's own extraction
     - 200 ps (``stage2[0]``)
     - 130 ps (``u_counters/queue_entries[676]``)
   * - sign-off
     - 195.36 ps
     - 128.53 ps

Sign-off
--------

``make signoff`` at a5b037a, 19:00 to 20:06 UTC, every layout stage up to date: **SIGNOFF PASS**, 28 checks
passed, and lock, frozen, rebuilt, levels, faults and record not applicable (the clone had no locked copy
beside it). Our own checks passed beside it, and electromigration passed after it.

.. code-block:: text

   PASS  clocks       22 of 22 items passed, 458 s
   PASS  crossings    9 of 9 items passed, 138 s
   PASS  slack        39 of 39 items passed, 300 s
   PASS  bench        17 of 17 items passed, 909 s
   PASS  mutants      2 of 2 items passed, 2353 s
   PASS  lvs          27 of 27 items passed, 3334 s
   SIGNOFF PASS hopt_chip: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   Utilization: PASS 55.3%, within 47% to 57%, in build/backend/6_final.odb
   Clock trunk: PASS 26 nets at 2.00 times minimum width or more, in build/backend/6_final.odb
   Electromigration: PASS (122614 grid shapes at 1.25 times the workload against half the LEF limits, worst 65.8% on VDD Metal1)

Setup +0.089 ns at the slow corner; hold +0.042 (fast), +0.070 (typical) and +0.084 ns (slow); power 207.6 mW;
IR drop 1.33% (16.0 mV) at the workload; coverage 99.71% of lines and 98.59% of branches; mutants 27 of 30 and
17 of 20. The survivors are the SPI bit-count compare, the POH sweep-busy term and the trace unit's stage_slot
reset in the whole draw, and two POH flag updates and the delay tracker's read_pending reset in the control draw
(signoff/pending). The bench's 12 runs took 87 s of RTL simulation beside sign-off's other checks, against the
guide of 40 s.

Not run: ``--release``.
