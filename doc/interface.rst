Dauphin-HOPT interface
======================

Dauphin-HOPT sits between a framer and a packet mapper. It receives an STS-48/STM-16 signal on a 32-bit
telecom bus, finds the pointer and the SPE of each of the 48 STS-1 timeslots, monitors the high-order paths
(B3, C2, G1, J1 trace, H4 multiframe and sequence) and passes every byte through unchanged to a second 32-bit
telecom bus, which carries per-byte SPE and J1 markers. Software configures and reads it over SPI.

This document gives what is seen at the pins and in the registers. Sizes, clocking and the floorplan are in
the plan. Numbers that the testbench needs are given here once.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - clock
     - function
   * - ``rx_clk``
     - in
     -
     - receive clock, 77.76 MHz, forwarded by the framer
   * - ``rx_data[31:0]``
     - in
     - ``rx_clk``
     - receive bus, one word on every rising edge
   * - ``rx_j0``
     - in
     - ``rx_clk``
     - high for the word that carries the first J0 byte of a frame
   * - ``tx_clk``
     - in
     -
     - transmit clock, 77.76 MHz, frequency-locked to ``rx_clk``, of unknown phase
   * - ``tx_clk_out``
     - out
     -
     - ``tx_clk`` forwarded with the transmit bus
   * - ``tx_data[31:0]``
     - out
     - ``tx_clk_out``
     - transmit bus, one word on every rising edge
   * - ``tx_spe[3:0]``
     - out
     - ``tx_clk_out``
     - per byte lane, the byte belongs to an SPE
   * - ``tx_j1[3:0]``
     - out
     - ``tx_clk_out``
     - per byte lane, the byte is a J1 byte (``tx_spe`` high) or the J0 byte (``tx_spe`` low)
   * - ``clk``
     - in
     -
     - core clock, 115 MHz
   * - ``spi_sck``, ``spi_cs_n``, ``spi_mosi``
     - in
     - ``clk``
     - SPI slave, mode 0, SCK at most 10 MHz, sampled by ``clk``
   * - ``spi_miso``
     - out
     - ``clk``
     - SPI data out, high impedance from at most 3 core cycles after ``spi_cs_n`` rises until it falls again
   * - ``rst_n``
     - in
     -
     - chip reset, active low, asynchronous assert
   * - ``scan_en``
     - in
     -
     - scan shift enable, low in function
   * - ``test_mode``
     - in
     -
     - scan test mode, low in function

In function ``scan_en`` and ``test_mode`` are held low. With ``test_mode`` high the 16 scan chains take their
inputs from ``rx_data[15:0]`` and drive ``tx_data[15:0]``, and the reset synchronisers pass ``rst_n`` directly.

Telecom bus format
------------------

Both buses carry the same frame format. A frame is 9 rows of 4,320 bytes, sent row by row in the byte order
of an STS-48 signal, and each word carries four consecutive bytes. Byte lane k of a word is bits
``[31-8k:24-8k]`` and is first on the line when k is 0. Word n of a row (0 to 1079) carries bytes 4n to 4n+3 of
that row.

Byte position p in each group of 48 bytes carries STS-1 timeslot p (0 to 47). Timeslot p is therefore always
on lane p mod 4, in word slot ``w = p div 4`` of each group of 12 words. The first 36 words of each row
(144 bytes, three columns of 48) are transport overhead. The pointer bytes are in row 3: H1 of timeslot p is
byte p, H2 is byte 48+p and H3 is byte 96+p. The J0 byte of the frame is byte 96 of row 0, which is lane 0 of
word 24. Every other byte of a row is in the payload area. Payload column c (0 to 86) of timeslot p in a row
is byte ``144 + 48c + p``.

``rx_j0`` is high for exactly the word that carries the J0 byte. On the transmit bus the J0 byte is marked by
``tx_j1[0]`` high with ``tx_spe[0]`` low.

The output bytes equal the input bytes. Only the markers are added.

Paths and the slot map
----------------------

A path is one STS-1, STS-3c (VC-4), STS-12c (VC-4-4c) or STS-48c (VC-4-16c). The slot map gives each timeslot
its path type, and from the type its head timeslot follows:

