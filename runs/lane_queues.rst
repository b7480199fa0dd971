Lane queues sized for a pointer event on every head
===================================================

Releases 1.0 and 1.1 lose POH, J1 and H4 bytes when every head takes a pointer event in one frame that brings
two of its bytes together. This record covers the bound of each queue, the failing case, the RTL change, the
bench runs that cover it and two more faults found on the way. No layout beyond CI's flow to placement was
built.

The bound
---------

The Dauphin-HOPT plan (section Queues and the SPI wait bound) derives the fill of every queue in front of a
per-path store. A head has at most two POH bytes in any stretch of about 1,000 words, and the two come closest
when its active pointer moves from a value with a POH row at offset 782 to one with a POH row at offset 0. They
are then 36 words apart, with row 3's transport overhead between them. A cycle model of the pick, the stage and
the slots gave these fills for the move on every head in one frame, which is the worst case:

.. list-table::
   :header-rows: 1

   * - queue
     - service
     - bound at one word per cycle
     - bound at line rate
     - depth before
     - depth now
   * - overhead unit, trace checker, delay tracker: four lane queues each
     - one entry per two cycles, round-robin over the lanes
     - 17
     - 14
     - 12
     - 18
   * - counter increments
     - one entry per two cycles, before the snapshot copy
     - 49
     - 49
     - 64 (96 reached during a copy)
     - 64

The plan's first version had an independent reading, from the interface document and the section alone, which
worked the cases through with its own cycle model. The reading confirmed the two-byte bound and the table, and
found four faults: the bound with SPI accesses and at line rate was one too low, the copy's time was given in
the wrong unit, the group trackers' scan was not mentioned, and a B3 byte that waits in its queue could lose
its sum (design review, rows L2 and L4). The plan was corrected before the RTL change was committed.

The failing case
----------------

The new ``queues`` run (``+test=queues``, below) was written from the interface document and first run on the
RTL of commit b3ec27f. Both runs failed, at the paths that the earlier trial had shown:

.. code-block:: text

   test=queues +rx_ns=8.695 +tx_ns=8.695 (one word per cycle), 115 errors
   191880000 ERROR path 27: live POH row 0 after the NDF from 782 to 0 read 44, model 45 (word 1006)
   271080000 ERROR path 27: received trace byte 1 at offset 0 after the NDF from 782 read 46, model 45 (word 2012)
   360930000 ERROR path 24: live POH row 5 after the NDF from 347 to 348 read 7e, model bf (word 1042)
   578730000 ERROR path 27: multiframe entry after the NDF from 347 to 348 read 00000000, model 8a22fdd4

   test=queues +justify=0 (line rate), 25 errors
   278403000 ERROR path 43: live POH row 0 after the NDF from 782 to 0 read 4a, model 4b (word 100a)
   357603000 ERROR path 43: received trace byte 1 at offset 0 after the NDF from 782 read 00, model 4b (word 2016)
   528401000 ERROR path 42: live POH row 5 after the NDF from 347 to 348 read de, model 5f (word 1046)
   825401000 ERROR path 43: multiframe entry after the NDF from 347 to 348 read 00000000, model da13fec4

At one word per cycle 19 of 48 paths lost their bytes in each case, and at line rate 4 or 5. The earlier trial
had found the live overhead memory right. This run reads it right after the burst and finds the same losses
there, so the trial had read it after the next frame had rewritten the row. The model needed no change.

The change
----------

- The lane queues of ``hopt_poh``, ``hopt_trace`` and ``hopt_delay_track`` hold 18 entries. A push that finds
  its queue full is refused and sets ``STICKY.QUEUE_OVERFLOW``, and every bench run reads the bit at its end.
  The delay tracker keeps MFI1 in 2 bits, since only 0, 1, 14 and 15 are queued.
- The round-robin pick is registered at the issue edge and staged at the finish edge, since the deeper read
  multiplexers put the trace unit's index update 1.37 ns over at placement.
- The counter unit serves increments before the snapshot copy. Before, the copy took every second operation,
  and 96 REI increments from G1 bytes moved together by an NDF from 521 to 522, with 48 NDF events, filled the
  queue past its 64 entries during a copy and lost increments with ``CNT_OVERFLOW``.
