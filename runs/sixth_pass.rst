Sixth pass: 40 um supply straps and the reworked second ECO round
================================================================

This pass took the RTL of commit 0d1ae55 (the J1 flags from the read-modify-write pipelines, runs/rtl_check.rst)
through the flow of commit cd98bda from an empty build folder with ``make gds NUM_CORES=8``, the back end at
14 threads on processors 0 to 13. Other jobs (the ECO runs of runs/eco_residual.rst and the rtl checks of
runs/rtl_check.rst) shared processors 8 to 14 for most of it. Timing figures are the flow's own.

Changes against the fifth pass
------------------------------

- Supply grid (``flow/grid.tcl``): TopMetal1 straps 5 um wide every 40 um for each net, in place of 10 um every
  80 um, and no extra straps at the cut rows (doc/plan.rst, Power).
- The second ECO round keeps every wire (runs/eco_residual.rst).
- RTL: no J1 pipeline beside the read-modify-write pipelines. The function checks passed on it (bench 12 of 12
  in 45 s, lines 99.15%, branches 97.63%, mutants 28 of 30 and 19 of 20).

Through detailed routing
------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - fifth pass
     - sixth pass
   * - synthesis to detailed placement
     - 18 min
     - 17 min
   * - clock trees, global route
     - 3 min, 7 min
     - 4 min, 7 min
   * - global-route overflow
     - 0
     - 0
   * - setup / hold WNS after the repair ahead of routing
     - -0.012 / +0.043 ns
     - -0.236 / +0.006 ns
   * - detailed-route markers after iterations 0 to 4
     - 52,971, 24,626, 21,983, 1,592, 330
     - 54,013, 25,170, 22,260, 1,423, 259
   * - detailed route
     - 0 after 14 iterations, 1 h 47 min at 8 threads (10.7 h of processor time)
     - 0 after 12 iterations, 1 h 20 min at 14 threads, shared (9.6 h of processor time)
   * - wire, vias
     - 6,420,912 um, 691,356
     - 6,353,926 um, 692,856
   * - antenna check after routing
     - 111 nets
     - 106 nets

The straps at 40 um add a column of via stacks every 20 um, and the marker counts of the first iterations
stayed within 3% of the fifth pass's. The router needed two fewer iterations and 1% less processor time.

On the routed database's extraction (scaled as sign-off scales it), setup missed by 0.563 ns on 256 endpoints
(28.4 ns in all), mostly slot-map and register read paths, and hold by 0.058 ns:

.. code-block:: text

   eco_before: setup slow all          worst  -0.563 ns  total   -28.379 ns
   eco_before: hold  fast all          worst  -0.058 ns  total    -0.192 ns

The first timing ECO repaired slew and capacitance on 39 nets with 6 buffers, resized 16 cells and swapped
pins on 9 for setup, which it left at -0.319 ns by its own count (the nets it makes carry no wire yet), put in
54 hold buffers and rerouted 722 nets. The routed stage had only checked antennas (106 nets), so the ECO's
first antenna round repaired 111 nets and routed again; the second round found 10 nets, 8 of them repaired
before, and lifted their guides, after which the check was clean. The stage took 1 h 33 min (23:43 to 01:16)
beside other jobs, most of it in the three detailed routes.

.. code-block:: text

   [INFO RSZ-0051] Resized 16 instances: 16 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 54 hold buffers.
   ECO: 722 nets rerouted
   Antenna round 1: 111 nets, 0 of them repaired before
   Antenna round 2: 10 nets, 8 of them repaired before

On its own extraction, scaled as sign-off scales it, one setup endpoint was left at -0.371 ns and hold was
met. The second round gave three drivers a larger size for slew, buffered four unsizeable slow drivers
(``sg13g2_nand3_1``, ``a221oi_1``, ``a22oi_1`` and a ``nor3_2``), resized 14 cells and swapped pins on 15 for
setup and put in 16 hold buffers:

.. code-block:: text

   eco_residual_before: setup slow all          worst  -0.371 ns  total    -0.371 ns
   eco_residual_before: hold  fast all          worst   0.023 ns  total     0.000 ns
   Electrical: u_core/place38231 sg13g2_buf_4 -> sg13g2_buf_8
   Setup: u_core/_137371_ sg13g2_nand3_1 gets a sg13g2_buf_4
   [INFO RSZ-0051] Resized 14 instances: 14 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 16 hold buffers.
   ECO residual: 152 nets rerouted

Its reroute needed one antenna round. ``make gds`` then ended with status 0 at 02:08, 3 h 18 min after its
start, and the forwarded-clock check read the transmit bus at +2.964 ns of setup and +0.070 ns of hold
against ``tx_clk_out``. The round's own report after its extraction, one unscaled copy at both corners, read
hold at -0.005 ns on one endpoint; only sign-off judges it. A whole sign-off run with ``--record`` on this
layout started at 02:08 and had not reported when this record was written. The pass judges the grid and the reworked ECO, but its RTL is
the one before the restart fix (runs/rtl_check.rst), so its ``rtl`` check will fail as the fifth pass's did.

Sign-off on the sixth pass
--------------------------

The whole run was stopped before it reported. Sign-off then ran on the same layout in its own folder with
``--only`` naming every check but ``rtl``, and reported these before the machine was restarted:

- pass: ``equiv``, ``placement``, ``antenna``, ``grid``, ``parasitics``, ``corners``, ``exceptions``,
  ``constrained``, ``clocks`` (22 of 22), ``sdc``, ``macros``, ``power``;
- ``slack``: all 39 timing items met in ``func`` and ``shift`` at every corner; the check was marked failed
  only because that worktree's ``signoff/pending`` still listed a ``slack`` row that the run found met;
- ``electrical``: 17 of 19; capacitance at ``u_core/place34887/X`` (``sg13g2_buf_1``) was 302 fF against
  300 fF at the slow corner in both modes. The residual ECO had read that net at 300.04 fF and, taking only
  violators, left it; the net grew by its reroute and antenna diodes. The residual ECO now strengthens every
  driver within 5% of its limit (commit 775bcff).

``drc``, ``lvs``, ``ir``, ``routing`` and ``goals`` did not report before the restart, so the electromigration
figure with the 40 um straps was not taken on this pass. The machine came back with an empty build cache, and
the next figures come from one ``make signoff`` from an empty build folder (``runs/clean_signoff.rst``).
