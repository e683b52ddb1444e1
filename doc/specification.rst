=====================================
Bangassou-MAC design specification
=====================================

1 Design
========

Bangassou-MAC is built in IHP SG13G2 as one chip in a 56-lead QFN, with a core
clock of 137.5 MHz. Its behaviour at the pads and registers is specified in
the interface specification. This document gives the plan that implements it:
levels, units, memories, clocks, the floorplan and the power and test plans.

2 Levels and units
==================

The chip has two sign-off levels. ``mac_chip`` is the top, with the pad ring.
``sched_lane`` is a hardened partition placed twice: ``u_lane0`` for queues 0
to 255 at the north, in R0, and ``u_lane1`` for queues 256 to 511 at the south,
mirrored (MX). The lane has no parameter and does not know its index, since the
top adds the lane bit to queue numbers.

The units are listed in data-flow order in the next table.

============== ================ =========== ==========================================================
Unit           Module           Clock       Function
============== ================ =========== ==========================================================
Receive        rx_if            rx_clk, clk Captures bytes, assembles reports, report FIFO into clk,
                                            fast strobe synchronizer
Report         report_rx        clk         History lookup and checks, routing to the lanes,
receiver                                    strobe marker decisions, history bank swap
Lane           sched_lane       clk         Queue-state sweep, report writes, walk, DRR and token
                                            arithmetic, write-back after the verdict
Lane merge     lane_merge       clk         Walk start and order, one request per cycle to the
                                            converter, verdicts back in order, start position
Tile converter tile_conv        clk         Profile memory and read-ahead, bytes to tiles, run cap
Frame packer   frame_packer     clk         512-bit map in flip-flops, first-fit placement
Polling        poll_ctrl        clk         Silence counts, report-opportunity assignment
Formatter      desc_fmt         clk         History banks, descriptor FIFO with bypass, end of map
Transmit       tx_if            clk         Three bytes per descriptor, falling-edge launch, tx_clk
Ring           ring_if          ring_clk    Frame delay line, decode, ring registers, core handshake
Configuration  cfg_regs         clk         Core registers, counters, memory access sequencing
============== ================ =========== ==========================================================

SRAMs, clock gates, clock muxes, synchronizers and reset synchronizers are
used only through the wrappers ``sram_2p_256x32``, ``sram_1p_256x32``,
``sram_1p_64x64``, ``clock_gate``, ``clock_mux``, ``sync_2ff`` and
``reset_sync``.

3 Memories
==========

The ten SRAMs are the kit's macros. Each port has one owner, and no two ports
ever access one address in the same cycle, because the two-port macro has no
conflict handling.

================== ================================ ======= ==============================================
Instance           Macro                            Level   Port use
================== ================================ ======= ==============================================
u_backlog_ram      RM_IHPSG13_2P_256x32_c2_bm_bist  lane    A: walk read. B: report writes (bit mask) and
                                                            write-backs
u_credit_ram       RM_IHPSG13_2P_256x32_c2_bm_bist  lane    A: walk read. B: write-back
u_rate_ram         RM_IHPSG13_1P_256x32_c2_bm_bist  lane    Walk read; configuration between walks
u_profile_ram      RM_IHPSG13_1P_64x64_c2_bm_bist   top     Read-ahead for each lane; configuration between
                                                            walks
u_history_ram0, 1  RM_IHPSG13_1P_256x32_c2_bm_bist  top     One written by the formatter, the other read
                                                            by the report receiver
u_desc_ram         RM_IHPSG13_2P_256x32_c2_bm_bist  top     A: formatter write. B: transmit read
================== ================================ ======= ==============================================

Read data leaves a macro 5.3 ns after its clock at the slow corner, so every
DOUT bit is registered by a flip-flop at the macro with no logic in between.
A_DLY and B_DLY are tied to 1 and the BIST pins are tied inactive.

Each enable pin is asserted only in a cycle whose access is needed, and no
enable is asserted while ``scan_en`` is 1. In the kit's typical Liberty a
port whose MEN is low still draws 0.30 pJ a clock edge while REN is high and
0.50 pJ while WEN is high (0.25 and 2.59 pJ on the 64 x 64 macro), against
26 to 50 pJ for a read or a write. REN and WEN are therefore raised only together
with MEN. Each owner decodes its enables from registers of the same cycle,
and the wrapper adds one gate for ``scan_en``. A_WEN and B_REN of the two-port macros
are tied to 0. The rule of each pin is given in the next table.

================== ==== ======== ===============================================================
Instance           Port Pin      Asserted for
================== ==== ======== ===============================================================
u_backlog_ram      A    MEN, REN Walk read of each step, configuration read of target 1
u_backlog_ram      B    MEN, WEN Sweep, report write, backlog write-back, configuration write of
                                 target 1
u_credit_ram       A    MEN, REN Walk read of each step, configuration read of target 2
u_credit_ram       B    MEN, WEN Sweep, credit write-back after the verdict, configuration write
                                 of target 2
u_rate_ram         A    MEN      Walk read, sweep, configuration access of target 0
u_rate_ram         A    WEN      Sweep, configuration write
u_rate_ram         A    REN      Walk read, configuration read
u_profile_ram      A    MEN      Sweep after a reset or INIT, never during the reset, read of
                                 the current and next terminal of each lane up to the lane's
                                 last terminal unless the lane's registers hold the word,
                                 configuration access
u_profile_ram      A    WEN      Sweep, configuration write
u_profile_ram      A    REN      Terminal read, configuration read
u_history_ram0, 1  A    MEN      Copy write of the bank being built, report lookup, register
                                 read
u_history_ram0, 1  A    WEN      Copy write
u_history_ram0, 1  A    REN      Report lookup, register read
u_desc_ram         A    MEN, REN Refill of the transmit register, history copy
u_desc_ram         B    MEN, WEN Every data grant and report opportunity, and the end-of-map
                                 descriptor unless it bypasses to the transmit register
================== ==== ======== ===============================================================

A lane's 256 steps cover 32 terminals when its first step is a multiple of 8
and 33 otherwise, so each lane's converter counts the terminals that are
still to be read ahead from the walk start. A bypassing end-of-map
descriptor keeps its FIFO slot unwritten, since only the refill and the
history copy read the FIFO and the copy stops at the map's last data grant
or report opportunity. The profile of a terminal whose eight steps give no
grant is still read ahead, because the converter needs it in the cycle after
the merge takes the terminal's first grant, which is before the merge can
know that no grant comes.

Each lane keeps two profile words in registers, the current terminal's and
the next terminal's. With each word the converter keeps the terminal it
belongs to and whether the macro still holds the same word. A write to that
address, a sweep, and a write to any address in the two cycles between a
read and its landing each clear the second mark. An advance that makes no
read-ahead leaves the next register with its word. At a walk start, a lane's read of its
first terminal is not made when either register holds that terminal's word
as the macro has it. When only the next register holds it, the word is
copied into the current register at the strobe's edge. The lane's read of
its second terminal is not made when the next register holds that word. A
read that is not made keeps its cycle in the order of reads, so
``profile_ready`` and the walk's first grant come in the same cycles as
with the read. When a terminal read is still in flight at the strobe, every
read of the walk start is made.

4 Lane ports
============

All lane outputs are driven by flip-flops and all inputs are captured by
flip-flops at the lane's edge. The ports are grouped by prefix.

