=================================
Bangassou-MAC integration notes
=================================

1 Board
=======

Bangassou-MAC replaces the previous head-end MAC part in its 56-lead QFN, with
reports entering on the west edge and the map leaving on the east edge. The
lead order of the pad list was set for this design, because the previous
part's order is not among the project's documents. It must be compared with
the board's footprint before tape-out. Any difference is a change to the pad
list and the pad-ring script only, since the core's floorplan depends on the
side of each pad and not on its position along the side.

The core runs from VDD at 1.2 V (1.08 V at the slow corner) and the pads from
IOVDD at 3.3 V. Each side has one IOVDD and one IOVSS pad. The core supply
enters through six VDD and six VSS pads, seven of the twelve on the north side.

2 Clocks
========

The board supplies three clocks. ``clk`` is the core clock at 137.5 MHz and
also the scan clock at 25 MHz. ``rx_clk`` is the PHY's forwarded receive clock
at 68.75 MHz, with no phase relation to ``clk``. ``ring_clk`` is the register
ring's 20 MHz clock, shared by every chip on the ring.

``tx_clk`` is generated inside the chip as ``clk`` divided by two and is sent
with the descriptor bytes. The PHY must sample ``tx_data`` and ``tx_valid`` on
the rising edge of ``tx_clk`` that follows the edge after which they change.
The data changes a quarter ``tx_clk`` period after the rising edge, which
leaves about 2.1 ns of setup and 3.6 ns of hold at the PHY's pins with the
output budget of the interface specification (section 2).

3 Resets and start-up
=====================

``rst_n`` is asynchronous and resets every domain. After its release the core
sweeps its queue state and profiles for about 260 core cycles, during which
strobes are ignored. Configuration then needs only a few register writes,
because every queue and profile starts from the default registers. The ring's
RESET register holds the core or the receive side alone in reset, for recovery
without disturbing the other chips on the ring.

4 Register ring
===============

The chip takes its place on the daisy-chained ring of the head-end's chips.
It delays the ring by 50 ``ring_clk`` cycles, so a host that addresses chip
``n`` on the ring (HOPS = ``n``) sees the reply after ``50 * (n + 1)`` cycles
plus the delays of the chips behind it. Writes are posted, and reads are split
into a read and a fetch, as the interface specification describes in
section 6.

5 Test
======

Scan uses four chains between ``scan_in`` and ``scan_out`` with ``scan_en``
and ``test_mode`` at 1 and ``clk`` at 25 MHz. The receive and ring domains are
clocked from ``clk`` in that mode, and the resets follow the ``rst_n`` pad.

6 Hand-off views
================

``make handoff`` builds the views for chip integration from a clean checkout.
They are listed in the next table.

=============== ==================================================
View            Content
=============== ==================================================
GDS             Chip layout with seal ring and fill
LEF             Abstract of the chip and of the scheduler lane
Liberty         Timing views of the lane at each corner
Netlist         Final Verilog netlist of each level
SPEF            Extracted parasitics of each level at each corner
SDC             Constraints of each level and mode
=============== ==================================================
