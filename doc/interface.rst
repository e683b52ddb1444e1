==========================================
Bangassou-MAC interface specification
==========================================

1 Overview
==========

Bangassou-MAC is the head-end MAC scheduler and OFDMA frame builder of a HINOC
network. It serves 64 terminals with eight service classes each, so it holds
512 queues. Queue ``q`` belongs to terminal ``q / 8`` and class ``q % 8``.

On every accepted window strobe the chip walks all 512 queues once, grants
bytes by deficit round robin under a per-queue token bucket, converts every
grant to tiles, packs the grants first-fit into a map of 16 subchannels by 32
slots, and sends the map to the PHY as 24-bit descriptors. Terminals report
their backlog through the PHY, and configuration arrives over the register
ring. Everything in this document is seen at the pads or through the register
ring, and is enough to build a self-checking testbench.

All times in core cycles refer to the core clock ``clk`` at 137.5 MHz
(7.2727 ns).

This document specifies revisions 1 and 2 of the chip. Revision 2 adds the
DESC_PEAK register (section 7.6) and has an ID of its own. Everything else is
the same in both revisions, and a rule that holds for one revision only says
so.

2 Signal pads
=============

The chip has 36 signal pads. The table lists them by side. Supply pads and pad
order are in the pad list.

================ ===== ======== =================================================
Pad              Side  Dir      Function
================ ===== ======== =================================================
rx_clk           west  in       PHY forwarded clock, 68.75 MHz, asynchronous to clk
rx_data[7:0]     west  in       Report bytes, sampled on the rising edge of rx_clk
rx_valid         west  in       rx_data holds a report byte
rx_strobe        west  in       Window strobe, one rx_clk cycle high
tx_clk           east  out      Forwarded clock, clk divided by two
tx_data[7:0]     east  out      Descriptor bytes
tx_valid         east  out      tx_data holds a descriptor byte
clk              north in       Core clock, 137.5 MHz (25 MHz in scan shift)
rst_n            north in       Chip reset, active low, asynchronous
ring_clk         north in       Register ring clock, 20 MHz, asynchronous to clk
ring_din         north in       Ring data in, sampled on the rising edge of ring_clk
ring_dout        north out      Ring data out, launched on the rising edge of ring_clk
scan_en          south in       Scan shift enable, 0 in functional mode
test_mode        south in       Test mode, 0 in functional mode
scan_in[3:0]     south in       Scan chain inputs
scan_out[3:0]    south out      Scan chain outputs
================ ===== ======== =================================================

The rules of this document, the loss-free report rate among them, hold for
``rx_clk`` and ``ring_clk`` within 0.1 % of their nominal frequencies in
either direction, and for ``rx_clk`` at exactly half the frequency of ``clk``
in any phase.

The port timing that the chip meets in functional mode is given in the next
table, against the clock at its pad.

=============================== ========== ==========================================
Ports                           Clock      Budget
=============================== ========== ==========================================
rx_data, rx_valid, rx_strobe    rx_clk     input delay 1.5 ns min, 6.5 ns max
tx_data, tx_valid               tx_clk     output delay 7.3 ns max, 0 ns min, 8 pF load
tx_clk                          (clk / 2)  8 pF load
ring_din                        ring_clk   input delay 2 ns min, 22 ns max
ring_dout                       ring_clk   12 ns clock-to-out, 2 ns hold, 10 pF load
=============================== ========== ==========================================

In scan shift mode every port is timed against ``clk`` at its pad, at the
40 ns shift period. The tester budgets are given in the next table.

=============================== ==========================================================
Ports                           Budget in shift mode
=============================== ==========================================================
scan_in, rx_data, rx_valid,     driven between 5 % and 40 % of the period after the edge
rx_strobe, ring_din
scan_out, ring_dout             strobed 40 % of the period before the next edge, 10 pF load
tx_data, tx_valid               strobed 10 % of the period before the next edge, 8 pF load
=============================== ==========================================================

The transmit registers launch at the falling edge of ``clk`` in every mode,
so their pads are strobed late in the shift cycle. In functional mode the
board ties ``scan_in`` low and holds ``scan_en`` and ``test_mode`` at 0.

3 Report input
==============

3.1 Byte stream
---------------

