ECO 1: release 1.1
==================

Release 1.1 changes one term of release 1.0. ``PLM`` is no longer raised when the accepted or the expected C2
of a path is ``0x01`` (equipped, non-specific). In the RTL this is ``plm_new`` in ``hopt_poh``, in front of the
48 ``plm_flag`` registers (``eco/eco1_rtl.patch``). Release 1.0 has no spare cells, so this is not a metal-only
change: the seven new gates take base layers as well as metal, and release 1.1 needs new masks for every layer.

What was run
------------

``make eco1`` and then ``make eco1-signoff`` at commit ea06f4d, in the build folder that holds release 1.0's
database as ``make signoff`` rebuilds it from the frozen files (``6_final.odb`` SHA-256 ee4497320bce). The ECO
stages ran at 8 threads. The figures below are the stages' own logs and sign-off's report. The ECO stages are
those of commit f889a14. The later commits change only the checks beside sign-off, and each stage's inputs were
the same by content, so ``make eco1`` found the database and the GDS up to date. A second
run of the logic stage gave the same database bit for bit (``eco1_1_logic.odb`` SHA-256 607158c69f3c).

Tests of the change
-------------------

The bench's new run ``+test=c2_label`` (``eco/eco1_bench.patch``) puts every pair of ``0x00``, ``0x01``,
``0x02``, ``0x13`` and ``0x1B`` as expected and accepted C2 on paths 0 to 24, rewrites the expected C2 of path
28 over SPI from ``0x13`` to ``0x01`` and back while ``PLM`` is set (path 29 the other way), changes the label
of paths 30 and 31 between ``0x01`` and ``0x1B``, and writes an expected ``0x01`` to path 33 in AIS. Each
read is checked against the model and against the run's own statement of the rule. Built by Verilator with
the patched model and bench:

.. list-table::
   :header-rows: 1

   * - RTL
     - ``c2_label``
     - the seven runs of release 1.0's bench
   * - release 1.0 (``rtl/``)
     - ``BENCH FAIL``, ``checks 162660, errors 32`` (16 cases, each wrong against the model and the rule)
     - ``BENCH PASS`` each
   * - patched copy (``build/eco1/src/rtl``)
     - ``BENCH PASS``, 1.53 ms simulated, 2.2 s at sign-off
     - ``BENCH PASS`` each

Three of the listed cases give the same result under both rules (``0x01`` against ``0x00`` with ``UNEQ``,
``0x13`` against ``0x02`` with ``PLM``, and ``0x01`` on both sides), so only the others can fail on release
1.0. The model's self-test passes 224 checks on the patched model and fails 5 on release 1.0's, and the POH
unit test (``tests/unit/hopt_poh_tb.sv``, 11 of 48 heads sending or expecting ``0x01``) passes on the patched
RTL and reports 32 errors on release 1.0's.

How the change was made
-----------------------

