Dauphin-HOPT plan
=================

Dauphin-HOPT terminates the 48 high-order paths of an STS-48/STM-16 signal between a framer and a packet
mapper. Words arrive on a 32-bit telecom bus with a forwarded 77.76 MHz clock, cross into a 115 MHz core
through a small FIFO, are marked, monitored and passed through unchanged, and leave on a second 32-bit bus
with its own forwarded clock. The chip is built flat in IHP SG13G2 as one level, ``hopt_chip``, which holds the
pad ring, the core logic ``hopt_core`` and eleven SRAMs. What the pins and registers show is specified in
the interface document. This document explains how the design is built and derives its sizes and margins.

Data flow
---------

The core runs at 115 MHz and accepts one word per cycle. At line rate a word arrives every 1.479 core cycles
(9,720 words in the 14,375 cycles of a frame), so the core idles about a third of the time and never stalls.
The main path is short and has a fixed length:

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - job
   * - receive FIFO
     - ``hopt_rx_fifo``
     - port registers on ``rx_clk``, 16 words of 33 bits (data and J0), Gray pointers into ``clk``
   * - frame position
     - ``hopt_frame``
     - row and word count from ``rx_j0``, alignment, a 12-bit frame counter
   * - slot map
     - ``hopt_slot_map``
     - per timeslot path type and head, path settings, group member masks, all in clock-gated flops
   * - pointer interpreters
     - ``hopt_ptr_interp`` x4
     - one per lane, 12 timeslots each, pointer states in flops, SPE, J1 and POH marking
   * - transmit FIFO
     - ``hopt_tx_fifo``
     - 16 words of 40 bits (data, SPE, J1) into ``tx_clk``, port registers, centring

The monitors hang off the marked word and never hold the main path:

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - job
   * - path context
     - ``hopt_path_ctx``
     - B3 accumulation per path in the two context SRAMs
   * - path overhead
     - ``hopt_poh``
     - POH capture, B3 compare, C2 and G1 acceptance, REI
   * - trace checker
     - ``hopt_trace``
     - received and expected 64-byte J1 traces, acceptance and mismatch
   * - delay tracker
     - ``hopt_delay_track``
     - multiframe table and ``NUM_GROUPS`` differential-delay trackers
   * - counters
     - ``hopt_counters``
     - live and snapshot counters, increment queue
   * - SPI and registers
     - ``hopt_spi``, ``hopt_regs``
     - SPI slave, register file, memory windows, resets and clearing sweep
   * - memory BIST
     - ``hopt_mbist``
     - March C- on all eleven SRAMs in parallel

SRAMs, clock gates and synchronisers sit behind the wrappers ``hopt_sram_*``, ``hopt_clock_gate``,
``hopt_sync`` and ``hopt_reset_sync``.

A word holds either one path that spans all four lanes (STS-12c, STS-48c) or up to four lane-confined paths
(STS-1, STS-3c). Lane l always carries timeslots with p mod 4 equal to l, so each lane gets its own pointer
interpreter and each lane-confined path keeps its byte lane in every store.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - content
     - traffic
   * - ``u_ctx_sts1``
     - 2P 256x32
     - running B3 of STS-1 paths, word slot w, a byte lane per path
     - one read-modify-write per word
   * - ``u_ctx_multi``
     - 2P 256x32
     - running B3 of STS-3c paths at the head's word slot and lane, STS-12c and STS-48c paths in lane 0
     - one read-modify-write per word, the same word every cycle for STS-48c
   * - ``u_poh_live``, ``u_poh_accepted``
     - 1P 256x32
     - received and accepted POH bytes, word ``12k + h div 4``
     - POH byte queue, SPI reads
   * - ``u_mframe``
     - 1P 256x32
     - multiframe table, one word per member
     - H4 event queue, group scans, SPI reads
   * - ``u_trace_rx0``, ``u_trace_rx1``
     - 1P 512x32
     - received traces, word ``12 * (i mod 32) + h div 4``
     - J1 byte queue, read-modify-write
   * - ``u_trace_exp0``, ``u_trace_exp1``
     - 1P 512x32
     - expected traces, same layout
     - J1 byte queue reads, SPI writes
   * - ``u_cnt_live``, ``u_cnt_snap``
     - 1P 256x32
     - live counters (48 paths x 5) and their snapshot
     - increment queue, snapshot copy, SPI reads of the snapshot