A report is four bytes on consecutive rising edges of ``rx_clk`` with
``rx_valid`` high. The byte count restarts whenever ``rx_valid`` is sampled low,
so a run of valid bytes yields one report for every four bytes, and a trailing
run of one to three bytes is discarded. The first byte holds bits [31:24].

3.2 Report format
-----------------

The report word has the following fields.

======== =========== ======================================================
Bits     Field       Meaning
======== =========== ======================================================
[31:24]  INDEX       Position of a descriptor in the map that the report names
[23]     PARITY      Parity (bit 0) of the number of the map that it names
[22:20]  CLASS       Service class whose backlog is reported
[19:16]  (reserved)  Ignored
[15:0]   BACKLOG     Bytes waiting in that class at the terminal
======== =========== ======================================================

The named descriptor identifies the terminal. A data grant gives
``QUEUE / 8`` and a report opportunity gives its TERMINAL field. The report
updates queue ``terminal * 8 + CLASS``, whichever class the descriptor granted.

3.3 Window strobe
-----------------

A strobe is a rising edge of ``rx_strobe`` as sampled on ``rx_clk``. The
strobe time of the latency figures is the ``rx_clk`` edge that first samples
``rx_strobe`` high. A report whose last byte is sampled on the same edge as a
strobe, or on an earlier edge, precedes that strobe.

A strobe is accepted when all of the following hold, and is otherwise ignored
and counted in STROBES_IGNORED:

* CONTROL.SCHED_ENABLE is 1;
* neither lane nor the profile memory is in its initialization sweep;
* no walk is in progress;
* no map is in progress (the last byte of the previous map's end-of-map
  descriptor has left the tx pads).

While the core is in reset, strobes are neither accepted nor counted. The
report FIFO holds four entries, and a strobe takes an entry of its own (its
marker). Reports at the full rate and strobes at least five ``rx_clk`` cycles
apart are never lost. A report or strobe that finds the FIFO full is lost and
counted in RX_OVERFLOW. A report and a strobe lost on the same ``rx_clk``
edge count as two losses. A lost strobe starts no map and counts only in
RX_OVERFLOW, not in STROBES_IGNORED. The
shortest interval between two accepted strobes is therefore the map time,
at most 2,100 core cycles. A host that sends a strobe every 2,200 core cycles
or more has every strobe accepted once the chip is configured.

3.4 Report acceptance
---------------------

Each accepted strobe starts map ``k`` (numbered from 0 after each core
reset). The map's descriptors are recorded in history bank ``k % 2``. A bank
is valid from the moment its map's end-of-map descriptor is formatted until
the strobe that reuses it. Reports are taken in the order of arrival, and
strobes keep their place among them: a report that precedes strobe ``k`` is
judged as if map ``k`` had not started.

A report is dropped and counted in REPORTS_UNMATCHED when the bank named by
PARITY is not valid, or when INDEX is not below that bank's descriptor count.
Otherwise the terminal is marked as heard (section 5.6), and the report is
dropped and counted in REPORTS_BUSY if the queue's lane is in its
initialization sweep. The rest are counted in REPORTS_ACCEPTED and reach the
lane, where the stale rule of section 5.4 applies.

4 Descriptor output
===================

4.1 Byte stream
---------------

Every descriptor is sent as three bytes, bits [23:16] first, on three
consecutive ``tx_clk`` cycles with ``tx_valid`` high. The PHY samples
``tx_data`` and ``tx_valid`` on the rising edge of ``tx_clk`` that follows the
one after which they changed. They change only within the quarter ``tx_clk``
period (one half ``clk`` period) after a rising edge of ``tx_clk``. While no
byte is sent, ``tx_valid`` is 0 and ``tx_data`` holds its last value.

4.2 Descriptor formats
----------------------

Three kinds of descriptor are sent. Data grants have bit 23 clear.

======== ====================== ======================== =========================
Bits     Data grant             Report opportunity       End of map
======== ====================== ======================== =========================
[23]     0                      1                        1
[22]     QUEUE[8]               0                        1
[21:14]  QUEUE[7:0]             [21:16] TERMINAL, 00     MAP[7:0] (map number)
[13:10]  SUBCHANNEL             SUBCHANNEL               0
[9:5]    SLOT (first slot)      SLOT                     [8:0] COUNT (bits [13:9]
[4:0]    LENGTH - 1 (tiles)     0                        are 0)
======== ====================== ======================== =========================