==================== ===== ===== ==================================================================
Port                 Dir   Bits  Function
==================== ===== ===== ==================================================================
clk                  in    1     Core clock
rst_n                in    1     Core reset, active low, released synchronously to clk
test_mode            in    1     Scan test mode
scan_en              in    1     Scan shift enable, opens every clock gate
scan_in              in    2     Chain segment inputs
scan_out             out   2     Chain segment outputs (0 in the RTL)
walk_start           in    1     Start a walk (one cycle)
walk_first_step      in    8     First step of the walk
walk_parity          in    1     Parity of the map of the walk
walk_init            in    1     Start the initialization sweep (one cycle)
walk_quantum         in    16    Default quantum for the sweep
walk_rate            in    16    Default rate for the sweep
walk_deficit_cap     in    16    DEFICIT_CAP
walk_token_cap       in    16    TOKEN_CAP
walk_busy            out   1     Initialization sweep in progress (1 from reset)
walk_active          out   1     Walk in progress: from walk_start until the last write-back
rpt_valid            in    1     Report for this lane
rpt_ready            out   1     Report taken
rpt_queue            in    8     Queue within the lane
rpt_backlog          in    16    BACKLOG
rpt_parity           in    1     REPORT_PARITY
rpt_stale            out   1     A report was dropped by the stale rule (one cycle)
req_valid            out   1     Result of one walk step
req_ready            in    1     The merge has room (a request may still arrive two cycles after it falls)
req_step             out   8     Queue within the lane
req_bytes            out   16    Grant G, 0 when there is no request
vrd_valid            in    1     Verdict for the oldest request
vrd_bytes            in    16    PLACED
cfg_valid            in    1     Memory access
cfg_ready            out   1     Access taken (waits for sweep and walk)
cfg_write            in    1     Write
cfg_target           in    2     0 quanta and rates, 1 backlog, 2 credit
cfg_index            in    8     Queue within the lane
cfg_wdata            in    32    Write data
cfg_rvalid           out   1     Read data valid (one cycle)
cfg_rdata            out   32    Read data
==================== ===== ===== ==================================================================

Every step of a walk gives one request, placed or not, so the merge receives
exactly 256 requests from each lane and returns exactly 256 verdicts, in
order. A lane issues a new queue read only while its in-flight entries leave
room, so ``req_ready`` back-pressure never loses a step.

5 Internal interfaces at the top
================================

5.1 Walk control
----------------

``lane_merge`` owns the walk. It takes the synchronized strobe event from
``rx_if`` and decides at once whether it is accepted. To meet the first-grant
budget the lanes' ``walk_start`` is driven from the synchronizer's last
flip-flop, gated by the registered busy state, with no register of its own.
The merge reports ``strobe_accepted`` and ``strobe_ignored`` as one-cycle
pulses, keeps the map number and the start position, and gives the walk's
results to the formatter. The start position follows only refusals of a
request with a length, since a request refused with CAP 0 (``conv_length``
0) is refused wherever the walk starts.

``frame_packer`` keeps two copies of the slot registers. The live copy and
``row_runs`` belong together and change only at the end of a recomputation,
which runs after every walk and whenever the registers differ from the
snapshot while no walk runs. It loads the reserved tiles into the map in 8
cycles (the beacons share the first cycle with report slot 0), searches each
row's longest free run into a copy of its own in 6, and then commits the
snapshot and the runs as the live pair. A walk start aborts a recomputation
that has not committed, and the map loads the live tiles again in 8 cycles.
The first placement of a walk reads the map 9 cycles after the walk start at
the earliest, so the walk never waits, and the packer asserts that no
placement meets an unloaded map. ``poll_ctrl`` takes the walk's report slots
from the live copy, so the report opportunities always sit on reserved tiles.

The signals between the packing units (``lane_merge``, ``tile_conv``,
``frame_packer``) and the other top units are listed in the next table.

====================== ===== ===== ===================================================================
Signal                 Dir   Bits  Function
====================== ===== ===== ===================================================================
strobe_event           in    1     Synchronized strobe (one cycle), from rx_if
map_active             in    1     The previous map has not left the tx pads, from tx_if
sched_enable           in    1     CONTROL.SCHED_ENABLE
init_request           in    1     CONTROL.INIT write (one cycle); the reset also starts a sweep
beacon_slots           in    32    BEACON_SLOTS
report_slots           in    80    REPORT_SLOT0..7, 10 bits each
walk_report_slots      out   80    Live copy of the report slots, for poll_ctrl
default_profile        in    64    DEFAULT_PROFILE
pcfg_*                 both  -     Profile memory access, same protocol as the lane's ``cfg_``
strobe_accepted        out   1     One cycle
strobe_ignored         out   1     One cycle
map_number             out   8     Number of the current map (its parity is bit 0)
walk_active            out   1     A walk is in progress
walk_done              out   1     Last verdict of the walk given (one cycle)
start_position         out   9     START_POSITION
profile_busy           out   1     Profile sweep in progress
grant_valid            out   1     A data grant was placed
grant_desc             out   24    Its descriptor
count_refusal          out   1     One cycle per refused request
count_no_subchannel    out   1     One cycle per NO_SUBCHANNEL event
poll_interval_*        out   -     Profile writes, for the poll controller's copy of POLL_INTERVAL
====================== ===== ===== ===================================================================

5.2 Reports and history
-----------------------

``rx_if`` gives ``report_rx`` a FIFO read port of 33-bit entries (a marker
flag and the report word) and the strobe event. ``report_rx`` reads the on-air
history bank through ``desc_fmt``, which owns both history macros, the bank
valid flags and counts, and the descriptor FIFO. ``report_rx`` asks
``desc_fmt`` to swap banks when it takes an accepted strobe's marker.

6 Clocks and modes
==================

The clocks are named after their source ports.

========== ================================ =========== ===========================
Clock      Source                           Period      Relation
========== ================================ =========== ===========================
clk        pad clk (north)                  7.2727 ns   Core clock, func mode
tx_clk     port tx_clk, clk divided by 2    14.5454 ns  Forwarded with tx data
rx_clk     pad rx_clk (west)                14.5454 ns  Asynchronous to clk
ring_clk   pad ring_clk (north)             50 ns       Asynchronous to clk
clk        pad clk, shift mode              40 ns       Scan shift, every flip-flop
========== ================================ =========== ===========================

In shift mode ``test_mode`` and ``scan_en`` are 1, the rx_clk and ring_clk
domains are clocked from ``clk`` through ``clock_mux``, and the resets are
bypassed to the pad. Every register bank with an enable is clock gated with
the kit's gate that has a test enable (sg13g2_slgcp_1), which ``scan_en``
opens.

6.1 Clock trees
---------------

Each clock has its own tree from its pad, built by a script of each level
from the positions of its sinks (sections 14.4 and 14.5). At the top a trunk
of five buf_8 runs from the north clk pad down the west channel into the
middle band to a split between the lanes' clock pins. One branch drives the
two lane pins, through delay cells that meet the lane's latency from its
slow timing view, and the other drives two levels of buffers clustered eight
to a cell, which reach the clock gates, the stand-in buffers of the free
flip-flops and the memories' clock pins at one depth. Each gate stands at
the centroid of its flip-flops and drives them through leaves of at most
eight, and the tree is balanced by pads behind the gates, which switch only
with the enable. In each lane a root at the clk pin drives branch buffers
along the strip to the lane's gates, its free flip-flops' groups and its
three memories, and the lane's tree is balanced by sizing alone. The trees
of the chip, counted flat with both lanes, are summarized in the next
table, for functional mode at the slow corner (``make clock-tree`` in
run 016).

