======================================
Run 001: first synthesis and sizing
======================================

1 Purpose
=========

The first synthesis of each level counts cells at full size and sets
ROWS_PER_CYCLE, the number of subchannel rows that the frame packer searches
a cycle, so that all levels together come nearest the planned 31,000 cells.

2 Runs
======

Both levels were synthesized with ``make synth`` at the slow corner, with the
lane as a black box at the top. The packer at 8 rows was synthesized from a
copy of the RTL with only the top's ROWS_PER_CYCLE changed. The counts are
taken from the synthesis reports (``counts.txt``). Logic cells leave out
buffers and ties.

========================== ============ ============ ============ ============
Level                      Cells, 16    Logic, 16    Cells, 8     Logic, 8
========================== ============ ============ ============ ============
sched_lane (each)          4,664        4,574        4,664        4,574
mac_chip without lanes     22,988       22,405       18,845       18,271
All levels, two lanes      32,316       31,553       28,173       27,419
========================== ============ ============ ============ ============

3 Decision
==========

At 16 rows the flat count is 553 logic cells over the plan and at 8 rows
3,581 under it, so ROWS_PER_CYCLE stays at 16. The packer loop is no deeper
at 16 rows (about 5.0 ns after synthesis for the loop, with clock-to-output
and setup), and at 8 rows a placement takes two cycles, which stretches a walk
in which every position requests from 512 to 1,024 cycles. No function was
added or removed to approach the plan's figure.

4 Not checked
=============

The counts rest on synthesis alone. Placement adds scan, repair and tie
cells, which run 002 reports.
