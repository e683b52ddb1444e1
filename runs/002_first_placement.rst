=====================================================
Run 002: first placement of both levels, with scan
=====================================================

1 Runs
======

Both levels were taken through global placement by ``make place`` at commit
56bef3c, with scan flip-flops swapped in after the floorplan and four chains
stitched by location. Setup is reported at the slow corner (1.08 V, 125 C)
with 5% OCV derates and 0.22 ns of uncertainty, hold at the fast corner.
Clocks are ideal, since no tree is built yet. The chip was placed twice: a
first floorplan left every middle-band memory 20 um from a lane's pin edge,
and the second opens a channel there.

2 Results
=========

The figures of the two chip placements and of the lane are given below.
Overflow comes from a trial global route outside the flow, on a copy of each
placed database, with the flow's layer adjustments.

============================ ================ ================ ==============
Figure                       Chip, first      Chip, channel    Lane
============================ ================ ================ ==============
clk setup WNS (ns)           -0.29            -0.16            +1.18
tx_clk setup WNS (ns)        -1.19            -1.19            (none)
Setup TNS (ns)               -10.95           -11.18           0
Hold WNS (ns)                -0.42            -0.13            -0.44
Utilization, flat            54.5%            54.3%            55.3%
Trial route overflow, tracks 3,500            1,260            not run
Overflow in lane strips      589              8                not run
============================ ================ ================ ==============

The core clock is within 0.36 ns (5% of the period) of its target at both
levels. The hold misses come before any hold repair, which follows the clock
tree.

3 Packer loop
=============

The frame packer's loop (map flip-flop, fit, first-fit choice, span mask,
map flip-flop) was timed on the second chip placement with estimated
placement parasitics. Its worst path runs from ``map[423]`` to ``map[447]``
through 30 cells and arrives at 6.51 ns against a required time of 6.70 ns,
a slack of +0.19 ns at the slow corner. The one-cycle placement therefore
stands, and the two-cycle fallback is not needed at this stage.

4 Forwarded clock
=================

All nine tx ports miss by up to 1.19 ns with ideal clocks. The miss is an
artefact of timing before the tree. The data paths count their own 30 mA
pads into 8 pF, while the capture clock at the ``tx_clk`` pad leaves out the
divider and its pad, 5.05 ns measured from the divider's clock pin to the
pad. With that latency and a balanced tree the slack is about +3.4 ns. A
timing run of the placed chip with every clock propagated and no tree gave
+2.72 ns in OpenROAD, while the router's own timer gave -0.64 ns with 14 to
17 ns of clock latency on the unbuffered clock nets. The ports are judged
again once the tree exists.

5 Causes and fixes
==================

The first floorplan put the history, profile and descriptor memories 20 um
from the lanes' pin edges, and over a memory only Metal5 runs. All 234 pins of
``u_lane0`` faced a memory. The channel of the second floorplan is derived
from the pin count and the free tracks of the router's layers, and the lanes'
walk, request and verdict pins face a gap in the memory row opposite the
merge. Most remaining overflow (958 tracks) lies in the north-west corner,
where the ring and configuration units crowd the west end of ``u_lane0``. A
placement blockage over the west channels moved 291 tracks of overflow back
into the north strip and cost 0.3 ns on clk, so it was dropped.

With its setup dropped in layout, repair had strung scan_en through 29 small
buffers (15.3 ns). A bound of one functional period on scan_en in the layout
constraints makes repair build a tree.

6 Not run
=========

Clock trees, detailed placement, routing, extraction and the whole sign-off
are not run at this stage. The scan chains were stitched on the first
placement of each run and are not restitched after repair.
