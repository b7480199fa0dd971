B3 of a concatenation that does not fill its words: RTL change after freeze
===========================================================================

The interface left B3 undefined while a slot-map rewrite makes a timeslot a member of a path that does not
fill its words (timeslot 42 set to STS-12c while its head, 8, is still an STS-1), and the pointer run did not
compare path 8's count in that time. The interface now says, as a path terminator of this kind is expected
to behave, that a timeslot belongs to the path of the head that its own type names, that a path's B3 is
compared only while every member is in CONC, that a member entering or leaving CONC restarts the sum like the
other restart events, and, as before, that a slot-map write cancels a compare waiting from the last J1. The
reference model follows it (``members_in_conc``), the pointer run compares path 8 with an error injected in
a frame whose SPE timeslot 42 spent in LOPC, and the rate run injects errors on both sides of the members
reaching CONC.

Against that bench the frozen RTL (commit 71194e3) failed two runs:

.. code-block:: text

   fail run/test=pointer: ERROR counter 0 of path 1 read 4001: 00000008, model 00000003
                          ERROR counter 0 of path 8 read 4008: 00000008, model 00000006
   fail run/test=rate,...: ERROR counter 0 of path 10 read 400a: 00000003, model 00000002

Three causes were traced in the RTL. A slot-map write did not cancel a compare already armed, because
``expected_armed`` in ``hopt_poh.v`` was cleared only by the next load or by the compare. Member CONC states
reached neither the sum's valid flag nor the compare, so path 1 was counted while member 17 was out of CONC
and the STS-3c paths of the rate run were counted before their members reached CONC. The context routing
took lane 0's type for the whole word, so a lone member on another lane went into neither context.

The path context now decides each compare per path at the marked word, with every restart lined up to that
stage and the members' CONC states included (doc/plan.rst, Path context). Each byte is summed into its own
path across both context memories, with an 8-bit register for STS-48c bytes that meet a word in which the
multi-path memory is busy at another slot. The one-cycle context loop and the core latency of 4 cycles are
unchanged. A generic synthesis of the changed modules counted about 104 more flops and 400 fewer cells.

.. list-table::
   :header-rows: 1

   * - sign-off function checks (``--only lock,design,bench,coverage,mutants``)
     - RTL 71194e3 with the new bench
     - changed RTL
   * - bench
     - pointer and rate runs fail
     - every run passes, ``FIGURE peak_words_per_kcycle 1000``
   * - coverage, lines / branches
     - not run (a run fails)
     - 99.15% / 97.64%
   * - mutants, whole draw / control
     - not run (a run fails)
     - 28 of 30 / 18 of 20

The unit tests of the path context, slot map, POH block and datapath were changed to the new ports and rules.
The path-context test checks sums, valid bits and due compares in every cycle against a per-path reference,
and fails on three broken copies of the block (member states ignored, a slot-map write that does not cancel,
STS-48c bytes always folded into the multi-path memory), which were run once and not kept. The core-latency
test passes at 4 cycles.

Known windows of one or two words remain in which the RTL and the model differ and no bench run reaches: a
slot-map write that adds an out-of-CONC member reaches the member check two words early, an alignment loss
one word early, and a J1 that arrives while its path's B3 byte still waits in the POH queue (a pointer jump)
compares that byte against the new J1's value or not at all. A mutant that ignored member timeslot 30 out of
CONC for path 14 survived the first bench, since the other member left CONC at the same time in every run; the
rate run now keeps timeslot 30 without CONC while timeslot 46 reaches it. The figures above are from
``signoff run --only lock,design,bench,mutants,coverage`` on the RTL and bench of commit f6999f1, which also
holds the mutant and bench-time changes (runs/README.rst, signoff/pending for the survivors).

Not run on the changed RTL yet: gate-level simulation, synthesis, timing and the rest of the flow. The layout
of the fourth pass (runs/fourth_pass.rst) is built from RTL 71194e3.