.. list-table::
   :header-rows: 1

   * - type
     - code
     - timeslots of the path with head h
     - head of timeslot p
   * - STS-1
     - 0
     - h
     - p
   * - STS-3c, VC-4
     - 1
     - h, h+16, h+32 (h below 16)
     - p mod 16
   * - STS-12c, VC-4-4c
     - 2
     - every timeslot q with ``q mod 16 div 4`` equal to h div 4 (h is 0, 4, 8 or 12)
     - ``4 * (p mod 16 div 4)``
   * - STS-48c, VC-4-16c
     - 3
     - all 48
     - 0

STS-1 and STS-3c paths stay on one lane. STS-12c and STS-48c paths fill every lane of their words. Every
timeslot of a path must be given the same type. A path is known by its head timeslot, and its path
settings (expected C2, trace check, group membership) are those written at the head.

Software writes the map one word at a time, so during a change a timeslot can name a head whose own type is
still another. The timeslot then belongs to the path of the head that its own type gives. If that head is
itself a member of another path, the timeslot has no SPE. For example, with
timeslot 42 set to STS-12c while timeslot 8 is still an STS-1, timeslot 42 is a member of path 8, and
timeslots 40, 41 and 43 in the same words remain paths of their own.

A path may also be a member of virtual-concatenation groups. Each of the ``NUM_GROUPS`` groups (8 in this
design) has a 48-bit member mask, one bit per head timeslot. Any path of a group is a member, and a path may
belong to several groups.

Pointer interpretation
----------------------

Each head timeslot has a pointer interpreter that reads H1 and H2 once per frame. The 16-bit pointer word is
``{H1, H2}``: bits 15:12 are the new data flag (NDF), bits 11:10 the SS bits (ignored) and bits 9:0 the value,
whose odd bits 9, 7, 5, 3 and 1 are the I bits and whose even bits are the D bits. Each frame gives exactly
one of these indications, in this order of precedence:

.. list-table::
   :header-rows: 1

   * - indication
     - received pointer word
   * - AIS
     - ``0xFFFF``
   * - NDF enabled
     - NDF within one bit of ``1001`` and value 0 to 782
   * - increment
     - NDF within one bit of ``0110``, state NORM, at least 3 of the 5 I bits and at most 2 of the 5 D bits
       inverted against the active pointer
   * - decrement
     - as increment with the D and I bits exchanged
   * - normal
     - NDF within one bit of ``0110`` and value 0 to 782
   * - invalid
     - anything else

A normal indication whose value equals the active pointer is a repeat. One with another value is a new
pointer. The states and their changes are:

.. list-table::
   :header-rows: 1

   * - state
     - change
   * - NORM
     - NDF enabled: the value becomes the active pointer at once, and an NDF event is counted. Increment or
       decrement: the active pointer moves by one (modulo 783) and the event is counted, but only if at least
       3 frames have passed since the last change of the active pointer; otherwise the frame counts as
       invalid. Three new pointers in consecutive frames with one value: that value becomes active. Eight
       consecutive invalid frames: LOP. Three consecutive AIS frames: AIS.
   * - LOP
     - NDF enabled: NORM with that value. Three consecutive normal indications with one value: NORM with that
       value. Three consecutive AIS frames: AIS.
   * - AIS
     - NDF enabled: NORM with that value. Three consecutive normal indications with one value: NORM with that
       value. Eight consecutive invalid frames: LOP.

A consecutive count restarts on any frame that does not continue it and whenever the state changes. Reset puts
every interpreter in LOP with active pointer 0. A new active pointer takes effect at the H3 byte of the frame in
which it is decided.

"At least 3 frames" means three whole frames between the change and the adjustment, so after a change in frame
N the first adjustment that counts is in frame N+4. Acquisition, NDF and a new pointer are changes, and an NDF
is a change even when it repeats the active value. NDF events are counted only in NORM.

Timeslots that are not heads expect the concatenation indication (NDF ``1001`` within one bit and value
``0x3FF``). Three consecutive indications give CONC, eight consecutive frames without one (AIS aside) give
LOPC, and three consecutive AIS frames give AISC. An AIS frame restarts the count of frames without an
indication. These states are reported and do not change the marking, which follows the head.

A slot-map write that makes a head of a member timeslot, or the reverse, puts its interpreter in LOP or LOPC
from the next word, with its counts cleared and its active pointer kept, and its ``PATH`` word shows the new
role from then. At its H2 byte a head runs the pointer rules and any other timeslot the concatenation rules.