A map holds its data grants in placement order, then its report opportunities
in report-slot order, then one end-of-map descriptor whose COUNT is the number
of descriptors before it (at most 256). INDEX in a report counts from 0 at the
first descriptor of the map.

4.3 Latency
-----------

The first-grant latency runs from the strobe time to the ``clk`` cycle in
which the third byte of the map's first data grant appears at ``tx_data``.
It is at most 24 core cycles when the first queue in walk order is granted.
The full-map latency runs from the strobe time to the appearance of the third
byte of the end-of-map descriptor, and is at most 2,100 core cycles for a map
of 256 descriptors.

5 Scheduling
============

5.1 Queue state
---------------

Every queue has the state below. Widths are in bits. All arithmetic is
unsigned and saturates as stated.

=============== ===== =================================================================
Field           Width Meaning
=============== ===== =================================================================
BACKLOG         16    Backlog, from the last report or from the last write-back
REPORT_PARITY   1     Parity of the map named by the report that wrote BACKLOG
CHARGE          14    Bytes placed for the queue by the last walk
CHARGE_PARITY   1     Parity of the map of that walk
DEFICIT         16    DRR deficit, at most CAPS.DEFICIT_CAP
TOKENS          16    Token bucket, at most CAPS.TOKEN_CAP
QUANTUM         16    DRR quantum, bytes added per walk
RATE            16    Bytes of tokens added per walk
=============== ===== =================================================================

After every core reset, and after CONTROL.INIT, every queue has BACKLOG,
CHARGE, DEFICIT, TOKENS and both parities at 0, and QUANTUM and RATE from
DEFAULT_QUANTA.

Each lane sweeps its queues in increasing order, one queue per core cycle,
and takes QUANTUM and RATE from DEFAULT_QUANTA as it stands when it writes
each queue.

5.2 Walk order
--------------

Walk positions run from 0 to 511. Position ``p`` is queue
``(p % 2) * 256 + p / 2``, so lane 0 (queues 0 to 255) and lane 1 (queues 256
to 511) alternate. A walk visits the 512 positions once, in the order
``P, P+1, ..., 511, 0, ..., P-1``, where ``P`` is the start position
(START_POSITION, 0 after reset).

At the end of each walk, ``P`` becomes the position of the first request of
that walk that was refused because it did not fit or because the map already
held its data-grant limit. A request refused with CAP 0 is refused in every
position, so it leaves ``P`` alone. A walk without such a refusal leaves ``P``
unchanged.

5.3 Grant computation
---------------------

For each visited queue, in walk order, of map ``k``:

1. The effective backlog ``E`` is ``BACKLOG - CHARGE`` (0 if negative) when
   REPORT_PARITY differs from CHARGE_PARITY, else ``BACKLOG``.
2. ``TOKENS' = min(TOKENS + RATE, TOKEN_CAP)``.
3. When ``E`` is 0, ``DEFICIT' = 0``. Otherwise
   ``DEFICIT' = min(DEFICIT + QUANTUM, DEFICIT_CAP)``.
4. The grant is ``G = min(E, DEFICIT', TOKENS')``.
5. When ``G`` is 0 there is no request. When the terminal's profile has
   BYTES_PER_TILE 0 or SUBCHANNELS 0, there is no request and the queue is
   counted in NO_SUBCHANNEL.
6. Otherwise the queue requests ``L = min(ceil(G / BYTES_PER_TILE), CAP)``
   tiles, where CAP is the longest run of unreserved slots in any subchannel
   that the terminal may use (section 5.5). The request is refused when CAP is
   0, when the map already holds its data-grant limit, or when it does not fit
   (section 5.5). A refused request is counted in REFUSALS.
7. The placed bytes are ``PLACED = min(G, L * BYTES_PER_TILE)`` when the
   request was placed, and 0 otherwise.
8. Write-back: ``DEFICIT = DEFICIT' - PLACED``, ``TOKENS = TOKENS' - PLACED``,
   ``CHARGE = PLACED``, ``CHARGE_PARITY = k % 2``. When no report reached the
   queue since the walk read it (a report dropped by the stale rule does not
   count), also ``BACKLOG = E - PLACED`` and
   ``REPORT_PARITY = k % 2``.

