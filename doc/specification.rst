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
req_ready            in    1     The merge takes it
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
results to the formatter.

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