SPE and J1 marking
------------------

Payload offsets count the payload positions of a timeslot from the first payload byte of row 3: the byte in
row r and payload column c has offset ``87 * ((r + 6) mod 9) + c``, so rows 3 to 8 and then rows 0 to 2 of
the next frame give offsets 0 to 782. For a path in NORM with active pointer P:

- every payload byte of every timeslot of the path is an SPE byte, except in an increment frame, where the
  first payload byte of row 3 of each of its timeslots is a stuff byte and not SPE;
- in a decrement frame the H3 byte of each of its timeslots is an SPE byte;
- the J1 byte is the head's byte at offset P;
- the path overhead (POH) bytes are the head's bytes at offsets ``(P + 87k) mod 783`` for POH row k from 0
  to 8: J1, B3, C2, G1, F2, H4, Z3, K3, N1.

The stuff byte of an increment frame is never a J1 or POH byte, so an increment from 782 to 0 leaves that
frame without a J1 byte, and the next one is at offset 0 of the following frame. In a decrement frame the H3
byte takes the position just before offset 0 of the new pointer and carries the SPE byte that falls there: the
J1 byte after a decrement from 0, or POH row k when the pointer before the decrement was ``87 * (9 - k)``.

A path in LOP or AIS has no SPE, J1 or POH bytes, and neither has any path while frame alignment is lost.

A change of active pointer can bring two POH bytes of a head within 36 words of each other, for example the
J1 bytes at offsets 782 and 0 when the pointer moves from 782 to 0. The POH, J1 and H4 bytes wait in queues
that hold every byte that these rules can bring together, at one word per cycle, so none of the bytes that
this document stores is lost. A byte refused by a full queue would set the sticky bit ``QUEUE_OVERFLOW``.

Frame alignment
---------------

The core counts rows and words from ``rx_j0``. After reset it is out of alignment. The first ``rx_j0`` aligns
the count (that word is word 24 of row 0). While aligned, an ``rx_j0`` on another word realigns the count at
once, marks that word as the J0 byte and sets the sticky bit ``J0_SLIP``. Alignment is lost on the expected
J0 word of the third consecutive frame without ``rx_j0`` there, which sets the sticky bit ``LOA`` and leaves
that word unmarked. The two frames before it are still marked at the counted position. Losing or changing
alignment puts every head into LOP and every member timeslot into LOPC at once, with their counts cleared and
their active pointers kept. The next ``rx_j0`` aligns the count again. A receive reset and a datapath reset also
drop alignment, without setting ``LOA``.

The 12-bit frame counter moves at word 0 of row 0 while the count is aligned and holds otherwise. A datapath
reset clears it.

B3
--

The B3 of a path is the bitwise XOR of all SPE bytes of all its timeslots from a J1 byte up to the byte before
the next J1 byte. The value computed for one SPE is compared with the B3 byte (POH row 1) of the next SPE, and
the number of differing bits (0 to 8) is added to the path's B3 counter.

A path's sum is valid only if it covers a whole SPE. Reset, a core datapath reset, a change of active pointer
by NDF or new pointer, entry to or from LOP or AIS, loss of alignment and a write to the slot-map word of any
of the path's timeslots make the next J1 start a new sum and suppress the compare at the B3 byte that follows
it. Such an event also cancels a compare that is still waiting from the last J1. Justification keeps the sum
valid.

A concatenated path whose member has lost its concatenation indication has no B3 compare. Its other POH bytes
are processed as usual. The B3 of a path is compared only while every member timeslot of the path is in CONC. A member entering
or leaving CONC restarts the sum in the same way as the events above, and a sum started while a member is in
LOPC or AISC is never compared. The marking still follows the head. Since a head that joins another path
starts in LOPC, the path has no compare until that member has had three concatenation indications. In the
example of a slot-map change above, path 8 is not compared from the write of timeslot 42 until timeslot 42 has
reached CONC or left the path again, and then only after a whole SPE.

Path overhead
-------------

