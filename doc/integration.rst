Dauphin-HOPT integration notes
==============================

Dauphin-HOPT terminates the 48 high-order paths of an STS-48/STM-16 signal on a line card, between the framer
and the packet mapper. It takes a 32-bit telecom bus with a forwarded clock, passes every byte through
unchanged to a second 32-bit bus with per-byte SPE and J1 markers and its own forwarded clock, and is set up
and read over SPI. The chip ``hopt_chip`` is built flat in IHP SG13G2 with 98 pads and keeps the board pinout
of the previous part. The behaviour at the pins and in the registers is specified in the interface document
(doc/interface.rst), and every pad with its cell and bond-pad position is listed in the pinout
(doc/pinout.rst).

Supplies and pads
-----------------

The core supply enters only through four VDD and four VSS pads, two of each at mid-length of the west edge
and two of each at mid-length of the east edge. The core's power ring is joined to these eight pads and to no
other, so the board must feed all eight. The pads on the north and south edges have no supply pads beside
them and take both supplies along the pad ring's own rails.

.. list-table::
   :header-rows: 1

   * - supply
     - pads
     - feeds
   * - ``VDD``, ``VSS``
     - 2 and 2 on the west edge, 2 and 2 on the east edge, all at mid-length
     - core logic, SRAMs, and the core side of every signal pad
   * - ``IOVDD``, ``IOVSS``
     - 1 and 1 on the west edge, 2 and 2 on the east edge
     - pad drivers and receivers

Timing is checked at three corners, each with the pad library of the same name: slow (``VDD`` 1.08 V,
``IOVDD`` 3.0 V, 125 C), typical (1.2 V, 3.3 V, 25 C) and fast (1.32 V, 3.6 V, -40 C).

.. list-table::
   :header-rows: 1

   * - pads
     - cell
     - drive
     - load
   * - every input, clocks included
     - ``sg13g2_IOPadIn``
     -
     - 0.24 pF of pad capacitance at the typical corner
   * - ``tx_data[31:0]``, ``tx_spe[3:0]``, ``tx_j1[3:0]``, ``tx_clk_out``
     - ``sg13g2_IOPadOut16mA``
     - 16 mA
     - 8 pF on the board
   * - ``spi_miso``
     - ``sg13g2_IOPadTriOut16mA``
     - 16 mA
     - 5 pF on the board, high impedance from at most 3 core cycles after ``spi_cs_n`` rises until it falls
   * - ``VDD``, ``VSS``
     - ``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``
     -
     -
   * - ``IOVDD``, ``IOVSS``
     - ``sg13g2_IOPadIOVdd``, ``sg13g2_IOPadIOVss``
     -
     -

The four corners are ``sg13g2_Corner`` cells. The constraints time every input as driven by a
``sg13g2_buf_4`` cell on the board. The board loads of the output pads lie above the 2.1 pF capacitance
limit in the pads' Liberty models but inside their delay tables, which reach 15 pF, so sign-off takes the
loads as they are, with the reason written in its configuration (signoff/hopt_chip.toml).

Clocks and bus timing
---------------------

The three input clocks are asynchronous to each other. Data crosses between them only through the receive
and transmit FIFOs and through synchronisers.

.. list-table::
   :header-rows: 1

   * - clock
     - direction
     - frequency
     - pad
     - use
   * - ``clk``
     - in
     - 115 MHz
     - north edge
     - core clock, also samples the SPI pins
   * - ``rx_clk``
     - in
     - 77.76 MHz
     - west edge, mid-length
     - forwarded by the framer with the receive bus
   * - ``tx_clk``
     - in
     - 77.76 MHz
     - east edge, mid-length
     - transmit clock from its own source, frequency-locked to ``rx_clk``, of unknown phase
   * - ``tx_clk_out``
     - out
     - 77.76 MHz
     - east edge, beside ``tx_clk``
     - ``tx_clk`` buffered to its pad and forwarded with the transmit bus

``tx_clk`` must be locked in frequency to ``rx_clk``, and its phase is free. The transmit FIFO starts reading
when half full, so the two line clocks may wander against each other by about 4 words (about 50 ns) before the
FIFO runs out or over and recentres, as the plan (doc/plan.rst) derives. The packet mapper must capture the
transmit bus with ``tx_clk_out``, because the bus is timed to that clock and not to ``tx_clk``.

