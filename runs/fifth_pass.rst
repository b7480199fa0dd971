Fifth pass: scan-input gates, SRAM clock buffers, a strap at the SRAM row ends and antenna rounds in the ECO
===========================================================================================================

This pass took the RTL of commit f6999f1 (the B3 rules, runs/b3_rtl_change.rst) through the flow of commit
cf7b396 from an empty build folder, with ``make gds NUM_CORES=8 BACKEND_CORES=8 BACKEND_CPUS=0-7``. It answers
the items that the fourth pass's sign-off left open (runs/fourth_pass.rst). Timing figures up to the ECO are
the flow's own (both corners in one session, 5% derate, uncertainty, propagated clocks after the tree).

Changes
-------

- Scan inputs (``flow/scan_stitch.tcl``): each chain's scan input reaches its first flop's SCD pin through an
  AND gate with ``scan_en`` (``scan_in_gate_<chain>``). In ``func`` the gate's output is constant, so the
  hold padding that shift mode needs on these paths no longer meets the functional receive bound. In the
  fourth pass that bound failed by up to 1.134 ns on 25 paths.
- ``test_mode`` (``flow/open.tcl``): its net is repaired with its case analysis lifted, since the repair
  leaves a constant net alone and its 25 loads saw 1.432 ns of slew at the pad's core-side pin.
- SRAM clock pins (``flow/cts.tcl``): a clock pin whose net's driver is more than 60 um away gets an
  ``sg13g2_buf_8`` beside the SRAM. In the fourth pass both clock pins of ``u_ctx_sts1`` hung on a branch net
  400 um from its buffer (0.634 ns of slew against 0.595 ns). This pass placed 4 such buffers.
- Supply grid (``flow/grid.tcl``): one extra TopMetal1 strap inside each row end at an SRAM halo, VSS on the
  west side and VDD on the east (runs/em_follow_pins.rst gives the cause).
- Antennas (``flow/route_finish.tcl``, ``flow/eco.tcl``): the routed stage only checks. The timing ECO repairs
  in rounds until its check is clean, at most five, and stops with the nets named if one is left. A net that
  breaks a rule again after its repair is routed whole once more on guides that lift its long runs two
  layers up. In the fourth pass ``u_core/_068820_`` kept a 179 um Metal2 run (ratio 329.8 against 200)
  through three rounds.