Each SRAM read is registered straight out of the macro, and every address, data, mask and enable pin is
driven by a register beside the macro. At the slow corner the clock-to-output of the 256x32 macros is 5.3 ns
and of the 512x32 macros 6.4 to 6.7 ns with load. Against the 8.695 ns period, less 0.25 ns of uncertainty
and 5% of derate on the macro (0.34 ns), a 512x32 read leaves about 1.4 ns for the wire to its register and
that register's setup, so the register must sit within a few hundred microns of the pin edge. The 256x32
reads leave about 2.7 ns.

Path context
------------

With equal pointers the POH bytes of all 48 paths fall into 12 consecutive words, and an STS-48c path reads
and writes the same context word in every cycle. The context pipeline therefore reads in C0, registers the
SRAM output in C1 together with the address compare against every write still in flight, selects and
accumulates in C2, and registers the write into the macro's second port in C3. A write is in flight from the
edge that samples its word's read until the edge at which the macro samples the write, which is four words at
one word per cycle. The bypass keeps address, lane mask and data of all four writes and takes the newest
match per lane. The one-cycle loop is the C2 register through the bypass select and the XOR back to itself,
all from flops. A two-port read and write of one address in one cycle is never relied on, because the macro
has no collision handling.

Each byte goes to the path that its own timeslot's type names, so a path whose members do not fill their
words (timeslot 42 an STS-12c member while 8 is still an STS-1, during a slot-map rewrite) is still summed
whole: STS-1 bytes go to ``u_ctx_sts1``, the others to ``u_ctx_multi``, and a head's finished sum is the XOR of
both. STS-48c bytes that meet a word in which ``u_ctx_multi`` is needed at another slot wait in an 8-bit
register for path 0. Whether a B3 byte is compared is decided for each path at the marked word, where every
restart is lined up: per-path flops hold "sum valid" and "compare armed". A J1 arms the compare only if the
sum that it closes was valid, and starts a valid sum only while every member is in CONC. A pointer change,
LOP, AIS, loss of alignment, a slot-map write or a member leaving CONC clears both, so a compare already armed
at the last J1 is cancelled too.

Queues and the SPI wait bound
-----------------------------

Single-port stores must take one access per cycle, but the four lanes of one word can belong to four paths
at four different POH rows, trace indices and multiframe entries. Every per-path store is therefore fed from
queues, and each entry writes the path's own word with a byte mask. The overhead unit (POH bytes), the trace
checker (J1 bytes) and the delay tracker (H4 bytes with MFI1 0, 1, 14 or 15) each have four lane queues, and
lane l holds the bytes of the heads h with h mod 4 = l, so a lane queue serves at most 12 heads. A round-robin
pick moves one entry into a stage register every second cycle, and the store serves the stage in a two-cycle
slot. The three units therefore drain 0.5 entries per cycle, and a lane that holds entries is picked at least
once in every four slots.

Bytes per head
~~~~~~~~~~~~~~

A head has one POH byte in each row, in the payload column of its active pointer, so two POH bytes of one
head are normally 1,080 words apart. Only a change of the active pointer (NDF or new pointer) brings them
closer. It takes effect at H3, so the last byte under the old pointer is in row 2 and the first under the new
one in row 3. The closest pair is a move from a pointer with a POH row at offset 782 (the last payload column
of row 2) to one with a POH row at offset 0 (the first payload column of row 3). Only the 36 words of row 3's
transport overhead then lie between the two bytes. For example, 782 to 0 does this to J1, 347 to 348 to H4
(POH row 5, 347 + 435 = 782) and 521 to 522 to G1.

The other events do not bring bytes closer. The stuff byte of an increment is never a POH byte. A decrement
moves one POH byte into H3 (row 3, column 2), and that head's bytes before and after it are a whole row away.
A change of concatenation, LOP, AIS, loss of alignment, a J0 slip and the resets only remove POH bytes, and a
timeslot that becomes a head starts in LOP. So in any stretch of less than about 1,000 words a head has at
most two bytes in a queue's input, and a lane queue receives at most 24.

