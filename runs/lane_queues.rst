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
     - 20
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

- The lane queues of ``hopt_poh``, ``hopt_trace`` and ``hopt_delay_track`` hold 20 entries. A push that finds
  its queue full is refused and sets ``STICKY.QUEUE_OVERFLOW``, and every bench run reads the bit at its end.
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

CI's flow to placement (``make place``) and ``make unit-report`` at commit b3ec27f (before) and 968a2e6 (after).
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
     - 2,620
     - +0.183
     - +0.378
   * - ``u_trace``
     - 1,687
     - 2,115
     - -0.026
     - +0.262
   * - ``u_delay_track``
     - 1,382
     - 1,843
     - -0.156
     - -0.379
   * - ``u_counters``
     - 1,241
     - 1,240
     - +0.417
     - +0.442
   * - ``u_regs``
     - 159
     - 160
     - -0.050
     - +0.115

.. list-table::
   :header-rows: 1

   * - figure
     - before (b3ec27f)
     - after (968a2e6)
   * - synthesised cells
     - 138,130
     - 152,462
   * - placed cells
     - 79,692
     - 88,523
   * - standard-cell area at placement (um2)
     - 1,421,519
     - 1,571,806
   * - core, die
     - 1,127.5 x 3,916.1 um, 1,888 x 4,680 um
     - unchanged
   * - utilization at placement
     - 49.4%
     - 52.8%
   * - ``clk`` WNS / TNS at placement (ns)
     - -0.156 / -0.749
     - -0.379 / -0.379
   * - worst ``clk`` path at placement
     - into ``u_delay_track``
     - ``u_delay_track`` slot phase to the multiframe memory's address

The 1,400 queue flops cost about 11% of the placed cells. At 52% the pad-ring script would have widened the
core to 1,212 um and the die to 1,972 um, over the specification's die area of 8,836,000 um2, so the script now
holds the core at the frozen outline and the core fills 52.8% at placement instead of 49.4%. The utilization
check allows 47% to 57%. Release 1.0 grew from 49.4% at placement to 52.7% after clock trees and repairs, so
release 2.0 can expect about 56%, and the smaller clock buffers that it plans give some of that back.

A first placement without the registered pick reached -1.373 ns / -380 ns, all of its worst paths from a lane
queue's fill through the pick and the 20-entry read multiplexer into the trace unit's index update. A placement
with a core widened to 1,200 um (over the die limit) reached -0.372 ns.