The released netlist keeps the names of the registers but not of ``accepted_c2`` or ``plm_new``.
``eco/eco1_nets.py`` therefore simulates, 8,192 vectors at a time, every net in front of all 48 ``plm_flag``
registers from their leaf registers (``compare_data``, ``compare_expected_c2``, ``compare_lane``,
``compare_row``, ``compare_count``, ``compare_known``, and ``live_q`` and ``accepted_q``, which are found as the
registers that the two overhead memories' outputs feed). It compares each net with the RTL's terms computed
from the same registers. Exactly one gate output carries the release 1.0 term, inverted, and one net each
carries the eight bits of ``accepted_c2``:

.. code-block:: text

   eco1_nets: PLM term of release 1.0 on [('u_core/_117766_', 0)], of release 1.1 on []
   eco1_nets: accepted_c2 bit on u_core/_117649_, inverted
   eco1_nets: accepted_c2 bit on u_core/_117684_, inverted
   eco1_nets: accepted_c2 bit on u_core/_117663_, true
   ...
   eco1_nets: accepted_c2 bit on u_core/_117712_, inverted

``u_core/_117766_`` drives one ``sg13g2_buf_8``, the root of the buffer tree that takes the term to the 48
registers. ``eco/eco1_logic.tcl`` puts seven gates between the two: a 4-input NOR, a 4-input AND and a 2-input
AND for ``accepted_c2 == 0x01``, a 4-input NOR, a 3-input NOR and a 3-input AND for the expected C2 (the
registers' outputs), and a 3-input OR of the inverted term with both. Each gate was placed at the centre of the
pins that it connects to, and detailed placement, with every other cell locked, moved it to the nearest free
sites, where 21 filler cells had been:

.. list-table::
   :header-rows: 1

   * - cell
     - function
     - place (um)
     - from its centre (um)
   * - ``eco1_1`` ``sg13g2_nor4_1``
     - bits of ``accepted_c2`` that must be 0, as carried
     - (1018.56, 2460.78)
     - 2.4
   * - ``eco1_2`` ``sg13g2_and4_1``
     - bits of ``accepted_c2`` carried inverted
     - (1032.48, 2457.00)
     - 4.5
   * - ``eco1_3`` ``sg13g2_and2_1``
     - ``accepted_c2 == 0x01``
     - (1020.96, 2457.00)
     - 9.0
   * - ``eco1_4`` ``sg13g2_nor4_1``
     - expected C2 bits 4 to 1
     - (1102.08, 2426.76)
     - 1.8
   * - ``eco1_5`` ``sg13g2_nor3_1``
     - expected C2 bits 7 to 5
     - (1078.08, 2457.00)
     - 3.2
   * - ``eco1_6`` ``sg13g2_and3_1``
     - expected C2 ``== 0x01``
     - (1096.80, 2453.22)
     - 8.0
   * - ``eco1_7`` ``sg13g2_or3_1``
     - inverted ``PLM`` term of release 1.1, into ``u_core/place28520``
     - (935.04, 2430.54)
     - 0.2

runs/eco1_closeup.png shows the seven cells and the wires of their 24 nets in red (``make eco1-picture``).

.. image:: eco1_closeup.png

Routing
-------

The 7 new nets and the 17 that gained a pin lost their wires and were routed again by incremental global
routing and the detailed router. The router rewires every net of the clock trunk's wide rule on each call,
even on the released database with no change (seen in a trial: all 11 trunk nets came back with other wire
encodings), and can leave such a net with pieces missing. The 11 trunk nets are therefore routed whole once
more, as in every ECO round of release 1.0. The two router calls ended clean:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 128.      (first call, 0th iteration)
   [INFO DRT-0199]   Number of violations = 0.        (6th stubborn tiles iteration)
   [INFO DRT-0199]   Number of violations = 271.      (trunk nets, 0th iteration)
   [INFO DRT-0199]   Number of violations = 0.        (3rd guides tiles iteration)
   Antennas after the reroute: 0 nets
   ECO 1: 0 cells of release 1.0 moved or changed after routing and antenna repair

Against release 1.0, 55 nets have other wires (sign-off's ``nets_rerouted``). A comparison of each net's wire
in the two databases splits them into the 24 of the change, 7 of the 11 trunk nets, and 24 neighbouring nets
that the router moved to clear its markers. No cell of release 1.0
moved, changed size or was removed.

Timing
------

``eco/eco1_repair.tcl`` reads the ECO's own extraction at the slow, typical and fast corners (capacitance
times 1.12, 1 and 0.88), as the third ECO round of release 1.0 does. It found no setup or hold miss at any
corner and no pin of the ECO's nets within 10% of its slew or capacitance limit, so it changed nothing
(``ECO 1 repair: 0 nets rerouted``). Release 1.0's final database on the same extraction and reports
(``make eco1-release-timing``) gives the figures before:

.. list-table::
   :header-rows: 1

   * - figure, own extraction
     - release 1.0
     - release 1.1
   * - setup, slow corner, worst
     - +0.144 ns
     - +0.144 ns
   * - hold, slow / typical / fast, worst
     - +0.123 / +0.078 / +0.030 ns
     - +0.123 / +0.078 / +0.030 ns
   * - endpoints below 0.1 ns of hold, typical / fast
     - 5 / 138
     - 5 / 134
   * - PLM term into the 48 registers, setup at the slow corner
     - +0.286 ns
     - +0.164 ns
   * - PLM term, hold at the fast corner
     - +0.255 ns
     - +0.255 ns
   * - slew and capacitance misses
     - 42 and 42, the output pads' board loads
     - 42 and 42, the same pins

The new OR gate and its wire take 0.122 ns of the PLM term's setup slack at the slow corner, which stays above
the chip's worst path. Hold at the fast corner, where release 1.0 has 180 endpoints below 0.1 ns at sign-off,
did not move: the worst endpoint is the same, and four fewer endpoints lie below 0.1 ns. The 42 slew and
capacitance misses of both views are the pins of the 42 output pads, whose 8 pF and 5 pF board loads sign-off
holds to the pads' delay tables (``[[timing.macro_pin]]``).

Sign-off
--------

``make eco1-signoff`` ran ``signoff run signoff/hopt_chip_eco1.toml --record`` on processors 0 to 12, our own
checks on processors 13 and 14, and the electromigration check after it:

.. code-block:: text

   PASS  bench        13 of 13 items passed, 214 s
   PASS  equiv        6 of 6 items passed, 235 s
   PASS  slack        39 of 39 items passed, 306 s
   PASS  frozen       6 of 6 items passed, 412 s
   PASS  gatesim      16 of 16 items passed, 687 s
   PASS  rtl          6 of 6 items passed, 1000 s
   PASS  drc          3 of 3 items passed, 1781 s
   PASS  lvs          27 of 27 items passed, 2593 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS hopt_chip_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   Electromigration: PASS (122614 grid shapes at 1.25 times the workload against half the LEF limits, worst 85.7% on VSS Metal1)

The ECO's own targets, as goals of its configuration, against sign-off's ``frozen`` figures:

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - measured
   * - ``cells_added``
     - at most 7
     - 7
   * - ``cells_removed``, ``cells_resized``, ``cells_moved``
     - 0
     - 0, 0, 0
   * - ``nets_rerouted``
     - at most 59
     - 55

Release 1.0 (its release run, runs/release_1_0.rst) against release 1.1 (the run above) at sign-off:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - setup, ``clk``, slow corner
     - +0.145 ns
     - +0.145 ns
   * - hold, slow / typical / fast, ``func``
     - +0.123 / +0.078 / +0.022 ns
     - +0.123 / +0.078 / +0.022 ns
   * - hold, fast corner, ``shift``
     - +0.022 ns
     - +0.022 ns
   * - placed cells, cell area
     - 84,847, 1,570,185 um2
     - 84,854, 1,570,265 um2
   * - utilization
     - 52.75%
     - 52.75%
   * - wire length, vias
     - 6,417,410 um, 695,613
     - 6,418,005 um, 695,730
   * - power at the workload
     - 199.646 mW
     - 199.647 mW
   * - IR drop at workload power
     - 1.27% (15.2 mV)
     - 1.27% (15.2 mV)
   * - bench runs, RTL simulation
     - 7 runs, 22.5 s
     - 8 runs, 21.9 s
   * - coverage, lines and branches
     - 99.15%, 97.63%
     - 99.15%, 97.63%
   * - mutants, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - cells synthesised
     - 137,835
     - 138,255 (the patched RTL through the same synthesis)

Setup and the worst hold at every corner are those of release 1.0 to the picosecond, since the worst paths lie
away from the change. The hold at the slow and typical corners moved by 0.06 and 0.22 ps. The 420 more
synthesised cells come from synthesising the patched RTL anew, which only ``equiv`` reads. The layout itself has
the seven cells of the change.

Our own checks all passed on the ECO layout: four-state start-up on the patched RTL and the ECO netlist,
utilization 52.7%, clock-trunk width (8 nets at twice the minimum width), electromigration (worst 85.7%, VSS
Metal1; worst via 21.4%), scan shift through the 16 chains and their order (13,562 flops), memory BIST on the
ECO netlist in 53.2 us with its failing case (a stuck bit of ``u_trace_rx1`` reported as that memory failing),
core latency 4 cycles at one word per cycle and at line rate on the patched RTL, the pinout's tables equal to
doc/pinout.rst, and the logic check (``make eco1-check-logic``), which finds the release 1.1 term on the net
in front of the 48 registers of the ECO netlist and rejects release 1.0's netlist. The pinout comparison failed
on its first run, because the paragraph that names the database differs, and now leaves that paragraph out. The
supply maps of the ECO layout at 1.25 times the workload give 19.0 mV (VDD) and 13.2 mV (VSS), as release
1.0's do, so the committed maps stand for both. The hand-off views of release 1.1 were written by ``make
eco1-views`` into ``build/eco1/views/``.

Run times
---------

.. list-table::
   :header-rows: 1

   * - stage
     - time
   * - nets of the released netlist (``eco/eco1_nets.py``)
     - 4 s
   * - new gates, placement, routing of 24 nets and the trunk, antenna check, fill
     - 18 min 41 s, 8 threads on processors 8 to 14 beside a sign-off run
   * - extraction at three corners
     - 2.5 min
   * - timing repair on that extraction (nothing to repair)
     - 2.5 min
   * - final database, forwarded-clock check, seal ring, stream and fill
     - about 12 min
   * - ``make eco1-signoff``: sign-off, our own checks and the views, electromigration
     - 43 min 53 s

From release 1.0's final database, release 1.1 takes about 80 minutes to its sign-off. At the commit of this
run, a clean run of release 1.1 was ``make signoff`` followed by ``make eco1-signoff``, and it was not run in one
piece here. From commit 98ddb8e on, ``make signoff`` runs both, and one such run from a clean checkout is
recorded in runs/clean_signoff_levels.rst.

A first start of ``make eco1-signoff`` was stopped by the kernel's out-of-memory killer during LVS, while a CI
run and a second sign-off run shared the machine. The run above was the next start, with the machine to itself
but for our own checks.

What was not run
----------------

In this run, no clean checkout of release 1.1 was built from an empty build folder in one piece. Its ECO stages
started from release 1.0's database, which the same build folder held from ``make signoff`` and which its stages
found up to date by content (``6_final.odb`` SHA-256 ee4497320bce, the released one). That one-piece run was
made later, at commit 98ddb8e (runs/clean_signoff_levels.rst). The new bench run covers the hold of ``PLM`` through AIS but not through LOP. The mutant draw
of the ECO level took no mutant in the new logic, and no other seed was tried.