========== ========== ============ ======== =========== ======= =============
Clock      Flip-flops Insertion ns Skew ns  Buffers     Levels  Behind a gate
========== ========== ============ ======== =========== ======= =============
clk        7,070      2.94 to 3.19 0.25     1,644 top,  14      93.3 %
                                            371 lane
rx_clk     173        1.54 to 1.61 0.07     31          3       80.9 %
ring_clk   144        1.87 to 1.97 0.10     25          3       50.0 %
========== ========== ============ ======== =========== ======= =============

The lanes' clock pins take the clock at 1.90 and 1.94 ns, and the lanes'
flip-flops 1.09 to 1.24 ns after it. Between each lane's port registers and
the top registers that talk to them, the skew is at most 0.123 ns
(``u_lane0``) and 0.162 ns (``u_lane1``) at the slow corner. The memories
are clocked 2.18 to 2.51 ns from the pad, ahead of the registers.

7 Pipeline and latency
======================

The first-grant latency runs from the strobe at the west pads to the third
byte of the first data grant at the east pads. No leg of this path carries a
bus station, so each long leg runs from a flip-flop to a flip-flop within one
cycle. The budget in core cycles is given below.

=============================================== ======
Step                                            Cycles
=============================================== ======
rx_strobe captured on rx_clk                    2
Strobe synchronized into clk                    3
Lane input register (walk start, no own flop)   1
State SRAM samples its address                  1
DOUT register at the macro                      1
Deficit, token and eligibility arithmetic       2
Lane output register                            1
Lane merge (profile already read ahead)         1
Bytes to tiles                                  2
Placement                                       1
Formatter and FIFO bypass                       1
Wait for the tx byte boundary                   1
Falling-edge output register and output pad     1.1
First byte at the pads                          18.1
Two more bytes                                  4
Last byte at the pads                           22.1
=============================================== ======

The walk controller's start register of the first plan is gone. The lanes'
``walk_start`` is the synchronizer's last flip-flop gated by the registered
busy state, so the budget is 22.1 cycles against the limit of 24. A two-cycle
placement would give 23.1 cycles.

A full map of 256 descriptors and its end-of-map descriptor take
257 x 6 = 1,542 cycles on the transmit interface. When the first placed grant
comes late in the walk, for instance at position 300 of a walk that places one
grant a cycle, the map ends after about 300 + 20 + 1,542 = 1,862 cycles,
within the bound of 2,100. A four-byte descriptor would need 2,056 cycles of
transmission alone, which is why descriptors are three bytes.

8 Crossings
===========

Every crossing has a bounded delay of one ``clk`` period, set by a maximum
delay in the constraints. The crossings are listed in the next table.

===================== ==================== =============================================
Crossing              Direction            Scheme
===================== ==================== =============================================
Report FIFO           rx_clk to clk        Four entries, Gray pointers through sync_2ff
Strobe                rx_clk to clk        Toggle through sync_2ff, edge detected in clk
Lost entries          rx_clk to clk        Two toggles through sync_2ff, one for an edge
                                           with a loss, one for a second loss on it
Ring access           ring_clk to clk      Request and acknowledge, held fields
Ring read data        clk to ring_clk      Held until the acknowledge
Soft resets           ring_clk to clk      sync_2ff, then reset_sync
Resets                pad to every domain  reset_sync, asynchronous assert
===================== ==================== =============================================

Both halves of a crossing are reset by either domain's reset and each half is
released through its own domain's synchronizer, so a reset of one domain never
leaves the two pointers disagreeing. An rx soft reset first blocks the FIFO and
the strobe path in ``clk`` through a synchronizer, then clears both halves,
and lifts the block only after both have been released.

9 Floorplan
===========

9.1 Sizes
---------

The core is square and sized for 53% utilization counted flat, that is all
standard cells of both levels and all ten SRAMs over the core area. The cell
areas are those of the floorplan, from the first synthesis with the scan
twins of every flip-flop and a tie cell for every tied pin, and with the
synthesis buffers removed. They give the next table.

================================== ============
Item                               Area (um2)
================================== ============
Top-level cells                    405,355
Lane cells, two copies             309,202
SRAMs, ten macros                  729,777
Total                              1,444,334
Core at 53%                        2,725,159
================================== ============

The core is therefore 1,652.16 by 1,651.86 um (437 rows). The kit's pad ring
is 320 um deep (seal-ring clearance, bond pad and pad cell), and a gap of
about 40 um holds the core ring, so the die is 2,372 um square. With 14 pads
of 80 um on each side the ring is not pad-limited.

9.2 Lane
--------

The lane is a strip of 1,450.08 by 378.0 um (98 rows). Its two two-port SRAMs
stand side by side along the outer edge and set the width. The single-port
rate SRAM stands on the inner edge at the east end, mirrored so that its pins
face the two-port pair across the logic. The strip's height holds the three
SRAMs (242,022 um2) and the lane's 154,601 um2 of cells at 53% of the area
outside the SRAMs. All lane pins are on the inner edge. Bands of rows in
front of each SRAM's pin edge hold its DOUT registers, so that no register
lies more than about 35 um from its pin.

9.3 Chip
--------

``u_lane0`` fills the north strip of the core in R0 and ``u_lane1`` the south
strip in MX, both with their pin edges toward the centre. A channel of about
100 um at each end of each lane carries the north and south pad signals into
the middle band, because no top-level signal crosses a lane.

The middle band carries the report-to-descriptor flow from west to east.
``rx_if`` and ``report_rx`` sit at the west pads, ``lane_merge``,
``tile_conv`` with ``u_profile_ram`` and ``frame_packer`` in the centre, the
history SRAMs between the packer and the report receiver, and ``desc_fmt``,
``u_desc_ram`` and ``tx_if`` at the east pads. ``ring_if`` and ``cfg_regs``
sit in the north-west corner of the band. Every SRAM faces its pin edge toward
its logic, and a corridor 444 um high from the west pads to the east pads is
kept free of SRAMs.

The band's SRAMs stand 98.28 um from the lanes' pin edges. Over an SRAM only
Metal5 runs, so the 234 pins of a lane are reached through this channel. Its
height follows from the pin count and the router's free tracks: Metal3 keeps
50% and Metal5 85% of their tracks at a pitch of 0.42 um, 3.21 tracks a
micron, and a channel filled to 75% needs 26 rows. The row of SRAMs leaves a
gap opposite the lane pins that serve the merge. Along the lane's inner edge
the pins run from west to east in the order of the units they serve:
configuration, reports, default values and caps, the clock, reset and scan
pins, then walk, request and verdict pins opposite the merge.

10 Power
========

The core grid uses Metal5, TopMetal1 and TopMetal2 and is fed by six VDD and
six VSS pads through a core ring on TopMetal1 and TopMetal2. Each SRAM's
Metal4 supply pins are crossed by Metal5 straps of a macro grid. The lane has
its own grid on Metal5 and TopMetal1 with its supply pins on TopMetal1, and
the top reaches them from TopMetal2.

The static drop limit of 3% (36 mV) per rail is shared out as 2.0% for the top
and 1.0% for the lane, because the drop inside a lane adds to the drop of the
top's grid at the lane's pins.