Every POH byte is stored in the live overhead memory. C2 is accepted when 5 consecutive C2 bytes carry one value.
A frame in which the path is not in NORM has no C2 byte and restarts the count. Once a C2 has been accepted,
``UNEQ`` is set when it is ``0x00``. ``PLM`` is set when the accepted C2 is not ``0x00``, differs from the
expected C2 of the path, and neither it nor the expected C2 is ``0x01``. That label (equipped,
non-specific) is sent by older equipment, and software sets it as the expected C2 of a path whose payload type
it does not check. For example, an accepted ``0x1B`` against an expected ``0x01`` gives no ``PLM``, and
``0x02`` against ``0x13`` does. Release 1.0 exempted only ``0x00`` and raised ``PLM`` in both cases with
``0x01``. ``PLM`` and ``UNEQ`` are evaluated at each C2 byte, so they follow a new expected C2 within one
frame. The RDI bits of G1 (bits 3:1) are accepted the same way, and ``RDI`` is bit 3 of the accepted value.
``PLM``, ``UNEQ`` and ``RDI`` hold through LOP, AIS and loss of alignment, and so do the accepted C2 and G1,
and a datapath reset clears them. The REI count of G1 (bits 7:4) is added to the path's REI counter when it is 1 to 8, and
values 9 to 15 count as 0.

Overhead words are laid out by word slot with a byte lane per path: POH row k of the path with head h is in
byte lane ``h mod 4`` of word ``12k + h div 4``. Byte lane k of a memory word is bits ``[31-8k:24-8k]``, as
on the bus. The live memory holds all nine rows. The accepted memory holds the accepted C2 in row 2 and the
accepted G1 byte with only bits 3:1 kept in row 3, and zero elsewhere.

Path trace
----------

Each path carries a 64-byte trace in its J1 bytes, one byte per frame, whose last two bytes are CR (``0x0D``)
and LF (``0x0A``). The trace index of a path moves by one per J1 byte and returns to 0 after a LF that follows a
CR, or after index 63. Either return ends a cycle. Each received byte is written to the received trace memory
and compared with the byte that it replaces and with the expected byte. The trace is accepted when the last
three cycles were full 64-byte cycles with the same bytes, and acceptance drops when a short or different cycle
ends. ``TIM`` is 0 while the path's trace check is disabled. Otherwise it is updated at the end of every cycle
with an accepted trace: set when the trace differs from the expected trace and cleared when it matches.

Trace byte i of the path with head h is in byte lane ``h mod 4`` of word ``12 * (i mod 32) + h div 4`` of
memory 0 (i below 32) or memory 1. The received and expected memories use the same layout.

Virtual concatenation
---------------------

H4 is decoded for every path whose ``SLOT`` bit 2 is set or that is in a group's member mask. For each such
path the H4 byte gives MFI1 in bits 3:0 and, in bits 7:4, MFI2 bits 7:4 when MFI1 is 0,
MFI2 bits 3:0 when MFI1 is 1, SQ bits 7:4 when MFI1 is 14 and SQ bits 3:0 when MFI1 is 15. The multiframe
number is ``MFI = 16 * MFI2 + MFI1`` (12 bits). The core counts frames in a 12-bit counter. At each H4 byte with
MFI1 equal to 15 the member's entry in the multiframe table is written with its SQ, its MFI and its phase, the
frame counter minus the MFI modulo 4096. MFI1 is not checked for sequence, and an entry uses the most recent
MFI2 and SQ nibbles. Words ``64 + h`` of the table hold the nibbles collected so far (bits 11:8 the SQ high
nibble, bits 7:0 MFI2).

Each group tracker reads the phases of its members and reports the differential delay, the largest phase
minus the smallest, each phase taken relative to that of the lowest-numbered member as a signed 12-bit
number, in frames. A result is valid once every member of the group has written its entry since the last
datapath reset or sweep, and a new result is ready within 4 frames after that. Bits 11:0 of a result that is not valid
hold no defined value. A group with no member reads 0
and not valid.

Counters
--------

Each path has five 32-bit counters that stop at ``0xFFFFFFFF``:

.. list-table::
   :header-rows: 1

   * - k
     - counter
   * - 0
     - B3 bit errors
   * - 1
     - REI count
   * - 2
     - pointer increments
   * - 3
     - pointer decrements
   * - 4
     - NDF events