Lane queue fill
~~~~~~~~~~~~~~~

The table gives the largest fill of one lane queue, in entries, from a cycle model of the pick, the stage and
the slots. The worst case is the move from 782 to 0 on every head in one frame: each lane receives 12 bytes in
12 words, nothing for 36 words and 12 more in 12 words, while the other three lanes keep the pick busy. At one
word per cycle the lane is served 7 times in those 60 cycles, so it reaches 17. An SPI access takes one slot
per transfer, and a transfer that reaches a memory lasts at least 24 SCK periods (276 core cycles), so at most
one access falls into the burst, and wherever it falls the fill stays at 17. At line rate (a word every 1.48
cycles) the same case reaches 14 at the worst phase of the words against the slots. Spreading the old and new
bytes over the two columns next to the worst ones, tried over 3,000 random spreads, stayed at 16 or below.

.. list-table::
   :header-rows: 1

   * - case, every head in one frame
     - one word per cycle
     - line rate
   * - equal pointers, one row of bytes
     - 11
     - 11
   * - NDF or new pointer 782 to 0 (347 to 348 for H4, 521 to 522 for G1)
     - 17
     - 14
   * - NDF 0 to 782
     - 11
     - 11
   * - increment
     - 11
     - 11
   * - decrement into H3
     - 11
     - 11
   * - half the heads NDF 782 to 0, half decrement into H3
     - 12
     - 11
   * - change of concatenation
     - no new bytes
     - no new bytes

Release 1.1 had 12 entries per lane queue and lost the last bytes of the 782 to 0 burst (runs/lane_queues.rst).
The lane queues now hold 18 entries, one above the bound. A push is refused when the queue is full even if an
entry leaves in the same cycle, and the bound counts the fill before each push, so 18 entries always take it.
The delay tracker keeps MFI1 in 2 bits of its entries, since only 0, 1, 14 and 15 are queued. After the burst a unit drains its 96 bytes in 192
cycles and the SPI slots, long before the next row. The delay tracker's scan of the multiframe table for the
group trackers reads only in port cycles that the queue and SPI leave free, so it takes nothing from the drain
or from the SPI wait. The clearing sweep stops the service, but it runs only
after a chip reset, a datapath reset or BIST, which all drop alignment. The first POH byte then comes at the
earliest at the H3 of the first aligned frame, about 3,000 words after its J0, and the longest sweep (the
trace memories, 512 words) ends within about 520 cycles. A push that finds its queue full is refused and sets
``STICKY.QUEUE_OVERFLOW``, so a lost byte is never silent, and the bench reads the bit at the end of every run.

Queue delay
~~~~~~~~~~~

A byte can wait up to about 150 cycles, so the state that its service reads must not change meanwhile in a way
that the byte's arrival did not see. Three such states exist. The frame counter moves at word 0 of row 0, right
after the H4 bytes of a pointer of 86 (offset 521, the last payload column of row 8), so every H4 entry carries
bit 0 of the frame count at its arrival, and the phase is taken for that frame. The expected B3 of a path is
replaced at each J1, and an NDF from 695 to 0 brings the new J1 36 words after the old B3 byte. A B3 byte that
is still queued then keeps its path's sum, since the sum that the new J1 finishes has restarted and is never
compared. Release 1.1 lost those compares (design review, row L2). A frame out of NORM restarts the C2 and
G1 persistence counts, and the interpreter moves a head out of NORM at its H2 byte, which can come while the
C2 or G1 bytes of the frame before still wait. The counts of a path out of NORM are therefore cleared only
while the overhead unit holds no byte, in its queues or in flight. A head stays out of NORM for a frame or
more, and the queues drain within about 150 cycles, so the restart falls after every byte that arrived in
NORM and before the path's next byte. Releases 1.0 and 1.1 cleared the counts in every cycle out of NORM and
lost those bytes (design review, row M9).

Counter queue
~~~~~~~~~~~~~