Every visited queue is written back, placed or not, so CHARGE_PARITY always
holds the parity of the last walk.

5.4 Report write
----------------

An accepted report sets BACKLOG and REPORT_PARITY of its queue. A report whose
PARITY equals the parity of the current walk (the last one started), for a
queue that this walk has already read, is dropped and counted in
REPORTS_STALE. Such a report names a map two maps old, or the map of the last
walk itself, whose bank is valid from the formatting of its end of map. A
report of the last walk's own map is therefore dropped until the next strobe
(counted in REPORTS_ACCEPTED and REPORTS_STALE), so the PHY must deliver a
map's reports after the next strobe.

A report that reaches the lane before the walk reads its queue is used by
that walk. One that reaches it later is used by the next walk or dropped by
the stale rule. For a report that reaches the pins during a walk, which of the
two happens depends on the walk's progress, so the order between reports and
walk reads within one walk is free. The lane judges the stale rule against the
last walk that it has started, so a report that precedes a strobe at the pins
by less than the report path's latency can be judged against the new walk.
Reports whose last byte reaches the pins at least 40 core cycles before a
strobe, or after the walk has ended, give exact results.

5.5 Map and placement
---------------------

The map holds 16 subchannels (rows) of 32 slots. Every walk starts with the
reserved tiles loaded: every slot whose bit is set in BEACON_SLOTS, in every
subchannel, and the tile of every enabled report slot. All other tiles are
free.

The chip recomputes the reserved tiles and the longest free run of each row
(CAP in section 5.3) after every walk, and whenever BEACON_SLOTS or a
REPORT_SLOTn register changes while no walk is in progress. A recomputation
ends 15 core cycles after the one in which the write lands, or in which the
walk ended. A walk never waits for it. A walk that starts earlier runs on the
previous values, for its report opportunities too, and the next walk takes up
the registers. The walk of a strobe starts in the core cycle that ends at edge
``C + 2`` (``C`` as in section 7.6), so a write to these registers takes
effect as follows.

* A write that lands while no walk is in progress takes effect in the next
  walk when its landing cycle (section 7.6) ends at edge ``C - 14`` or
  earlier, and otherwise in the walk after, as the next item states.
* A write that lands during a walk takes effect in the next walk when that
  walk's strobe time comes at least 16 core cycles after the last byte of the
  previous map's end-of-map descriptor. An earlier strobe can leave it to the
  walk after.
* A write that leaves the register's value unchanged has no effect.

A CAPS write that lands during a walk applies in each lane from one queue of
the walk onward, which queue being free.

A request of ``L`` tiles is placed in one subchannel, in ``L`` consecutive free
slots. It goes to the lowest-numbered subchannel that the terminal may use and
that has such a run, at the lowest first slot of that subchannel. Its tiles
are then taken. The data-grant limit is 256 minus the number of enabled report
slots.

5.6 Polling
-----------

Each terminal has a silence count from 0 to 15 (0 after reset) and a heard
flag. At each accepted strobe, before the walk, every terminal's count becomes
0 if it was heard since the previous accepted strobe, or otherwise grows by
one up to 15, and the heard flags clear. A terminal with a non-zero
POLL_INTERVAL whose count is at least POLL_INTERVAL is eligible.

Eligible terminals are assigned to the enabled report slots in increasing slot
order. Terminals are taken in round-robin order, starting from the poll pointer
(0 after reset). Each assigned terminal gets a report opportunity in this map
and its count returns to 0, and the poll pointer moves to the terminal after
the last one assigned. Each report opportunity is counted in POLLS.

6 Register ring
===============

6.1 Frames
----------

The ring is a serial line clocked by ``ring_clk``. The idle line is 0. A frame
is 50 bits, sent most significant bit first, starting with a start bit of 1.
Frames may follow each other with no gap.