Counter k of the path with head h is word ``48k + h`` of the live and snapshot memories. Writing 1 to
``CTRL.SNAPSHOT`` copies every live counter to the snapshot memory and clears it. Each increment is counted
exactly once, in the snapshot or in the next interval. ``STATUS.SNAPSHOT_BUSY`` is high until the copy ends,
and a snapshot request meanwhile is ignored. B3 and REI increments wait in a queue of 64 entries, and pointer
events in one flag per path and counter until the queue has room. The snapshot copy uses only the cycles
that the queue leaves free, so the queue does not fill for any input that this document allows. If it were
full, a B3 or REI increment would be lost and the sticky bit ``CNT_OVERFLOW`` set. Pointer events are never
lost.

SPI
---

SPI is mode 0. MOSI is sampled on the rising edge of SCK, and MISO changes after the falling edge. A transfer
starts when ``spi_cs_n`` falls and ends when it rises. It begins with a command byte, ``0x02`` for a write and
``0x03`` for a read, followed by a 16-bit word address. A write then carries 32 data bits, and the write takes
place after the last of them. A read has 8 dummy bits, and then ``spi_miso`` carries the 32-bit word. All
fields go most significant bit first. Other commands are ignored until ``spi_cs_n`` rises, and a transfer that
ends early has no effect. ``spi_miso`` is low outside the data bits of a read and is high impedance from
at most 3 core cycles after ``spi_cs_n`` rises until ``spi_cs_n`` falls again. ``spi_miso`` changes within 3 core cycles after the falling edge of SCK. Bits after the
64th of a transfer are ignored. ``spi_cs_n`` falls at least 10 ns before the first rising edge of SCK, rises
after the last falling edge, and stays high for at least 20 ns between transfers.

The dummy byte lasts 800 ns at 10 MHz, which is 92 core cycles. A read of a memory window waits at most 64
core cycles for its port, and the plan derives that bound.

Registers
---------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - content
   * - ``0x0000``
     - ``ID``
     - R
     - ``0x484F5054``
   * - ``0x0001``
     - ``CTRL``
     - RW
     - bit 0 ``DP_RESET`` (core datapath held in reset while 1), bit 1 ``RX_RESET``, bit 2 ``TX_RESET``,
       bit 4 ``BIST_START`` (write 1, reads 0), bit 5 ``SNAPSHOT`` (write 1, reads 0)
   * - ``0x0002``
     - ``STATUS``
     - R
     - bit 0 ``ALIGNED``, bit 1 ``RX_CLK_LOST``, bit 2 ``TX_CLK_LOST``, bit 3 ``TX_CENTRED``, bit 4
       ``BIST_BUSY``, bit 5 ``BIST_DONE``, bit 6 ``BIST_FAIL``, bit 7 ``SWEEP_BUSY``, bit 8
       ``SNAPSHOT_BUSY``, bit 9 ``TRACE_REWRITE``
   * - ``0x0003``
     - ``STICKY``
     - R, write 1 to clear
     - bit 0 ``LOA``, bit 1 ``J0_SLIP``, bit 2 ``RX_OVERFLOW``, bit 3 ``TX_UNDERFLOW``, bit 4 ``TX_OVERFLOW``,
       bit 5 ``WINDOW_BUSY``, bit 6 ``BIST_REJECTED``, bit 7 ``CNT_OVERFLOW``, bit 8 ``RX_CLK_LOSS``, bit 9
       ``TX_CLK_LOSS``, bit 10 ``QUEUE_OVERFLOW``
   * - ``0x0004``
     - ``BIST_RESULT``
     - R
     - bit n set when memory n failed (order of the memory windows below, context memories 9 and 10)
   * - ``0x0100 + t``
     - ``SLOT[t]``
     - RW
     - bits 1:0 path type, bit 2 virtual-concatenation member, bit 3 trace check enable, bits 15:8
       expected C2 (t from 0 to 47)
   * - ``0x0180 + 2g``
     - ``GROUP_LO[g]``
     - RW
     - member mask of group g, head timeslots 0 to 31
   * - ``0x0181 + 2g``
     - ``GROUP_HI[g]``
     - RW
     - bits 15:0, member mask of group g, head timeslots 32 to 47
   * - ``0x0200 + t``
     - ``PATH[t]``
     - R
     - bits 1:0 pointer state (0 NORM, 1 LOP, 2 AIS), bits 3:2 concatenation state (0 CONC, 1 LOPC, 2 AISC),
       bit 4 ``PLM``, bit 5 ``UNEQ``, bit 6 ``RDI``, bit 7 ``TIM``, bit 8 trace accepted, bits 25:16 active
       pointer
   * - ``0x0280 + g``
     - ``DELAY[g]``
     - R
     - bits 11:0 differential delay in frames, bit 16 result valid

