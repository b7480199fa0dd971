Scan shift and memory BIST on the final netlist
===============================================

The hand-off asks for scan and BIST simulations of the final netlist. We ran both on the second-pass layout as
``make signoff`` rebuilt it from a clean checkout of 781c3c8 (runs/clean_signoff.rst): RTL 71194e3, database
``build/backend/6_final.odb`` with SHA-256 e6e92317fd0b, the same file that sign-off read. The netlist was
written from that database with ``write_verilog`` and is byte for byte the flow's ``6_final.v``. Every run
used one processor, Icarus Verilog 13.0, the kit's cell, pad and SRAM models (SRAMs with ``FUNCTIONAL``) and
no delays except 100 ps from clock to output in a copy of the flip-flop models. The final layout will need
the same runs again.

Scan chains
-----------

``make scan-order`` traces the chains in the database from each ``rx_data`` pad along the SCD pins, through
buffers and delay cells, to its ``tx_data`` pad. It writes the order of every flop with the clock pad that
its clock comes from (``build/handoff/scan_chains.tsv``), and fails on a fork, a loop, a chain that misses its
output pad or ends on a synchroniser's first stage, a chain with more than one clock, a scan enable that does
not come from ``scan_en``, and a scan flop on no chain. On this database all 13,416 scan flops are on the 16
chains, one clock each, and every scan enable comes from the ``scan_en`` pad. Three chains start on a
synchroniser's first stage, which is allowed.

``make check-scan`` then shifts random bits (``$random``, seed 7) into ``rx_data[15:0]`` at 25 MHz on all
three clock pads with ``test_mode`` and ``scan_en`` high, and compares each ``tx_data[k]`` with the bit that
went in a chain's length earlier. It took under 3 minutes, of which 14 seconds to build.

.. list-table::
   :header-rows: 1

   * - chain
     - clock pad
     - flops
     - first flop
     - last flop
     - bits compared, wrong
   * - 0
     - ``clk``
     - 900
     - ``u_rx_fifo/rd_data[8]``
     - ``u_delay_track/g_queue[0].entries[62]``
     - 77, 0
   * - 1 to 13
     - ``clk``
     - 912 each
     - ``u_rx_fifo``, ``u_frame`` and pointer-interpreter flops nearest each input pad
     - ``u_tx_fifo``, ``u_poh``, ``u_trace`` queue flops
     - 65 each, 0
   * - 14
     - ``tx_clk``
     - 73
     - ``u_tx_clock_monitor/u_activity_reset/stage1``
     - ``u_tx_fifo/tx_data[12]``
     - 904, 0
   * - 15
     - ``rx_clk``
     - 587
     - ``u_rx_fifo/port_data[20]``
     - ``u_rx_fifo/u_sync_rd_gray/stage2[2]``
     - 390, 0

::

    Scan order: PASS (16 chains, 13416 scan flops, one clock each, order in build/handoff/scan_chains.tsv)
    Scan shift: PASS (16 chains give back at least 64 bits each after their lengths, 976 edges at 40 ns, ...)

The lengths traced in the database and in the netlist (``scripts/scan_chains.py``) agree chain by chain.

``make scan-fails`` breaks chain 5 in a copy of the final database: its first flop takes its scan enable from
a tie-low cell. Both checks name the chain::

    Scan order: chain 5 flop 1 (u_core/u_rx_fifo\/u_sync_wr_gray\/stage1\[4\]$_DFF_PN0_) takes its scan enable
        from sg13g2_tielo scan_break_tie, not from u_pad_scan_en
    chain  5: length  912, 65 bits compared, 65 wrong from edge 912
    Scan shift: FAIL (1 of 16 chains wrong after 976 edges at 40 ns)

Memory BIST
-----------

Sign-off's gate-level check already runs the bench's ``test=bist`` on the final netlist: in the clean-checkout
run it passed on ``build/signoff/hopt_chip/layout/final.v``, which sign-off writes from the same database, from
three random starts and from all ones (Verilator 5.046, cell functions from Liberty, no delays). That run
refuses a start in traffic, reads registers and windows while BIST runs, and expects ``BIST_DONE`` with
``BIST_RESULT`` 0. It has no memory fault, so it cannot show that a failing macro would be reported.

``make bist-netlist`` runs our own bench (``scripts/bist_netlist_tb.v``) on the netlist written from the
database. It drives the pins only: SPI at 10 MHz as the interface document gives it, ``clk`` at 115 MHz and
both line clocks at 77.76 MHz. After the reset sweep it reads ``ID``, clears ``TRACE_REWRITE`` with a write of
an expected-trace word, sets ``DP_RESET``, writes ``DP_RESET`` and ``BIST_START``, and polls ``STATUS`` until
``BIST_DONE``. Each macro's BIST operations are counted at its own pins.

::

    41.0 us: ID 484f5054, reset sweep done, TRACE_REWRITE cleared
    59.2 us: BIST started
    112.4 us: BIST_DONE, STATUS 00000220, BIST_RESULT 00000000
    119.0 us: sweep done, STATUS 00000220
    BIST netlist: PASS (March C- on 11 memories, BIST_DONE and TRACE_REWRITE set, BIST_RESULT 0, 53.2 us from
        start to BIST_DONE read, 12 SPI transfers, ...)