The constraints give these budgets at the pins. A delay is measured from the rising edge of the reference
clock at its own pin.

.. list-table::
   :header-rows: 1

   * - pins
     - reference
     - input delay, min / max
     - output delay, min / max
     - board load
   * - ``rx_data[31:0]``, ``rx_j0``
     - ``rx_clk``
     - 1.0 / 5.8 ns
     -
     -
   * - ``tx_data[31:0]``, ``tx_spe[3:0]``, ``tx_j1[3:0]``
     - ``tx_clk_out``
     -
     - 0.0 / 6.4 ns
     - 8 pF
   * - ``spi_sck``, ``spi_cs_n``, ``spi_mosi``
     - ``clk``
     - 0.0 / 3.5 ns
     -
     -
   * - ``spi_miso``
     - ``clk``
     -
     - 0.0 / 3.1 ns
     - 5 pF

On the receive bus the framer's data and ``rx_j0`` must change no earlier than 1.0 ns and settle no later
than 5.8 ns after the rising edge of ``rx_clk`` at the chip's pins. On the transmit bus each word changes no
earlier than the rising edge of ``tx_clk_out`` at the pins and is stable 6.4 ns before the next one. The SPI
pins are asynchronous to ``clk`` and are sampled by it, so SCK may run at 10 MHz at most. Their budgets
bound only the paths between the pads and the ``clk`` flops next to them.

Register access
---------------

SPI is mode 0. MOSI is sampled on the rising edge of SCK and MISO changes within 3 core cycles after the
falling edge. A transfer starts when ``spi_cs_n`` falls and ends when it rises, and every field is sent most
significant bit first. ``spi_cs_n`` falls at least 10 ns before the first rising edge of SCK, rises after
the last falling edge, and stays high for at least 20 ns between transfers.

.. list-table::
   :header-rows: 1

   * - transfer
     - bits
     - fields in order
   * - write
     - 56
     - command ``0x02`` (8 bits), word address (16), data (32)
   * - read
     - 64
     - command ``0x03`` (8 bits), word address (16), dummy (8), data on ``spi_miso`` (32)

A write takes place after its last data bit. A transfer that ends early has no effect, other commands are
ignored until ``spi_cs_n`` rises, and bits after the 64th are ignored. ``spi_miso`` is low outside the data
bits of a read and is high impedance from at most 3 core cycles after ``spi_cs_n`` rises until ``spi_cs_n``
falls again.

The dummy byte of a read gives the chip its turnaround. At 10 MHz it lasts 92 core cycles, and a read of a
memory window waits at most 64 core cycles for its port, so every read is ready in time at any SCK rate up to
10 MHz. Registers answer as usual at all times. The memory windows are busy while BIST or a clearing sweep
runs or waits to run. A window read then returns 0 and a window write is dropped, and both set
``STICKY.WINDOW_BUSY``.
Software should wait for ``STATUS.BIST_BUSY`` and ``STATUS.SWEEP_BUSY`` to be low before it uses a window,
and can read ``STICKY`` afterwards to confirm the access. Sticky bits are cleared by writing 1, and a bit whose
event comes in the cycle of the clearing write stays set. The register map, the memory windows and the order
of requests that meet on one resource are in the interface document.

Resets
------

``rst_n`` is the chip reset. It is asserted asynchronously and is released through a reset synchroniser in
each clock domain, so every domain leaves reset on its own clock edges. Each line domain and the core
datapath can also be reset alone from ``CTRL``, which keeps the rest of the chip running.

.. list-table::
   :header-rows: 1

   * - reset
     - source
     - what it clears
     - port while in reset
     - after the reset ends
   * - chip
     - ``rst_n`` low
     - everything, configuration included
     - SPI is held with the rest of the chip
     - Registers answer as usual. The clearing sweep writes zeros to all eleven memories and sets
       ``STATUS.TRACE_REWRITE``, and the windows are busy until ``SWEEP_BUSY`` falls.
   * - receive
     - ``CTRL.RX_RESET``, or loss of ``rx_clk``
     - the receive FIFO, both pointer sets together, and the frame alignment
     - the receive bus is ignored
     - The first word after the reset is taken. The core aligns on the next ``rx_j0`` (``STATUS.ALIGNED``).
   * - transmit
     - ``CTRL.TX_RESET``, or loss of ``tx_clk``
     - the transmit FIFO
     - ``tx_data``, ``tx_spe`` and ``tx_j1`` are low
     - The bus stays low until the FIFO holds 8 words and has recentred (``STATUS.TX_CENTRED``).
   * - core datapath
     - ``CTRL.DP_RESET`` set to 1
     - pipeline, pointer states, B3 sums, alignment, path status and counters
     - Configuration, SPI and the expected traces are kept, and the windows keep their contents and answer.
       The receive FIFO is still read and its words are dropped, so ``RX_OVERFLOW`` is not set.
     - The clearing sweep writes zeros to every memory except the expected traces, and the windows are busy
       until ``SWEEP_BUSY`` falls.