======== ========= =================================================================
Bits     Field     Meaning
======== ========= =================================================================
[49]     START     Always 1
[48:45]  HOPS      Chips to pass before the target
[44:43]  CMD       00 write, 01 read, 10 fetch, 11 reserved
[42]     DONE      Set by the target chip
[41:40]  STATUS    00 OK, 01 ERROR, 10 BUSY, 11 BAD; set by the target chip
[39:32]  ADDRESS   Register address
[31:0]   DATA      Write data, or read data in a fetch's reply
======== ========= =================================================================

The chip delays the ring by exactly 50 ``ring_clk`` cycles: the first bit of a
frame leaves ``ring_dout`` 50 cycles after it was sampled at ``ring_din``. A
frame with DONE set leaves unchanged. A frame with DONE clear and HOPS not 0
leaves with HOPS less one. A frame with DONE clear and HOPS 0 is for this chip.
It leaves with DONE set and STATUS as below, and a fetch's reply also carries
DATA. The other fields, and DATA in the reply to a write or a read, leave
unchanged.

6.2 Accesses
------------

Writes are posted and reads are split. A read starts the access and a later
fetch collects its data.

============== ================================ ======================================
Command        Core register (0x00 to 0x7F)     Ring register (0x80 to 0xFF)
============== ================================ ======================================
write          ERROR while the core is in       OK; written at once
               reset, BUSY while a core access
               is in progress (nothing done),
               else OK and the write is done
read           as for write; on OK the read     OK; the data is held at once
               starts
fetch          DATA is the held read data.      same
               STATUS is OK when the last read
               completed, BUSY while it is in
               progress, ERROR when the core
               was reset during it or no read
               was made since the ring reset
reserved CMD   BAD, nothing done                BAD, nothing done
============== ================================ ======================================

A core access through the ring completes within 1 microsecond, well inside
one frame. The memory access that a write to MEM_CMD starts can wait, as
section 7.3 states, and STATUS bit 5 shows it. A read refused with ERROR or
BUSY starts nothing, so a later fetch answers for the read before it. Unused
addresses read as 0 and ignore writes.

7 Registers
===========

7.1 Ring registers
------------------

The ring registers are in the ring clock domain and are reset only by the
``rst_n`` pad.

======== ============= ===== ======= ==========================================
Address  Name          Type  Reset   Fields
======== ============= ===== ======= ==========================================
0x80     RESET         RW    0       [0] CORE (1 holds the core in reset),
                                     [1] RX (1 holds the rx domain in reset)
0x81     RING_STATUS   RO    -       [0] core in reset, [1] rx domain in reset
                                     (by the pad, RESET.RX or RESET.CORE)
======== ============= ===== ======= ==========================================

7.2 Core registers
------------------

The core registers are in the ``clk`` domain and take their reset values on
every core reset.

======== ================== ===== ============= ===================================================
Address  Name               Type  Reset         Fields
======== ================== ===== ============= ===================================================
0x00     ID                 RO    see below
0x01     CONTROL            RW    0x00000001    [0] SCHED_ENABLE, [1] INIT (write 1 to rerun every
                                                initialization sweep; reads 0)
0x02     STATUS             RO    -             [0] lane 0 busy, [1] lane 1 busy, [2] profile sweep,
                                                each 1 while its sweep runs or waits to run (after
                                                a core reset, or an INIT write that waits for a
                                                walk) and 0 otherwise, during a walk too;
                                                [3] walk in progress, [4] map in progress,
                                                [5] memory access pending, [15:8] next map number
0x03     DEFAULT_QUANTA     RW    0x04000200    [15:0] QUANTUM, [31:16] RATE
0x04     CAPS               RW    0x20002000    [15:0] DEFICIT_CAP, [31:16] TOKEN_CAP
0x05     DEFAULT_PROFILE_LO RW    0x04000040    profile bits [31:0]
0x06     DEFAULT_PROFILE_HI RW    0x00FFFF00    profile bits [63:32]
0x07     BEACON_SLOTS       RW    0x00000001    bit n reserves slot n in every subchannel
0x08-0F  REPORT_SLOT0..7    RW    0             [9] ENABLE, [8:5] SUBCHANNEL, [4:0] SLOT
0x10     MEM_ADDR           RW    0             [11:9] TARGET, [8:0] INDEX
0x11     MEM_WDATA_LO       RW    0             write data [31:0]
0x12     MEM_WDATA_HI       RW    0             write data [63:32]
0x13     MEM_CMD            WO    -             1 read, 2 write, 0 and 3 start nothing (ignored while
                                                an access is pending); reads 0
