Layout of main with the C2 and G1 restart after queued bytes
=============================================================

What changed
------------

The overhead unit cleared the C2 and G1 persistence counts of a path in every cycle in which the path was out
of NORM, and that clear came before a compare. C2 and G1 bytes are compared only after their lane queue, up to
about 150 cycles after they arrive. With every head at equal pointers and C2 (pointer 608) or G1 (pointer 521)
in the last payload column of row 2, the 48 bytes fill words 1068 to 1079, and the later ones still wait when
the H2 bytes of row 3 take the heads to AIS. Those bytes found their count at 0 and lost their update, so the
fifth equal byte of a new C2 or RDI value was not accepted, and the old value and its ``UNEQ``, ``PLM`` or
``RDI`` held through the AIS (design review, row M9).

The counts of a path out of NORM are now cleared only while the overhead unit holds no byte in its queues, its
pick, its stage or its two slot stages. A head stays out of NORM for a frame or more, and the queues drain
within about 150 cycles, so the restart falls after every byte that arrived in NORM and before the path's next
byte. The change needs no flop. No other unit reads a pointer state after its queue: the B3 compare is decided
at the marked word (row L2), H4 bytes carry their frame bit and membership from arrival (rows M1 and M8), and
the trace checker reads no pointer state.

A first version (3f325f1) carried a restart flag in every queue entry, set by a per-path flag while the path
was out of NORM. It passed the bench, but its 171 flops took placement to 52.25% of the core, and CI's
floorplan check failed:

.. code-block:: text

   Utilization 52.3% of a 1127.5 x 3916.1 um core
   Floorplan check FAILED: 1 failures, 445 passed
     utilization 52.3% is over 52%

Its layout was stopped in the first timing ECO round. The version laid out here (3ef229a) places at 51.85%,
against 51.77% for the RTL before the change.

Failing and passing runs
------------------------

The directed case is the third part of ``test=races``: all 48 timeslots STS-1 with an expected C2 of
``0x13``, first at the line rate and then at one word per core cycle after a datapath reset. In each of three
steps a new value comes in five frames, the last three with AIS pointers, so the fifth byte arrives in NORM
and waits in its queue while the third AIS pointer takes every head to AIS. The steps are RDI from 0 to 4 (C2
``0x00`` accepted beside it, pointer 521), C2 from ``0x00`` to ``0x13`` (pointer 608) and RDI from 4 to 0
(pointer 521). A frame into the AIS the run reads the accepted-overhead row, ``PATH`` of every head and the
row again, each against its expected value and against the model.

.. list-table::
   :header-rows: 1

   * - step
     - ``hopt_poh`` of c812ae3, line rate
     - the same, one word per cycle
     - 3ef229a
   * - RDI 0 to 4
     - 132 errors, heads 19 to 47, ``PATH`` ``0x02090022`` for ``0x02090062``
     - 168 errors, heads 11 to 47
     - pass
   * - C2 ``0x00`` to ``0x13``
     - 132 errors, heads 19 to 47, ``PATH`` ``0x02600062`` for ``0x02600042`` (``UNEQ`` still set)
     - 168 errors, heads 11 to 47
     - pass
   * - RDI 4 to 0
     - 132 errors, heads 19 to 47, ``PATH`` ``0x02090042`` for ``0x02090002`` (``RDI`` still set)
     - 168 errors, heads 11 to 47
     - pass

The failing column is one ``test=races +max_errors=5000`` run with the rest of the bench and the model
unchanged: 900 errors, all in this part, first ``path 19: accepted POH row 3 after RDI 4 in G1 bytes queued
at the third AIS pointer, at the line rate, a frame into AIS read 00, expected 08``. The planted fault
``make bench-c2-queued-restart-fails`` puts the old clear back into the RTL. It failed with 900 errors on the
first version and has not been run on the final RTL. The passing column is the bench of the sign-off run
below.

The five planted faults that edit the same lines of ``hopt_poh`` (acceptance restart and alarm holds) were
regenerated for the new code with the same faults, and each failed ``test=c2_label`` at its own check in the
CI run of 6669f17. The hopt_poh unit test passes.

The layout
----------

``make gds`` on a clean clone of 3ef229a in an empty build folder, started 00:54 UTC, with the back end at 14
threads on processors 0 to 12. A CI run shared processors 9 to 12 from 01:13 to 02:08.

.. list-table::
   :header-rows: 1

   * - stage
     - done (UTC)
     - figure
   * - synthesis to detailed placement
     - 01:06
     - 51.85% of the core, ``clk`` -0.005 / -0.008 ns
   * - clock trees
     - 01:09
     - -0.491 ns, hold -0.121 ns
   * - global route with repairs
     - 01:16
     - -0.406 / -2.278 ns, hold -0.001 ns, no overflow
   * - detailed route
     - 02:13
     - 10 iterations to 0 markers (58,306 at the first)
   * - first timing ECO round
     - 02:43
     - routed extraction -0.498 / -4.613 ns, then +0.395 ns, hold +0.007 ns
   * - second timing ECO round
     - 02:59
     - +0.115 ns on its own extraction, then +0.395 ns, hold +0.002 ns
   * - last timing ECO round
     - 03:15
     - +0.395 ns, hold -0.001 ns at the fast corner on one endpoint (the round's own extraction); worst
       register clock pin 120 ps (typical)
   * - final database, seal ring, stream and fill
     - 03:26
     - 91,875 cells, 1,685,768 um2

The detailed route ran from 01:16 to 02:13, beside the CI run. The whole build took 2 h 32 min to the stream.

Sign-off
--------

``make signoff`` at d07eef9 on the same clone, 03:27 to 04:29 UTC, found every layout stage up to date and
signed off in 62 minutes (LVS 61 min): SIGNOFF PASS with 28 checks. lock, frozen, rebuilt, levels, faults and
record were not applicable, since the clone has no locked limits beside it.

.. list-table::
   :header-rows: 1

   * - figure
     - a5b037a
     - d07eef9
   * - setup, slow corner
     - +0.089 ns
     - +0.112 ns
   * - hold, fast / typical / slow
     - +0.042 / +0.070 / +0.084 ns
     - +0.037 / +0.079 / +0.121 ns
   * - worst register clock pin, typical
     - 128.5 ps
     - 121.4 ps
   * - power at the workload
     - 207.6 mW
     - 208.4 mW
   * - IR drop at the workload
     - 1.33%
     - 1.33%
   * - electromigration, worst of half the LEF limit
     - 65.8%
     - 74.2% (VDD Metal1)
   * - cells placed, cell area
     - 91,727, 1,683,749 um2
     - 91,875, 1,685,768 um2
   * - coverage, lines and branches
     - 99.71%, 98.59%
     - 99.71%, 98.59%
   * - mutants, whole draw and control
     - 27 of 30, 17 of 20
     - 27 of 30, 19 of 20

The bench's 12 runs took 88 s of RTL simulation, ``test=races`` 31.1 s of it (12 ms simulated). The survivors
are mutants 4, 14 and 30 of the whole draw and 111 of the control draw, each with its reason in
signoff/pending. Our own checks passed beside the run: utilization 55.4%, clock trunk (21 nets), scan shift,
pinout, BIST on the final netlist, four-state RTL and netlist, and core latency 4 cycles. DRC and LVS are clean
with the SRAMs, pads and fillers as black boxes.

Not run
-------

``--release`` was not run, and no run was made on the releases' own RTL. The restart rests on the drain of
the queues within a frame out of NORM, which the plan's queue bounds give; no assertion in the bench checks it.