B3 and REI increments from the overhead unit and pointer events share one queue of 64 entries, which the
read-modify-write engine drains at one entry per two cycles. The overhead unit hands over at most one increment
per slot, and pointer events enter from their pending flags only in the cycles between, at most one per head
and frame. While the queue holds entries it is served as fast as increments arrive, so only the pointer events
build it up, and the fill stays at or below 1 + 48 = 49. In release 1.1 the snapshot copy took every second
operation while the queue held entries, which halved the queue's service during a copy. G1 bytes that carry an
REI count on every head, moved by an NDF from 521 to 522 in one frame during a copy, then gave 96 increments
in 192 cycles beside 48 NDF events and a fill of 96, so REI increments were lost with ``CNT_OVERFLOW``. The copy
now takes only the slots that the queue leaves free. A row brings at most 144 entries into the queue (96 REI and
48 pointer events), so a copy of 240 words needs at most 384 slots, 768 cycles (6.7 us), and 480 cycles when no
increments arrive.

SPI wait
~~~~~~~~

In every unit an SPI access waiting at an issue edge takes that slot ahead of the stage, so it waits at most
for the slot in progress, 2 cycles, whatever the fill of the queues. The snapshot copy writes the snapshot
memory only at finish edges and SPI reads it at issue edges, so a copy adds no wait. An SPI read then needs
about 4 cycles for the request to reach the memory after the last address bit (2 synchroniser flops, edge
detect, decode), 2 for the wait, 2 for the access and the output register, and 2 to reach the shift register,
about 10 cycles and 16 with margin. The specified bound is 64 cycles, and the dummy byte of a read lasts 92
core cycles at 10 MHz, so the first data bit is ready with more than 70 cycles to spare. While BIST or the
clearing sweep runs, windows answer at once with 0 and ``WINDOW_BUSY``, so no SPI wait depends on them.

FIFO depths
-----------

The receive FIFO is written at 77.76 MHz and read by the core whenever it is not empty. The write pointer
reaches the core after two ``clk`` flops, so the FIFO holds at most about 4 words. Sixteen words cover a
stopped core clock for 12 more receive cycles before ``RX_OVERFLOW``, but a stop of more than 8 receive cycles
empties the transmit FIFO, and the backlog then overflows it and loses words.

The transmit FIFO is written in the core's bursts and read at 77.76 MHz from a clock that is locked in
frequency to ``rx_clk`` but of unknown phase. Its read side starts at 8 words. The fill then moves by at most
one word for the write bursts, about three for each pointer synchroniser, and by the phase wander between the
two line clocks, so 16 words leave about 4 words (50 ns) of wander before a recentre.

After an overflow the write side drops words until the read side, told by a toggle, has discarded what the
FIFO held and answers with a toggle of its own. The read side leaves DRAIN after 4 empty periods, and since
nothing is written meanwhile, it always does. Release 1.1 resumed the writes as soon as the write side saw the
FIFO empty. With ``tx_clk`` 1.4% or more slower than the writes, a new word could then reach the read side
before its 4 periods ended, and it went on discarding every word for good (design review, row L3).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
   * - ``clk``
     - 8.695 ns
     - north pad above the west strip
   * - ``rx_clk``
     - 12.86 ns
     - west pad at mid-length, beside the receive FIFO
   * - ``tx_clk``
     - 12.86 ns
     - east pad at mid-length, beside the transmit FIFO
   * - ``tx_clk_out``
     - 12.86 ns
     - ``tx_clk`` buffered to its pad, a generated clock on that port

All three input clocks are asynchronous. Crossings use the receive and transmit FIFOs, two-flop
synchronisers for levels and toggles for pulses. The Gray pointers of both FIFOs are bounded to the shorter
of the two periods (8.695 ns) less the launch clock's skew, so that no two bits of a pointer change can reach
the other side out of order.