0x14     MEM_RDATA_LO       RO    0             read data [31:0]
0x15     MEM_RDATA_HI       RO    0             read data [63:32]
0x16     START_POSITION     RO    0             [8:0] start position of the next walk
0x17     DESC_PEAK          RO    0             [8:0] highest descriptor FIFO occupancy, see 7.6
                                                (revision 2; unused in revision 1)
0x20-2B  counters           RO    0             [15:0], see 7.4; a write clears the counter
======== ================== ===== ============= ===================================================

ID holds a constant for each revision, given in the next table.

========= ============
Revision  ID
========= ============
1         0x4D414301
2         0x4D414302
========= ============

7.3 Memory access
-----------------

MEM_CMD starts an access to the entry that MEM_ADDR names. STATUS bit 5 is 1
until it completes. INDEX in the table is MEM_ADDR[8:0], of which a profile
uses bits [5:0] and a history entry bits [7:0]. A read of a 32-bit word sets
MEM_RDATA_HI to 0.

======= ======================== ======= =============================================
TARGET  Memory                   INDEX   Word
======= ======================== ======= =============================================
0       Quanta and rates         queue   [15:0] QUANTUM, [31:16] RATE
1       Backlog                  queue   [15:0] BACKLOG, [16] REPORT_PARITY,
                                         [30:17] CHARGE, [31] CHARGE_PARITY
2       Credit                   queue   [15:0] DEFICIT, [31:16] TOKENS
3       Profile                  [5:0]   64-bit profile of that terminal (section 7.5)
4, 5    History bank 0, 1        [7:0]   descriptor in [23:0] (read only); entries from
                                         the bank's COUNT upward hold no defined value,
                                         since the end of map is not recorded
6, 7    (none)                   -       a read returns 0, a write does nothing
======= ======================== ======= =============================================

Accesses to targets 0 to 3 wait while a walk is in progress or the memory is
in its initialization sweep, so a write made while no walk runs is used by
the next walk. An access made within 8 core cycles of an accepted strobe may
land before or after that walk. History reads wait while the formatter writes
that bank.

7.4 Status counters
-------------------

Every counter is 16 bits, saturates at 0xFFFF and is cleared by a write to its
address.

======== ===================== ======================================================
Address  Counter               Counts
======== ===================== ======================================================
0x20     STROBES_ACCEPTED      Accepted strobes
0x21     STROBES_IGNORED       Strobes ignored (section 3.3)
0x22     REPORTS_ACCEPTED      Reports passed to a lane
0x23     REPORTS_UNMATCHED     Reports that match no valid descriptor
0x24     REPORTS_BUSY          Reports for a lane in its initialization sweep
0x25     REPORTS_STALE         Reports dropped by the stale rule
0x26     GRANTS                Data-grant descriptors
0x27     REFUSALS              Refused requests
0x28     NO_SUBCHANNEL         Queues with a grant but no usable subchannel
0x29     POLLS                 Report-opportunity descriptors
0x2A     MAPS                  End-of-map descriptors sent
0x2B     RX_OVERFLOW           Reports and strobes lost at a full report FIFO
======== ===================== ======================================================

7.5 Terminal profile
--------------------

Each terminal has a 64-bit profile. After every core reset, and after
CONTROL.INIT, every profile equals DEFAULT_PROFILE.

======== =============== ============================================================
Bits     Field           Meaning
======== =============== ============================================================
[8:0]    BYTES_PER_TILE  Bytes carried by one tile at the terminal's modulation
[32:16]  RECIPROCAL      Must be ceil(65536 / BYTES_PER_TILE); other values give
                         undefined tile counts
[55:40]  SUBCHANNELS     Bit n allows subchannel n
[59:56]  POLL_INTERVAL   Frames of silence before a poll; 0 never polls
others   (reserved)      Write 0
======== =============== ============================================================

7.6 Descriptor FIFO peak
------------------------

In revision 2, DESC_PEAK holds in bits [8:0] the highest occupancy of the
descriptor FIFO since the last core reset or the last write to 0x17. Bits
[31:9] read 0. In revision 1, 0x17 is an unused address.