- ECO repair of slew and capacitance a tenth inside their limits, since the extraction that the repair reads
  does not yet hold the wires it changes (305.4 fF against 300 fF at the fourth pass's sign-off).
- Sign-off leaves out the IHP extra rules (``[decks] extra_rules = false``), as a release of over 10,000
  cells does. With them the deck took 2 h 51 min on the second pass's layout.

Placement and clock trees
-------------------------

The floorplan check passed 446 items on the placed database. The 16 chains hold 13,562 flops (916 and 13 x
922 on ``clk``, 73 on ``tx_clk``, 587 on ``rx_clk``), 146 more than in the fourth pass, from the B3 change.

.. list-table::
   :header-rows: 1

   * - stage
     - fourth pass
     - fifth pass
   * - detailed placement, ``clk`` WNS (ideal clocks)
     - -0.459 ns
     - +0.059 ns
   * - clock trees, setup WNS at slow (``clk`` / path delay)
     - +0.019 / -0.244 ns
     - -0.831 / +0.070 ns
   * - clock trees, hold WNS at fast
     - -0.192 ns
     - -0.151 ns
   * - ``clk`` arrival at the registers after the tree, slow
     - not recorded at this stage
     - 0.690 to 4.307 ns, mean 3.398 ns
   * - global route, before repair, setup WNS
     - -2.682 ns
     - -4.720 ns
   * - before detailed routing, setup / hold WNS
     - +0.005 / +0.041 ns
     - -0.012 / +0.043 ns
   * - cells and cell area before detailed routing
     - 83,351, 1,552,103 um2
     - 84,800, 1,572,620 um2

The clock-tree stage's setup miss is a path into the slot map's clock-gate enables after hold buffers were
legalised up to 255 um from their place, and repair on the global routes took it to -0.147 ns and the
repair ahead of detailed routing to -0.012 ns. Global route ended with no overflow after 5 iterations.

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - detailed route
     - fourth pass
     - fifth pass
   * - markers after iterations 0 to 4
     - 52,686, 24,614, 21,865, 817, 86
     - 52,971, 24,626, 21,983, 1,592, 330
   * - end
     - 0 after 7 iterations, 1 h 02 min at 7 threads (6.1 h of processor time)
     - 0 after 14 iterations, 1 h 47 min at 8 threads (10.7 h of processor time)
   * - wire, vias
     - 6,463,059 um, 686,346
     - 6,420,912 um, 691,356
   * - antenna check after routing
     - 109 nets before the first round
     - 111 nets (no rounds in this stage)

The first three iterations took about 21 minutes and 3 h of processor time each, where the fourth pass's
seven took 6.1 h in all. Other jobs ran on the remaining seven processors, and the machine was not the
fourth pass's, so the times are not comparable on their own. The last 60 markers, from iteration 8
on, sat in one cluster of shorts and spacing faults on Metal2 and Metal3 at x = 1,296 to 1,306 um, y = 2,851
to 2,856 um, and at one point at (579, 2,931) um. The router cleared them in six more iterations.

Timing ECO
----------

The ECO read the routed database's extraction at each corner, put a delay cell ahead of each of the 40
transmit pads, repaired 8 slew and 20 capacitance faults (3 cells resized, 4 buffers), setup on 169
endpoints (28 cells resized, 9 pin swaps) and hold on 41 (48 buffers), and rerouted 719 nets. The antenna
rounds then ran as below, and the check after round 2 was clean.

.. code-block:: text

   Antennas after the reroute: 116 nets
   Antenna round 1: 116 nets, 0 of them repaired before        (215 diodes)
   Antenna round 2: 6 nets, 4 of them repaired before          (7 diodes)
   Antenna round 2: core_tx_data\[3\] over the ratio on Metal2, 1 guides lifted
   Antenna round 2: u_core/net35413 over the ratio on Metal4, 0 guides lifted
   [INFO ANT-0002] Found 0 net violations.

.. list-table::
   :header-rows: 1

   * - ECO stage (its own extraction)
     - before
     - after
   * - setup WNS / TNS at slow
     - -0.590 / -5.702 ns
     - +0.395 / 0 ns
   * - hold WNS / TNS at fast
     - -0.046 / -0.190 ns
     - -0.071 / -0.512 ns
   * - cells, cell area
     - 84,800, 1,572,620 um2 (before routing)
     - 85,114, 1,575,322 um2
   * - ``clk`` arrival at the registers, slow
     -
     - 0.611 to 4.853 ns, mean 2.979 ns

The stage's log (``5_4_eco.log``) was later overwritten when ``make eco`` started this stage again, after the
antenna rounds moved into ``flow/antenna_rounds.tcl``, and was stopped at once; the figures above were read
from it before. As in the fourth pass, the figures after the repair read one unscaled extraction at both corners, and the
hold repair's last figure (+0.041 ns) was taken before the new wires were extracted.

Stage times, from the empty build folder: synthesis to detailed placement 18 minutes (8 threads), clock
trees 3, global route 7, repair and detailed route 1 h 56 min (8 threads), antenna check and fill 1,
extraction 1, timing ECO with two antenna rounds 47 and the final database 2 (14 threads).

Sign-off of the first ECO's layout
----------------------------------

``make gds`` streamed the first ECO's database with seal ring and fill at 17:19, 3 h 28 min after the start.
Sign-off then ran in three parts side by side, each with its own ``--out``: every check but the decks and the
function checks (bench, coverage, mutants) on processors 0 to 6, ``drc`` on 7 to 10 and ``lvs`` on 11 and 12.

.. code-block:: text

   PASS  lock, design, size, structure, crossings, equiv, placement, grid, parasitics, corners, exceptions,
         clocks (22 of 22), constrained, sdc, power, routing, macros, gatesim (14 of 14), ir
   FAIL  antenna      fail pending/*: nothing fails under the pending row hopt_chip:antenna: remove the row
   FAIL  drc          3 of 4 items passed, 3026 s
                      fail pending/*: nothing fails under the pending row hopt_chip:drc: remove the row
                      note: not counted: 1085 markers inside black boxes, where a bond pad meets its I/O cell
   FAIL  lvs          27 of 28 items passed, 3175 s
                      fail pending/*: nothing fails under the pending row hopt_chip:lvs: remove the row
   FAIL  rtl          4 of 6 items passed, 3866 s
                      fail registers: 4980 of 13441 registers' next states differ from the RTL
                      fail macros: 427 of 2010 macro inputs differ from the RTL
                      note: 804 registers of the RTL have no partner: u_core.u_path_ctx.u_rmw_sts1.c2_restart[2], ...
                      note: 203 registers of the final netlist have no partner: u_core.g_lane[0].u_ptr_interp.m3_head[2], ...
   ERROR goals        error bench_peak_words_per_kcycle: this run measured no figure bench_peak_words_per_kcycle
   OPEN  electrical   fail slew/func/slow_1p08V_125C: 12 pins over; worst u_core/u_path_ctx/u_ctx_sts1/u_mem/
                      A_BIST_ADDR[2] 2.275 ns (at most 0.5952), u_core/_136760_/A 2.615 ns (at most 2.507)
                      fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_core/_182008_/Y 309 fF
   OPEN  slack        fail setup/func/slow_1p08V_125C: -0.054341 ns, u_core/u_slot_map/g_slot[5].settings[1]
                      $_DFF_PN0_/Q to u_core/u_regs/access_rdata[25]$_DFFE_PN0P_/D; 2 of 28375 endpoints miss
                      fail hold/func/fast_1p32V_m40C: -0.030938 ns, u_core/u_spi/shift_out[19]$_DFFE_PN0P_/Q to
                      u_core/u_spi/shift_out[20]$_DFFE_PN0P_/D; 6 of 28346 endpoints miss
                      (the same six in shift)

DRC (the main rules and density, without the extra rules) and LVS are clean for the first time; only their
old pending rows failed, and the rows are gone. The goals check needs the bench's throughput figure, which
only a run with the bench measures. The ``rtl`` check is new on this RTL, since the fourth pass judged the
frozen RTL of 71194e3. Ports, the 42 outputs, every register's clock and reset are proved equal, but 804
registers of the RTL and 203 of the netlist have no partner, and the next states of 4,980 registers and 427
macro inputs differ. The final netlist is proved equal to the synthesised one, and the bench passes on both
(gatesim). The netlist does hold registers named ``u_rmw_sts1/c2_restart[0]`` to ``[2]``, which the check
did not pair with the RTL's, and the two read-modify-write units' restart inputs differ, so a merge of equal
registers between them does not explain it. The cause has not been traced.

The scan-input paths of the fourth pass are gone: in ``func`` no bus pin reaches a scan input, and hold in
``shift`` is met on every scan input. The slew at ``u_pad_test_mode/p2c`` and at the clock pins of
``u_ctx_sts1`` is met, and the antenna check is clean.

What is left comes from the timing ECO itself. Its repairs see no wire on the nets that they make, since the
extraction that the ECO reads predates them. A ``sg13g2_buf_1`` (``u_core/wire46558``) that the repair of
slew added drives seven SRAM BIST pins of ``u_ctx_sts1`` over a long net, with 2.275 ns of slew at slow. The
antenna rounds' diodes load the nets of two weak drivers (``u_core/_136664_``, an ``o21ai_1``, and
``u_core/_183067_``) past the slew limit by up to 0.108 ns. With its new wires extracted, hold on the SPI shift
register missed by 0.031 ns and setup on two slot-map read paths by 0.054 ns. The flow's own timing of this database read the same
figures (setup -0.054 ns, TNS -0.089 ns; hold -0.031 ns, TNS -0.113 ns) from its extraction, so the fix is a
second ECO round on that extraction (``flow/eco_residual.tcl``, below).

IR drop at workload power was 16.4 mV (1.37%) on VDD and 12.4 mV (1.03%) on VSS against 1.6%. ``make
supply-maps`` drew 20.5 and 15.5 mV at 1.25 times (runs/VDD_ir.png, runs/VSS_ir.png). ``make check-em`` on
sign-off's currents found 1 of 73,208 grid shapes over half the LEF limit at 1.25 times: the VSS follow-pin
at y = 2,982 um, just above ``u_ctx_sts1``'s halo, at 102.6% (0.226 mA in 0.44 um of Metal1). The worst VDD
shape is the follow-pin below it at 83.0%. The extra TopMetal1 strap took the fourth pass's worst row from
110.4% to 57.1%, and why this row stays over on the fifth pass's floorplan has not been traced.

Our own checks on this database: four-state on the RTL and on the netlist, utilization (52.9%), scan shift
through all 16 chains, chain order (16 chains, 13,562 flops), the pinout, memory BIST on the final netlist
(53.2 us to ``BIST_DONE``), the core latency test and the views passed, and each failing case was rejected.
The clock-trunk check failed on ``u_core/net44334_regs``, a level-2 net between two ``sg13g2_buf_16`` that the
tree builder placed in abutting rows: its whole route (6.6 um of Metal3 at 0.4 um) lies over the two cells, and
the check took that as no wire. The check now passes such a net with a line of its own (commit 1197fce), and
every other trunk net is at 2.00 times the minimum width.

Second ECO round
----------------

``flow/eco_residual.tcl`` reads the first ECO's database with its own extraction at each corner (capacitance
scaled as sign-off scales it), repairs slew and capacitance a tenth inside their limits, setup to 0.1 ns and
hold to the fast corner's margin, and reroutes only the nets that it changes. On this database it read the
same misses as sign-off:

.. code-block:: text

   eco_residual_before: setup slow all          worst  -0.054 ns  total    -0.089 ns
   eco_residual_before: hold  fast all          worst  -0.031 ns  total    -0.113 ns
   [INFO RSZ-0034] Found 6 slew violations.
   [INFO RSZ-0035] Found 17 fanout violations.
   [INFO RSZ-0036] Found 18 capacitance violations.
   [INFO RSZ-0038] Inserted 27 buffers in 41 nets.
   [INFO RSZ-0032] Inserted 26 hold buffers.
   ECO residual: 713 nets rerouted

Its first run repaired antennas in plain rounds and kept ``u_core/_107419_`` at a ratio of 273 against 200
on Metal3 and Metal4 through two of them, so it was stopped, and the antenna rounds of the first ECO, which
lift the guides of a net that breaks a rule again, moved into ``flow/antenna_rounds.tcl`` for both stages. The
second run, on 7 threads beside other jobs, needed a second antenna round for another net.
The antenna check after round 2 was clean, and the round's own extraction (one unscaled copy at both corners,
as in the first ECO) read:

.. code-block:: text

   eco_residual_after: setup slow all          worst  -0.194 ns  total    -0.436 ns
   eco_residual_after: hold  fast all          worst   0.005 ns  total     0.000 ns
   eco_residual_after: cells 85171, cell area 1575986 um2

Hold is met, but setup is worse than before the round, and the first ECO's unscaled figure after its repair
(+0.395 ns) stood against -0.054 ns at sign-off. The round has the first ECO's blind spot: the 27 buffers and
26 hold buffers it adds drive wires that it sees only after the reroute. The next step is to give the repairs
an estimate of those wires (for example from the incremental global route) before the reroute, rather than
another round of the same kind.

The round's database was finished by ``flow/finish.tcl`` into a folder of its own (``build/eco2``, run by hand
with the flow's settings and not streamed to GDS), and sign-off judged it with ``--only
slack,electrical,antenna,routing,parasitics,clocks,corners,sdc,constrained,exceptions,placement,structure,equiv
-D final=build/eco2/6_final``:

.. code-block:: text

   PASS  structure, placement, equiv, antenna, parasitics, corners
   OPEN  electrical   fail slew/func/slow_1p08V_125C: 3 pins over; worst u_core/_136760_/B 2.626 ns (at most 2.507)
                      fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_core/_182008_/Y 309 fF
   OPEN  slack        38 of 39 items passed
                      fail setup/func/slow_1p08V_125C: -0.82473 ns, u_core/u_slot_map/g_slot[31].settings[1]
                      $_DFF_PN0_/Q to u_core/u_regs/access_rdata[25]$_DFFE_PN0P_/D; 4 of 28375 endpoints miss

.. list-table::
   :header-rows: 1

   * - sign-off
     - first ECO
     - second ECO round
   * - setup, func, slow
     - -0.054 ns on 2 endpoints
     - -0.825 ns on 4 endpoints (2.971 ns in all)
   * - hold, fast, func and shift
     - -0.031 ns on 6 endpoints
     - met
   * - slew / capacitance
     - 12 pins (2.275 ns at an SRAM BIST pin) / 2 pins (309 fF)
     - 3 pins (2.626 ns against 2.507) / 2 pins (309 fF)
   * - antenna
     - met
     - met
   * - transmit bus against ``tx_clk_out`` (flow's check)
     - +2.757 ns setup, +0.131 ns hold
     - +2.757 ns setup, +0.132 ns hold

The round fixed hold and the SRAM pin's slew and made the slot-map read paths 0.77 ns slower, on the same
register-read multiplexer whose address driver (``u_core/u_regs/bus_addr[3]``) the repair could not buffer
(RSZ-0075). Of that part, routing, clocks, sdc, constrained and exceptions had not reported when the run
was stopped, DRC and LVS were not run, and the layout was not streamed. Neither layout closes, and the flow as committed ends with this round.