Release 1.3 draws 27.63 mW in the workload run at the typical corner
(run 016). The pads take 15.12 mW into the board's loads, the two lanes
3.73 mW each, the top's memories 0.95 mW, the top's clock network 2.24 mW
and its registers and gates 1.86 mW. The static drop is 0.111% at the top
and 0.048% in the lane, far inside their shares.

11 Test
=======

Four scan chains are stitched by location after global placement and
balanced to within 10%. Each lane carries two chain segments, so every chain
passes through one lane segment and a share of the top's flip-flops. The
falling-edge tx registers come first in their chain, so a chain never passes
from a rising-edge to a falling-edge register without a lockup latch. No chain
ends on the first stage of a synchronizer.

12 Sizing
=========

ROWS_PER_CYCLE sets how many subchannel rows the packer searches a cycle. It
changes the size of the packer and not the depth of its loop. At 16 rows the
first synthesis gave about 32,200 cells for all levels together, and at 8 rows
about 28,200, so 16 rows comes nearest the planned 31,000 cells and is used.
A walk also takes up to 1,024 cycles at 8 rows when every position requests,
which would leave little room in the 2,100-cycle full-map bound. The run
record of the first synthesis gives the counts.

13 Revision 2
=============

Revision 2 adds the DESC_PEAK register and changes the ID. The change lies in
two units, ``desc_fmt`` and ``cfg_regs``, and in one bus between them at the
top. No other unit, memory, clock or reset changes.

``desc_fmt`` counts the FIFO's occupancy in a 9-bit register ``occupancy``. It
rises by one on every descriptor that the formatter takes (``new_valid``,
bypassed descriptors included) and falls by one on every ``tx_desc_take``. The
register's clock gate opens on the exclusive OR of the two, so a cycle with
both keeps the count. Counting at the formatter's input and the transmitter's
take, rather than from the two FIFO pointers, includes the descriptors in the
refill pipeline and in the transmit register.

``cfg_regs`` holds the peak in a 9-bit register ``desc_peak`` behind its own
clock gate. The gate opens when a write to 0x17 lands or when the occupancy
exceeds the held peak, and every opened cycle loads the occupancy, so a write
that meets a new peak needs no priority. The update is written as a case over
the write and the rise, with the cycle in which both occur as an item of its
own, so that the chip's coverage shows it. The ID constant becomes
0x4D414302.

The signal added between the units is listed in the next table.

====================== ======== ===== ===========================================
Signal                 From     Bits  Function
====================== ======== ===== ===========================================
desc_occupancy         desc_fmt 9     Occupancy register, to ``cfg_regs``
====================== ======== ===== ===========================================

The logic added is given in the next table. Both registers are scan flip-flops
on the chains and are reset asynchronously by the core reset.

============== ========== ============ ===================================================
Unit           Flip-flops Clock gates  Logic
============== ========== ============ ===================================================
desc_fmt       9          1            Increment or decrement of the occupancy
cfg_regs       9          1            Comparison of occupancy and peak, read select item
============== ========== ============ ===================================================

The read multiplexer of ``cfg_regs`` holds the chip's worst setup path, from
``field_address`` to ``response_rdata``. DESC_PEAK joins it as one more case
item, decoded from ``field_address`` like its neighbours and fed from the
``desc_peak`` flip-flops, so the path gains no level. The registers whose next
state changes are ``response_rdata[8:0]``, for the new item and the new ID.
The occupancy bus crosses the middle band from ``desc_fmt`` at the east pads
to ``cfg_regs`` in the north-west corner, and its only load there is the
comparison into the peak register's gate, which has the whole cycle.

13.1 ECO on release 1.0
-----------------------

Release 1.1 (commit 540abe1) built revision 2 as an ECO on release 1.0's
routed chip, and release 1.0 stays as it is. This branch no longer holds the
ECO: section 14 folds revision 2 into the sources. Its RTL, bench, model and test-case changes form one patch,
which make applies to a copy of the release's files. The copy is synthesized
with the release's script. Only register names match between the two
netlists, so the patch is defined by registers: the 18 flip-flops and two
clock gates that revision 2 adds, and the nine ``response_rdata`` bits whose
next state changes.

The ECO runs in three stages on the database, each saving its result. The
patch stage cuts the changed registers from their old data inputs and removes
the logic that then drives nothing, builds the input cones of the added and
changed registers from the new netlist, places the new cells around their
nets with every old cell fixed, joins clock, reset and scan enable to the
nearest leaf of each existing tree that has room under the fanout limit of 8,
and stitches each new flip-flop into the chain ahead of the nearest
flip-flop of its unit. Only the new nets are sized and buffered, and they are
routed incrementally. The repair stage repairs setup and hold in func, shift
and capture at every corner on extracted wires, routes, repairs antennas and
fills. The flow's own steps and the chip's seal ring and fill script then
write the GDS with release 1.0's lane merged in. The lanes, memories, pads
and clock buffers stay in place.

The expected size of the change is derived in the next table from the cones
in the new netlist and from the patch stage's own count, before the first
sign-off run, with an allowance for sizing, repair, hold and antenna cells.
The old cones of the nine read data bits are counted by the same sweep that
removes them. A net counts as
rerouted when its wires change, which includes neighbours that the router
moves aside.

====================== ======== ======= =================================================
Figure                 Counted  Limit   Basis
====================== ======== ======= =================================================
cells_added            446      900     422 gates in the new cones, 20 flip-flops and
                                        clock gates, 4 clock buffers; twice that for
                                        buffers on the new wires, repair, hold and diodes
cells_removed          232      300     the old cones of ``response_rdata[8:0]``, and
                                        buffers that repair takes out
cells_moved            0        100     old cells stay fixed; repair may move a few
                                        beside the resized ones
nets_rerouted          1,000    3,000   nets of the new and removed cells and of the
                                        changed pins, and their neighbours
====================== ======== ======= =================================================

The limits stand as goals in revision 2's sign-off configuration. The four
chains must stay within 10 % of each other after the stitch: release 1.0's
chains hold 1,775 to 1,777 flip-flops, and all 18 new ones may join one chain.

14 Release 1.2
==============

Release 1.2 is the next tape-out of revision 2: its RTL taken to GDS again at
both levels, with each level's clock trees built from the positions of their
sinks and the memories' accesses cut to those whose data is used, to recover
power. The function at the pins does not change and the ID stays
0x4D414302. Pinout, package, outline, pad ring, macro placement and power
grid stay those of release 1.0 (sections 9 and 10).

14.1 Sources, configurations and lock
-------------------------------------

Revision 2's patch of release 1.1 is folded into ``rtl/``, ``tb/``,
``model/`` and ``tests/``, applied with no offset or fuzz, and the RTL freeze
of release 1.0 is lifted once for it. The testbench, the memory wrapper's
bench and the 14 test cases are locked exactly as the patch made them. Later
RTL changes need a reason from the power analysis, with the locked bench
passing on RTL and on the final netlists.

The branch builds one chip. Its sign-off configuration keeps the name of its
locked limits, ``signoff/mac_chip_rev2.toml``: the design and bench come from
``rtl/`` and ``tb/``, modes func, shift and capture are judged at the three
corners, and no frozen table remains. The level, its build folders and its
sign-off folder (``build/signoff/mac_chip``) keep the top's name. Revision
1's chip configuration and limits, the ECO's patch, scripts and make
targets, and release 1.0's checksum targets have left the branch; releases
1.0 and 1.1 are rebuilt from checkouts of their commits, and their records
stay in ``runs/``.

