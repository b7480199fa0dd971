First sign-off run
==================

``signoff run signoff/hopt_chip.toml`` judged the second-pass layout: RTL of commit 71194e3, the flow of
commit 403d68a, routed database ``5_3_route`` streamed by ``make gds`` (no timing ECO). The run was started
on 7 pinned cores and moved to all 15 cores while its layout decks ran. Our own checks ran on the same database and netlist.

Verdict
-------

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure or first failure
   * - lock, design, size, structure, crossings, equiv, placement, bench, antenna, grid, corners, coverage,
       exceptions, constrained, sdc, gatesim, macros, ir, rtl, mutants
     - pass
     -
   * - electrical
     - fail
     - slew and capacitance on long nets, SRAM input slew at typical
   * - parasitics
     - fail
     - 8 trunk nets with partial parasitics
   * - slack
     - fail
     - setup -3.20 ns at slow; small hold misses
   * - clocks
     - fail
     - clock-pin slew 580 ps at typical behind the slot-map gates
   * - routing
     - fail
     - 8 trunk nets open, 84 ports above Metal5, 3 shorts at the clk pad
   * - drc, lvs, power, goals, record
     - still running when this record was written (KLayout's DRC decks and Magic's extraction had run for
       over an hour)

Timing
------

Setup fails only on ``clk``. The worst slack of each group at the slow corner, in functional mode:

.. list-table::
   :header-rows: 1

   * - group
     - worst setup slack (ns)
   * - ``clk``
     - -3.200 (502 of 28,102 endpoints, -196.2 ns in all)
   * - ``rx_clk``
     - +3.677
   * - ``tx_clk``
     - +4.990
   * - ``tx_clk_out`` (transmit bus at its pins)
     - +3.053
   * - path delay (Gray pointers, scan enable)
     - +1.284
   * - asynchronous (reset recovery)
     - +1.462

The failing ``clk`` paths are the ones that the flow's own extraction showed at -2.23 ns
(runs/second_pass.rst): small drivers on nets that detailed routing made long. Sign-off's slow corner takes
the RC rules' capacitance times 1.12, which deepens the same paths by about 1 ns. Slew (167 pins over at the
slow corner, worst 4.61 ns against 2.51 ns) and capacitance (113 pins, worst 474 fF against 300 fF) fail on
the same nets, and at the typical corner on the SRAM inputs ``A_MEN`` of ``u_poh_accepted`` (0.706 ns against
0.476 ns) and ``A_BIST_ADDR[2]`` of ``u_ctx_sts1``.

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -3.1999 ns (at least 0), u_core/u_regs/address[3]$_DFFE_PN0P_/Q to
        u_core/u_regs/sticky[5]$_DFF_PN0_/D; 502 of 28102 endpoints miss, by 196.2 ns in all
   fail hold/func/fast_1p32V_m40C: -0.01036 ns (at least 0), u_core/u_slot_map/g_group[4].low[13]$_DFF_PN0_/Q
        to u_core/u_delay_track/member[42]$_DFF_PN0_/SCD; 4 of 28056 endpoints miss, by 0.02108 ns in all
   fail output_hold/func/fast_1p32V_m40C: -0.027966 ns (at least 0), u_core/u_tx_fifo/tx_data[31]$_DFF_PN0_/Q
        to tx_data[31]; 12 of 41 endpoints miss, by 0.1447 ns in all
   fail hold/shift/slow_1p08V_125C: -1.1892 ns (at least 0), rx_data[13] to
        u_core/g_lane[2].u_ptr_interp/slot_active_column[38]$_DFFE_PN0P_/SCD; 14 of 28056 endpoints miss

Hold misses are small in functional mode. The transmit bus misses hold against ``tx_clk_out`` at the fast
corner by up to 28 ps on 12 of its 41 ports: the flow's one-corner check of the same database read -12 ps.
In shift mode the scan inputs miss hold at the slow and typical corners by up to 1.19 ns, because the flow
repairs hold with the scan enable free and these paths are timed only under the shift mode's case analysis.

The clock check fails on 120 register clock pins behind the slot map's clock gates, with slews up to 580 ps at
the typical corner (limit 150 ps). The parasitics check finds eight nets with partial parasitics, all of them
nets of the ``clk`` trunk with the double-width rule (``core_clk``, ``u_core/net41910``, ``u_core/net41908``
and the level-2 nets). In the slow SPEF the MISO branch of ``core_clk`` has capacitance but no resistor
joining it to the rest of the net.

Routing
-------

The router's own check is clean, but the trace of every wire finds the ``clk`` trunk's level-2 nets open:

.. code-block:: text

   fail opens: 8 of 81818 signal nets open: clknet_0_u_core/net41908_regs (clkbuf_1_1_0_u_core/net41908_regs/A
        on Metal1 at 754.850 2459.095 um does not reach clkbuf_0_u_core/net41908_regs/X), ...
   fail rules/Short/Metal2: 3 ...: inst:u_pad_clk and net41906 at 479.803 4360.010 um, ...
   fail top_layer: 84 nets above Metal5: clk on TopMetal2 at 480.000 4575.000 um, ...

The eight open nets are the ones with the double-width rule below the trunk, and the same nets carry 11
minimum-area markers and the partial parasitics above. Detailed routing reported no marker on them, so the
wide rule's pin access on ``sg13g2_buf_16`` has to be read in the router's guides and fixed before the next
route. The clk pad's net touches the pad's obstruction on Metal2 at its pin. The ports are drawn on the bond
pads' TopMetal2, which the routing check counts as signal above Metal5: the port shapes belong on the pads' own
pin at Metal5 or below.

Power, IR drop and electromigration
-----------------------------------

The IR analysis reports 127 mW of total power from the workload run. The static drop at that power is 0.56% on VDD (6.66 mV) and 0.47% on VSS
(5.69 mV), within the 1.6% limit. ``make check-em`` on sign-off's currents at 1.25 times the workload
finds 27 of 133,000 grid shapes over half the technology LEF's DC limit, all Metal1 follow-pins in the middle
band (worst 148.6% on VSS, 119.9% on VDD). Every via and every upper layer stays under 22%.

.. code-block:: text

   VSS  Metal1      148.6% of the limit, 0.327 mA across 0.44 um of wire, at (352.66, 2195.96) to (1523.18, 2196.4)
   VDD  TopMetal1    21.9% of the limit, 21.9 mA across 13.33 um of via metal, at (1578, 2602.33) to (1596, 2615.66)

The maps (``make supply-maps``, runs/VDD_ir.png, runs/VSS_ir.png, runs/VDD_em.png, runs/VSS_em.png) show the
rail current peaking in a band across the middle of the core, where the rows carry current sideways over the
full core width. The middle band's rails need more feed points than the TopMetal1 straps give there.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make check-four-state`` (final netlist)
     - pass, outputs known from cycle 0
   * - ``make check-utilization``
     - pass, 52.5% of the routed core (47% to 57%)
   * - ``make check-clock-trunk``
     - pass, 9 nets at 2.00 times minimum width or more
   * - ``make check-scan`` (final netlist, 25 MHz)
     - pass, 16 chains
   * - ``make core-test``
     - pass, latency 4 cycles
   * - ``make check-em``
     - fail, 27 Metal1 shapes, worst 148.6%
