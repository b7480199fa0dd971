Release 1.1's function in the sources
=====================================

Release 1.1 was built as an ECO on release 1.0's layout, and its RTL, model and bench changes stood as patches
in ``eco/`` that make applied to a copy. Before release 2.0 the bench and model are held unchanged, so the
patches were folded into the sources first, and the bench was made as strong as we could make it in one
pass. This record covers the fold, the new bench cases, and the mutant draws taken to judge the bench. No
layout was built.

The fold
--------

``patch -p1`` applied ``eco/eco1_rtl.patch``, ``eco/eco1_model.patch`` and ``eco/eco1_bench.patch`` to the
sources at commit a5b71f5, and design.json took the ``c2_label`` run and the 33 s of
``eco/eco1_design.json``. The result (commit ff1a658) was compared with the copy that ``make eco1-source``
builds in a worktree of commit 98ddb8e:

.. code-block:: text

   diff -r rtl    <copy>/rtl      equal
   diff -r model  <copy>/model    equal
   diff -r tb     <copy>/tb       equal
   diff -r tests  <copy>/tests    Only in tests/cases: power_banks_set_reset.json,
                                  power_banks_set_reset.v, power_report_signoff.json
   design.json    equal to eco/eco1_design.json with the build/eco1/src/ prefix removed

The three files under tests/cases were added after 98ddb8e by the power study and are not part of the ECO.
At the end of this work rtl/ and model/ are still equal to that copy, and tb/ differs from it only by the cases
below (``git diff --stat ff1a658 HEAD -- rtl model tb design.json``: 388 lines added and 35 removed in
``tb/hopt_tb_runs.svh`` and ``tb/hopt_tb_steps.svh``).

New bench cases
---------------

All new checks are in the ``c2_label`` run. Each planted fault is a patch under tests/cases that a make target
applies to a copy of the sources, and the target passes only when the run fails at the named check and at no
check of another path.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - case
     - what the run checks
     - planted fault and target
   * - ``PLM`` through LOP
     - Path 34 accepts ``0x02`` against an expected ``0x13``, enters LOP by invalid pointers, and gets an
       expected ``0x01`` in its first LOP frame. ``PLM`` holds through three LOP frames and after the NDF until
       the first C2 byte, and clears at that byte.
     - ``PLM`` cleared in LOP against an expected ``0x01``: 8 errors, all on path 34
       (``make bench-plm-lop-fails``)
   * - ``UNEQ`` and ``RDI`` through AIS and LOP
     - Paths 37 (AIS) and 38 (LOP) accept C2 ``0x00`` and RDI, then change both; the flags hold through one
       frame out of NORM.
     - ``UNEQ`` cleared in LOP (``bench-uneq-lop-hold-fails``, 4 errors); ``RDI`` cleared in AIS
       (``bench-rdi-ais-hold-fails``, 4 errors)
   * - acceptance restarts after a frame out of NORM
     - The new C2 and RDI of paths 37 and 38 are not accepted in the fourth NORM frame after AIS or LOP, and
       are accepted in the fifth.
     - C2 count kept through AIS (``bench-c2-ais-restart-fails``, 4 errors); G1 count kept through LOP
       (``bench-rdi-lop-restart-fails``, 4 errors)
   * - flags through a J0 slip
     - One J0 arrives a word late, which puts every head in LOP. ``PLM``, ``UNEQ`` and ``RDI`` of paths 17, 35
       and 36 hold, and follow the expected C2 at the first C2 byte after the realignment.
     - flags cleared on loss of alignment (``bench-alarm-slip-hold-fails``, 12 errors)
   * - the non-specific term, each half
     - The label table of paths 0 to 24 and the rewrites and label changes of paths 28 to 34.
     - the accepted side's ``0x01`` compare lost (``bench-c2-accepted-label-fails``, 14 errors on paths 1,
       11, 16, 21, 30 and 31); the expected side's lost (``bench-c2-expected-label-fails``, 20 errors on paths
       7 to 9, 28, 29, 33 and 34)

Each fault was also run against the whole bench once, and no other run caught it. The first six targets run in
CI (``make bench-cases-fail``, three at a time), each in 3 to 3.5 minutes, almost all of it building the bench.
The last two run outside CI.

The other additions answer survivors of the mutant draws below. Each rests on a rule of the interface
document and was first run against its mutant alone.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - run
     - added
   * - ``rate``
     - Timeslots 4 to 7 leave the STS-48c path in traffic as STS-1 paths, and a fourth map puts path 0 half-way
       from STS-12c to STS-48c beside an STS-3c on one lane; every B3 count must match the line. Member 30 of
       path 14 carries AIS pointers and must read AISC.
   * - ``pointer``
     - Timeslot 15 counts its AIS frames while timeslot 3 of the same lane keeps normal pointers, and a
       decrement is counted once when ``rx_clk`` stops in its frame.
   * - ``clocks``
     - ``tx_clk`` alone pauses for ten periods, once and then four times at other core-clock phases, so the
       transmit FIFO overflows: ``TX_OVERFLOW`` alone, ``TX_CENTRED`` again and the words after the gap in
       order. The receive burst runs at 2.5 ns, so the receive FIFO stays full while its read pointer passes
       every value.
   * - ``resets``
     - Every group mask and two bytes of an expected trace are read back after the datapath reset (kept) and
       the chip reset (cleared). The chip reset lands while path 9's B3 compare is still waiting, and the
       compare must be cancelled.
   * - ``workload``
     - The live overhead is read during the C2 and G1 bursts, and the group masks with the slot map in the
       idle stretches. A snapshot lands just before a B3 burst, and every B3 error must be counted in exactly
       one of two snapshots.
   * - ``poh``
     - Path 24 reaches MFI1 15 after the other paths of its lane have stopped sending, so its
       multiframe entry is written frames before any later H4 byte of the lane and must keep its phase.
   * - ``c2_label``
     - The test-signal label ``0xFE`` (bit 5 set) on path 39, ``UNEQ`` of path 46 read right after a read of
       zeros, and two J1 bytes of one lane back to back (paths 26 and 42).