Open items stand in ``signoff/pending``, the only list of them. The locked
list lets any item stand open while the power work goes on, but the bench,
gatesim, equiv, coverage and mutants items are never listed for a power
change: a change that breaks the locked bench is reverted.

Capture mode is repaired in layout beside func and shift: the post-tree
repair reads the capture constraints beside the flow's own (the functional
ones with ``scan_en`` free), and the routed ECO stage repairs all three
modes at three corners at once. Release 1.0's flow repaired func and shift
only, and missed capture removal by 0.498 ns at 13 reset synchronizer pins
(run 009).

14.2 Power baseline and targets
-------------------------------

The baseline is revision 2 laid out by the flow of release 1.1 with capture
repaired, measured by the sign-off's power item on the locked workload run
at the typical corner (run 011). The chip draws 30.33 mW, of which the pads
take 15.10 mW into the board's loads and the rest 15.22 mW: the lanes
4.39 mW each (their own runs), the top's four SRAMs 1.12 mW, the top's clock
network 3.46 mW, its registers 1.71 mW and its gates 0.14 mW. A lane's clock
network takes 1.25 mW and its three SRAMs 1.74 mW.

Most clock power is spent above the gates, where every cell toggles in every
cycle: 2.75 of 3.44 mW at the top and 0.89 of 1.25 mW in a lane, in trees of
many small buffers that balance the top's registers against the lanes'
insertion of up to 1.86 ns. The SRAM wrappers hold REN or WEN high in nearly
every idle cycle, which the macros' Liberty charges at 0.30 and 0.50 pJ a
clock edge, 0.70 mW over both levels.

The targets set from the baseline are given in the next table. They stand
as goals in both levels' sign-off configurations, except the last two, which
the own checks judge. The sign-off's hold figures leave removal out, so the
own flat timing holds every early check, removal included, to +0.03 ns in all
three modes at both corners.

=================================== ============================= ===========================
Figure                              Target                        Baseline
=================================== ============================= ===========================
clock_power_mw, top                 2.418 mW at most (-30 %)      3.455 mW
clock_power_mw, lane                0.877 mW at most (-30 %)      1.253 mW
power_mw less pad_power_mw, chip    12.732 mW at most             15.223 mW
Setup, func, slow, each level       +0.30 ns at least             +0.495 ns, +0.534 ns
Hold and removal, every mode        +0.03 ns at least             +0.067 ns, +0.085 ns
Flat clock skew, clk, func, slow    0.45 ns at most               0.366 ns
Unused reads and idle enables       none without a timing reason  402, 800,872 pin-cycles
=================================== ============================= ===========================

The chip's power target is the baseline less the planned savings: 30 % of
the top's clock (1.037 mW), 30 % of each lane's clock (0.376 mW each) and
the held enables (0.703 mW), 2.491 mW in all, or 16.4 %.

14.3 Memory accesses
--------------------

The accesses of the ten macros are counted in the testbench's workload run
by counters bound into the owner of each macro (``make sram-access``). A
read is used when its owner takes the read register before the next read
replaces it: the step arithmetic or the configuration return in the lane,
the transmit register or the history copy for the FIFO, a report lookup or a
register read for the history banks, and a conversion for a profile, which
is followed through the current and next profile registers. A profile read
of a word that a profile register or a read in flight already holds is a
copy and is never used, because the first read serves the conversions. A
copy within one walk is a duplicate, which the allowance list may not give.
An enable is idle when it serves no needed access, that is REN or WEN while
MEN is low, any enable while the owner is in reset or ``scan_en`` is 1, MEN
without WEN or REN, and a write that no later access can read. The only
such write is the FIFO slot of a bypassing end-of-map descriptor. The check
fails on every unused read and idle enable that its allowance list does not
give with a reason.

``make sram-scan`` holds the chip in test mode with ``scan_en`` at 1 for
600 cycles of the core clock, broken by a capture cycle every 37, and fails
on any MEN, WEN or REN that is 1 or unknown at either clock edge while
``scan_en`` is 1. The chip's inputs move at random, and every owner's
request is forced to 1 for the last 64 cycles, because the history banks
see no request in the random run.

Before release 1.2 the wrappers tied A_REN and B_WEN of the two-port macros
to 1 and drove A_REN of the single-port macros from the inverted write, so
one of them was held in nearly every idle cycle. The profile sweep wrote address 0 in every
cycle of a core reset, the read-ahead fetched one or two terminals past
each lane's last terminal in every walk, and a bypassing end-of-map
descriptor was written to a FIFO word that is never read. The last case
does not occur in the workload run, but occurs in the basic, caps, ring,
reset_pad and random runs. A walk start also read each lane's first
terminal when the profile registers still held its word, which the hold of
section 3 now avoids.

The counts of the workload run (57,020 cycles) before and after the change
are given in the next table. Idle enables add up the cycles of each pin.

========================= ============ =========== ============= ============ =========== ==========
Instance                  Reads before Reads after Unused before Unused after Idle before Idle after
========================= ============ =========== ============= ============ =========== ==========
u_desc_fmt.u_desc_ram     5,449        5,449       0             0            105,849     0
u_desc_fmt.u_history_ram0 280          280         0             0            55,436      0
u_desc_fmt.u_history_ram1 280          280         0             0            55,316      0
u_tile_conv.u_profile_ram 952          900         402           351          55,797      0
u_lane0.u_backlog_ram     3,588        3,588       0             0            105,694     0
u_lane0.u_credit_ram      3,588        3,588       0             0            105,983     0
u_lane0.u_rate_ram        3,584        3,584       0             0            52,551      0
u_lane1.u_backlog_ram     3,588        3,588       0             0            105,712     0
u_lane1.u_credit_ram      3,588        3,588       0             0            105,983     0
u_lane1.u_rate_ram        3,584        3,584       0             0            52,551      0
========================= ============ =========== ============= ============ =========== ==========

By the clock-pin energies of the typical Liberty, the held REN and WEN cost
about 0.71 mW over the run, against 3.9 mW for the accesses themselves. The
profile writes in reset cost 6.9 mW for as long as a core reset is held.
Both are estimates from the typical corner alone. Of the 351 unused reads
that remain, 342 are read-aheads and 9 walk-start reads of terminals whose
steps give no grant. Two walk starts of the workload begin in the terminal
where the last walk ended, and both lanes' first reads are held there. The
hold's 40 registers stand behind a clock gate of their own, because in
every cycle they took 0.35 mW in the first layout of the change (run 015). The profile sweep now writes
its first word in the second cycle after the reset ends, one cycle later
than before, so the profile memory is busy for 65 cycles instead of 64.

Two kinds of write are counted beside the check and not judged: a write
whose every bit is written again before any read (overwritten), and a write
outside an initialization sweep that leaves the word as it was (unchanged).
Neither is idle by the rule above, because whether a read comes before the
next write depends on the traffic, and an unchanged word is still read
later. Their counts in the workload run after the change are given in the
next table.

========================= ====== =========== =========
Instance                  Writes Overwritten Unchanged
========================= ====== =========== =========
u_desc_fmt.u_desc_ram     2,742  0           0
u_desc_fmt.u_history_ram0 1,304  992         64
u_desc_fmt.u_history_ram1 1,424  1,112       128
u_tile_conv.u_profile_ram 270    142         0
u_lane0.u_backlog_ram     4,758  629         256
u_lane0.u_credit_ram      4,469  629         196
u_lane0.u_rate_ram        885    373         0
u_lane1.u_backlog_ram     4,740  629         256
u_lane1.u_credit_ram      4,469  629         704
u_lane1.u_rate_ram        885    373         0
========================= ====== =========== =========

