Design review
=============

The plan was reviewed against the requirements before design work started, and again by a second reading of
the plan later. Each finding below was worked through on a concrete case. The table keeps the failing case,
its severity, the fix that the plan and design carry, and the test or run that covers it. Findings of the
second reading are marked with a letter S. The change of release 1.1 is marked ECO 1, the findings of the
reviews of releases 1.0 and 1.1 with a letter E, and those of the review of the release 2.0 plan with a letter
P, findings on the bench before it is held through release 2.0 with a letter H, and those of the queue bounds and
their reading with a letter L, and those found on main's sources before its layout with a letter M. Rows that name a ``make eco1`` target refer to commit 98ddb8e, the last commit that carries the ECO level. Its
scripts and patches are kept in ``eco/`` and run at that commit.

.. list-table::
   :header-rows: 1
   :widths: 14 36 8 24 18

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - Context bypass too short
     - At one word per cycle a context write is in flight for four words, but only two stages were bypassed.
       With 16 VC-4s the same ``u_ctx_multi`` word comes back every 4 words, so a read lands on an old array
       word and every VC-4, STS-3c and STS-12c B3 is wrong. STS-48c and line-rate runs do not show it.
     - serious
     - Bypass every write in flight with address, lane mask and data, newest match per lane.
     - bench ``test=rate`` (all clocks at the core period, STS-48c, 16 VC-4s and an STS-1/STS-3c mix, every
       B3 checked), unit test ``tests/unit/path_ctx_tb.sv`` (back-to-back STS-48c, 16 VC-4s and mixes at one
       word per cycle against an XOR reference)
   * - SPI read without turnaround
     - The last address bit is sampled at one SCK rise and data bit 31 is due at the next, 100 ns later. The
       synchroniser, a port wait, the SRAM access and the MISO path take about 127 ns.
     - serious
     - A dummy byte between address and data on reads (92 core cycles); every SPI wait bounded at 64 cycles,
       derived in the plan.
     - bench ``test=workload`` (SPI reads at 10 MHz timed into the J1, B3 and H4 bursts and into a snapshot
       copy, where the ports are held longest)
   * - POH bursts overrun single-port memories
     - With equal pointers all 48 POH bytes of a row fall in 12 words. Counter increments, H4 updates and
       trace accesses had no queue, so updates were lost silently and SPI waited far past its bound.
     - serious
     - Queues of at least 48 entries in front of every per-path store, a counter queue of 64, a snapshot copy
       that leaves SPI one port cycle in eight. Since L1 each unit has four lane queues of 18 entries.
     - bench ``test=workload`` (48 STS-1 at one pointer, B3 and REI bursts of all paths in 12 words,
       counters, H4 entries, group delays and traces checked against the model)
   * - Receive reset never released after clock loss
     - Loss of ``rx_clk`` asserts the receive reset, which also holds the only flops that could see the clock
       return, so the path stays in reset until ``rst_n``.
     - serious
     - Toggle flops on ``rx_clk`` and ``tx_clk`` cleared only by the pad reset and synchronised into the core.
       Loss clears after 16 edges, then the domain reset is released.
     - bench ``test=clocks`` (``rx_clk`` and ``tx_clk`` stopped and restarted in traffic)
   * - SRAM words read before they are written
     - After reset or pointer acquisition the first partial SPE reads a context word that nothing wrote, and
       its value is compared with the next B3 byte and counted. SPI reads of unwritten words return X.
     - serious
     - Per-path valid flops start the sum without a read and skip that compare. A clearing sweep writes zeros
       to the memories after every core reset and after BIST, before any read.
     - bench ``test=pointer`` (B3 counts exact after acquisition and after LOP exit), signoff gatesim from
       random and all-ones starts, the four-state Icarus run (``make check-four-state``)
   * - BIST during traffic
     - BIST takes every port of every macro, so datapath and SPI writes are dropped for 5,125 cycles, reads
       return March data, and the expected traces are left at zero.
     - serious
     - BIST starts only while the datapath is held in reset. Windows answer busy during BIST. A clearing sweep
       follows, and ``TRACE_REWRITE`` asks software to write the expected traces again.
     - bench ``test=bist`` (a start attempted in traffic, SPI during BIST)
   * - ``spi_miso`` misses its budget at the slow corner
     - Pin timing counts 2.2 ns of clock insertion. 1.05 x (2.2 + 0.5 + 2.75) is 5.72 ns against 5.35 ns,
       worse at any real board load.
     - serious
     - MISO data and enable registers on a short branch from the root buffer, listed as registers clocked
       apart for pin timing. ``sg13g2_IOPadTriOut16mA`` and a 5 pF board load in the specification.
     - signoff timing, ``func`` mode, slow and fast corners
   * - Logic rows between facing SRAM pin edges too thin
     - Rows of 80 um with 20 um halos leave 40 um, 15,750 um2, against about 15,940 um2 of pin registers and
       hold buffers for a pair of macros.
     - minor
     - Rows of 120 um.
     - first placement: row utilization and global-route overflow
   * - Channels beside the 2-port macros
     - A 780 um core leaves under the planned 35 um beside the 703 um macros, and turning them by 90 degrees
       cannot reach their Metal2 pins, because Metal3 is obstructed over the whole macro.
     - serious
     - Channels of at least 30 um, which needs a core of 765 um. SRAMs only in R0 or MX. A narrower core at 52%
       is reported with its channel demand before any rotation.
     - first placement: channel width and global-route overflow beside each 2-port macro
   * - S1. Four lanes of one word need four addresses
     - Four STS-1 paths in one word slot carry their traces at byte indices 0, 17, 30 and 45, so their
       expected bytes sit at four addresses, but a word-slot layout allows one access per word. Likewise
       with pointers 0 and 87, lane 0 delivers B3 in the word where lane 1 delivers J1. Aligned traces and
       equal pointers hide it.
     - serious
     - POH bytes, J1 bytes and H4 events go through queues of at least 48 entries, and each entry accesses
       its own path's word with a byte mask. The accesses are part of the SPI wait bound.
     - bench ``test=poh`` (timeslots 20 to 23 at pointers 10, 300, 560 and 782, with traces at different
       indices, every live, accepted and trace word read back)
   * - S2. Clearing sweep erases expected traces
     - After a core datapath reset, which keeps configuration, a sweep of every memory zeroes the expected
       traces, and every path with a non-zero trace reports a mismatch without software being told.
     - serious
     - The sweep after a datapath reset skips the expected-trace memories. They are cleared only after chip
       reset or BIST, and both set ``TRACE_REWRITE``.
     - bench ``test=resets`` (expected traces read back after a datapath reset, ``TRACE_REWRITE`` after chip
       reset) and ``test=bist`` (``TRACE_REWRITE`` after BIST)
   * - S3. Gray-pointer skew longer than the core period
     - With a crossing bound of one destination period (12.86 ns) on the transmit FIFO's write pointer, bit 3
       may take 12.5 ns and bit 0 1 ns. A ``tx_clk`` edge between them samples a pointer two steps back, the
       read side sees an empty FIFO and recentres.
     - serious
     - Gray-pointer paths in both FIFOs are bounded to the shorter period, 8.695 ns, less the launch clock's
       skew.
     - signoff timing of the ``set_max_delay`` from each launching clock to the four pointer synchronisers'
       first stages, ``func`` mode, every corner (synthesis keeps the receive pointers' top bits under their
       binary names, so the bounds are set on the synchronisers, row M5)
   * - C1. Supply via stacks block vertical tracks
     - Each via stack from a TopMetal1 strap to a Metal1 follow-pin was as wide as the strap, with a pad on
       Metal2 to Metal5 at every row. Beside ``u_ctx_sts1`` these columns took a quarter of the vertical
       tracks on Metal2 and Metal4, and the global router, which saw pads shorter than a gcell, counted most
       of them as free. Detailed routing took 29 iterations and 4 h 27 min.
     - serious
     - Stacks of two cuts on each via level (0.7 um pads), sized for the 17 uA that a stack feeds. Each
       column of stacks is an obstruction on Metal2 and Metal4 while the global router runs.
     - runs/fourth_pass.rst (global-route resources and detailed-route markers against the third pass)
   * - C2. Crossing strips keep rows and cells
     - The strips beside the two-port SRAMs had rows under a soft blockage, so follow-pins and via stacks stood
       there, and 150 cells and a clock-trunk buffer were placed in them.
     - serious
     - The strips lose their rows under a hard blockage. The floorplan check fails on a row or a cell in a
       strip.
     - ``make check-floorplan`` and ``make check-floorplan-fails``, runs/fourth_pass.rst
   * - C3. Follow-pins over the electromigration limit
     - Follow-pins beside the supply pads carried up to 0.26 mA, 148.6% of half the LEF limit at 1.25 times
       the workload, about 16 times what their cells draw. pdngen had cut back most TopMetal2 straps at the
       ring's joins to the pads, and the follow-pins, joined to the ring, carried the supply from the ring to
       the outermost straps. Halving the TopMetal1 pitch does not change this. The check also added the
       solver's pin stubs to the rail beside them.
     - serious
     - Follow-pins stop at the core's edge, the ring is joined to the eight core supply pads only, so that
       every TopMetal2 strap reaches it, and the check judges a pin stub alone. The one follow-pin left over
       the limit on the fifth pass carried the current of six ``sg13g2_buf_16`` of the clock tree into a stack
       80 um from the next, so the TopMetal1 straps are now 5 um wide at 40 um pitch per net.
     - runs/em_follow_pins.rst, ``make check-em-fails`` (pin-stub case), ``make check-em`` on the fifth pass's
       sign-off currents (runs/fifth_pass.rst: one VSS follow-pin above ``u_ctx_sts1`` at 102.6%) and on the
       seventh pass's with the 40 um straps (runs/seventh_pass.rst: pass, worst 85.3% on a Metal1
       follow-pin)
   * - C4. Clock insertion over the plan
     - The plan counted 2.2 ns of ``clk`` insertion at the slow corner. On the third-pass placement the tree
       read 0.69 to 4.60 ns, mean 3.84 ns: 0.48 ns in the pad, 1.41 ns in a 3,100 um trunk that ended 400 um
       short of the H-tree's start, and 1.9 ns in nine buffer levels, with leaf nets of up to 1,100 um. The
       skew of those leaves cost 0.4 ns of setup.
     - serious
     - Trunk straight to the H-tree's start with repeaters every 600 um at most, tree buffers moved nearer far
       loads, clock gates and SRAMs clustered by two within 100 um. The plan gives the measured budget of
       3.35 ns and derives the floor of about 2.6 ns.
     - runs/clock_insertion.rst (clock-tree stage, mean 3.35 ns, max 3.95 ns, setup +0.025 ns),
       runs/fourth_pass.rst, runs/fifth_pass.rst (0.61 to 4.85 ns, mean 2.98 ns after the ECO),
       ``make check-clock-trunk`` on the routed database
   * - C5. B3 of a concatenation that does not fill its words
     - With timeslot 42 set to STS-12c while its head, 8, is still an STS-1, the interface left B3 undefined.
       Once defined (a path is compared only while every member is in CONC, and a slot-map write cancels a
       waiting compare), the RTL counted path 1 while member 17 was out of CONC (8 errors against 3), counted
       STS-3c paths before their members reached CONC, kept a compare armed across a slot-map write, and
       summed a lone member on lanes 1 to 3 into no path.
     - serious
     - The interface and the model state the rule. The path context decides each compare per path at the
       marked word with every restart lined up there, and sums each byte into the path that its own type
       names.
     - bench ``test=pointer`` (path 8 compared, an error in a frame whose SPE timeslot 42 spent in LOPC),
       ``test=rate`` (errors on both sides of the members reaching CONC, member 30 of path 14 without CONC),
       unit test ``tests/unit/path_ctx_tb.sv``, runs/b3_rtl_change.rst
   * - C6. Surviving mutants and bench time
     - Five mutants survived the bench. A transmit clock stopped through a chip reset came back one edge early
       when the monitor's activity-reset synchroniser lost its first stage's reset, and the interface did not
       say on which edge it is back. Bit 7 of received-trace memory 1 stuck at 0 needs a trace byte at index
       32 or more, which no run reached. Once the poh run's line moved to the core's rate, a trace checker
       that loads its stage index only in cycles that neither issue nor stage a byte survived too. Such a
       checker stores a byte that waits in its lane queue at the index of the byte before it. Only the
       workload and poh runs read the received traces, and in the workload's J1 burst, the one place where
       bytes queue, every path had the same index. The bench took 39 to 57 s against sign-off's advice of
       40 s on the machine of the fifth and sixth passes.
     - minor
     - The interface gives the 18th rising edge after a chip reset and says that an unused address has no
       other effect. The clocks run counts 17 and then 16 edges after a chip reset, the poh run reads trace
       byte 32 of four paths and, while it waits for that byte, accesses unused addresses. In the workload the
       odd timeslots restart their traces four bytes before CR LF, so the J1 burst queues bytes whose indices
       are four apart. The SPI early read, the POH sweep-busy OR and the delay tracker's read-pending reset
       have no effect at the pins (signoff/pending). The line clocks run on the same edges where their rates
       are equal, and the poh, pointer and bist runs at the core's period. The workload reads its slot map
       back in the idle stretches between its bursts.
     - bench ``test=clocks``, ``test=poh``, ``test=workload``, ``test=bist``, ``test=rate``; failing cases
       ``tests/cases/bench_monitor_reset.patch``, ``tests/cases/bench_trace_byte32.patch`` and
       ``tests/cases/bench_trace_stage_load.patch``; sign-off's mutants check; sign-off's bench on the
       seventh pass, 29.5 s and 30.0 s of RTL simulation (runs/seventh_pass.rst)
   * - C7. CI over its 20-minute aim
     - CI ran sign-off's function checks (15 min), the model and core tests (2 min) and the flow to placement
       with its checks (16 min) one after another: 33 minutes on a clean clone.
     - minor
     - ``make ci`` runs the three groups side by side; they share no build folder.
     - ``.ci/run`` on a clean clone (README, Building)
   * - ECO 1. Equipped non-specific C2 raises PLM
     - Older equipment sends C2 ``0x01`` (equipped, non-specific), and software sets ``0x01`` as the expected
       C2 of a path whose payload type it does not check. Release 1.0 sets ``PLM`` whenever the accepted C2 is
       not ``0x00`` and differs from the expected C2, so a working path that accepts ``0x1B`` against an
       expected ``0x01``, or ``0x01`` against ``0x13``, reports a payload mismatch.
     - serious
     - Release 1.1 (ECO 1): ``PLM`` only when the accepted C2 is not ``0x00``, differs from the expected C2,
       and neither of the two is ``0x01``. ``UNEQ``, the acceptance over 5 frames, the evaluation at each C2
       byte and the hold through LOP and AIS stay as in release 1.0.
     - bench ``test=c2_label``: paths 0 to 24 hold every pair of ``0x00``, ``0x01``, ``0x02``, ``0x13`` and
       ``0x1B`` as expected and accepted C2, among them ``0x01`` against ``0x1B``, ``0x13`` against ``0x01``,
       ``0x01`` against ``0x00`` with ``UNEQ``, ``0x13`` against ``0x02`` and ``0x01`` against ``0x01``. Path
       28 has its expected C2 rewritten over SPI from ``0x13`` to ``0x01`` and back, path 29 the reverse, each
       read before and after the next C2 byte. Paths 30 and 31 change their label between ``0x01`` and
       ``0x1B``, and path 33 gets an expected ``0x01`` while in AIS. The model self-test has the five cases,
       the rewrite and the label change on paths 24 to 30 and 43, and unit test ``tests/unit/hopt_poh_tb.sv``
       an expected or received ``0x01`` on 11 of 48 heads.
   * - E1. No spare cells
     - The base layers of release 1.0 hold no spare gates or flops, so any later fix needs new masks for every
       layer. ECO 1 shows it: its seven gates sit in sites where filler cells were.
     - minor
     - Listed as a known limit in the integration notes and the README. A later base release can carry spare
       cells.
     - runs/eco1.rst (cells added and removed, by sign-off's ``frozen`` figures)
   * - E2. Hold at the fast corner
     - Release 1.0 has +0.022 ns of hold at sign-off, with 180 endpoints below 0.1 ns at the fast corner, and
       the ECO's reroute runs beside those paths.
     - serious
     - The ECO's repair stage judges setup and hold at the slow, typical and fast corners on the ECO's own
       extraction before sign-off, and repairs any miss. Release 1.0 is judged by the same reports.
     - ``make eco1-release-timing`` and the repair stage's report (runs/eco1.rst, before and after); sign-off
       ``slack`` of ``hopt_chip_eco1``
   * - E3. Run time of a release
     - The README gave the time of a clean run of 775bcff, not of release 1.0, whose clean reproduction took
       3 h 03 min.
     - minor
     - The README gives the whole clean run of release 1.0 and the time of each stage of release 1.1.
     - README, Building; runs/eco1.rst
   * - E4. README picture
     - runs/routed.png showed the filler cells over the whole core, so cells, macro channels and routing could
       not be seen.
     - minor
     - The routed picture leaves out filler cells and draws Metal4 under the cells and Metal5 over them. A close-up
       mode draws a window with chosen cells and their wires.
     - ``make routed-picture``, ``make eco1-picture`` (runs/eco1_closeup.png)
   * - E5. Pad markers not counted
     - Sign-off's DRC leaves out 1,085 markers of the kit's pad exit-length rules where each bond pad meets its
       I/O cell, and only a run record named them.
     - minor
     - The integration notes and the README give their number by rule, their place and why they stay.
     - Sign-off ``drc`` notes of both releases; the marker file of the sign-off run of 4c0a60e
   * - E6. Release 1.1 signed off in parts
     - Release 1.1's ECO stages ran in a build folder that an earlier run had filled, its sign-off ran at a later
       commit, and ``make signoff`` built and signed off release 1.0 alone.
     - serious
     - ``make signoff`` built and signed off both levels from a clean checkout of 98ddb8e in one run.
     - runs/clean_signoff_levels.rst (SIGNOFF PASS at both levels, both final databases equal to the released
       ones)
   * - E7. The PLM logic check repeats sign-off
     - ``make eco1-check-logic`` and its failing case proved that the ECO netlist's ``plm_flag`` registers take
       the new term, which sign-off's ``rtl`` and ``equiv`` checks already hold for the whole netlist.
     - minor
     - Not fixed. The check is an ECO 1 script and left main with the ECO level, unchanged at 98ddb8e. The RTL
       on main carries the term, so sign-off's ``rtl`` and ``equiv`` hold it in every later layout.
     - sign-off ``rtl`` and ``equiv`` of release 1.1 (runs/eco1.rst) and of release 2.0
   * - E8. PLM through LOP not tested
     - The interface document says ``PLM`` holds through LOP and AIS. Under the release 1.1 rule the bench's
       ``c2_label`` run checked the hold through AIS only.
     - minor
     - The ``c2_label`` run takes path 34 from an accepted ``0x02`` against an expected ``0x13`` into LOP by
       invalid pointers, writes its expected C2 to ``0x01`` in the first LOP frame, and checks that ``PLM`` holds
       through three LOP frames and after the NDF until the first C2 byte, and clears at that byte.
     - bench ``test=c2_label``; ``make bench-plm-lop-fails`` in CI, whose fault
       (``tests/cases/bench_plm_lop_hold.patch``) clears ``PLM`` in LOP once the expected C2 is ``0x01`` and fails
       the run at that check alone
   * - E9. Procedure written twice
     - The ``footprint`` procedure stood in both ``eco/eco1_logic.tcl`` and ``eco/eco1_repair.tcl``.
     - minor
     - Not fixed. Both scripts belong to ECO 1 and left main with the ECO level, unchanged at 98ddb8e, where the
       clean run rebuilt release 1.1 with them.
     - runs/clean_signoff_levels.rst
   * - E10. README length
     - The README had grown to 18 kB, much of it run times and CI history.
     - minor
     - The README keeps what the design is, the picture, the releases, the targets against results, what is
       open and the commands, in at most 9 kB. Run times and CI history are in runs/README.rst.
     - ``wc -c README.md``
   * - P1. Core width of release 2.0
     - Worked from the first core width of the plan (780 um), 52% after gating gives 687 to 720 um, narrower
       than the 763 um that a 703 um 2-port macro with 30 um channels needs. On the core as built (1,127.5 um at
       52.7%) the same step gives about 1,050 um and 173 um channels, so there is no fault, but the plan gave no
       derived width.
     - minor
     - The plan derives the 52% width from the built areas (about 1,050 um) and checks the strips beside the
       single-port columns for overflow at global route.
     - release 2.0's first flow run: CI's flow to placement (illegal macro), the floorplan check (utilization,
       keep-outs) and global-route overflow
   * - P2. Gate lead deeper than one stage
     - The fanout limit of 8 holds on clock nets, so a gate of 9 to 64 flops has one buffer level under it and
       of 65 to 512 two. Its clock pin leads its flops by about 0.36, 0.63 and 0.95 ns at the slow corner, and
       an enable with 0.45 ns of slack on a 100-flop bank passes a 0.4 ns margin and ends at -0.14 ns after the
       tree.
     - serious
     - Each enable is judged after the tree against its own bank's lead. A bank of over 64 flops without that
       slack is split across gates of at most 64 flops, and an enable still short is left ungated by name with
       its slack.
     - release 2.0's trial on release 1.1's outline (setup at every new gate's enable at the slow corner after
       the tree, before detailed routing); sign-off setup in ``func`` at the slow corner
   * - P3. ``spi_miso`` registers gated
     - The MISO data and enable registers are clocked apart, from the root buffer, to meet the 3.1 ns pin
       budget with 0.62 ns to spare. Gated with the read shift register they would go back to full insertion
       (6.51 ns against 5.35 ns allowed) or, left on the root branch, be clocked without their enable.
     - serious
     - Registers clocked apart for pin timing are never gated.
     - release 2.0's synthesis (its list of gates); sign-off's ``spi_miso`` output item in ``func`` at the slow
       corner and ``equiv``
   * - P4. Spare flops without a clock source
     - Leaves are built with up to eight sinks, so clocking a spare flop from a full leaf breaks the fanout
       limit, and a distant leaf adds skew that a metal-only change cannot repair.
     - minor
     - A spare ``buf_4``, input tied, beside each group of spare flops.
     - a trial metal-only change on release 2.0's database that clocks one spare flop, judged by sign-off's
       ``electrical`` and ``frozen`` checks
   * - H1. Alarm holds and acceptance restart untested
     - The interface document says ``UNEQ`` and ``RDI`` hold through LOP and AIS and that a frame out of NORM
       restarts the C2 and RDI acceptance, but no run had a path with ``UNEQ`` or ``RDI`` set enter LOP or AIS,
       or change its C2 around such a frame, so a fault that cleared the flags or kept the count would pass.
     - serious
     - The ``c2_label`` run takes paths 37 and 38 through one frame of AIS and LOP with ``UNEQ`` and ``RDI``
       set and a new C2 and RDI three frames before, and paths 17, 35 and 36 through the LOP of a J0 slip, a
       loss of alignment (three missing J0s) and a receive reset, with reads during each and after it.
     - ``make bench-cases-fail`` in CI, five planted faults each failing the run at its own check
       (runs/sources_1_1.rst); ``make bench-alarm-loa-hold-fails`` and ``bench-alarm-rx-reset-hold-fails``
       outside CI (40 and 18 errors, runs/lane_queues.rst)
   * - H2. Bench judged on one draw
     - The default draw catches 28 of 30 and 19 of 20 mutants, but ten other draws on the same RTL caught 19 to
       24 of 30 and 11 to 17 of 20, below the bars in each draw.
     - serious
     - Better tests for the survivors of seeds 1 to 10 in every run. Every seed now meets 14 of 20, and
       seeds 1, 5 and 7 still miss 26 of 30. Survivors without a pin effect and the three not yet answered are
       listed in signoff/pending.
     - sign-off mutants with the default seed and seeds 1 to 10 (runs/sources_1_1.rst, runs/lane_queues.rst)
   * - H3. No mutant in the non-specific term
     - Eleven draws took no mutant in the ``c2_non_specific`` term of ``PLM``, so no draw had shown that the bench
       sees each half of it.
     - minor
     - Two planted faults, each losing one half of the term.
     - ``make bench-c2-label-fails`` (14 and 20 errors in the ``c2_label`` run)
   * - L1. Lane queues overrun by a pointer event on every head
     - An NDF from 782 to 0 on all 48 heads in one frame puts their old J1 bytes in the last payload column of
       row 2 and the new ones 36 words later, so each lane queue of the overhead unit, trace checker and
       delay tracker takes 24 bytes in 60 words and reaches 17 entries. The queues held 12 and refused the
       last bytes without a trace: at one word per cycle 19 of 48 multiframe entries after an NDF from 347 to
       348 read 0, and the J1 bytes of 19 paths were lost (5 at line rate).
     - serious
     - Lane queues of 18 entries, derived in the plan for every pointer event and both rates. A refused byte
       sets ``STICKY.QUEUE_OVERFLOW``, which every bench run reads at its end.
     - bench ``test=queues`` at one word per cycle and at line rate; ``make bench-lane-queue-depth-fails``
       (the old depth) (runs/lane_queues.rst)
   * - L2. Queued B3 byte loses its sum
     - An NDF from 695 to 0 on every head brings the new J1 36 words after the old B3 byte. The J1's handover
       replaced the path's expected B3 and disarmed the compare while the B3 byte still waited in its queue,
       so the B3 errors of that SPE were never counted.
     - serious
     - A B3 byte still queued keeps its path's sum. The sum that the new J1 finishes is never compared, since
       the pointer change restarted it.
     - bench ``test=queues`` (NDF from 695 to 0 with B3 errors); ``make bench-b3-queued-sum-fails``
   * - L3. Transmit FIFO held in DRAIN
     - After an overflow the write side resumed at the first empty FIFO that it saw, while the read side
       needed 4 empty ``tx_clk`` periods to leave DRAIN. With ``tx_clk`` 1.4% or more slower than the writes a
       new word arrived first, and the read side discarded every later word for good. At 5% slow, 14 of 40
       runs of the FIFO alone ended so.
     - serious
     - The write side resumes only when the read side answers that it has drained. The interface states the
       FIFO's recentres and its recovery when lock returns.
     - bench ``test=clocks`` (``tx_clk`` 5% slow, then 5% fast, then locked again); ``make
       bench-tx-drain-exit-fails``
   * - L4. Queue bounds off by one
     - The first version of the bound gave 18 with SPI accesses and 13 at line rate. An SPI access in every
       fourth slot gives 19, but transfers are at least 276 cycles apart, so one access at most falls into a
       burst (17). At the worst phase of the words against the slots the line rate gives 14. The copy's time
       was given in microseconds of the core rate.
     - minor
     - The plan gives the bounds with the real SPI rate and the worst phase, and the copy's time in cycles.
       The group trackers' scan takes only free port cycles, which the plan now says.
     - plan, section Queues and the SPI wait bound
   * - M1. Multiframe phase one frame high at the end of row 8
     - With every head at pointer 86, H4 lies in the last payload column of row 8. The frame counter stepped
       when word 0 of row 0 was read from the receive FIFO, while H4 entries were dated at the marked-word
       stage four cycles later, so the bytes of the last words of row 8 took the next frame's count (path 40's
       entry read ``0x2801FFFD`` for ``0x2801FFFC``, and ``DELAY`` one frame off).
     - serious
     - The counter steps as word 0 of row 0 enters the marked-word stage.
     - bench ``test=mf_boundary`` (line rate and one word per cycle; 24 errors on the old RTL)
   * - M2. Role change racing the H2 byte
     - A slot-map write that landed in the cycle before a timeslot's H2 evaluation gave E1 the new role with
       the old role's state, so a member made a head read NORM with pointer 0 and was marked from offset 0. One
       cycle later, E2 wrote the old role's result and events over the reset.
     - serious
     - E1 takes reset values for a timeslot whose role changes in that cycle, and an E2 result whose role no
       longer matches the slot map is dropped with its events.
     - bench ``test=races``, its first part (write swept over seven core cycles each way; 6,043 errors on the old
       RTL)
   * - M3. Pointer events at a loss of alignment
     - The interpreters were reset in the cycle that alignment was lost, while the two H2 words ahead of the
       lost word were still in E1 and E2. An NDF in the word two ahead was counted, but its pointer was not
       kept, and one in the word just ahead was dropped.
     - minor
     - The reset comes two cycles later, after those words have left E2, and lines up with the B3 restart.
     - bench ``test=races``, its fourth part (J0 slips with events in the last three H2 words ahead, at one word
       per cycle); ``make bench-loa-events-fails`` (the reset on ``align_lost`` again, 24 errors)
   * - M4. Member mask changed before the first word with the new map
     - The path context's mask of paths with a member out of CONC followed a slot-map write two cycles before
       the first word marked with the new map, so a B3 byte just before the write could lose its compare.
     - minor
     - The mask holds while a map write settles.
     - bench ``test=races``, its second part (a SLOT write swept over the word of a path's B3 byte, eight core
       cycles); ``make bench-map-settle-fails`` (the settle strobe held at 0, 3 errors). The case where a
       member's type change moves the mask two cycles early has no directed case.
   * - M5. Top bits of the receive pointers unbounded
     - The Gray bound selected registers by name, and synthesis keeps the receive pointers' top bits as
       ``wr_binary[4]`` and ``rd_binary[4]``, so the read pointer's top bit had the general 12.86 ns bound.
     - serious
     - The bound runs from the launching clock to each pointer synchroniser's first stage.
     - early run: each of the four bounds covers 5 endpoints, and ``rd_binary[4]`` to its synchroniser has a
       required time of 8.00 ns (12.47 before) (runs/main_layout.rst)
   * - M6. Line clock trunks at minimum width
     - Only the ``clk`` trunk had the wide rule, and the trunk check judged only ``clk``.
     - moderate
     - ``rx_clk`` and ``tx_clk`` get the rule on the pad net, the chains below it and the next level. The check
       judges all three clock pads.
     - ``make check-clock-trunk``; ``make check-clock-trunk-fails`` (an ``rx_clk`` trunk at minimum width)
   * - M7. Crossings not listed
     - The transmit FIFO's drained toggle had no crossing entry, and the SPI pins were taken as synchronous.
     - moderate
     - Both are listed, the SPI pins with their synchronisers.
     - sign-off ``crossings`` (failed on the old configuration, 7 of 8)
   * - M8. Delay-tracker membership taken when a byte is served
     - H4 bytes were filtered by membership when served, up to about 150 cycles after they arrived, so bytes
       from before a SLOT or GROUP write were judged by the new membership.
     - minor
     - Only member bytes enter the lane queues, with membership held while a map write settles.
     - no directed case; ``test=poh`` and ``test=queues`` pass
   * - M9. Queued C2 or G1 byte after a pointer event
     - The C2 and G1 counts were cleared while the path was not in NORM. A byte that waited in its lane queue
       when the next H2 brought AIS or LOP found its count cleared, so a fifth equal C2 that arrived in NORM was
       not accepted, and the old C2, ``UNEQ``, ``PLM`` or ``RDI`` held through the alarm. It needs every head
       at equal pointers with C2 or G1 in the last columns of row 2.
     - minor
     - The counts of a path out of NORM are cleared only while no POH byte waits in a queue or is in flight.
       A head stays out of NORM for a frame or more and the queues drain within about 150 cycles, so the
       restart falls after every byte that arrived in NORM and before the path's next byte.
     - bench ``test=races``, its third part (every head at equal pointers, with a new C2, RDI set and RDI
       cleared in turn, each fifth byte queued at the third AIS pointer, at the line rate and one word per cycle;
       the old RTL failed heads 19 to 47 at the line rate and 11 to 47 at one word per cycle in each of the six
       checks, 900 errors); ``make bench-c2-queued-restart-fails`` (the old count clear)
   * - M10. Queued bytes against new path settings
     - A C2 or J1 byte that waits in its lane queue at a SLOT write is judged against the new expected C2 and
       trace check.
     - minor
     - The interface document states it.
     - none
   * - M11. Group write during a delay scan
     - A GROUP write in the middle of a scan can give one result over a member set that neither mask holds.
       Whether a reader can tell it from a stale result was not settled.
     - minor
     - Open.
     - none
