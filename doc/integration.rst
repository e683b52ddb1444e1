=================================
Bangassou-MAC integration notes
=================================

1 Board
=======

Bangassou-MAC replaces the previous head-end MAC part in its 56-lead QFN, with
reports entering on the west edge and the map leaving on the east edge. Every
pad is a cell of the kit's I/O library, and the pad list gives the lead, cell
and side of each.

2 Supplies
==========

The core runs from VDD and the pad ring from IOVDD. The supplies and their
pads are listed in the next table.

====== ================= ========== ============================== =========================
Supply Voltage           Pads       Leads                          Sides
====== ================= ========== ============================== =========================
VDD    1.2 V (1.08 min)  6          7, 20, 38, 44, 46, 48          west, south, east, north
VSS    0 V               6          23, 33, 45, 47, 49, 50         south, east, north
IOVDD  3.3 V             4          1, 15, 29, 43                  one on each side
IOVSS  0 V               4          14, 28, 42, 56                 one on each side
====== ================= ========== ============================== =========================

Seven of the twelve core supply pads are on the north side, beside the clock
and reset pads. The static IR drop of the core grid at the chip's workload is
0.111% of VDD in release 1.3 (run 016), against the sign-off's
limit of 2% at the top, which is the top's share of the specification's 3%
per rail. The chip draws 27.6 mW in the workload run, 15.1 mW of it in the
pads.

3 Power-up and reset
====================

``rst_n`` must be held low until VDD and IOVDD are within range and ``clk``,
``rx_clk`` and ``ring_clk`` run. The order in which the two supplies ramp was
not analysed, so the board must keep ``rst_n`` low until both are up.

``rst_n`` resets every domain asynchronously. The release is synchronized in
each domain, in the order given in the next table, counted from the rising
edge of ``rst_n``.

============ =========== =====================================================
Domain       Clock       Released
============ =========== =====================================================
Core         ``clk``     2nd rising edge of ``clk``
Ring         ring_clk    2nd rising edge of ``ring_clk``
Receive      rx_clk      2 ``rx_clk`` edges after the core, by the 8th at most;
                         reports only from a run of valid bytes that starts
                         after the release
============ =========== =====================================================

After the release the core sweeps its queue state and profiles. STATUS shows
the lanes busy for 257 core cycles from the release, and 259 from the cycle
in which a CONTROL.INIT write lands, and the profile sweep for 65 and 66.
Strobes are ignored and counted during the sweep, but
ring accesses are served from the first cycle. Configuration needs only a few
register writes, because every queue and profile starts from the default
registers. The ring's RESET register holds the core or the receive side alone
in reset, for recovery without disturbing the other chips on the ring. The
interface specification (section 8) gives the effect of each reset.

4 Clocks
========

The board supplies three clocks, and the chip forwards a fourth. They are
listed in the next table.

============ ============== ============ ===================================
Clock        Source         Frequency    Relation
============ ============== ============ ===================================
``clk``      pad, north     137.5 MHz    Core clock, functional mode
``clk``      pad, north     25 MHz       Scan shift (section 6)
``rx_clk``   pad, west      68.75 MHz    PHY's forwarded clock, asynchronous
``ring_clk`` pad, north     20 MHz       Register ring, asynchronous
``tx_clk``   pad, east      68.75 MHz    ``clk`` divided by two, forwarded
============ ============== ============ ===================================

``tx_clk`` is sent with the descriptor bytes. The PHY must sample ``tx_data``
and ``tx_valid`` on the rising edge of ``tx_clk`` that follows the edge after
which they change. The transmit registers launch on the falling edge of
``clk``, a quarter ``tx_clk`` period after ``tx_clk`` rises, which leaves
about 2.1 ns of setup and 3.6 ns of hold at the PHY's pins with the output
budget of the interface specification (section 2). Against that budget, with
8 pF on each pad, the hand-off reports of release 1.2 (run 015) give a
setup slack of +3.440 ns at the slow corner and a hold slack of +2.580 ns
at the fast one.

The crossings between ``clk``, ``rx_clk`` and ``ring_clk`` are bounded to one
core period (7.27 ns) and carry no hold check. In the same reports the
tightest of them, from ``rx_clk`` to ``clk``, has +3.385 ns of slack at the
slow corner.

5 Register ring
===============

The chip takes its place on the daisy-chained ring of the head-end's chips.
It delays the ring by 50 ``ring_clk`` cycles, so a host that addresses chip
``n`` on the ring (HOPS = ``n``) sees the reply after ``50 * (n + 1)`` cycles
plus the delays of the chips behind it. Writes are posted, and reads are split
into a read and a fetch, as the interface specification describes in
section 6.

The ring is system-synchronous. ``ring_din`` is budgeted an input delay of
2 ns to 22 ns, and ``ring_dout`` 12 ns of clock-to-out and 2 ns of hold at
the next chip, into 10 pF. The hand-off reports of run 015 give +3.028 ns
of setup slack at the slow corner, on ``ring_dout``, and +0.740 ns of hold
slack at the fast one.

6 Scan
======

Scan uses four chains from ``scan_in[n]`` to ``scan_out[n]``, clocked by
``clk`` at 25 MHz. The straps of each mode are listed in the next table.