The occupancy in a core cycle is the number of descriptors of the map in
progress that have entered the FIFO and have not yet been taken by the
transmitter. Every descriptor enters, whether it is a data grant, a report
opportunity or the end-of-map descriptor, and also when it finds the FIFO
empty and goes straight to the transmit register. A descriptor enters and
leaves at rising edges of ``clk``, and counts in the cycles from its entry
edge up to its leave edge. The occupancy is at most 256, because a map has at
most 257 descriptors and its first descriptor has left by the time its third
enters.

At every rising edge of ``clk``, DESC_PEAK takes the occupancy of the cycle
that ends at that edge when a write to 0x17 lands in that cycle, or when that
occupancy exceeds DESC_PEAK. Otherwise it keeps its value. A write that meets
a new peak in the same cycle therefore gives the same value in either order.
The write data is ignored, and the write has no other effect. A read returns
the highest occupancy of the cycles from the landing cycle of the last write,
or from the end of the last core reset, up to the cycle before its own landing
cycle.

A core access through the ring lands in the core cycle that ends at the
fourth rising edge of ``clk`` after the next rising edge of ``ring_clk`` after
the one on which ``ring_din`` samples the frame's last bit. When the ring request's
synchronizer resolves late, the access lands one cycle later. The pads
therefore fix a write's landing cycle to within two cycles, and a simulation
with ideal clocks to within one.

DESC_PEAK and the occupancy are 0 after every core reset (``rst_n`` pad or
RESET.CORE), and an rx reset alone keeps both. A core reset abandons the map
in progress, so its descriptors no longer count. While the core is in reset,
accesses to 0x17 get the answer of every core register (section 6.2).

The edges at which descriptors enter and leave are given in the next table.
``P`` is the ``clk`` period. ``C`` is the first rising edge of ``clk`` after
the rising edge of ``rx_clk`` that follows the strobe time (section 3.3), or
the second when the strobe synchronizer resolves late. ``s`` is the walk step
that takes the grant's position and ``s_L`` the walk's last step. ``d`` is the
delay of the walk in cycles before step ``s``, ``d_L`` its delay up to its last
step. The map's ``n`` report opportunities are numbered ``j`` from 0 in map
order.

=================================== ============================================
Descriptor                          Edge
=================================== ============================================
Data grant of step ``s``            enters at ``C + (12 + s + d) P``
Report opportunity ``j``            enters at ``C + (14 + s_L + d_L + j) P``
End of map                          enters at ``C + (14 + s_L + d_L + n) P``
Every descriptor                    leaves half a period after its first byte
                                    appears at ``tx_data``, where ``tx_clk``
                                    falls
=================================== ============================================

The walk takes its positions in walk order (section 5.2) in steps of one core
cycle, starting with step 0. A step takes the next two positions, or only the
next one when both of them request or when one position is left. A position
requests when its grant ``G`` is not 0 (step 5 of section 5.3), whether the
request is then placed, refused or counted in NO_SUBCHANNEL.

The delay of a walk is 0 unless a step waits for a lane. A step waits while a
lane writes an accepted report ahead of a write-back (section 9), and after a
step that takes one position the next steps can wait for a lane's request
where requesting and silent positions are mixed. The pads do not fix these
waits, and they only make entries later. A walk that no report reaches during
the walk, and in which every position requests or none does, has no delay.

Whatever the delay, every descriptor enters at least one period before it
leaves, and in map order, at most one a cycle. A descriptor whose first byte
follows a pause in ``tx_valid`` found the FIFO empty and the transmitter idle.
It entered half a period before its first byte appeared when ``tx_clk`` rose
at its entry edge, and one and a half periods before when ``tx_clk`` fell
there.

8 Resets
========

8.1 Reset sources
-----------------

The chip has three clock domains with resets of their own: the core (``clk``),
the receive side (``rx_clk``) and the ring (``ring_clk``). The ``rst_n`` pad
resets all three asynchronously. The core and the ring are released on their
own clocks two cycles after the pad rises. The rx domain shares the report
crossing with the core, so it is released on ``rx_clk`` two cycles after the
core, and takes a strobe on the eighth ``rx_clk`` edge after the pad rises at
the latest, and a report byte from then on in a run of valid bytes that starts
after the release (section 8.2). The RESET ring register holds the core or the rx
domain alone, and a core reset holds the rx domain too.