The ``clk`` tree starts at a buffer beside the north pad. Its trunk runs straight south past the north block's
SRAM column and then east to the centre of the registers' bounding box in the middle band, where the tree
builder starts an H-tree over the whole core. Trunks from the pad through the top two buffer levels are routed
at twice minimum width and spacing. The farthest registers lie about 5 mm of wire from the pad. With the flow's
clock-wire estimate a chain of ``sg13g2_buf_16`` every 560 um takes 0.40 ns a millimetre, so with 0.48 ns in
the pad and the fanout limit of 8 over 12,800 registers no balanced tree comes below about 2.6 ns, and the
2.2 ns first planned here cannot be reached. The clock-tree stage reads 3.35 ns of mean insertion at the slow
corner and at most 3.95 ns on the third pass's placement. The 1.58 ns of trunk is shared by every pair of
registers, so its derate is given back as reconvergence pessimism and only the tree below costs slack. That is
too much for ``spi_miso``: the pin allows 8.695 - 3.1 - 0.25 = 5.35 ns after the clock edge at the pin, and
1.05 x (3.35 + 0.5 + 3.5) is 7.7 ns with 0.5 ns of clock-to-output and
3.5 ns through ``sg13g2_IOPadTriOut16mA`` into the 5 pF board load. The MISO data and enable registers
therefore take a short branch from the root buffer, about 0.5 ns, which gives 1.05 x (0.5 + 0.5 + 3.5) =
4.7 ns. They are listed as registers clocked apart for pin timing.

The receive and transmit clocks enter beside their FIFOs and port registers, so their trees stay short and
the port-register skew stays well under the 300 ps limit.

Each domain has its own reset synchroniser (asynchronous assert, synchronous release) behind ``rst_n``, and
``test_mode`` bypasses them. A receive or transmit reset also follows loss of its clock. The loss detector
counts edges of a toggle flop on the line clock that only ``rst_n`` clears, so it sees the clock return while
the rest of the domain is still held.

Floorplan
---------

The pad ring follows the board pinout of the previous part: the receive bus on the west edge, the transmit
bus on the east edge (50 pads, the longest edge), and core clock, SPI, reset and test pads on the north and
south. A pad is 80 um wide and 180 um deep, with a 70 um bond pad and 70 um of seal-ring offset outside it,
so each corner takes 320 um. Fifty east pads give 4,000 um, and the die is 4,000 + 2 x 320 = 4,640 um high
plus IO fillers between supply pads and their neighbours, about 4,680 um. The core sits 380 um inside the die
edge (pad ring and a 60 um power ring), about 3,920 um high. Its width is set by 52% utilization of cells
plus macros.

The design came out at about twice its first estimate of 33,000 cells: 65,226 logic cells and 13,416 flops at
``NUM_GROUPS = 8``, the setting nearest that estimate (runs/first_synthesis.rst). The per-lane queues in front of
the per-path stores and the pointer state of 48 timeslots make most of the difference. With scan flops and an
allowance of 18% for the clock tree and repairs, 52% gave a core of 1,128 x 3,916 um and a die of
1,888 x 4,680 um (runs/first_placement.rst). The same RTL and settings synthesised on the build machine of the
second pass gave 62,300 logic cells and the same 13,416 flops, and the pad-ring script sized the core to
1,115.5 x 3,916.1 um in a die of 1,876 x 4,680 um (runs/second_pass.rst). The outline was frozen at RTL freeze.
The 18-entry lane queues of main's sources added about 7% of the placed cells, and the pad-ring script
now holds the core at the frozen outline, where it fills 51.6% at placement, because a die sized at 52% would
exceed the specification's area (runs/lane_queues.rst).

Data flows west to east across the middle of the die. The middle band, about 1,500 um high, holds the receive
FIFO against the west edge, the frame, pointer, slot-map and path-context logic in the centre, and the
transmit FIFO against the east edge. The two context SRAMs bound it north and south, horizontal and centred,
with their pin edges facing into the band. The north block stacks the four trace SRAMs and the two POH SRAMs
in one centred column, and the south block holds the counter and multiframe SRAMs with the delay tracker
beside them. SRAMs stay in R0 or MX, because their signal pins are on the Metal2 bottom edge and Metal3 is
obstructed over the whole macro, and pin edges face each other across logic rows of 120 um, enough for the
107 registers and hold buffers of each pin edge. A 2-port macro is 703 um wide and needs 30 um of channel on
each side, so the core must be at least 765 um wide to hold it horizontally. At 1,115.5 um each 2-port macro
has about 207 um of channel to either core edge. Halos are 20 um. Every wire between the middle band and the
north or south block passes through these channels, about 1,000 nets beside ``u_ctx_sts1``, so soft blockages
keep cells out of them over their whole width and global routing keeps every Metal4 track and two thirds of
Metal2 for the crossing.