Every overwritten write in the lanes and the profile memory is overwritten
by an initialization sweep, and every overwritten history word is one that
no report looked up before the copy of a later map replaced it. The
unchanged writes are the lanes' write-backs of queues whose backlog or
credit did not move, and history copies of a descriptor equal to the one
already in the word.

14.4 Lane clock tree
--------------------

Each lane's ``clk`` tree is built from the positions of its sinks by the
clock-tree hook of the lane's flow, and the tree builder only keeps it. The
hook finds the sinks of ``clk`` by query: 129 free flip-flops, 51 clock
gates (``sg13g2_slgcp_1``) ahead of the other 1,646 and the five clock pins
of the three SRAMs. Gates that share their enable and test enable give one
clock and are merged. The synthesized lane has 51 gates on 51 enables, and
no gate is merged.

A gate whose flip-flops spread over more than 1,000 um (half perimeter)
gets a copy for each half of them. Only the 16 in-flight result gates are
copied. Each of them clocks 64 flip-flops, of which the grant and effective
values lie in the west half of the strip and the deficit and tokens values
in the east half. A copy takes the same clock, enable and test enable as
its gate, and the sign-off's equivalence check proves the clock of every
flip-flop unchanged. With one gate for each slot, the tree behind the gate
crossed the strip and reached its flip-flops 0.35 ns after the others.

Every gate stands at the centroid of its flip-flops, which are split into
leaves of at most 8 within 200 um by halving their box. A gate with one
leaf drives it itself and hangs on a group buffer. Any other gate drives
its leaves through gate buffers beside it and hangs on a branch buffer, so
that every gate's flip-flops are three cells behind the branch. The free
flip-flops are split into leaves alike, and group buffers take runs of at
most six leaves along the strip. Branch buffers take runs of at most 8
gates, group buffers and SRAM clock pins, and root buffers on the clock pin
take runs of at most 8 branch buffers. The cells between the clock pin and
each kind of sink are given in the next table.

=============================== ===== ==========================================
Sinks                           Count Cells from the clock pin
=============================== ===== ==========================================
SRAM clock pins                 5     root, branch
Free flip-flops                 129   root, branch, group, leaf
Flip-flops of one-leaf gates    43    root, branch, group, gate, leaf
Other gated flip-flops          1,603 root, branch, gate, gate buffer, leaf
=============================== ===== ==========================================

The roots are the smallest buffer of ``sg13g2_buf_4`` to ``_16`` whose
drive resistance times its load stays within 0.12 ns at the slow corner.
The other levels are balanced by size. The hook times the tree on a global
route of the whole block, priced by the extraction rules that the sign-off
uses, with every branch buffer, gate buffer, group buffer and leaf at the
largest size of its list, and takes the registers' mean arrival as the
target. Each of these cells in turn, from the branches down, then takes the
size that brings the mean arrival of its registers closest to the target,
and the smaller of two sizes within 15 ps. Early flip-flops are so delayed
by smaller cells and not by delay cells. The lists are ``sg13g2_buf_2`` and
``_4`` for the branches, ``_1`` to ``_4`` for groups and leaves and ``_1``
to ``_8`` for gate buffers. A leaf keeps the clock slew at its flip-flops
within 0.18 ns at the slow corner, which holds the typical corner's clock
slew below its limit of 150 ps. The placement's estimate puts the nets of
the roots, groups and gate buffers 35 to 55 % below their routed
capacitance and those of the leaves 20 % above it, and a tree balanced on it showed 0.27 ns of skew at sign-off
where 0.22 ns was foreseen. On the global route, 0.146 ns was foreseen and
0.137 ns measured. Clock nets that reach no register or SRAM pin are
routed on Metal4 and Metal5, whose capacitance is lower than that of
Metal3.

The arrivals were derived from the slow corner's Liberty at the loads of
typical cells of each level: 0.19 ns for a root ``buf_8`` at 150 fF,
0.28 ns for a branch ``buf_4`` at 85 fF, 0.22 ns for a gate at 12 fF,
0.18 ns for a gate buffer ``buf_8`` at 90 fF, 0.21 to 0.23 ns for a leaf at
45 to 50 fF and 0.26 to 0.28 ns for a group buffer ``buf_2`` at 45 to
55 fF. The derived
and measured arrivals of each kind of sink are compared in the next table.
The measured ones are read on the final layout at the slow corner with the
sign-off's parasitics and without derates, from the clock pin.

=============================== ========== ===================
Sinks                           Derived ns Measured ns
=============================== ========== ===================
SRAM clock pins                 0.49       0.49 to 0.52
Free flip-flops                 0.96, 1.05 1.05 to 1.12
Flip-flops of one-leaf gates    1.12       1.07 to 1.15
In-flight results               1.11       1.02 to 1.15
Other gated flip-flops          1.11       1.02 to 1.14
=============================== ========== ===================

The free flip-flops come at 0.96 ns with their largest cells and at
1.05 ns with ``buf_2`` groups and leaves, and the balance gives them
``buf_1`` and ``buf_2`` groups. The SRAM clock pins lead the flip-flops by
about 0.6 ns, which the read paths gain. Hold into the SRAMs at the fast
corner, where their hold time is 0.38 ns, is the lane's worst hold path
(0.090 ns, from ``credit_update_data`` into ``u_credit_ram``).

The stock tree of release 1.0's flow (``CTS_CLUSTER_SIZE`` 8,
``CTS_BUF_DISTANCE`` 100), the first tree of release 1.2 with one gate for
each in-flight slot and the tree builder behind the larger gates, and the
tree of this section are compared in the next table on the same RTL and
flow otherwise (``make views-lane-final`` on 4 threads, then ``signoff
run --only power`` and ``--only slack,electrical,clocks``). Arrivals are
read as in the table above.

=================================== ==================== ==================== ===================
Figure                              Stock tree           One gate a slot      Release 1.2
=================================== ==================== ==================== ===================
Clock cells, gates included         847                  468                  438
Buffers buf_1, _2, _4, _8, _16      21, 7, 24, 31, 2     10, 84, 236, 87, 0   42, 156, 126, 47, 0
Inverters inv_1, _2, _4, _8, _16    90, 261, 262, 87, 11 none                 none
Clock gates                         51                   51                   67
Flip-flop arrival, slow (ns)        1.72 to 1.92         0.86 to 1.64         1.02 to 1.15
Mean arrival, slow (ns)             1.81                 1.29                 1.09
SRAM clock pins, slow (ns)          0.63 to 1.03         0.50 to 0.53         0.49 to 0.52
Flip-flop arrival, fast (ns)        0.71 to 0.78         0.36 to 0.67         0.40 to 0.47
Clock skew, sign-off (ns)           0.209                0.785                0.137
Port skew, slow (limit 0.5 ns)      0.096                0.430                0.075
Clock slew, typical (limit 150 ps)  61.0                 108.3                107.4
Clock wire, routed (mm)             90.4                 85.1                 69.5
Clock power (mW)                    1.434                0.759                0.828
Lane power (mW)                     4.348                3.663                3.729
Setup slack, func slow (ns)         0.504                0.661                0.463
Hold slack, func fast and slow (ns) 0.091, 0.277         0.070, 0.203         0.090, 0.260
Hold buffers added                  227                  255                  158
=================================== ==================== ==================== ===================