The effect of each reset is given in the next table.

========================= ================================= ================================= ==================================
Effect                    rst_n pad                         RESET.CORE                        RESET.RX
========================= ================================= ================================= ==================================
Core registers, counters  reset values                      reset values                      kept
Queue state, profiles     swept after release               swept after release               kept
Walk and map in progress  abandoned                         abandoned                         continue
tx_clk, tx_valid, tx_data held low                          held low                          run
Report FIFO, strobe path  cleared                           cleared                           cleared after the core blocks it
rx pads                   ignored                           reports and strobes dropped       ignored
Ring                      ring_dout 0, frames lost          passes frames; core accesses get  passes frames
                                                            ERROR
========================= ================================= ================================= ==================================

8.2 After a reset
-----------------

After a core reset ends (pad or RESET.CORE), both lanes sweep their queue state
and the profile memory is loaded with DEFAULT_PROFILE. STATUS shows the lanes
busy for 257 core cycles from the core's release, and 259 from the cycle in
which an INIT write lands, and the profile sweep for 65 and 66 cycles. During
the sweep strobes are ignored and counted, reports for the lanes are dropped
and counted, and memory accesses wait. Register accesses through the ring are served from the first
cycle. The first map after a core reset is map 0, and both history banks are
invalid until their maps complete.

After an rx reset ends (pad, RESET.CORE or RESET.RX), the report FIFO and the
strobe path start empty. Strobes are taken at once. Reports are taken only
from a run of valid bytes that starts after the release, since the framing of
a run that began during the reset cannot be known, and the rest of a run that
the release cut is dropped without being counted. When an rx reset
clears the FIFO while an accepted strobe's history swap is still pending, the
swap is carried out at once, so the map in progress is recorded normally.

9 Requests that meet
====================

The outcome wherever two requests can meet on one address or resource is
given below.

==================================== ===================================================================
Case                                 Outcome
==================================== ===================================================================
Report and walk read, same queue     The report waits one cycle; the walk uses the old state
Report and write-back, same queue    The write-back keeps the report's BACKLOG and REPORT_PARITY
Report and charge on the write port  The report goes first, and the walk slows down
Memory access and walk               The access waits for the walk's end
Strobe during a walk, map or sweep   Ignored and counted
Strobe and report at one rx edge     The report precedes the strobe. At a full FIFO both are lost, and
                                     RX_OVERFLOW grows by 2
Ignored strobe                       Its place among reports has no effect on the history banks
Descriptor FIFO empty                The descriptor goes to the tx interface directly; order is kept
Descriptor FIFO full                 Cannot occur, since at most 257 descriptors are outstanding
Write to DESC_PEAK and a new peak    DESC_PEAK takes the occupancy of that cycle in either order
Ring write while a core access runs  BUSY, nothing done
CONTROL.INIT during a walk           The lanes and the profile memory sweep after the walk's last
                                     write-back, so the walk keeps the old profiles
DEFAULT_QUANTA write during a sweep  Each lane's queues from one queue upward take the new value
DEFAULT_PROFILE write during a sweep The profiles from one terminal upward take the new value
Counter clear and increment          The counter reads 0, and that increment is not counted
==================================== ===================================================================

10 Scan
=======

In scan shift mode ``test_mode`` and ``scan_en`` are 1 and ``clk`` runs at
25 MHz. Every flip-flop of the chip is on one of the four chains, from
``scan_in[n]`` to ``scan_out[n]``. In functional mode both inputs are 0, and
``scan_out`` follows the last flip-flop of its chain and carries no meaning.

While ``test_mode`` is 1, ``clk`` also clocks the rx and ring domains, and
the reset of every domain follows ``rst_n`` alone. A pulse on ``rst_n`` that
falls between two rising edges of ``clk`` therefore still resets the core and
abandons the map in progress, so no descriptor follows it. When ``test_mode``
falls, the core leaves reset on the second rising edge of ``clk`` after
``rst_n`` rose, as in functional mode. This holds even where ``test_mode``
falls before the first of those edges, and ``tx_clk`` then stays low on both
of them.