Power
-----

Core supply enters through two VDD and two VSS pads at mid-length of each of the west and east edges. The core
ring is TopMetal1 and TopMetal2, 20 um per net, and is joined to those eight pads only. The other pads take core
supply along the pad ring's own rails. Current flows north and south from mid-length, so the vertical TopMetal1
straps carry it, VDD and VSS 5 um wide at 40 um pitch per net. Horizontal TopMetal2 straps, 10 um at 150 um
pitch, reach the ring on both sides and spread the pad current across the core. The Metal1 follow-pins stop at
the core's edge and join the TopMetal1 straps through via stacks of two cuts on each level. Metal5 carries supply
only over the SRAMs, as a macro grid from their Metal4 pins to TopMetal1, so the logic keeps all of Metal5 for
signals.

The IR limit is 1.6% of 1.2 V at workload power, 19.2 mV, which is 2% (24 mV) at 1.25 times that power. A
TopMetal1 strap (0.021 ohm per square) from mid-length to the end of the core is 1,960 um long and 5 um wide,
392 squares or 8.2 ohm. At an assumed 100 mW, 1.25 times is 104 mA per rail, and the 28 straps per net of a
1,128 um core carry it north and south, 1.9 mA per strap half. A uniformly loaded strap fed at one end drops
half its current times its resistance, 7.6 mV, which leaves about 16 mV for the ring, the TopMetal2 straps and
the via stacks. The power run replaces these estimates.

Electromigration is checked at 1.25 times peak-workload power against half of the technology LEF's DC limits:
Metal1 0.5 mA/um, Metal2 to Metal5 1 mA/um, Via1 to Via4 0.2 mA per cut, TopVia1 0.7 mA, TopMetal1 7.5 mA/um,
TopVia2 5 mA and TopMetal2 at half its stated limit. A strap half at 1.9 mA needs 0.25 um of TopMetal1. The
narrowest places are the via stacks under the straps and the SRAM grids: a context SRAM at full rate draws
about 7 mA at 1.25 times, so its macro grid needs at least 8 um of Metal5 and 40 Via4 cuts per net.

The via stacks are sized for the cells that they feed. A stack feeds 40 um of one follow-pin, where the cells
draw about 9 uA on average, so two cuts of 0.2 mA each on every via level leave a wide margin. A stack as wide
as its strap would have a pad as wide as the strap on Metal2 to Metal5 at every row and take a quarter of the
vertical tracks on Metal2 and Metal4. With two cuts the pad is 0.7 um wide and takes two of the 42 tracks
between two stacks.

The follow-pin itself is the narrow part. It carries the current of its cells to the nearest stack, and the
clock tree's sg13g2_buf_16 can stand several to a row. On the fifth pass, with each net's straps 80 um apart,
six of them above ``u_ctx_sts1`` sent 0.226 mA at 1.25 times the workload along one VSS follow-pin into its
stack, 102.6% of half the LEF limit (runs/fifth_pass.rst), and on the fourth pass six beside
``u_poh_accepted`` did the same at a row end. At 40 um no cell is more than 20 um from a stack of each net,
and the extra straps at cut rows that the fifth pass had are no longer needed. On the seventh pass, the first
layout with these straps that sign-off judged, the worst grid shape was a Metal1 follow-pin at 85.3% of half the
LEF limit at 1.25 times the workload, and the worst via 21.4% (runs/seventh_pass.rst).

The second pass joined the follow-pins to the ring and let pdngen join the ring to every pad. pdngen then cut
back each TopMetal2 strap that met a join of the other net, so that 20 of the 28 VDD straps stopped short of the
west ring. The follow-pins beside the supply pads became the path from the ring to the outermost TopMetal1
straps, and carried up to 0.26 mA, 148.6% of half the LEF limit at 1.25 times the workload, where their own
cells draw about 17 uA (runs/em_follow_pins.rst). Halving the TopMetal1 pitch does not change that current,
since a follow-pin's share of a sideways current does not depend on how often it is tapped, so the straps went
back to 10 um at 80 um pitch until the local current above showed the need for closer stacks.