Because a transfer starts when ``spi_cs_n`` falls, ``spi_cs_n`` should be high while ``rst_n`` is low. After a
chip reset, software reads ``ID`` (``0x484F5054``) to check the connection, waits for ``SWEEP_BUSY`` to fall,
writes the slot map and group masks, and writes the expected traces, which clears ``TRACE_REWRITE``.

A receive reset, a loss of ``rx_clk`` and a datapath reset stop the writes into the transmit FIFO, so each ends
in an underflow (``STICKY.TX_UNDERFLOW``) unless the FIFO is already recentring. The FIFO then recentres in the
same way as after a transmit reset.

A line clock is taken as lost after 16 core cycles without an edge of it, and as back after 16 of its own
edges with no such gap between them. The loss sets ``STICKY.RX_CLK_LOSS`` or ``STICKY.TX_CLK_LOSS``, and
``STATUS.RX_CLK_LOST`` or ``STATUS.TX_CLK_LOST`` is high while the clock is lost. The chip holds that domain
in reset and releases it by itself once the clock is back, with no action from software. Both line clocks are
taken as present at reset, so a line clock that is not running when ``rst_n`` rises is found lost shortly
after, and its domain waits for it. ``clk`` has no such monitor and must run whenever SPI is used.

Memory BIST
-----------

The memory BIST runs March C- on all eleven SRAMs at once through their BIST ports. It takes every port of
every macro, so it runs only while the core datapath is held in reset. Software runs it as follows, with
``RX_RESET`` and ``TX_RESET`` left at 0:

.. list-table::
   :header-rows: 1

   * - step
     - access
     - what happens
   * - 1
     - write ``CTRL`` = ``0x00000001``
     - ``DP_RESET`` holds the core datapath.
   * - 2
     - write ``CTRL`` = ``0x00000011``
     - ``BIST_START`` is taken because ``DP_RESET`` was already 1 and stays 1. ``STATUS.BIST_BUSY`` goes
       high.
   * - 3
     - read ``STATUS`` until ``BIST_DONE`` (bit 5) is 1
     - The march takes 5,125 core cycles from the write of step 2 (44.6 us at 115 MHz).
   * - 4
     - read ``BIST_RESULT`` (``0x0004``)
     - Bit n is set when memory n failed. ``STATUS.BIST_FAIL`` (bit 6) is their OR.
   * - 5
     - write ``CTRL`` = ``0x00000000``
     - The datapath is released.
   * - 6
     - read ``STATUS`` until ``SWEEP_BUSY`` (bit 7) is 0, then write the expected traces
     - The first expected-trace write clears ``TRACE_REWRITE`` (bit 9). A path's trace check is disabled
       while its expected trace is written.

A ``BIST_START`` written without ``DP_RESET`` held before and in the same write, or while BIST runs, is
ignored and sets ``STICKY.BIST_REJECTED``. The datapath stays held until BIST ends, even if ``DP_RESET`` is
cleared meanwhile. When BIST ends, the clearing sweep writes zeros to all eleven memories, expected traces
and counters included, and sets ``STATUS.TRACE_REWRITE``. Releasing ``DP_RESET`` starts the datapath's own
sweep as well, so step 6 waits for both. The windows are busy throughout BIST and the sweeps.

The bits of ``BIST_RESULT`` follow the order of the memory windows in the interface document:

.. list-table::
   :header-rows: 1

   * - bit
     - memory
     - instance
   * - 0, 1
     - live and accepted path overhead
     - ``u_poh_live``, ``u_poh_accepted``
   * - 2
     - multiframe table
     - ``u_mframe``
   * - 3, 4
     - received trace 0 and 1
     - ``u_trace_rx0``, ``u_trace_rx1``
   * - 5, 6
     - expected trace 0 and 1
     - ``u_trace_exp0``, ``u_trace_exp1``
   * - 7, 8
     - snapshot and live counters
     - ``u_cnt_snap``, ``u_cnt_live``
   * - 9, 10
     - path context
     - ``u_ctx_sts1``, ``u_ctx_multi``

On the final netlist of the second-pass layout, a bench that drives the pins only, with SPI at 10 MHz, read
``BIST_DONE`` 53.2 us after the start and ``BIST_RESULT`` 0. With one read of ``u_trace_rx1`` forced wrong it
read ``BIST_RESULT`` ``0x010`` and ``BIST_FAIL`` set (runs/scan_bist_netlist.rst).

Scan test
---------

``test_mode`` and ``scan_en`` are held low on the card. With ``test_mode`` high, the 16 scan chains take their
inputs from ``rx_data[15:0]`` and drive ``tx_data[15:0]``, and the reset synchronisers pass ``rst_n``
straight to every flop, so ``rst_n`` must stay high while the chains shift. ``scan_en`` high selects shift
and also enables every clock gate. In shift mode all three clock pads, ``clk``, ``rx_clk`` and ``tx_clk``, run
at 25 MHz. Every chain is clocked from one pad only, so no chain needs a lockup latch.

Chain k runs from ``rx_data[k]`` to ``tx_data[k]``. Each scan input passes an AND gate with ``scan_en``
ahead of the chain's first flop, so the receive bus reaches no scan input in function. The lengths below are
those of the signed-off layout (``make scan-order``, runs/seventh_pass.rst). All 13,562 scan flops are on a chain, and a full
load takes as many shift clocks as the longest chain has flops.

.. list-table::
   :header-rows: 1

   * - chain
     - clock pad
     - flops
   * - 0
     - ``clk``
     - 916
   * - 1 to 13
     - ``clk``
     - 922 each
   * - 14
     - ``tx_clk``
     - 73
   * - 15
     - ``rx_clk``
     - 587

In shift mode each scan pin on ``rx_data[15:0]`` and ``tx_data[15:0]`` keeps the functional budget of its
bus pin, measured against its own chain's clock at that clock's pin. The other bus pins and the SPI pins keep
their functional budgets against their functional clocks. ``make scan-order``
writes the order of every flop in every chain from the final database. Only shifting was simulated. No
capture cycle and no pattern from a test generator has been run.

Release 1.1
-----------

Release 1.1 is release 1.0 with one change of function: ``PLM`` is no longer raised when the accepted or the
expected C2 of a path is ``0x01`` (the interface document, Path overhead). Nothing else at the pins or in the
registers changes. The layout is release 1.0's with seven gates added in front of the 48 ``plm_flag``
registers, in sites where filler cells were, and 55 nets routed again (runs/eco1.rst). Release 1.0 has no
spare cells, so the new gates take the base layers: release 1.1 needs a new set of masks for every layer, not
only for the metal layers.

The pinout, the die and core outline, the ports and the clock trees are those of release 1.0, and no cell of
release 1.0 moved, changed size or went (sign-off's ``frozen`` check against release 1.0's final database).
Both releases are rebuilt from commit 98ddb8e, where ``make signoff`` builds release 1.0 from its frozen files,
builds ECO 1 on it and signs off both levels. One such run from a clean checkout passed at both levels and
rebuilt both released databases bit for bit (runs/clean_signoff_levels.rst). The hand-off views of release 1.1
come from ``make eco1-views`` at that commit.

Since then the ECO's RTL, model and bench changes have been folded into the sources, and the ECO level has left
main. Main carries release 1.1's function with the errata fixed, and ``make signoff`` builds and signs off its
layout as one level, ``hopt_chip``. That layout is not a release.

Status and open items
---------------------

Main's layout of commit 3ef229a was built to GDS and signed off at commit d07eef9 (runs/queued_restart.rst):
SIGNOFF PASS with 28 checks, setup +0.112 ns and hold +0.037 ns. That layout is not a release. The releases' own
sign-off follows.