Mutant draws
------------

Sign-off's mutant check draws 30 mutants over all modules and 20 in control logic. CI's draw is the default
seed. Further draws were taken with ``--seed N`` to find mutants in the new ``c2_non_specific`` term
(``rtl/hopt_poh.v``, lines 323 and 324), and to judge the bench on draws it had not seen. Seeds 1 to 5 and 7
ran on the bench of commit ff1a658, seeds 6, 8, 9 and 10 on that of commit a83dfe1, each at 2 or 4 threads.
Caught counts hung runs as caught.

.. list-table::
   :header-rows: 1

   * - seed
     - all: caught of 30
     - control: caught of 20
     - mutants in the new term
   * - default
     - 28
     - 19
     - none
   * - 1
     - 20
     - 16
     - none
   * - 2
     - 24
     - 16
     - none
   * - 3
     - 24
     - 17
     - none
   * - 4
     - 22
     - 15
     - none
   * - 5
     - 22
     - 14
     - none
   * - 6
     - 24
     - 14
     - none
   * - 7
     - 19
     - 11
     - none
   * - 8
     - 22
     - 13
     - none
   * - 9
     - 22
     - 14
     - none
   * - 10
     - 22
     - 14
     - none

No draw took a mutant in the term. Its cells feed the ``plm_flag`` register of all 48 paths, and the draw
spreads its picks over like registers, so a mutant there is rare. The two bench cases of the term's halves
above stand in for it.

The bars are 26 of 30 and 14 of 20. The default draw meets them, but ten other draws catch 19 to 24 of 30, and
seven of them fall below 14 of 20 in control logic. The bench, checked so far against one draw, is weaker than
that draw showed. Survivors of seeds 1 to 4 were answered with the cases above where the interface
document makes them visible, and the four seeds were run again on the bench of commit 8d03559:

.. list-table::
   :header-rows: 1

   * - seed
     - all, before
     - all, after
     - control, before
     - control, after
   * - 1
     - 20
     - 22
     - 16
     - 17
   * - 2
     - 24
     - 28
     - 16
     - 19
   * - 3
     - 24
     - 26
     - 17
     - 18
   * - 4
     - 22
     - 27
     - 15
     - 17

Seeds 2 to 4 now meet both bars, and seed 1 misses the first by four. Each remaining survivor stands in
signoff/pending under its seed, with the reason where one was found: most change only a release time that no
pin times, a reset value that is loaded before it is read, or a trace flag that needs more frames than the
bench's time allows. Four survivors of seed 1 and three of seed 2 have no answer yet. One more of seed 1, in the path context's
spare sum, is caught by the fourth rate map only where a random payload bit sets it.

The three survivors of the default draw are those of release 1.0: the SPI early read of an unused address
(``rtl/hopt_spi.v``, line 74), the POH sweep-busy term of the status OR (``rtl/hopt_core.v``, line 113) and the
delay tracker's read-pending reset (``rtl/hopt_delay_track.v``, line 473). The fold changed none of those
modules, so their reasons in signoff/pending stand as written.

The whole bench
---------------

``signoff run signoff/hopt_chip.toml --only lock,design,bench,mutants,coverage -j 6`` at commit 8d03559, CI's
set of checks with the default seed, on processors 0 to 5 while the seed runs used the others:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  coverage     3 of 3 items passed, 280 s
   PASS  bench        13 of 13 items passed, 280 s
   PASS  mutants      2 of 2 items passed, 1174 s

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (ea06f4d)
     - folded sources (8d03559)
   * - bench runs
     - 8, every one passes
     - 8, every one passes
   * - RTL simulation
     - 21.9 s
     - 26.1 s on a loaded machine (25.2 s in a bench-only run)
   * - lines, branches
     - 99.15%, 97.63%
     - 99.60%, 98.42%
   * - mutants, default draw
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - peak words per 1000 cycles
     - 1000
     - 1000

A fault found on the way
------------------------

While answering a delay-tracker survivor, a trial run outside the bench found that the 12-entry lane queues of
the delay tracker and the trace checker drop bytes when all 48 heads take an NDF in one frame that brings their
H4 or J1 bytes together. With 48 STS-1 members at pointer 347 moved to 348, the multiframe entries of paths 43
to 47 read 0 at line rate, and 19 of 48 are missing at the core rate. An NDF of every path from 782 to 0 loses
the J1 bytes of paths 43 to 47, whose received traces then run one index behind. The live overhead memory was
right in both cases. The interface document requires every such byte to be stored, so this is a fault of the
RTL. It is not fixed, the bench has no run for it, and it stands in signoff/pending as ``rtl-lane-queues``.

What was not run
----------------

No layout, gate-level simulation or timing was run on the folded sources beyond CI's flow to placement and the
early sign-off run. Survivors of seeds 5 to 10 were not answered, and stand in signoff/pending.