Test
----

Every functional flop becomes a scan flop. Sixteen chains run from ``rx_data[15:0]`` to ``tx_data[15:0]``, muxed
in ``hopt_chip`` under ``test_mode``: 14 on ``clk`` and one each on ``rx_clk`` and ``tx_clk``, so no chain
mixes clocks and no lockup latch is needed. Chains are stitched by location after global placement, and none
ends on a synchroniser's first stage. Clock gates are ``sg13g2_slgcp_1`` with ``scan_en`` on their test
enable. In shift mode all three clock pads run at 25 MHz.

Each chain's scan input passes an AND gate with ``scan_en`` before its first flop. The ``clk`` tree reaches
its registers about 3.3 ns after the pad, while a scan input may change 1.0 ns after the clock, so shift-mode
hold needs about 1.6 ns of delay cells on that path at the slow corner. Without the gate the same pin also
reached the scan input in function, timed as a receive-bus crossing into ``clk`` with 8.695 ns, and the
delay cells took 1.1 ns more than that allowed (fourth pass, runs/fourth_pass.rst). With ``scan_en`` low the
gate holds the scan input at 0, so in function no bus pin reaches it.

The memory BIST runs March C- (10 operations per address over 512 addresses, 5,120 cycles) on all eleven
SRAMs at once through their BIST ports, which share the functional clock. A start is taken only while the
core datapath is held in reset, and SPI windows answer busy meanwhile, because BIST takes every port of every
macro.

Verification
------------

The reference model in ``model/`` follows the interface document and gives the bench its expected markers,
registers, counters and window contents. The chip-level bench in ``tb/`` is written from the interface
document, drives the pins only, and has at most twelve runs. The core latency from the receive FIFO read to
the transmit FIFO write is measured by a core-level test in ``tests/core/``.

RTL freeze
----------

The RTL is frozen at commit 71194e3. From there an RTL change needs a reason from a report, a review or a
failing test, and is recorded in ``runs/``. At freeze the design had 65,226 logic cells at ``NUM_GROUPS = 8``,
and 52% utilization of cells plus macros gave a core of 1,127.5 x 3,916.1 um (4,415,459 um2) inside a die of
1,888 x 4,680 um (``die_area_um2`` 8,835,840). The sign-off configuration holds the outline to these figures as
ceilings. The second pass on the same RTL synthesised to 62,300 logic cells and built a core of
1,115.5 x 3,916.1 um (4,368,400 um2) in a die of 1,876 x 4,680 um (8,779,680 um2), inside both ceilings.

One change has been made since. The bench's pointer and rate runs failed once the interface defined B3 for
a concatenation whose members are not all in CONC, and the path context, slot map, pointer interpreters and
POH block changed to follow it (runs/b3_rtl_change.rst). Layouts up to the fourth pass are built from the RTL
of commit 71194e3.

Release 1.1 changed the ``PLM`` rule, so that neither an accepted nor an expected C2 of ``0x01`` raises it. It
was made as an ECO on release 1.0's layout, with its RTL, model and bench changes kept as patches (runs/eco1.rst).
Those patches are now part of the sources, together with a bench case for ``PLM`` through LOP, so the RTL on
main carries release 1.1's function. Releases 1.0 and 1.1 are rebuilt from commit 98ddb8e
(runs/clean_signoff_levels.rst).

Release 2.0: power-recovery base
--------------------------------