A head's ``PATH`` word reads 0 in bits 3:2. A member timeslot's ``PATH`` word holds only its
concatenation state. Bits without a field, ``GROUP`` and ``DELAY`` words at or above ``NUM_GROUPS``, and unused
addresses read 0 and ignore writes. An access to an unused address has no other effect. Reset values are 0, so
every timeslot starts as an STS-1 with no check enabled. The memory windows are:

.. list-table::
   :header-rows: 1

   * - n
     - address
     - memory
     - access
   * - 0
     - ``0x1000`` to ``0x10FF``
     - live overhead
     - R
   * - 1
     - ``0x1100`` to ``0x11FF``
     - accepted overhead
     - R
   * - 2
     - ``0x1200`` to ``0x12FF``
     - multiframe table, word t: bits 31:24 SQ, 23:12 MFI, 11:0 phase
     - R
   * - 3, 4
     - ``0x2000`` to ``0x21FF``, ``0x2200`` to ``0x23FF``
     - received trace 0 and 1
     - R
   * - 5, 6
     - ``0x3000`` to ``0x31FF``, ``0x3200`` to ``0x33FF``
     - expected trace 0 and 1
     - RW
   * - 7
     - ``0x4000`` to ``0x40FF``
     - snapshot counters
     - R
   * - 8
     - none
     - live counters
     -

The path-context memories (9 and 10) have no window.

Shared resources and order
--------------------------

Where two requests can meet on one address or resource, the outcome is as follows.

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - datapath queue and SPI on one memory
     - The queue and SPI alternate at the end of each queue operation. SPI waits at most two cycles, also
       on the snapshot memory during a copy.
   * - snapshot copy and counter increments
     - Each copy step and each increment is one read-modify-write, and they never interleave on one word.
       Increments go first, and the copy takes the free cycles. An increment before the copy reaches its word
       is in the snapshot, a later one in the next interval.
   * - expected-trace write and the checker
     - The checker compares each byte with either the old or the new word. Software disables the trace check
       of a path while it rewrites the expected trace.
   * - slot-map write and traffic
     - The write takes effect from the next word. The B3 sums of the old and the new path restart without a
       compare, as above. A C2 or J1 byte that still waits in its lane queue at the write is judged against
       the new expected C2 and trace check.
   * - BIST and traffic
     - ``BIST_START`` is taken only when ``CTRL.DP_RESET`` was already 1 before the write and stays 1 in it,
       and BIST is not running. Otherwise it is ignored and sets ``BIST_REJECTED``. The datapath stays held
       until BIST ends, even if ``DP_RESET`` is cleared meanwhile.
   * - BIST or clearing sweep and SPI
     - While BIST or the sweep runs or waits to run, a window read returns 0, a window write is dropped, and
       both set ``WINDOW_BUSY``. Registers answer as usual. While ``DP_RESET`` is held, the windows keep
       their contents and answer, and the sweep runs when it is released.
   * - sticky event and its write-1-to-clear
     - A sticky bit whose event comes in the cycle of the clearing write stays set.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - source
     - effect
   * - chip
     - ``rst_n``
     - Everything, configuration included. The clearing sweep then writes zeros to all eleven memories and
       sets ``STATUS.TRACE_REWRITE``.
   * - receive
     - ``CTRL.RX_RESET`` or loss of ``rx_clk``
     - Empties the receive FIFO, both pointer sets together. The core loses alignment and waits for the next
       ``rx_j0``. The receive bus is ignored until the reset ends. ``PLM``, ``UNEQ`` and ``RDI`` are kept, as through a loss
       of alignment.
   * - transmit
     - ``CTRL.TX_RESET`` or loss of ``tx_clk``
     - Empties the transmit FIFO. The bus and markers are low until the FIFO has recentred.
   * - core datapath
     - ``CTRL.DP_RESET``
     - Clears the pipeline, pointer states, B3 sums, alignment, path status and counters, and keeps
       configuration, SPI and the expected traces. When it ends, the clearing sweep writes zeros to every
       memory except the expected traces. The receive FIFO is still read and its words are dropped, so
       ``RX_OVERFLOW`` is not set.

