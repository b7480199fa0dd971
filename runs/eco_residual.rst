Slack and electrical: a second ECO round that keeps every wire
=============================================================

The timing ECO (``flow/eco.tcl``) reads the routed database's extraction, so the nets that its own repairs
make or change carry no wire until the next extraction. On the fifth pass that left setup at -0.054 ns on 2
slot-map read endpoints, hold at -0.031 ns on 6 SPI endpoints, slew on 12 pins and capacitance on 2 at
sign-off. The worst slew, 2.275 ns at ``u_ctx_sts1``'s ``A_BIST_ADDR[2]``, came from a ``sg13g2_buf_1`` that
the slew repair had put on a long net.

The first version of the second round (``flow/eco_residual.tcl`` of commit 2b0a18e) repeated the same
repairs on the first round's extraction and had the same blind spot. Its ``repair_design`` found 17 fanout
violations, which OpenSTA counts on nets loaded by antenna diodes while sign-off counts the diodes as
capacitance only, and put 27 buffers on them and on the slew and capacitance nets. Setup at sign-off went to
-0.825 ns on the register read multiplexer, whose address driver ``u_core/u_regs/bus_addr[3]`` the repair
could not buffer (RSZ-0075).

Fix
---

The second round now changes no net's route on purpose. It reads the first round's extraction at each corner
(capacitance scaled as sign-off scales it) and:

- gives every driver of a pin over a slew or capacitance limit the next size of its cell, or, where the cell
  has no larger size, a ``sg13g2_buf_4`` beside it that takes over all its loads, in at most three rounds;
- gives the same buffer to each driver on a path within 0.1 ns of setup that has no larger size and more than
  1 ns of slew at its output;
- repairs setup by sizes and pin swaps only (``repair_timing -skip_buffering -skip_gate_cloning
  -skip_buffer_removal``), and hold with buffers beside their loads, as before.

It runs no ``repair_design``, so antenna diodes no longer draw fanout buffers. The violators are read from
``report_check_types`` and must match OpenSTA's own violation count, and a path report with violations but no
readable point stops the round.

A driver that gets a buffer keeps the extracted wire of its old net until the reroute, where only a stub is
left. The round's own timing is therefore pessimistic on those few nets, and the driver is not taken again.

Runs
----

Both runs used the fifth pass's first-ECO database and its extraction (copies of ``build/backend/5_4_eco.*``),
ran ``flow/eco_residual.tcl`` by hand with the flow's settings, were finished by ``flow/finish.tcl`` into a
folder of their own and judged by ``signoff run --only slack,electrical,antenna,routing,parasitics,clocks,
corners,sdc,constrained,exceptions,placement,structure,equiv -D final=...``. Neither was streamed to GDS, and
DRC and LVS were not run on them. The first run (12 threads) had the driver step for slew and capacitance but
not the one for setup:

.. code-block:: text

   Electrical: u_core/wire46558 sg13g2_buf_1 -> sg13g2_buf_2
   Electrical: u_core/_136664_ sg13g2_o21ai_1 gets a sg13g2_buf_4
   Electrical: u_core/_183067_ sg13g2_nor2_1 -> sg13g2_nor2_2
   Electrical: u_core/_182008_ sg13g2_inv_1 -> sg13g2_inv_2
   Electrical: u_core/u_trace/bus_rdata[9]$_DFF_PN0_ sg13g2_sdfrbpq_1 -> sg13g2_sdfrbpq_2
   Electrical: u_core/wire46558 sg13g2_buf_2 -> sg13g2_buf_4
   Electrical: u_core/wire46558 sg13g2_buf_4 -> sg13g2_buf_8
   [INFO RSZ-0051] Resized 8 instances: 8 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 26 hold buffers.
   ECO residual: 155 nets rerouted

Slew, capacitance and hold passed at sign-off, but setup missed by 0.070 ns on one endpoint. Its path runs
through a ``sg13g2_nand4_1`` that has no larger size and drove 120 fF across the read multiplexer:

.. code-block:: text

     1  119.5316    2.1355    1.7715   10.3608 v u_core/_183168_/Y (sg13g2_nand4_1)
     1    9.7605    0.1074    0.5454   10.9062 v u_core/place28987/X (sg13g2_buf_8)
                                        -0.0703   slack (VIOLATED)

The second run (4 threads, beside other jobs) added the setup step, which buffered that gate and a
``sg13g2_o21ai_1``:

.. code-block:: text

   Setup: u_core/_183168_ sg13g2_nand4_1 gets a sg13g2_buf_4
   Setup: u_core/_138039_ sg13g2_o21ai_1 gets a sg13g2_buf_4

Sign-off then passed every item of slack and electrical on that database: setup +0.121 ns at the slow
corner, hold +0.032 ns at the fast corner in ``func`` and ``shift``, and no pin over a slew or capacitance
limit. Both checks failed only on their pending rows, which no longer had a miss under them. The forwarded
clock check (flow/forwarded_clock.tcl) read the transmit bus at +2.757 ns of setup and +0.131 ns of hold
against ``tx_clk_out`` on the first run's database.

.. list-table::
   :header-rows: 1

   * - sign-off, fifth pass
     - first ECO
     - second round, 2b0a18e
     - second round without the setup step
     - second round with it
   * - setup, ``func``, slow
     - -0.054 ns, 2 endpoints
     - -0.825 ns, 4 endpoints
     - -0.070 ns, 1 endpoint
     - met (+0.121 ns)
   * - hold, fast, ``func`` and ``shift``
     - -0.031 ns, 6 endpoints
     - met
     - met (+0.041 ns)
     - met (+0.032 ns)
   * - slew / capacitance
     - 12 pins / 2 pins
     - 3 pins / 2 pins
     - met / met
     - met / met
   * - antenna, routing
     - pass
     - pass (routing not reported)
     - pass
     - pass
   * - cell area (um2)
     - 1,575,322
     - 1,575,986
     - 1,575,832
     - 1,575,864

The round's own report after its extraction reads one unscaled copy at both corners (+0.395 ns of setup on
the first of these runs against -0.070 ns at sign-off), so only the extraction stage and sign-off judge it.