The stock tree draws more on this RTL than the 1.253 mW of the baseline in
section 14.2, which stands as the reference of the targets. Of the
0.828 mW, the roots take 0.060 mW, the branches 0.161 mW, the groups
0.066 mW, the leaves of the free flip-flops 0.173 mW, the 67 gates
0.151 mW and the trees behind them 0.218 mW. The 16 copies take 0.033 mW
of the gates' share, and their clock pins load the branches with another
74 fF. The trees behind ``u_access_gate`` and ``u_report_gate`` take
0.168 mW, because their enables (``access_load`` and ``report_load``) are
high in most cycles of the workload and these gates save little.

14.5 Top clock tree
-------------------

The top's three clocks are built by the clock-tree hook of the chip's flow
from the positions of their sinks, and the tree builder only keeps them.
The hook finds the sinks of ``clk`` by query on the pad's output net: the
two lanes' clock pins, the five clock pins of the four SRAMs, 242 clock
gates (``sg13g2_slgcp_1``), 213 free flip-flops and the test inputs of the
two clock muxes. The muxes' outputs are the roots of ``rx_clk`` (5 gates,
33 free flip-flops) and ``ring_clk`` (2 gates, 72 free flip-flops), whose
trees are built in the same way. Gates on one enable and one scan enable
pass the same clock and are merged: ``u_lane_merge.g_verdict_stage[1].u_verdict_gate``
hands its 9 flip-flops to ``u_tile_conv.u_s1_gate`` (``verdict_grant[0]``).

The flip-flops of each gate are split into leaves of at most 8 within
200 um. A gate with more than 8 leaves gets a copy for each further group of
8 leaves, which takes the same clock, enable and scan enable, so that its
driver keeps the kit's fanout limit. Six gates are copied, eight copies in
all, three of them of the live gate: the snapshot, search, live and length
gates of ``u_frame_packer``, ``u_poll_ctrl.u_slots_gate`` and
``u_tile_conv.u_s1_gate`` (run 016).
Every gate stands at the centroid of its flip-flops.

Every flip-flop hangs from a leaf, and every leaf from a driver beside its
gate or, for free flip-flops, from a stand-in buffer that takes the gate's
place in the depth of the tree, so that both kinds lie the same number of
cells from the pad. Gates, stand-ins, SRAM clock pins and the muxes' test
inputs are clustered by location, 8 to a cell, into two levels under one
branch root. The trunk of five ``sg13g2_buf_8`` runs 1,519 um from the pad
through the channel at the west end of ``u_lane0`` to the split between the
lanes' clock pins, where the branch root and a driver for each lane pin
take the clock. The gate of the nine falling-edge transmit registers hangs
from the branch root, since the pad passes a falling edge about 0.6 ns
later than a rising one. The cells between the pad and each kind of sink
are given in the next table (final layout, pads counted per branch).

=========================== ===== ==========================================================
Sinks                       Count Cells from the pad
=========================== ===== ==========================================================
Lane clock pins             2     trunk, driver, 4 delay cells
SRAM clock pins             5     trunk, root, level 2, level 1
Gated flip-flops            3,088 trunk, root, level 2, level 1, gate, 0 to 4 pads, driver, leaf
Free flip-flops             210   trunk, root, level 2, level 1, 2 or 3 pads, stand-in, leaf
Falling-edge flip-flops     9     trunk, root, gate, 2 pads, driver, leaf, inverter
=========================== ===== ==========================================================

Each cell is built as the smallest of ``sg13g2_buf_1`` to ``_16`` whose
drive resistance times its load stays within a slew at the slow corner:
0.19 ns for leaves, 0.30 ns for drivers and stand-ins, and 0.45 ns for the
two levels and the root, which switch in every cycle. The load is the pins'
capacitance and 0.2 fF per um of the half perimeter around driver and pins,
a tenth longer for each pin beyond two. The leaves' limit puts the clock
slew at the flip-flops near 0.12 ns at the typical corner, whose limit is
150 ps.

The tree is then balanced on a global route of the whole chip, priced by
the sign-off's extraction rules. Each gate's driver first takes its fastest
size. The latest gated branch of the core clock then has its leaves sized
for speed, up to ``sg13g2_buf_8``, for as long as that brings it earlier and
it stays the latest, in at most four rounds, because a gate whose
flip-flops are placed in two groups would otherwise set a target that every
free branch is padded up to in every cycle (run 015). The latest branch of
each clock then sets that clock's target. Every
other branch gets ``sg13g2_buf_1`` pads in front of its driver or stand-in,
about 0.1 to 0.15 ns each, to the count that brings it nearest the target,
in three rounds. Behind a gate a pad switches only with the enable. Drivers,
stand-ins and leaves, in that order and twice over, then take the size that
brings their latest flip-flop closest to the target. Leaves take
``sg13g2_buf_1`` to ``_4``, and the fast leaves up to ``_8``. The core clock's stand-ins and free leaves,
which switch in every cycle, take no larger cell than their slew asked
for. The falling-edge branch is timed from the falling edge.

14.5.1 Lane latency
~~~~~~~~~~~~~~~~~~~

The top's latest flip-flop is brought to each lane's latest, which is the
pin arrival plus the slow view's ``max_clock_tree_path`` at the pin's slew,
scaled by the late derate of 1.05 that the top's own cells carry. The
lane's window, 0.14 ns (section 14.4), lies inside the top's, so aligning
the late ends keeps the flat skew at the top's own window. With the lane
of section 14.4 the view gives 1.14 ns at the pin's slew of 0.11 ns
(1.20 ns derated), against a mean port-register arrival of 1.093 ns in the
lane's own sign-off run (1.15 ns derated), from which the lane's port
budgets count. Delay goes in front of the branch root when the lanes are
later, and in front of the lane pins when they are earlier. The lanes came
out 0.61 ns earlier than the top, so ``sg13g2_buf_1`` delay cells went in
front of the lane pins, four before each, and every cell from the split to
each pin then took the size that brings the two closest (run 015). The hook's figures and the flat ones of the
final layout are given in the next table for ``u_lane0`` and ``u_lane1``
(slow corner, derated).

==================================== ============ ============
Figure                               Hook, ns     Flat, ns
==================================== ============ ============
Lane pins                            1.894, 1.918 1.964, 1.984
Lanes' latest flip-flop              3.090, 3.115 3.201, 3.217
Top's flip-flops                     2.907-3.102  3.023-3.307
==================================== ============ ============

The hook reads the top's flip-flops 0.12 to 0.21 ns earlier than the flat
timing, and the lanes' latest 0.10 to 0.11 ns earlier. On a layout before the
lane's new tree, the difference per branch was 0.08 to 0.17 ns (mean
0.11 ns), which the budget below carries as 0.09 ns of spread.

14.5.2 Skew budget
~~~~~~~~~~~~~~~~~~

The flat skew of ``clk`` over every flip-flop of both levels is bounded by
0.45 ns at the slow corner in functional mode. The budget was set per part
before the layout runs of this tree, its estimate part from the first of
them, and is compared in the next table with the layout of run 014. The
top's parts are read in the hook, the rest flat (``make clock-tree`` on the
sign-off exports of both levels). The parts were not measured again on the
layout of run 015, whose totals are given below the table.

