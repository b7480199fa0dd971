First synthesis and the size of the design
==========================================

The full RTL was first synthesised with ORFS (Yosys with the area script of ABC, slow Liberty,
``REMOVE_ABC_BUFFERS``) at ``NUM_GROUPS = 16``, as planned, and again at 8. Counts are read from the flow's
``synth_stat.txt`` and leave out buffers, delay cells and ties, which ABC adds in large numbers and the flow
removes.

.. list-table::
   :header-rows: 1

   * - ``NUM_GROUPS``
     - logic cells
     - flip-flops
     - clock gates
     - run
   * - 16
     - 71,019
     - 14,216
     - 80
     - ``make place`` on the RTL of commit f5782aa (c4f000e differs only in the frame counter enable)
   * - 8
     - 65,226
     - 13,416
     -
     - ``make synth`` on the RTL of commit 4e08b96

The planned figure was 33,000 cells, so the design is about twice its plan even at the smallest number of
groups. ``NUM_GROUPS`` is therefore set to 8, the value of the allowed range (8 to 24) nearest the plan, and
the planned size in the documents is now about 65,000 logic cells. Nothing was cut or padded to move the
count. The lock's cell figure (66,000) and the sign-off size bar (1.5 times that) still hold.

Where the flops are, at 16 groups:

.. list-table::
   :header-rows: 1

   * - unit
     - flops
   * - pointer interpreters (48 timeslots)
     - 3,436
   * - slot map and group masks
     - 1,425
   * - trace checker (queues, per-path index and state)
     - 1,405
   * - path overhead (queues, expected B3, persistence)
     - 1,318
   * - delay tracker
     - 1,305
   * - counters (queue of 64 and pointer flags)
     - 1,097
   * - both FIFOs
     - 1,375

The plan's estimate did not count the per-lane queues of at least 48 entries in front of every per-path store,
which the review findings on POH bursts and per-lane addresses added, nor the per-timeslot pointer state. The
delay tracker moves about 750 cells per group.

The core width follows from this count. At 52% of cells plus macros, with scan flops and 18% for the clock
tree and repairs, the core of the 16-group netlist is 1,180 um wide, against about 780 um in the plan. The die
became 1,948 x 4,680 um. At that width each 2-port macro has about 240 um of channel on either side, so the
765 um needed for horizontal 2-port macros with 30 um channels is met with a wide margin.
