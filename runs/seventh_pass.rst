Seventh pass: one make signoff from an empty build folder
=========================================================

What was run
------------

``make signoff`` in the repository at commit 775bcff (RTL of 57efad9, 40 um supply straps, the second ECO
round with its 5% margin), in an empty build folder on a freshly installed machine, started 2026-12-22 12:51:18
UTC. The back end ran at 14 threads on processors 0 to 13. A CI run (``.ci/run`` on a clean clone, processors 9
to 14) shared the machine for its first 13 minutes. The figures below are the flow's own logs and sign-off's
report of that run; nothing was run by hand between its stages.

Stage times
-----------

From the modification times of each stage's database:

.. list-table::
   :header-rows: 1

   * - stage
     - done at (UTC)
     - minutes
   * - synthesis
     - 12:52:27
     - 1.2
   * - pad ring, floorplan, scan, grid
     - 12:52:46
     - 0.3
   * - global placement, chains, detailed placement
     - 12:59:07
     - 6.4
   * - clock trees
     - 13:01:03
     - 1.9
   * - global route with repairs
     - 13:07:42
     - 6.7
   * - detailed route
     - 13:52:06
     - 44.4
   * - first timing ECO with its extraction and antenna rounds
     - 14:14:56
     - 22.6
   * - second ECO round
     - 14:33:40
     - 16.6 (with the first round's extraction)
   * - final database, forwarded-clock check, seal ring, stream and fill
     - 14:43:00
     - 9.3

GDS came 1 h 52 min after the start. Sign-off ran from 14:43 to about 15:31 (LVS, the longest part, 2,480 s;
DRC 1,717 s); our own checks ran beside it on processors 13 and 14 and the supply checks after it. ``make
signoff`` ended at 15:33 with status 2, because sign-off failed, 2 h 42 min after the start.

The router took 10 iterations to 0 markers (53,489, 25,214, 22,356, 1,661, 545, 284, 89, 43, 43, 0), 41 min
of its own time at 14 threads (5.0 h of processor time), against 1 h 20 min on the sixth pass. Before routing,
setup was -0.218 ns and hold -0.005 ns; on the routed extraction the first ECO saw -0.426 and -0.049 ns, the
second round -0.221 ns and +0.033 ns before its repairs. The forwarded-clock check read the transmit bus at
+2.811 ns setup and +0.033 ns hold against ``tx_clk_out``.

Sign-off
--------

``signoff run signoff/hopt_chip.toml --record``: **SIGNOFF FAIL**, 26 checks passed; failed ``slack``,
``clocks`` and ``electrical``. Passed: lock, design, size, structure, crossings, antenna, placement, equiv,
bench (12 of 12, 29.5 s of RTL simulation), grid, parasitics, corners, coverage (99.15% lines, 97.63%
branches), exceptions, constrained, sdc, gatesim, macros, routing, power (199.6 mW), mutants (93.3% and 95%),
ir (1.27%, 15.2 mV), rtl (6 of 6), drc, lvs (27 of 27), goals.

.. code-block:: text

   FAIL  electrical   13 of 19 items passed
     fail slew/func/slow_1p08V_125C: 10 pins over; worst u_core/u_poh/u_poh_accepted/u_mem/A_BM[24] 0.6247 ns (at most 0.5952)
     fail slew/func/typ_1p20V_25C: 8 pins over; worst u_core/u_poh/u_poh_accepted/u_mem/A_BM[24] 0.5044 ns (at most 0.476)
   FAIL  slack        35 of 39 items passed
     fail hold/func/slow_1p08V_125C: -0.24814 ns (at least 0), u_core/u_slot_map/g_slot[23].settings[5]$_DFF_PN0_/Q
          to u_core/u_slot_map/g_slot[17].settings[5]$_DFF_PN0_/SCD; 3 of 28346 endpoints miss
     fail hold/func/typ_1p20V_25C: -0.075376 ns (at least 0), same path; 2 of 28346 endpoints miss
   FAIL  clocks       20 of 22 items passed
     fail slew/func/typ_1p20V_25C: 156.94 ps (at most 150), u_core/u_counters/op_address[6]$_DFFE_PN0N_/CLK

The same items failed in ``shift``. Setup was met at +0.107 ns (slow corner), hold at the fast corner at
+0.019 ns. ``runs/signoff.csv`` of that run was not kept, since the run after it writes the record again.

Causes, read from sign-off's reports and the stage databases:

- The eight bit-mask pins hang on ``u_core/net37569``. The second round gave its driver the next size
  (``sg13g2_buf_4`` to ``sg13g2_buf_8``); detailed placement moved the wider cell by 11 um, and the reroute of
  the net doubled its resistance, 758 to 1,451 ohm, and raised its capacitance from 206 to 256 fF, so the slew at
  the far pins rose from 0.58 ns on the first round's wires to 0.625 ns.
- The other two slew pins, ``u_core/_237333_/A`` and ``u_core/place30354/A``, lie on a ``sg13g2_nor2_1`` net at
  2.5076 ns against 2.5074 ns. The net was not rerouted; its capacitance grew from 150 to 164 fF as its
  neighbours were, and the round had read it at 2.31 ns, outside its 5% margin.
- Hold: the second round found ``g_slot[23]``'s clock gate, a ``sg13g2_slgcp_1`` with no larger size, within 5%
  of its capacitance limit (294 fF) and put a ``sg13g2_buf_4`` beside it. In that session the gate's net still
  had its extracted wire, so the round saw no change of latency; after the reroute the buffer drives the wire
  and slot 23's registers clock 0.6 ns earlier at the slow corner, while slot 17's gate, 212 fF on its
  ``slgcp_1``, clocks its registers at 4.45 ns. The scan path from slot 23 into slot 17 misses hold at the slow
  and typical corners; the rounds repair hold at the fast corner only.
- Clock pin: ``op_address[6]`` hangs at the far end of ``clknet_8_66_0_u_core/net44380_regs``, a level-8 net
  of the tree with five leaf buffers and two registers over 400 um (171 fF, 906 ohm at the typical corner).
  No stage judges clock-pin slew at the typical corner, where sign-off holds it to 150 ps.

Our own checks on the same layout all passed: four-state start-up on the RTL and the netlist, utilization
52.7%, clock trunk (8 nets at twice the minimum width), scan shift (16 chains), pinout (98 pads in the board
order), scan order (16 chains, 13,562 flops), memory BIST on the final netlist (March C- on 11 memories, 53.2 us)
with its failing case, and the core latency test.

Electromigration with the 40 um straps
--------------------------------------

``make check-em`` on sign-off's currents of this run: **PASS**, 122,614 grid shapes at 1.25 times the workload
against half the LEF limits, worst 85.3% on a Metal1 follow-pin (0.188 mA across 0.44 um), VDD and VSS alike;
the worst via is 21.4% (Via1 to Via4, two cuts). The fifth pass, with straps every 80 um, had one VSS
follow-pin at 102.6%. ``make supply-maps`` drew 19.0 mV (VDD) and 13.2 mV (VSS) of static drop at 1.25 times.

The fix
-------

A third ECO round, ``flow/eco_final.tcl`` (stage ``5_6_eco_final``, commits 7437edd and 4c0a60e), reads the
second round's own extraction at the slow, typical and fast corners, with capacitance scaled as sign-off scales
it, and:

- sizes up a driver with a pin within 10% of its slew or capacitance limit at any corner, or, where the driver
  has no larger size, puts a ``sg13g2_buf_4`` beside it; where the pins near the limit are macro inputs, it puts
  a ``sg13g2_buf_8`` beside them, since their slew comes from the wire as much as from the driver;
- leaves a net driven by a clock gate or a clock-tree buffer to sign-off, since its driver sets a branch's
  latency;
- puts a ``sg13g2_buf_16`` beside each register clock pin within 10% of 150 ps at the typical corner (two on
  this layout), and stops if more than four clock nets need one;
- repairs hold at every corner and setup by sizes and pin swaps, and reroutes only the nets whose pins moved or
  changed nets (the second round reroutes every net of a cell that it touched).

A trial of the round at 7 threads on this run's second-round database, with buffers beside the loads of
drivers without a larger size, rerouted 105 nets (722 with the second round's rule) and left no setup or hold
miss at any corner on its own extraction, but a ``sg13g2_nor3_2`` drove its long wire at 2.62 ns against
2.51 ns; such a driver now gets the buffer beside itself.

Sign-off with the third round
-----------------------------

``make signoff`` at commit 4c0a60e, in the same build folder, started 15:37:33 UTC. Every stage up to the
second round's database had the same inputs by content and was kept; the second round's extraction at three
corners had been written by an earlier start of the same command at 7437edd, stopped when the
trial above showed the ``nor3_2``. The third round took 15.7 min and rerouted 105 nets:

.. code-block:: text

   eco_final_before: hold  slow    3 endpoints below 0 ns,    3 below 0.1 ns, worst -0.248 ns
   eco_final_before: hold  typ     2 endpoints below 0 ns,    9 below 0.1 ns, worst -0.075 ns
   Electrical: u_core/u_slot_map/g_slot[20].u_clock_gate/u_gate/GCLK on clock net u_core/u_slot_map/g_slot[20].slot_clk left to sign-off
   Electrical: macro pins of u_core/net37569: eco_final_1 at (1102.3, 2957.6) takes 8 loads, first u_core/u_poh/u_poh_accepted/u_mem/A_BM[31]
   Electrical: u_core/_218658_ sg13g2_nor2_1 -> sg13g2_nor2_2
   Clock pin: u_core/u_counters/op_address[6]$_DFFE_PN0N_/CLK 0.160 ns at the typical corner
   [INFO RSZ-0032] Inserted 4 hold buffers.
   ECO final: 105 nets rerouted
   eco_final_after: hold  slow    0 endpoints below 0 ns,    1 below 0.1 ns, worst 0.098 ns
   eco_final_after: hold  typ     0 endpoints below 0 ns,    5 below 0.1 ns, worst 0.078 ns
   eco_final_after: hold  fast    0 endpoints below 0 ns,  180 below 0.1 ns, worst 0.019 ns

In all it put five buffers beside macro pins, three beside drivers without a larger size and two
``sg13g2_buf_16`` beside register clock pins, sized 20 drivers, added 4 hold buffers, and for setup sized one cell and swapped the pins of another. GDS followed at
16:02:46, and the forwarded-clock check read the transmit bus at +2.812 ns setup and +0.033 ns hold.

``signoff run signoff/hopt_chip.toml --record``: **SIGNOFF PASS hopt_chip: 29 passed; not applicable: frozen,
rebuilt, levels, faults, record**. ``make signoff`` ended with status 0 at 16:47:12.

.. list-table::
   :header-rows: 1

   * - figure
     - seventh pass, second round (775bcff)
     - with the third round (4c0a60e)
   * - setup WNS, slow corner
     - +0.107 ns
     - +0.145 ns
   * - hold WNS, slow / typical / fast
     - -0.248 / -0.075 / +0.019 ns
     - +0.123 / +0.078 / +0.022 ns
   * - slew pins over, slow corner
     - 10
     - 0
   * - worst clock-pin slew, typical corner
     - 156.9 ps
     - 93.5 ps
   * - cells placed, cell area
     - 84,825, 1,569,783 um2
     - 84,847, 1,570,185 um2
   * - wire, vias
     - 6,416,266 um, 695,197
     - 6,417,410 um, 695,613
   * - power, IR drop at the workload
     - 199.6 mW, 1.27%
     - 199.6 mW, 1.27% (15.2 mV)
   * - bench RTL simulation
     - 29.5 s
     - 30.0 s
   * - electromigration at 1.25 times (``make check-em``)
     - 85.3%
     - 85.7% (VSS Metal1 follow-pin, 0.189 mA); worst via 21.4%
   * - static drop at 1.25 times (``make supply-maps``)
     - 19.0 / 13.2 mV
     - 19.0 / 13.2 mV (VDD / VSS)

Our own checks passed again on this layout: four-state start-up on the RTL and the netlist, utilization
52.7%, clock trunk, scan shift through 16 chains, pinout, scan order, memory BIST on the final netlist and
its failing case, and core latency (4 cycles). The hand-off views were written to ``build/views/``.
runs/signoff.csv is this run's record; runs/routed.png, doc/pinout.rst and the four supply maps (redrawn by
scripts/supply_maps.py on the same run's files, now naming the run's commit and power) come from it.

Reproduction from a clean checkout
----------------------------------

``make signoff`` on a clean checkout of 4c0a60e in an empty build folder started 16:13:08 UTC, at lower
priority, beside the runs above, the release run and a CI run. Its final database, written at 18:32:54 (2 h 20
min after the start), has the same SHA-256 as the signed-off one (``6_final.odb`` ee4497320bce, the figure that
the release report names), and so do its final netlist and each earlier stage's database that was compared
(``5_3_route.odb``, ``5_4_eco.odb``, ``5_5_eco_residual.odb``, ``5_6_eco_final.odb``). Its detailed route gave the
same marker counts at every iteration. The run was stopped after that database, before its own sign-off.