Release 1.1 takes 199.6 mW at the peak workload. The pads take 71.4 mW, nearly all of it the transmit bus
driving 8 pF board loads, and that stays. Of the core's 128.2 mW, 108.6 mW is the clock of ``clk``: 54.9 mW in a
tree of ``sg13g2_buf_16`` cells and 53.7 mW in the clock pins of 12,902 flops, 7,756 of which sit in banks that
load in under 1% of cycles (runs/power_1_1.rst). Release 2.0 is a new base with a new mask set that takes this
clock power down. It keeps release 1.1's function, the pinout and pad order, the die height, the floorplan's
structure, the supply grid, the scan architecture and every target of release 1.0. Its own target is at most
130 mW at the peak workload by sign-off's power figure, against the study's estimate of 120.5 mW.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - item
     - release 2.0
   * - function
     - release 1.1's, from the sources on main; the bench and model stay unchanged through the release
   * - clock gates
     - inserted by synthesis in front of every bank of four or more flops that share an enable, in each domain
   * - gate cell
     - ``sg13g2_slgcp_1``, as in ``hopt_clock_gate``, with its test enable on ``scan_en``
   * - clock trees
     - ``sg13g2_buf_2``, ``buf_4`` and ``buf_8`` below the trunk, ``buf_4`` as sink-clustering buffer, no dummy
       loads
   * - trunks
     - the root buffer beside the ``clk`` pad and the top two levels as in release 1.0, at twice minimum width
   * - outline
     - core width derived again at 52% utilization from the gated netlist; height, pad order and supply pads
       unchanged
   * - spare cells
     - tied gates and scan flops, about 1% of the logic cells, spread over the core

Clock gates come from Yosys ``clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size 4``, run
before flop mapping. Flat synthesis gives one gate per enable however many flops it loads, and the tree
builder buffers each gated clock. Since the fanout limit of 8 also holds on clock nets, a gate's clock pin
leads its flops by the gate and the buffer levels under it. At the slow corner that is about 0.36 ns for a bank
of up to 8 flops, 0.63 ns for 9 to 64 and 0.95 ns for 65 to 512. An enable that passes a fixed 0.4 ns margin
can still miss after the tree. For example, an enable with 0.45 ns of slack on a 100-flop bank ends at
-0.14 ns. Each enable is therefore judged after the tree against its own bank's lead. A bank of over 64 flops
whose enable lacks that slack is split across gates of at most 64 flops, and an enable that still lacks it is
left ungated and listed by name with its slack. The study found three enables under 0.4 ns before any lead
(``u_regs/access_rdata``, ``u_regs/wdata`` and ``u_poh/compare_expected_c2``).

Some registers are never gated. The ``spi_miso`` data and enable registers are clocked from a short branch at
the root buffer so that the pin meets its 3.1 ns budget with 0.62 ns to spare. Behind a gate they would either
go back to full insertion, 6.51 ns against the 5.35 ns allowed, or stay on the root branch without their
enable. A flop with a synchronous reset is gated only where the reset is part of its enable, and the slot
map's own 64 gates stay as they are. The scan stage ties every new gate's test enable to ``scan_en``, so every
flop still shifts in ``shift`` mode, and sign-off proves the netlist against the RTL with ``scan_en`` at 0,
where a gate acts as an enable.

The smaller buffers and the gated branches make the tree less even, so skew and hold are judged after the tree
at every corner, and hold is repaired to at least release 1.0's +0.022 ns at the fast corner. Registers on port
paths stay within 2% of their clock's period of its mean arrival.

Release 1.0's core is 1,127.5 x 3,916.1 um with 1,570,190 um2 of cells and 758,854 um2 of macros, 52.7%.
Gating removes the hold multiplexer of each gated flop, and the smaller tree removes buffer area, about
190,000 um2 in all in the study, which would leave that core at about 48.4%. The pad-ring script sizes the core
for 52% from the synthesised cells, which then gives a width of about 1,050 um. A 2-port macro is 703 um wide
and needs 30 um of channel on each side, so about 173 um remains on each side. The north and south strips
beside the single-port columns, where the line-bus wires run, are checked for overflow again at global route.
The die stays within 8,836,000 um2.

Spare gates (NAND2, NOR2, inverters, a 2-input multiplexer and tie cells) and spare scan flops, inputs tied,
are spread over the core at a regular pitch after global placement, so that a later fix can be made in metal
only. Each group of spare flops has a spare ``buf_4`` beside it, input tied. A leaf of the tree already drives
eight sinks, and a distant leaf would add skew that no metal-only change can repair, so a used spare flop is
clocked through that buffer. Spare flops are not marked dont_touch, because that stops the tree builder.

Registers that load every cycle but change in under 1% of cycles (137 banks of four or more flops, about
10.4 mW in the study) get new enables in the RTL only if the target is missed after gates and trees. The gates
and the new tree are first judged on release 1.1's outline up to global route against the study's estimate,
then release 2.0 is built on its own outline to GDS and signed off.