- A B3 byte still queued when a pointer change brings the next J1 keeps its path's expected sum (row L2). The
  new J1's handover used to replace the sum and disarm the compare.
- The transmit FIFO's write side resumes after an overflow only when the read side answers that it has drained
  (row L3, found while stating the FIFO's behaviour out of lock for the interface document).

Cells and placed slack
----------------------

CI's flow to placement (``make place``) and ``make unit-report`` at commit b3ec27f (before) and 2814dfa (after).
Synthesis keeps ``hopt_core`` as one module and flattens below it, so a unit's logic cells lose its name and the
units are compared by their registers and macros. Slack is the worst setup slack at the slow corner into the
unit, with ideal clocks and placement parasitics.

.. list-table::
   :header-rows: 1

   * - unit
     - registers before
     - registers after
     - slack before (ns)
     - slack after (ns)
   * - ``u_poh``
     - 2,060
     - 2,492
     - +0.183
     - +0.828
   * - ``u_trace``
     - 1,687
     - 2,019
     - -0.026
     - +0.172
   * - ``u_delay_track``
     - 1,382
     - 1,591
     - -0.156
     - -0.505
   * - ``u_counters``
     - 1,241
     - 1,240
     - +0.417
     - +0.394
   * - ``u_regs``
     - 159
     - 160
     - -0.050
     - +0.200

.. list-table::
   :header-rows: 1

   * - figure
     - before (b3ec27f)
     - after (2814dfa)
   * - synthesised cells
     - 138,130
     - 146,870
   * - placed cells
     - 79,692
     - 84,934
   * - standard-cell area at placement (um2)
     - 1,421,519
     - 1,518,214
   * - core, die
     - 1,127.5 x 3,916.1 um, 1,888 x 4,680 um
     - unchanged
   * - utilization at placement
     - 49.4%
     - 51.6%
   * - ``clk`` WNS / TNS at placement (ns)
     - -0.156 / -0.749
     - -0.505 / -1.995
   * - worst ``clk`` path at placement
     - into ``u_delay_track``
     - ``u_delay_track``, slot phase to the multiframe memory's port

The queues cost about 7% of the placed cells. At 52% the pad-ring script would now widen the core to 1,176 um
and the die to 1,936 um, over the specification's die area of 8,836,000 um2, so the script holds the core at the
frozen outline, and the core fills 51.6% at placement. The worst ``clk`` path at placement was already in the
delay tracker's memory port before the change. Release 1.0 closed from -0.156 ns at placement to +0.145 ns at
sign-off.

Three earlier versions were placed on the way, each with the core held at the frozen outline unless said:

.. list-table::
   :header-rows: 1

   * - version
     - utilization
     - ``clk`` WNS / TNS (ns)
     - what decided
   * - 20 entries, pick not registered, core widened to 1,200 um (die over the limit)
     - 49.6%
     - -0.372 / -24.1
     - the die exceeds the specification's area
   * - 20 entries, pick not registered
     - 52.8%
     - -1.373 / -380
     - every worst path runs from a lane queue's fill through the pick and the 20-entry read multiplexer into
       the trace unit's index update, so the pick is registered
   * - 20 entries, pick registered (commit 968a2e6)
     - 52.8%
     - -0.379 / -0.379
     - CI's floorplan check failed on 52.8% against its 52%, so the queues went to 18 entries with MFI1 in 2 bits

Bench runs for the queues
-------------------------

The ``queues`` run has two entries in design.json. At one word per cycle (``+test=queues +rx_ns=8.695
+tx_ns=8.695``) all 48 heads are STS-1 members of group 0, the odd heads also of group 1, and in single frames
every head takes an NDF from 782 to 0 (J1 bytes meet), from 347 to 348 (H4 bytes with MFI1 14 and 15 meet), a
decrement that puts J1 or H4 into H3 and an increment that leaves a frame without them. It then takes an NDF
from 695 to 0 whose B3 bytes carry 1 to 8 bit errors and are still queued when the new J1 arrives, and an NDF
from 521 to 522 whose two G1 bytes per head carry REI counts of 1 to 8 while a snapshot copy runs. The live
overhead rows, the received trace bytes, every multiframe entry, ``DELAY[0]`` and ``DELAY[1]``, every B3 and REI
counter and the NDF counters of ten heads are compared with the model. At line rate (``+test=queues
+justify=0``) the run takes the two NDFs and the opposite ones, 348 to 347 and 0 to 782. Every run of the bench
now also reads ``STICKY`` at its end, and before each chip reset after the first, and fails on
``QUEUE_OVERFLOW`` or ``CNT_OVERFLOW``, so any RTL or gate-level run fails on a refused byte.

Each fix has a planted fault under tests/cases that puts the old RTL back:

.. list-table::
   :header-rows: 1

   * - target
     - fault
     - errors in the ``queues`` run
   * - ``make bench-lane-queue-depth-fails`` (in CI)
     - lane queues of 12 entries
     - 135, the first ``path 27: live POH row 0 after the NDF from 782 to 0 read 44, model 45 (word 1006)``
   * - ``make bench-b3-queued-sum-fails``
     - the J1's handover replaces the sum and disarms the compare
     - 20, paths 28 to 47, the first ``path 28: B3 counter 0 after the NDF from 695 to 0, model 4, the line
       carried 4``
   * - ``make bench-copy-turn-fails``
     - the copy takes every second operation
     - 37, ``CNT_OVERFLOW after the G1 burst in a snapshot copy read 0003: 00000080, expected 00000000`` and
       REI counts lost on 33 paths

Each target builds its own bench, which takes about 4 to 5 minutes alone. The last two run outside CI as ``make
bench-queue-cases-fail``.

The bench completed
-------------------

Alarm holds. The ``c2_label`` run takes paths 17 (``PLM``), 35 (``PLM`` and ``RDI``) and 36 (``UNEQ`` and
``RDI``) through a loss of alignment, three frames without ``rx_j0``, and through a receive reset made by
stopping ``rx_clk`` in row 8. It reads their ``PATH`` words during each, in the first core cycle after the
receive reset ends, after the pointers are acquired again and after the first C2 and G1 bytes. ``make
bench-alarm-loa-hold-fails`` (flags cleared on loss of alignment) fails the run with 40 errors and ``make
bench-alarm-rx-reset-hold-fails`` (flags cleared in the receive reset) with 18, all on those paths. Both run
outside CI. The interface document now also says that the flags and the accepted C2 and G1 hold through loss
of alignment and a receive reset.

Transmit FIFO. Stating what the FIFO does out of lock showed that its read side could stay in DRAIN for good
(design review, row L3). On release 1.1's FIFO alone, 14 of 40 runs with ``tx_clk`` 5% slow ended so. The
``clocks`` run now runs ``tx_clk`` 5% slow for 200 periods and 5% fast for 320, returns it to lock and requires
``TX_CENTRED``, exactly ``TX_OVERFLOW`` and ``TX_UNDERFLOW`` in ``STICKY``, and the words in order within 32
periods. The old FIFO fails it for slow stretches of 80 to 320 periods, and ``make bench-tx-drain-exit-fails``
(in CI) shows it. The interface document gives the recentre figures measured on the fixed FIFO alone: a
discard of 16 to 19 periods, the first word out at most 34 periods after an overflow, 33 to 35 words lost at
the line rate, and the words in order within 52 periods after a slow ``tx_clk`` and 140 after a fast one. An
overflow sets ``TX_OVERFLOW`` alone.

Survivors. Draws 1 and 2 had six survivors without an answer, and draws 5 to 10, run again on the bench of
commit b3ec27f, had 82. Each was made by hand in a scratch copy of the RTL, run against the bench, and answered
by a check written from the interface document where it changes a pin, or by a trial that showed no output
change, or by an exact argument. 36 got new checks in the ``workload``, ``rate``, ``resets``, ``bist``,
``pointer``, ``poh`` and ``c2_label`` runs. Of the six from draws 1 and 2, the lane-pick mutant of draw 2 now
fails ``c2_label``, whose traces now start again at acquisition, and the other five change no pin, or only TIM
or trace acceptance after at least 128 frames. signoff/pending keeps the
survivors that have a reason and no check, by seed.

Mutant draws
------------

Seeds 1 to 10 were drawn again with ``signoff run signoff/hopt_chip.toml --only mutants --seed N -j 3`` on the
RTL and bench of commit 4cdd027, five at a time on processors 0 to 14. "Before" is the last draw on an earlier
bench: commit 8d03559 for seeds 1 to 4 (after their answers) and commit b3ec27f for seeds 5 to 10.

.. list-table::
   :header-rows: 1

   * - seed
     - all, before
     - all, after
     - control, before
     - control, after
   * - 1
     - 22
     - 21
     - 17
     - 16
   * - 2
     - 28
     - 28
     - 19
     - 20
   * - 3
     - 26
     - 26
     - 18
     - 18
   * - 4
     - 27
     - 26
     - 17
     - 17
   * - 5
     - 23
     - 25
     - 14
     - 16
   * - 6
     - 25
     - 26
     - 14
     - 17
   * - 7
     - 19
     - 21
     - 12
     - 15
   * - 8
     - 23
     - 28
     - 13
     - 18
   * - 9
     - 24
     - 26
     - 14
     - 15
   * - 10
     - 23
     - 27
     - 15
     - 18

Every seed now meets the control bar of 14 of 20. Seeds 1, 5 and 7 still miss the bar of 26 of 30. The draw
follows each expression's text, so the new queue logic moved some picks: seeds 1 and 4 now draw the
queue-overflow OR, a lane queue's full flag and a lane's refusal, which survive because no queue fills, and
seed 1 drew a new survivor in the pointer interpreter. Most remaining survivors change no pin, or change TIM and
trace acceptance only after three full 64-byte trace cycles, which no bench run lasts. Two of them got checks
after these draws (commit cb26022): path 43 of the ``c2_label`` run sends one AIS frame after the second J0 slip
and must read LOP (seed 1's lane-3 AIS count after loss of alignment), and the ``poh`` run reads ``DELAY[0]``
before path 32 has written its entry (seed 5's ``written[32]``). Each was made by hand and seen to fail its run,
but no draw was repeated, so the table does not count them. Three have no answer yet: seed 6's ``op_end`` stuck
at 1, seed 7's received-trace address bit 4 and seed 9's ``stage_lane`` reload. Each stands in signoff/pending
under its seed with the reasons of the others. No draw took a mutant in the ``0x01`` term.

The draws ran on the RTL of commit 4cdd027, whose lane queues held 20 entries with 13-bit delay-tracker entries.
The final RTL (commit 2814dfa) holds 18 with 11-bit entries, and the draws were not repeated on it. CI's draw,
with the default seed, ran on the final RTL (below).

CI
--

``.ci/run`` on clean clones with an empty home folder:

.. list-table::
   :header-rows: 1

   * - commit
     - result
   * - 4287be9 (lane queues of 20 entries)
     - failed in 1,313 s on 11 pinned processors: the floorplan check read 52.8% utilization against 52%
   * - 2814dfa (18 entries)
     - failed in 1,192 s on 13 pinned processors: ``make bench-alarm-slip-hold-fails`` met an error on path 43,
       whose flags the planted fault also clears since the ``c2_label`` run gives path 43 an AIS frame after
       the slip; the three alarm targets now accept path 43. Everything else passed: lock, design, the bench
       (10 runs, 39.0 s of RTL simulation), coverage (99.70% of lines, 98.58% of branches), mutants (28 of 30,
       17 of 20), the other seven bench cases, the flow to placement with the floorplan check (51.6%), the
       early run and the failing cases of our checks
   * - 4659871 (the filters of the alarm targets)
     - passed in 1,180 s on 13 pinned processors

CI's draw on commit 2814dfa has five survivors: the SPI early read, the POH sweep-busy term and the delay
tracker's read-pending reset, whose reasons in signoff/pending stand, and two updates of single paths' RDI and
PLM flags (rtl/hopt_poh.v, lines 456 and 462) that have no answer yet.

What was not run
----------------

No layout beyond placement, no gate-level simulation and no timing beyond placement were run. The mutant draws
with seeds 1 to 10 were not repeated on the final RTL. The line-rate ``queues`` run has no B3 or counter case.
The DELAY bits 11:0 of a result that is not valid differ between RTL and model, and the interface now leaves
them undefined.
