RTL match: the rtl check after the B3 change
===========================================

Sign-off's ``rtl`` check compares the final netlist with the RTL register by register. It passed on the RTL
of 71194e3 (fourth pass) and failed on the fifth pass, the first layout of the B3 change (f6999f1):

.. code-block:: text

   FAIL  rtl          4 of 6 items passed, 3866 s
                      fail registers: 4980 of 13441 registers' next states differ from the RTL
                      fail macros: 427 of 2010 macro inputs differ from the RTL
                      note: 804 registers of the RTL have no partner: u_core.u_path_ctx.u_rmw_sts1.c2_restart[2], ...
                      note: 203 registers of the final netlist have no partner: u_core.g_lane[0].u_ptr_interp.m3_head[2], ...

Ports, the 42 outputs, every register's clock and reset are proved equal. The final netlist is proved equal
to the synthesised one (``equiv``), and the bench passes on it (``gatesim``, 14 of 14).

What was tried
--------------

The differences reach far beyond the changed modules (549 entries in ``u_rx_fifo``, the transmit FIFO's
state), so they look like a few unpaired registers whose fan-out then differs, not like many real faults.

1. Our own Yosys equivalence of each changed module read by ``read_slang`` (as sign-off reads the RTL) and by
   ``read_verilog`` (as synthesis does) proved every point: ``hopt_ctx_rmw`` 455, ``hopt_ptr_interp`` 1,320,
   ``hopt_path_ctx`` 2,635, ``hopt_slot_map`` 3,345, ``hopt_poh`` 3,937. So both front ends read the change
   alike. A proof of the whole RTL against the synthesised netlist did not finish and decides nothing.
2. The change made the restart stages of both read-modify-write pipelines (``c0_restart`` to
   ``c2_restart``) equal to the path context's own J1 pipeline (``c0_j1`` to ``c2_j1``, ``c0_multi`` to
   ``c2_multi``), which an induction on the RTL proved. Synthesis merged them into flops named after one and
   driving a net named after the other. Commit 0d1ae55 takes the J1 flags from the pipelines' own restart
   stage and removes the parallel pipeline. The unit tests, the bench (12 of 12), coverage and mutants pass
   unchanged on it. On the sixth pass's placed database the check still failed, with 4,880 registers
   differing and 772 and 198 unpaired, so that merge was not the cause.
3. The same flow and the same sign-off version on the RTL of 71194e3 (a placed database built from it in a
   scratch checkout) pass the check, 6 of 6 items in 709 s. The cause therefore lies in the RTL of f6999f1.

4. A scratch checkout of the present RTL with only the B3 restart of ``hopt_ptr_interp`` put back to its
   form of 71194e3 (``b3_restart[slot] <= align_lost || role_changed[slot] || ...``) passes the check too,
   6 of 6 items in 758 s. The trigger is the delay line that f6999f1 put into each lane:

   .. code-block:: verilog

      lost_line <= {lost_line[0], align_lost};
      ...
      b3_restart[slot] <= lost_line[1] || (head_write && e2_slot == slot[3:0] && restart);

   The four lanes' copies are equal, and synthesis kept one flop named after lane 3 that drives a net named
   after lane 0. The lanes' other equal registers (``e1_slot``, ``e2_valid`` and the like) were merged in the
   same way on 71194e3 and paired, so the pairing breaks on this merge for a reason that we have not found,
   and everything that the restarts reach (``path_valid``, ``b3_due``, the counters' queues) then differs.

Fix
---

The frame unit delays ``align_lost`` once for all lanes (``align_lost_marked``, two cycles later), and each
lane registers its restart from that input, so no register is repeated across the lanes. The function is
unchanged: the restart still reaches the marked-word stage three cycles after the position stage.

A placed database of that RTL, built by the same flow in a scratch checkout, passes the check, 6 of 6 items
in 772 s; the only failure of that run was the pending row for this item, which no longer had a miss under
it. The bench (12 of 12), coverage and the datapath unit test pass on the same RTL. No routed layout of it
exists yet: the sixth pass was started before the fix and still holds the per-lane copies.

.. list-table::
   :header-rows: 1

   * - placed database (same flow and sign-off)
     - rtl check
   * - RTL 71194e3
     - pass, 6 of 6 items, 709 s
   * - RTL 0d1ae55
     - 4,880 of 13,443 registers differ, 427 macro inputs; 772 and 198 registers unpaired; 2,242 s
   * - RTL 0d1ae55, B3 restart as on 71194e3
     - pass, 6 of 6 items, 758 s
   * - RTL 0d1ae55, one restart delay in the frame unit
     - pass, 6 of 6 items, 772 s

Until the cause is found, the item stays open in ``signoff/pending`` with its figures, and ``equiv`` and
``gatesim`` are what shows the netlist's function.
