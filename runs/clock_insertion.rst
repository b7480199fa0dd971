Clock insertion of the clk tree
===============================

After the third pass's clock-tree stage, ``clk`` reached its registers at 0.69 to 4.60 ns at the slow corner,
mean 3.84 ns, against the 2.2 ns that the plan assumed. We measured each level of that tree on the stage's own
database (``4_cts.odb`` of the third pass) with the flow's placement estimates of the wire parasitics
(``flow/layer_rc.tcl``) and its 5% late derate, then changed ``flow/cts.tcl`` and ran the clock-tree stage
again on the same placement in a scratch folder (2 threads). The figures are the stage's own ``cts:`` lines.

Where the time went
-------------------

The path below is the median register's (3.77 ns). Wire is the Manhattan distance from a driver to its
farthest load.

.. list-table::
   :header-rows: 1

   * - level
     - cell
     - fanout
     - wire (um)
     - arrival (ns)
   * - clk pad (480, 4371)
     - ``sg13g2_IOPadIn``
     - 1
     - 233
     - 0.481
   * - root buffer ``clk_root``
     - ``sg13g2_buf_16``
     - 3
     - 588
     - 0.688
   * - trunk repeaters 1 to 4, x = 480, y = 3,845 to 2,062
     - ``sg13g2_buf_16``
     - 1 each
     - 589 to 726
     - 1.632
   * - tap (948, 2,334)
     - ``sg13g2_buf_16``
     - 2
     - 66
     - 1.892
   * - H-tree, levels 0 to 8
     - ``sg13g2_buf_16``
     - 2 to 8
     - 81 to 564
     - 3.621
   * - leaf cluster
     - ``sg13g2_buf_16``
     - 8
     - 51
     - 3.773

The pad takes 0.48 ns and its wire 0.01 ns, the root and trunk 1.41 ns over about 3,100 um, and the tree below the tap 1.88 ns in
nine buffer levels. The trunk went back to the pad's x, down to the middle band's centre (y = 1,934 um) and
then 400 um back up to where the tree builder starts its H-tree, the centre of the registers' bounding box.
The latest register (4.60 ns) hangs on a leaf net of 1,018 um with 0.97 ns of slew: the H-tree spreads its
branch points evenly over the core and pushes those that land on an SRAM off it, while the registers crowd
into the middle band, so some leaf nets run 600 to 1,100 um.

The trunk is common to every pair of registers, so its 5% derate comes back as reconvergence pessimism. The
worst setup path of the stage, -0.398 ns, had its launch clock at 4.256 ns and its capture clock at
3.545 ns: the slack was lost to skew in the lower tree, not to the trunk's length.

Change
------

- The trunk runs straight south from the root buffer and east to the H-tree's start, with repeaters at even
  steps of at most 600 um; none stands in the strip beside ``u_ctx_sts1`` any more.
- From the leaves up, a tree buffer whose loads reach more than 300 um from it moves to the median of its
  loads and its driver (132 buffers).
- The clock gates and SRAMs get clusters of two within 100 um (``CTS_ARGS`` in ``flow/backend.mk``). With
  the default clustering one leaf carried three slot-map gates 1,100 um apart, and their registers came at
  4.54 ns against a mean of 3.35 ns.

.. list-table::
   :header-rows: 1

   * - clock-tree stage on the third-pass placement
     - flow of commit dcd322c
     - flow of commit 74802b4
   * - ``clk`` insertion min / mean / max, slow (min is the MISO registers)
     - 0.691 / 3.839 / 4.598 ns
     - 0.690 / 3.349 / 3.949 ns
   * - trunk, pad pin to tap output
     - 1.892 ns
     - 1.582 ns
   * - setup WNS / TNS, slow
     - -0.398 / -2.967 ns
     - +0.025 / 0 ns
   * - hold WNS / TNS, fast
     - -0.054 / -0.103 ns
     - -0.029 / -0.035 ns
   * - hold buffers
     - 39
     - 691
   * - cells / cell area
     - 82,465 / 1,541,391 um2
     - 82,122 / 1,536,421 um2

Settings that did not help, each a clock-tree run without repair: buffers every 600 or 800 um (mean 3.65
and 3.76 ns against 3.55 ns), branching-point buffers every 1,000 um (4.03 ns), level balancing and other
cluster levels (within 0.05 ns).

Why 2.2 ns cannot be reached
----------------------------

The farthest registers lie about 4 mm south of the pad and 1 mm across, some 5 mm of wire. A ``buf_16``
every 560 um on the flow's clock-wire estimate (2.69 ohm/um and 0.21 fF/um at the slow corner) costs 0.40 ns
a millimetre, 2.0 ns in all. With 0.48 ns in the pad, about 0.14 ns for a leaf and at least five fanout
levels under the limit of 8 over 12,769 registers, no balanced tree comes below about 2.6 ns. The plan now
gives the measured budget (doc/plan.rst, Clocks and resets). The estimate counts the clock wire as if it had
a via every 8.9 um, so the routed figures should come out lower; the third pass read a mean of 3.34 ns at
global route against 3.84 ns at the clock-tree stage. Sign-off's extraction decides.

Not run here: global or detailed routing of the new tree (the fourth pass does that, runs/fourth_pass.rst),
the trunk-width check, and sign-off.