Sign-off passed on the layout of commit 4c0a60e in one run with ``--record`` (runs/seventh_pass.rst,
runs/signoff.csv): 29 checks in ``func`` and ``shift`` at the slow, typical and fast corners, with setup at
+0.145 ns and hold at +0.022 ns. Our own checks passed on the same layout, electromigration among them (worst
85.7% of half the LEF limit at 1.25 times the workload). Sign-off of release 1.1 passed on the layout of commit
ea06f4d in one run with ``--record`` (runs/eco1.rst): 30 checks, its own goals and the frozen layout of release
1.0 among them, with the same setup and hold as release 1.0, and our own checks passed on that layout. One
``make signoff`` from a clean checkout of commit 98ddb8e signed off both levels again with the same figures
(runs/clean_signoff_levels.rst). What stays open stands in signoff/pending:

.. list-table::
   :header-rows: 1

   * - item
     - what is open
   * - ``bench-*``
     - Known weaknesses of the chip testbench, such as three surviving mutants without an effect at the pins.

Further limits that integration should know: sign-off does not run the kit's extra DRC rules on a design of
this size; the SRAMs are black boxes to DRC and LVS; only scan shift was simulated, with no capture cycle.

Sign-off's DRC notes 1,085 markers of the kit's recommended pad exit-length rules (``Pad.fR_M2`` to
``Pad.fR_TM2``) and does not count them. The rule asks that metal leaving a bond pad's ``dfpad`` shape keeps
its width for at least 7 um. Every marker lies where one of the 98 bond pads (``bondpad_70x70``) meets its own
I/O cell, in metal of those two kit cells, which sign-off treats as black boxes. Every pad has markers, and
their number at a pad depends only on its pad cell. The markers stay because they come from the kit's own bond
pad and I/O cell as placed together, at the offset of the flow's IHP platform, and removing them would mean
changing the kit's cells. The counts below come from the DRC marker file of the sign-off run of 4c0a60e, and
the release run (runs/release_1_0.rst) found the same. ``Pad.fR_M1`` found none.

.. list-table::
   :header-rows: 1

   * - rule
     - markers
   * - ``Pad.fR_M2``
     - 574
   * - ``Pad.fR_M3``, ``Pad.fR_M4``, ``Pad.fR_M5``, ``Pad.fR_TM1``
     - 98 each
   * - ``Pad.fR_TM2``
     - 119
   * - total
     - 1,085

Releases 1.0 and 1.1 carry three faults that main's sources fix (design review, rows L1 to L3). A pointer move
on every head in one frame that brings two POH bytes of each head within 36 words loses POH, J1 and H4 bytes of
up to 19 paths, and the B3 errors of the SPE before an NDF from 695 to 0. After a transmit overflow with
``tx_clk`` running slow, the transmit FIFO can stay in DRAIN with ``TX_CENTRED`` low, and only a transmit reset
recovers it, which software on those releases can issue when ``TX_CENTRED`` stays low for more than a few
microseconds after ``TX_OVERFLOW``. Main's sources also add ``STICKY.QUEUE_OVERFLOW``, which a byte refused by
a full queue would set.

Both releases also carry the faults of design review rows M1 to M9, which main fixes. H4 bytes in the last
words of row 8 are dated by the next frame, so with every head at pointer 86 the multiframe entries and
``DELAY`` are one frame off. A role-changing ``SLOT`` write that lands within a core cycle of the timeslot's
H2 byte can leave a new head in NORM with pointer 0, or a new member in CONC at once. Software on those
releases avoids the second by writing ``SLOT`` only while the timeslot's path is not in use. The ``rx_clk`` and
``tx_clk`` trunks are at minimum width, and the receive read pointer's top bit has only the general 12.86 ns
bound. A C2 or G1 byte that arrives in NORM but still waits in its lane queue when the next H2 takes its path
out of NORM is not counted. With every head at equal pointers and C2 or G1 in the last column of row 2, the
fifth equal byte before an AIS or LOP is then lost on most heads, and the old C2, ``UNEQ``, ``PLM`` or ``RDI``
holds through the alarm until five more bytes arrive in NORM.

The base layers of release 1.0 hold no spare gates or flops. Any later fix to this layout therefore needs new
masks for every layer, not only for the metal layers. A later base release can carry spare cells.

The pinout, the hand-off views (GDS, LEF, Liberty at three corners, netlists, SPEF and SDC) and the scan and
BIST simulations were made from that layout by ``make signoff`` (``make handoff-checks`` and ``make views``).
No tool other than OpenROAD has read these views.