A clock is lost after 16 core cycles without an edge of it, and back after 16 of its own rising edges with no such
gap between them. A clock is taken as present at reset. The first two rising edges of a line clock after a chip
reset release the monitor's own reset synchroniser and are not counted, so a clock that is stopped through a chip
reset is back on its 18th rising edge. The loss sets ``RX_CLK_LOSS`` or ``TX_CLK_LOSS``, and the domain's reset
is released once the clock is back.
After BIST, the clearing sweep writes zeros to all eleven memories and sets ``STATUS.TRACE_REWRITE``, which
a write of any expected-trace word clears.

The transmit FIFO holds 16 words. Its read side starts once the FIFO holds 8 and then sends one word per
period of ``tx_clk``, and ``TX_CENTRED`` is high while it sends. In normal operation ``tx_clk`` is locked to
``rx_clk`` and the fill stays near 8. When the fill reaches an end, the FIFO recentres. An underflow sets
``TX_UNDERFLOW`` and loses no word, and the bus is low while the FIFO refills to 8. An overflow sets
``TX_OVERFLOW`` alone. The write side then drops words while the read side discards the words that the FIFO
holds, and the write side resumes only when the read side answers that it has finished. No word is written
meanwhile, so the read side stops discarding within a bounded time whatever the rate of ``tx_clk``, and then
waits for 8 words again. A receive reset, a loss of ``rx_clk`` and a datapath reset stop the writes, so each
ends in an underflow (``TX_UNDERFLOW``) unless the FIFO is already recentring.

While ``tx_clk`` runs slower or faster than ``rx_clk`` by more than the FIFO absorbs, the FIFO recentres in this
way whenever its fill reaches an end, and the interval grows as the difference shrinks. When lock returns, the
FIFO keeps its fill. A recentre in progress then ends as usual, so words leave in order within 34 periods unless
the fill was left within a word of an end. In that case one more recentre can follow, at a time that depends
on the phase of ``tx_clk`` and has no bound, after which the fill stays near 8 and no word is lost. The figures below are in periods of ``tx_clk``, and x% slow or fast means a
``tx_clk`` period x% longer or shorter than the line period. Each recentre passes a synchroniser, so an
interval seen at the pins can be a period longer or shorter at each end than the table gives. After a fast
``tx_clk`` the last recentre is an underflow, which loses no word, so words stay in order and only the bus low
time of that recentre is added.

.. list-table::
   :header-rows: 1

   * - event
     - figure
   * - bus low after an underflow
     - 8 to 10 periods from 0.5% to 20% fast (9 at 5%)
   * - read side discarding after an overflow
     - 16 to 19 periods, for ``tx_clk`` from 0.5% slow to a third of the line rate, and after a pause
   * - first word out after an overflow
     - at most 34 periods, for ``tx_clk`` up to half the line rate
   * - words lost by an overflow at the line rate
     - 33 to 35 within 5% of the line rate, and a pause of ``tx_clk`` adds the words that arrive during it
   * - interval between overflows, ``tx_clk`` slow
     - 113 to 123 periods at 5%, 399 to 426 at 1%
   * - interval between underflows, ``tx_clk`` fast
     - 178 to 185 periods at 5%, 780 to 808 at 1%

The receive FIFO holds 16 words. When it is full, arriving words are dropped and ``RX_OVERFLOW`` is set, and the
words that it holds still come out in order, each once. It covers a stopped core clock for 12 more receive
cycles before ``RX_OVERFLOW``, but a stop of more than 8 receive cycles empties the transmit FIFO, and the
backlog then overflows it and loses words.

Memory BIST
-----------

Writing ``BIST_START`` while ``DP_RESET`` is 1 runs March C- on all eleven memories in parallel through their
BIST ports, in 5,125 cycles. ``BIST_BUSY`` is high meanwhile. At the end ``BIST_DONE`` is set,
``BIST_RESULT`` gives the failing memories and ``BIST_FAIL`` is their OR. A run that is taken clears
``BIST_DONE``, ``BIST_FAIL`` and ``BIST_RESULT``.