========================================== ========== ==============
Part                                       Budget ns  Run 014 ns
========================================== ========== ==============
Lanes' flip-flops, both lanes              0.16       0.149
Branches' latest after pads and sizing     0.05       0.085
Flip-flops within a gated branch           0.06       0.093
Free leaves kept at their slew size        0.10       0.117
Hook's estimate against sign-off           0.09       0.054
Top's flip-flops                           0.30       0.241
Late ends, top less lanes                  0.075      +0.040
Flat skew                                  0.375      0.241
========================================== ========== ==============

In run 014 the top's earliest flip-flops were free ones on leaves of one
or two flip-flops (``u_poll_ctrl.heard``, 2.939 ns), which even
``sg13g2_buf_1`` cannot slow further, and its latest was a free flip-flop
behind the stand-in with the longest net
(``u_tile_conv.u_profile_ram.read_done``, 3.179 ns). In run 015 the top
spans 3.023 ns (``u_tile_conv.s2_valid``) to 3.307 ns
(``u_cfg_regs.mem_rdata[53]``, on the branch that took fast leaves), the
lanes 3.060 to 3.217 ns, and the late ends differ by +0.090 ns. The lanes'
window lies inside the top's, so the flat skew, 0.284 ns, is the top's own
window.

14.5.3 Capture removal
~~~~~~~~~~~~~~~~~~~~~~

In capture mode ``rst_n`` reaches every reset pin straight through the test
muxes, so the removal slack at a reset synchronizer falls as the tree's
delay to it grows. The core clock's reset synchronizers hang from free
leaves, and the post-tree repair, which reads the capture constraints,
holds removal at +2.194 ns at the slow corner and +2.204 ns at the fast
one in run 015 (+0.471 and +1.385 ns in run 014). Recovery in capture is
then the chip's worst late check, +0.531 ns at the slow corner.

14.5.4 Power
~~~~~~~~~~~~

Most of the clock power is spent above the gates, where every cell
switches in every cycle, and most of it in wire: the 33 cells of level 1
drive 0.66 mW. The parts of the final layout's clock power are given in
the next table (``signoff run --only power``, by instance, the cell's
output net included, run 015).

=============================== ===== ========
Part                            Cells mW
=============================== ===== ========
Pad and clock muxes             3     0.022
Trunk, root, level 2            11    0.326
Level 1                         33    0.655
Lane pin drivers, delay cells   10    0.074
Stand-ins                       8     0.233
Free leaves                     57    0.341
Clock gates, all clocks         255   0.517
Pads                            661   0.064
Drivers behind the gates        255   0.046
Leaves behind the gates         558   0.081
Side clocks' trees              22    0.053
All parts                       1,873 2.412
=============================== ===== ========

The parts add to 2.412 mW against the item's ``clock_power_mw`` of
2.406 mW. The eight gate copies take about 0.016 mW of the gates' share, at
the gates' mean. The pads behind the gates cost little because the enables
are low in most cycles. The target is the slowest branch, however, so most
branches carry two to four pads, and the lanes then need the delay cells
before their pins. Against run 014 the profile hold adds one gate, and the
placement that it moved puts 0.10 mW more in the trunk, the levels and the
stand-ins.

14.5.5 Results
~~~~~~~~~~~~~~

The next table compares the previous tree of release 1.2 (the hook with a
driver behind every gate, padding to the 90th percentile, on the RTL and
lane before section 14.3 and 14.4) with the final one. Its flat figures
were taken anew from its sign-off exports with ``make clock-tree`` against
its own lane. Figures come from ``signoff run --only
slack,electrical,clocks``, ``--only power`` and ``make clock-tree``, all at
the slow corner in functional mode unless stated. Run 014 is the first
build of release 1.2 and run 015 the release, with the profile hold and
the fast leaves.

======================================= ============= ============ ============
Figure                                  Previous tree Run 014      Run 015
======================================= ============= ============ ============
``clock_power_mw``                      2.318         2.311        2.406
Flat skew of ``clk`` (limit 0.45 ns)    0.937         0.241        0.284
Top's flip-flops, ns                    2.512-3.443   2.939-3.179  3.023-3.307
Lanes' flip-flops, ns                   3.119-3.449   2.990-3.139  3.060-3.217
Lane port flip-flops against partners   0.770         0.168        0.227
Clock slew, typical (limit 150 ps)      166.6 (fail)  124.9        128.3
Skew of ``rx_clk``, ``ring_clk``, ns    0.585, 0.625  0.061, 0.095 0.057, 0.087
Same at the fast corner, ns             0.247, 0.255  0.029, 0.049 0.030, 0.041
Top clock buffers and inverters         1,395         1,657        1,558
Worst setup, func, ns                   0.340         0.418        0.618
Worst hold, func fast, ns               0.079         0.093        0.096
Worst removal, func fast, ns            0.136         0.248        0.208
Worst hold, shift and capture fast, ns  0.079         0.093        0.087
======================================= ============= ============ ============

The free flip-flops, which arrived a gate's delay early, now sit behind
stand-ins, and the largest gates are split, so the top's window shrank from
0.93 to 0.24 ns at the same clock power. Setup after the tree is repaired
to a margin of 0.45 ns. The worst setup slack then fell from +0.52 ns after
the tree to -0.06 ns after routing, on the configuration read paths into
``u_cfg_regs.response_rdata``, and the routed ECO brought it to +0.42 ns.
With the flow's earlier margin of 0.30 ns the sign-off read +0.282 ns. Flat
timing (``make flat-timing``) holds setup at +0.463 ns and every early
check at +0.087 ns or more, in all three modes at both corners (run 015). The
sign-off's equivalence check passed on the final layout, with the merged
and copied gates.

15 Release 1.3
==============

Release 1.3 mends three faults of release 1.2's RTL, in ``frame_packer``,
``lane_merge``, ``rx_if`` and ``cfg_regs`` (sections 5.1 and 8), and lays
the chip out anew from its RTL with release 1.2's flow, floorplan, clock
structure and constraints. The lane's RTL is unchanged, and its sign-off
figures equal release 1.2's. No ECO or metal change was made.

The packer's live copy of the slot registers and its search copy of the
runs add 208 and 96 flip-flops behind three new clock gates, which open
only at a recomputation's commit and during its load and search. The
recomputation after a walk whose slot registers did not change loads and
searches as before. The second loss crossing adds three flip-flops.

The chip's figures of release 1.2 (run 015) and release 1.3 (run 016) are
compared in the next table, from the sign-off's goals, power and slack
items and ``make clock-tree``, at the slow corner in functional mode
unless stated.

======================================= ============ ============
Figure                                  Run 015      Run 016
======================================= ============ ============
Cells, all levels                       31,953       32,294
Synthesis cells, chip                   23,392       23,911
``clock_power_mw`` (goal 2.418)         2.406        2.243
Power outside the pads (goal 12.732)    12.662       12.510
``power_mw``                            27.783       27.627
Worst setup, func                       +0.618       +0.411
Worst hold, every mode, fast            +0.087       +0.083
Flat skew of ``clk`` (limit 0.45 ns)    0.284        0.253
Static IR drop, top                     0.125 %      0.111 %
======================================= ============ ============

Setup is now set by the packer's one-cycle fit from ``unit_length`` to
``result_slot``. After routing the worst setup in func at the slow corner
was -0.702 ns, at ``u_cfg_regs.response_rdata[10]``, and the timing repair
of the routed chip added 667 buffers and resized 17 cells to bring it to
+0.41 ns. The clock power fell by 0.16 mW in the tree above the gates
(1.075 against 1.253 mW), which has 73 cells and 22.4 mm of wire against
80 and 27.1 mm.