.. list-table::
   :header-rows: 1

   * - bit
     - memory
     - macro
     - BIST reads / writes
     - result
     - with a faulty read
   * - 0, 1
     - ``u_poh_live``, ``u_poh_accepted``
     - 1P 256x32
     - 1,280 / 1,280
     - passed
     - passed
   * - 2
     - ``u_mframe``
     - 1P 256x32
     - 1,280 / 1,280
     - passed
     - passed
   * - 3
     - ``u_trace_rx0``
     - 1P 512x32
     - 2,560 / 2,560
     - passed
     - passed
   * - 4
     - ``u_trace_rx1``
     - 1P 512x32
     - 2,560 / 2,560
     - passed
     - **failed**
   * - 5, 6
     - ``u_trace_exp0``, ``u_trace_exp1``
     - 1P 512x32
     - 2,560 / 2,560
     - passed
     - passed
   * - 7, 8
     - ``u_cnt_snap``, ``u_cnt_live``
     - 1P 256x32
     - 1,280 / 1,280
     - passed
     - passed
   * - 9, 10
     - ``u_ctx_sts1``, ``u_ctx_multi``
     - 2P 256x32
     - 1,280 / 1,280
     - passed
     - passed

Each macro saw ``BIST_EN`` high for 5,124 clock edges. The interface's 5,125 cycles count from the ``CTRL``
write, one cycle earlier, because ``BIST_START`` passes through a register. Every macro takes 10 operations
per address, and the 256-word macros sit out the upper half of the 512-address march.

``make bist-netlist-fails`` runs the same bench with ``+fault_read=100``: bit 13 of ``u_trace_rx1``'s output is
held at 1 for its 100th BIST read, which the second March element expects to be 0. The BIST reports that
memory and no other::

    112.4 us: BIST_DONE, STATUS 00000260, BIST_RESULT 00000010
    BIST netlist: FAIL (BIST_FAIL 1, BIST_RESULT 010, failed: 4 trace_rx1)

Each BIST run took 5 to 6 minutes, of which 12 seconds to build.

Not run
-------

- The SRAM models ran in their ``FUNCTIONAL`` form, without the timing checks of the other form, and the cells
  without delays. Neither simulation says anything about timing at 115 MHz or at 25 MHz; the timing check
  covers that.
- Scan was shifted only. No capture cycle and no pattern from a test generator was run.
- The scan bench prints its verdict per chain but not the bits it sent and got back. Printing the first 32 of
  each would take a change to ``scripts/scan_shift_tb.v``.
- The fault was injected in one macro, at one read. The other macros' fail bits were seen only to stay clear.
- These figures are from the second-pass layout. The third-pass layout has not reached the end of the flow.

Fourth pass
-----------

The same targets ran on the fourth pass's final database (runs/fourth_pass.rst, RTL 71194e3, flow of commit
13f0e13). ``make check-scan`` passed: all 16 chains give back at least 64 bits each after their lengths
(900, 13 x 912, 73 and 587 flops). ``make bist-netlist`` passed (March C- on 11 memories, ``BIST_DONE`` and
``TRACE_REWRITE`` set, ``BIST_RESULT`` 0, 53.2 us from the start to the ``BIST_DONE`` read), and
``make bist-netlist-fails`` saw ``u_trace_rx1`` reported failed. ``make scan-order`` failed: it traced every
chain to its full length, but for chains 8 and 10 to 13 it did not find the path from the last flop to the
``tx_data`` pad, on a database where the timing ECO has added buffers and a delay cell ahead of each transmit
pad. The shift simulation shows those chains whole, so the script missed a path. ``make scan-fails`` still
named chain 5 in both of its checks.

The cause was traced afterwards on the same database. The script looked for the chain's last flop at most
three cells ahead of the ``tx_data`` pad and counted buffers and delay cells among the three. The timing ECO's
delay cell ahead of each transmit pad and placement's wire buffers put the last flop of chains 8, 10 to 13 and
15 further away, six chains and not five as first read. The script (commit e10d57a) now counts only the gates
that are neither buffers nor delay cells, and finds all 16 chains and 13,416 flops on that database.

Fifth pass
----------

On the first ECO's final database of the fifth pass (runs/fifth_pass.rst, RTL f6999f1), each chain's scan
input passes an AND gate with ``scan_en`` ahead of its first flop. ``make check-scan`` passed: all 16 chains
give back at least 64 bits each after their lengths (916, 13 x 922, 73 and 587 flops, 986 edges at 40 ns).
``make scan-order`` passed (16 chains, 13,562 scan flops, one clock each), and ``make scan-fails`` named
chain 5 in both of its checks. ``make bist-netlist`` passed (March C- on 11 memories, ``BIST_DONE`` and
``TRACE_REWRITE`` set, ``BIST_RESULT`` 0, 53.2 us from the start to the ``BIST_DONE`` read), and ``make
bist-netlist-fails`` saw ``u_trace_rx1`` reported failed (``BIST_RESULT`` 010). These targets have not been
run on the database of the second ECO round.