============== ============= =========== ==========================================
Mode           ``test_mode`` ``scan_en`` Clocks and resets
============== ============= =========== ==========================================
Functional     0             0           Three clocks, ``scan_in`` tied low
Scan shift     1             1           ``clk`` clocks every flip-flop, resets follow ``rst_n``
Scan capture   1             0           As in shift
============== ============= =========== ==========================================

``rst_n`` must be held high during a shift. No memory is accessed while
``scan_en`` is 1. Every chain passes through one lane segment and a share of
the top's flip-flops. Their lengths, as the shift bench counts them on the
final netlists of release 1.3 (run 016, ``make shift-final``), are given in the next
table.

===== ============= ====================== ============
Chain Flip-flops    Falling-edge, at start Shift cycles
===== ============= ====================== ============
0     1,848         0                      1,848
1     1,846         9                      1,845
2     1,847         0                      1,847
3     1,846         0                      1,846
===== ============= ====================== ============

The chains hold no lockup latch. The nine falling-edge transmit registers come
first in chain 1, so no chain passes from a rising-edge to a falling-edge
register. No chain ends on the first stage of a synchronizer.

The tester drives ``scan_in`` between 5% and 40% of the period after the
rising edge of ``clk`` and strobes ``scan_out`` 40% of the period before the
next one, into 10 pF. The expected chain test is a flush: with both straps at
1, a pattern is shifted in for at least the chain's shift cycles and must
appear unchanged at ``scan_out``, delayed by those cycles. ``make shift``
simulates this on every chain of the placed chip, and ``make shift-final`` on
the final netlists that are handed off.

7 Hand-off views
================

``make handoff`` gathers the views after ``make signoff``, and fails on any
view that is missing. Its inputs can be taken from another build folder with
``HANDOFF_BUILD``, and its outputs written elsewhere with ``HANDOFF_DIR``.
The views are listed in the next table.

=============== ============================== ====================================================
View            Files                          Made from
=============== ============================== ====================================================
GDS             ``gds/mac_chip.gds``           Chip with seal ring and fill
                ``gds/sched_lane.gds``         Routed lane
LEF             ``lef/mac_chip.lef``           Abstract of the finished chip
                ``lef/sched_lane.lef``         Abstract of the routed lane
Liberty         ``lib/sched_lane_*.lib``       Routed lane at slow, typical and fast
Netlist         ``netlist/LEVEL.v``            Sign-off's export of each final layout
SPEF            ``spef/LEVEL_CORNER.spef``     Sign-off's extraction, each level and corner
SDC             ``sdc/*.sdc``                  Chip functional, shift and capture, lane
Timing          ``timing/*.rpt``               Each level, mode and corner, with a summary
Manifest        ``manifest.txt``               Size, SHA-256 and commit of every file
=============== ============================== ====================================================

The lane's Liberty views were written from its routed and extracted database,
one corner a session, from its SDC without the input drivers. With several
corners loaded, every view would take the slow corner's clock-to-output and
hide hold misses at the chip.

The timing reports also time one mode at one corner a session: setup at the
slow corner, hold at the fast one and both at the typical one. The chip is
timed flat, with the lane's netlist and parasitics in both lane copies.
Paths are grouped by clock pair (registers and memories only), by interface
and by crossing, and each group gives its worst slack, total negative slack,
failing endpoints, five worst endpoints and its worst path in full.

8 Revision 2
============

Revision 2, releases 1.1 and 1.2, is release 1.0's chip with one change that
a board or a host sees: the read-only register DESC_PEAK at 0x17, and the ID
0x4D414302 in place of 0x4D414301 (interface specification, section 7.6).
Pads, leads, supplies, clocks, resets, the ring's timing and the scan straps
are those of release 1.0. Host software that tells the two apart reads the
ID. A write to DESC_PEAK clears it to the occupancy of the cycle in which the
write lands, so a host that wants the peak of a period writes it at the
period's start and reads it at its end. Release 1.1 was built as an ECO on
release 1.0's layout (commit 540abe1). Release 1.2 is the same function laid
out anew, with its clock trees built from their sinks and its memories
opened only for needed accesses, and draws 2.7 mW less outside the pads.

Scan capture is timed in revision 2: ``constraints/mac_chip_capture.sdc``
holds ``clk`` at the tester's 25 MHz with ``test_mode`` at 1, ``scan_en``
at 0 and ``rst_n`` live through the test-mode reset path, and revision 2
meets it at every corner, recovery and removal at the reset pins included.
Its timing therefore allows ``rst_n`` to change in a capture cycle within
the tester budget of that SDC. Release 1.0 misses removal at 13 reset pins in
capture at the slow corner (run 009), so on release 1.0 ``rst_n`` must stay
high through capture as through shift.

9 Not checked
=============

The following were not analysed for this release:

* Crosstalk. Timing uses extracted parasitics without coupling effects.
* The lead order. It was set for this design, because the previous part's
  order is not among the project's documents. It must be compared with the
  board's footprint before release to package. A difference changes only the
  pad list and the pad-ring script, because the floorplan depends on the side
  of each pad and not on its position along the side.
* Scan capture timing of release 1.0. Its layout is constrained in
  functional and shift modes only. Timed afterwards in capture, it misses
  removal at 13 reset pins (section 8). Revision 2 is timed in all three
  modes.
* The ramp order of VDD and IOVDD.
