=========================
Bangassou-MAC bus plan
=========================

1 Buses
=======

Reports enter Bangassou-MAC at the west pads and descriptors leave at the east
pads, the lanes fill the north and south strips of the core, and the
configuration registers sit in the north-west corner, so many top-level buses
span more than half the core. Each is given here with its width, its legs from
the driving registers or macro pins to the receiving ones, the length of each
leg between the placed pins, its delay at the slow corner, the layers that its
route can use, its repeaters and whether it needs a flip-flop station.

The delays are estimates at global placement. They come from the chip's
placement written at 06:50:03 UTC on 22 December 2026 (``3_3_place_gp.def`` of
the chip), with the lane's abstract and slow-corner timing model written at
06:49:21 UTC for the lane's placement of the same run. That run is the first
with the lane channels of section 3.2. The routed delay of each leg, from the
first routed chip, is given in section 13.

The placed core is 1,652.16 by 1,651.86 um, so half the core is 826 um.

2 Measurement
=============

2.1 Delays
----------

The figures are made by ``scripts/bus_report.tcl`` (``make bus-report``). It
reads the placed DEF into OpenROAD with the kit's LEF, the slow-corner Liberty
(1.08 V, 125 C) of the cells, pads and SRAMs and the lane's timing model, and
the functional constraints. Wire parasitics come from ``estimate_parasitics
-placement`` with the kit's resistance and capacitance per micron. Clocks are
ideal, because no tree is built before global placement.

For each leg the worst path to every receiving pin is found, and the tables
give the worst of them. Its delay is split as follows:

* Launch is the clock-to-output delay of the driving flip-flop or lane pin,
  including the load of the wire that it drives.
* Wire is the interconnect delay alone.
* Repeaters is the delay of the buffers and inverters on the path, with their
  number in parentheses. Most are the ones that placement inserted.
* Logic is the delay of all other cells.
* Path is the sum, from the launching clock edge to the arrival at the
  receiving flip-flop or macro pin.

Bits is the width of the leg's signals in the RTL. Length is the largest
Manhattan distance between a driving pin and a receiving pin of the leg. Share
is the path delay as a part of the period that the leg has, and Slack is the
worst setup slack of the leg with ideal clocks, in nanoseconds. Bus wire is
the largest interconnect delay of any path of the leg, which need not be the
worst path.

2.2 Stations
------------

A leg needs a flip-flop station where the routed delay of its wire would
exceed 60% of its period, that is 4.36 ns of the 7.2727 ns core period. The
rule is applied to the wire part of each leg alone, which is the Bus wire
column. The launch, the repeaters and the logic are the timing of the units at
the two ends of the leg and are reported separately. Until the first routed
run the placed estimate stands in for the routed delay. Legs whose wire is
above 50% are marked near.

A leg whose whole path exceeds 60% of its period is put on the timing watch
list of section 11, whatever its wire takes. The Watch column of the tables
marks these legs.

The tx output registers load on the falling edge, so the leg into them has
half a period (3.64 ns). Scan enable and the scan chains change at the shift
period of 40 ns. No leg of the first-grant latency path may take a station
(design specification, section 7), and these legs are marked "none allowed".

2.3 Layers
----------

Signals are routed on Metal2 to Metal5. A lane blocks Metal1 to TopMetal1, so
no top-level wire crosses it. An SRAM blocks Metal1 to Metal4, and the macro
grid runs horizontal Metal5 straps of 2 um on a 24 um pitch across it, so a
wire can cross an SRAM only east to west, on Metal5 between the straps. For
every path the script tries both L-shaped routes between the two pins. The leg
is marked Metal2 to Metal5 when one of them meets no macro, Metal5 over an
SRAM when the better one crosses that SRAM east to west, and round a macro
when both run into a lane or cross an SRAM north to south, so that the route
has to go round its end.

2.4 Screen
----------

The script also takes the worst path to every endpoint of ``clk`` that starts
at a register or macro and groups the paths by the units at their two ends.
Every pair of units whose longest path spans more than 826 um is covered by a
leg of the tables below or by the scan chains of section 10. The exceptions
are the paths inside ``tile_conv``, ``tx_if`` and ``frame_packer``, whose
cells spread over 1,405 um, 1,118 um and 873 um, and the paths inside
``desc_fmt``, whose copy from the descriptor FIFO to the history SRAMs is
listed as a leg. The leg from ``lane_merge`` into ``poll_ctrl`` (section 6)
joined the tables with this placement, because ``lane_merge`` moved west with
the lane pins and its paths into ``poll_ctrl`` now span 999 um.

3 Placement
===========

3.1 Macros
----------

The macros stand as listed in the next table, in microns. The last column
counts the standard cells that global placement left on each macro, which
legalization will move. Lengths to those cells change when it does.

============== ==== ======== ======== ======== ======== ===========
Macro          Kind x min    y min    x max    y max    Cells on it
============== ==== ======== ======== ======== ======== ===========
u_lane0        lane 461.28   1,636.74 1,911.36 2,014.74 6
u_lane1        lane 461.28   362.88   1,911.36 740.88   3
u_history_ram0 SRAM 545.22   1,419.68 961.86   1,538.46 19
u_profile_ram  SRAM 1,144.26 1,474.10 1,928.74 1,538.46 52
u_history_ram1 SRAM 545.22   839.16   961.86   957.94   25
u_desc_ram     SRAM 1,289.36 839.16   1,992.19 976.13   57
============== ==== ======== ======== ======== ======== ===========

3.2 Lane channels
-----------------

Over an SRAM only Metal5 runs, east to west, so a lane pin in front of an SRAM
is reached only along the space between the SRAM and the lane. The SRAMs of
the middle band therefore stand off each lane's pin edge by a channel for
routing and placement. The channel carries one horizontal track for each of
the lane's 234 signal and clock pins. The horizontal layers Metal3 and Metal5
have a track pitch of 0.42 um, and the global route leaves them 50% and 85% of
their tracks, which gives 3.21 tracks per micron of channel. At 75% use, which
leaves detailed routing its room, the 234 tracks need 97.1 um. The channel is
rounded up to 26 rows of 3.78 um, that is 98.28 um, and its rows take the
cells at the lane pins. The floorplan computes the channel from the lane's pin
count and the track grid. The north SRAMs now end at 1,538.46 um and the
south SRAMs begin at 839.16 um, and the SRAM-free corridor between the two
rows is 444 um high (976.13 to 1,419.68 um), down from 600 um.

The lane pins are ordered along the inner edge to match the top's units. From
west to east they are the ``cfg_`` pins (528 to 692 um on the chip), the
``rpt_`` pins (709 to 766 um), the default and cap inputs from ``cfg_regs``
(804 to 943 um), and the clock, reset and scan pins. The walk control pins
(``walk_start``, ``walk_first_step``, ``walk_parity``, ``walk_busy`` and
``walk_active``) and the ``req_`` and ``vrd_`` pins, which all serve
``lane_merge``, stand together at 990 to 1,124 um. Lane 1
is mirrored only in y, so its pins stand at the same x. Both memory rows leave
a gap in front of these pins, so that ``lane_merge`` reaches both lanes
straight across the band. The gap runs from ``u_history_ram0`` to
``u_profile_ram`` (961.86 to 1,144.26 um) in the north row and from
``u_history_ram1`` to ``u_desc_ram`` (961.86 to 1,289.36 um) in the south row.
The floorplan takes the gap from the lane's pins, which moved
``u_profile_ram`` 152 um east. The flip-flops of ``lane_merge`` were placed
around x 931 um and y 1,042 um, between the two gaps. The script's count of
lane pins in front of an SRAM within 50 um of the lane's pin edge fell from
234 of ``u_lane0`` and 143 of ``u_lane1`` to none.

3.3 Trial global route
----------------------

The placement was routed globally in the router, outside the flow, with the
flow's routing layers and layer adjustments, once before the lane channels and
once with them. The placement before the channels is the one written at
06:25:26 UTC, with the SRAMs 20 um from the lane pin edges. The results are
given in the next table, in grid cells of 7.2 um with overflow and in tracks
of overflow. A strip is the space between a lane's pin edge and the SRAMs in
front of it.

======================================= ================ ==================
Item                                    Before, 06:25:26 Channels, 06:50:03
======================================= ================ ==================
Height of each strip (um)               20.00            98.28
Overflow in the north strip             245 (589)        8 (8)
Overflow in the south strip             16 (16)          0 (0)
Overflow in the lane end channels       97 (578)         90 (419)
Overflow in the rest of the band        338 (1,229)      120 (364)
Overflow over macros and pads           521 (1,088)      209 (469)
Overflow in the whole chip              1,217 (3,500)    427 (1,260)
Tightest area                           964.8, 1,641.6   417.6, 1,627.2
Its use of what detailed routing fills  155%             117%
======================================= ================ ==================

Each route took about 8 seconds. The overflow in the strips is gone. Most of
what remains lies in the north-west corner, where the cells of ``cfg_regs``
and ``ring_if`` crowd the top of their region and spill into the channel at
the west end of ``u_lane0`` (about 700 cells there). The grid cells from x 317
to 461 um and y 1,605 to 1,700 um hold 958 of the 1,260 tracks of overflow,
933 of them on the vertical layers. A placement blockage over the west-end
channels of both lanes was tried and dropped. It cut the chip's overflow to
438 tracks, but pushed the configuration wires into the north strip (291
tracks of overflow there) and lowered the placed slack of ``clk`` to -0.46 ns
and of ``rx_clk`` to -0.41 ns. Overflow over macros and pads counts grid cells
at the edge of a macro and under the pads, where global placement left cells
that legalization will move.

4 Report and history lookup
===========================

The report receiver at the west pads writes reports into both lanes and looks
up each report in the on-air history bank. The legs are given in the next
table (lengths in um, delays in ns).

======================================= ==== ====== ====== ==== ========= ===== ==== ===== ===== ======== ================ ======= =====
Leg                                     Bits Length Launch Wire Repeaters Logic Path Share Slack Bus wire Layers           Station Watch
======================================= ==== ====== ====== ==== ========= ===== ==== ===== ===== ======== ================ ======= =====
report_rx to u_lane0 ``rpt_``           26   946    1.21   0.09 0.58 (1)  0.00  1.87 26%   4.79  0.22     Metal2 to Metal5 no      no
u_lane0 rpt_ready, rpt_stale back       2    654    1.11   0.06 0.00 (0)  3.54  4.71 65%   1.85  0.06     Metal2 to Metal5 no      yes
report_rx to u_lane1 ``rpt_``           26   766    0.85   0.09 0.64 (1)  0.00  1.58 22%   4.96  0.29     Metal2 to Metal5 no      no
u_lane1 rpt_ready, rpt_stale back       2    1,211  0.75   0.33 0.72 (1)  3.60  5.40 74%   1.15  0.33     Metal2 to Metal5 no      yes
report_rx lookup to history SRAMs       10   530    0.40   0.04 1.05 (4)  1.61  3.10 43%   3.48  0.04     Metal2 to Metal5 no      no
History data, bank state to report_rx   44   307    0.39   0.03 1.29 (6)  1.79  3.50 48%   3.21  0.03     Metal2 to Metal5 no      no
report_rx ``heard_``, swap to poll_ctrl 8    1,654  0.34   0.20 4.70 (12) 0.64  5.88 81%   0.81  0.20     Metal2 to Metal5 no      yes
======================================= ==== ====== ====== ==== ========= ===== ==== ===== ===== ======== ================ ======= =====

No leg needs a station, since the largest wire of any leg takes 0.33 ns (5%
of the period). The ``rpt_`` legs into the lanes come up the west side of the
band and run along the north and south channels. Three legs are over 60% as
whole paths. The return of ``rpt_ready`` and ``rpt_stale`` spends 3.5 to 3.6
ns in the logic behind the pin, and its worst path is ``rpt_stale`` into its
counter in ``cfg_regs``. The ``heard_`` and ``swap`` events into
``poll_ctrl`` pass 12 buffers and inverters that take 4.70 ns to fan out to
350 endpoints, so that leg needs a buffer tree of stronger drivers in
``poll_ctrl``.

5 Lane requests and verdicts
============================

Each lane sends one request per walk step to ``lane_merge`` and receives its
verdicts in order. The legs are given in the next table.

================================================== ==== ====== ====== ==== ========= ===== ==== ===== ===== ======== ================ ============ =====
Leg                                                Bits Length Launch Wire Repeaters Logic Path Share Slack Bus wire Layers           Station      Watch
================================================== ==== ====== ====== ==== ========= ===== ==== ===== ===== ======== ================ ============ =====
u_lane0 ``req_`` to lane_merge                     17   1,128  1.33   0.14 0.37 (2)  3.65  5.50 76%   1.07  0.18     Metal2 to Metal5 none allowed yes
lane_merge to u_lane0 req_ready, ``vrd_``          18   608    0.38   0.04 1.22 (4)  1.12  2.76 38%   3.75  0.04     Metal2 to Metal5 no           no
lane_merge to u_lane0 walk_first_step, walk_parity 9    577    0.83   0.15 0.86 (2)  1.65  3.49 48%   3.02  0.15     Metal2 to Metal5 no           no
u_lane0 walk_busy, walk_active out                 2    993    0.48   0.18 0.86 (1)  1.19  2.71 37%   3.91  0.20     Metal2 to Metal5 no           no
u_lane1 ``req_`` to lane_merge                     17   769    0.78   0.07 0.36 (2)  4.13  5.34 73%   1.24  0.11     Metal2 to Metal5 none allowed yes
lane_merge to u_lane1 req_ready, ``vrd_``          18   567    0.38   0.04 1.11 (4)  1.30  2.84 39%   3.63  0.04     Metal2 to Metal5 no           no
lane_merge to u_lane1 walk_first_step, walk_parity 9    671    0.92   0.04 0.61 (1)  0.00  1.57 22%   5.02  0.08     Metal2 to Metal5 no           no
u_lane1 walk_busy, walk_active out                 2    1,332  0.59   0.19 0.93 (1)  1.13  2.84 39%   3.78  0.22     Metal2 to Metal5 no           no
================================================== ==== ====== ====== ==== ========= ===== ==== ===== ===== ======== ================ ============ =====

No leg needs a station. The wire of every leg takes at most 0.22 ns, and the
request, verdict and walk control legs now reach their pins straight across
the band through the gap of section 3.2. Both ``req_`` legs are over 60% as
whole paths and lie on the first-grant path. Their delay lies in 3.7 to 4.1 ns
of logic in ``lane_merge`` from ``req_bytes`` to ``req_ready`` and the merge
pointers, and in the lane's own output (0.78 to 1.33 ns from its clock to the
pin with its load). They are timing paths of ``lane_merge``, which can capture
``req_valid`` and ``req_bytes`` in a register at its input, at the cost of one
of the 1.9 spare cycles of the first-grant budget, or take ``req_bytes`` out
of the ``req_ready`` logic.

6 Walk start
============

The lanes' ``walk_start``, and the ``strobe_accepted`` that the other units
take, are the strobe synchronizer's last flip-flop in ``rx_if`` gated in
``lane_merge``, with no register of their own. Every leg of this bus therefore
lies on the first-grant path or must stay in step with it, and none may take a
station. The legs are given in the next table.

====================================================== ==== ====== ====== ==== ========= ===== ==== ===== ===== ======== ================ ============ =====
Leg                                                    Bits Length Launch Wire Repeaters Logic Path Share Slack Bus wire Layers           Station      Watch
====================================================== ==== ====== ====== ==== ========= ===== ==== ===== ===== ======== ================ ============ =====
Synchronizer to u_lane0 walk_start                     1    981    0.40   0.10 1.51 (3)  0.69  2.70 37%   3.83  0.10     Metal2 to Metal5 none allowed no
Synchronizer to u_lane1 walk_start                     1    1,058  0.40   0.12 1.94 (5)  0.69  3.16 43%   3.35  0.12     Metal2 to Metal5 none allowed no
Synchronizer to tile_conv, frame_packer                1    1,264  0.40   0.11 1.60 (4)  2.29  4.41 61%   2.28  0.11     Metal2 to Metal5 none allowed yes
Synchronizer to lane_merge, poll_ctrl, desc_fmt, tx_if 1    497    0.40   0.03 1.86 (6)  1.04  3.33 46%   3.34  0.05     Metal2 to Metal5 none allowed no
lane_merge walk_done, strobe gate to poll_ctrl         2    999    0.83   0.23 0.92 (3)  3.47  5.45 75%   1.39  0.23     Metal2 to Metal5 none allowed yes
====================================================== ==== ====== ====== ==== ========= ===== ==== ===== ===== ======== ================ ============ =====

No wire takes more than 0.23 ns. The leg to ``tile_conv`` and
``frame_packer`` runs 1,264 um from the west pads and is over 60% as a whole
path (4.41 ns), of which the buffers take 1.60 ns. The synchronizer's two
stages and its edge detector are to be placed beside ``lane_merge``. The
crossing into the first stage is bounded by the one-period maximum delay of
the rx_clk to clk constraints and carries no logic, so the long wire moves to
a path that has a whole period for it. The paths from the state of
``lane_merge`` into ``poll_ctrl`` take 5.45 ns, of which 3.47 ns is the logic
in front of the clock-gate enables of the poll interval registers.

7 Configuration
===============

``cfg_regs`` in the north-west corner of the band drives the lanes' ``cfg_``
and default inputs, the profile memory access of ``tile_conv``, the history
read of ``desc_fmt`` and the slot registers of the packing units, and collects
status and counts from every unit. The legs are given in the next table.

================================================ ==== ====== ====== ==== ========= ===== ==== ===== ===== ======== ================================ ======= =====
Leg                                              Bits Length Launch Wire Repeaters Logic Path Share Slack Bus wire Layers                           Station Watch
================================================ ==== ====== ====== ==== ========= ===== ==== ===== ===== ======== ================================ ======= =====
cfg_regs to u_lane0 ``cfg_``                     44   436    0.73   0.10 0.56 (1)  1.11  2.50 34%   4.04  0.11     round history_ram0               no      no
u_lane0 ``cfg_`` to cfg_regs                     34   527    1.19   0.11 1.18 (3)  2.01  4.48 62%   2.08  0.11     round history_ram0               no      yes
cfg_regs to u_lane0 walk_init, defaults, caps    65   681    0.94   0.11 0.87 (1)  0.00  1.93 26%   4.58  0.22     round history_ram0               no      no
cfg_regs to u_lane1 ``cfg_``                     44   962    0.73   0.09 1.14 (2)  0.98  2.94 40%   3.62  0.29     round history_ram0, history_ram1 no      no
u_lane1 ``cfg_`` to cfg_regs                     34   1,003  1.26   0.12 1.18 (3)  2.06  4.63 64%   1.94  0.12     round history_ram0, history_ram1 no      yes
cfg_regs to u_lane1 walk_init, defaults, caps    65   1,213  0.75   0.17 1.69 (2)  0.00  2.62 36%   3.96  0.33     round history_ram0, history_ram1 no      no
cfg_regs to tile_conv ``pcfg_``, default profile 137  1,590  0.79   0.20 1.70 (4)  1.53  4.23 58%   2.46  0.32     round profile_ram                no      no
tile_conv ``pcfg_`` to cfg_regs                  67   938    0.38   0.23 0.52 (1)  4.42  5.54 76%   1.01  0.23     round history_ram0               no      yes
cfg_regs to desc_fmt history read                10   804    0.95   0.22 1.95 (3)  0.96  4.08 56%   2.56  0.22     round history_ram0               no      no
desc_fmt history read data to cfg_regs           26   572    0.45   0.08 1.40 (4)  2.81  4.75 65%   1.82  0.08     round history_ram0               no      yes
tile_conv ``poll_interval_`` to poll_ctrl        11   1,210  0.40   0.16 4.08 (11) 0.26  4.90 67%   1.78  0.23     Metal2 to Metal5                 no      yes
cfg_regs slots, enable to packer, poll, merge    113  1,377  0.86   0.16 0.88 (2)  4.29  6.19 85%   0.42  0.23     round profile_ram                no      yes
Status and counts to cfg_regs                    29   927    0.35   0.23 0.52 (1)  4.40  5.49 76%   1.06  0.23     round history_ram0               no      yes
================================================ ==== ====== ====== ==== ========= ===== ==== ===== ===== ======== ================================ ======= =====

No leg needs a station, since no wire takes more than 0.33 ns. The legs to
and from the lanes run along the north and south channels from the west end of
the band. Seven legs are over 60% as whole paths. The returns of the lanes'
``cfg_`` pins (62% and 64%), of ``pcfg_`` (76%), of the history read data
(65%) and of status and counts (76%) are the read and count logic in front of
the ``cfg_regs`` registers. The slot registers reach the unit length registers
of ``frame_packer`` through 4.3 ns of logic (85%), and the profile writes into
``poll_ctrl`` pass 11 buffers and inverters that take 4.08 ns (67%). The
configuration bus carries no latency budget, so each of these can take a
register at its receiving unit if the unit's timing needs it. For the slot
registers such a register delays the effect of a register write by one cycle,
which the interface specification must allow.

8 Packing datapath
==================

The packing units in the centre of the band pass each request from
``lane_merge`` through ``tile_conv`` to ``frame_packer`` and back. These legs
lie on the first-grant path. They are given in the next table.

============================================== ==== ====== ====== ==== ========= ===== ==== ===== ===== ======== ================== ============ =====
Leg                                            Bits Length Launch Wire Repeaters Logic Path Share Slack Bus wire Layers             Station      Watch
============================================== ==== ====== ====== ==== ========= ===== ==== ===== ===== ======== ================== ============ =====
lane_merge ``conv_`` to tile_conv              20   1,178  0.46   0.03 0.81 (3)  5.41  6.71 92%   -0.04 0.23     Metal2 to Metal5   none allowed yes
tile_conv results to lane_merge                25   709    0.39   0.04 0.48 (3)  3.66  4.57 63%   2.01  0.08     round history_ram1 none allowed yes
tile_conv ``place_``, row_runs to frame_packer 119  706    0.42   0.03 0.81 (4)  5.21  6.48 89%   0.19  0.05     Metal2 to Metal5   none allowed yes
frame_packer results to lane_merge, tile_conv  11   759    0.43   0.02 0.94 (6)  4.30  5.69 78%   0.98  0.09     Metal2 to Metal5   none allowed yes
============================================== ==== ====== ====== ==== ========= ===== ==== ===== ===== ======== ================== ============ =====

All four are over 60% as whole paths, but the wire takes at most 0.23 ns on
any of them and the logic 3.7 to 5.4 ns. They are timing paths of the packing
pipeline and close by the pipelining inside the packing units. The leg from
``lane_merge`` into ``tile_conv`` has -0.04 ns of slack, with 5.41 ns of logic
into ``tile_conv``'s first stage. Its longest path now reaches the address of
``u_profile_ram``, 1,178 um away, since that SRAM moved east with the merge
gap.

9 Descriptor path
=================

The descriptor path runs from the packing units in the centre into
``desc_fmt``, whose descriptor FIFO stands at the east side, and from there
through ``tx_if`` to the east pads. The legs are given in the next table.

======================================= ==== ====== ====== ==== ========= ===== ==== ===== ===== ======== ================ ============ =====
Leg                                     Bits Length Launch Wire Repeaters Logic Path Share Slack Bus wire Layers           Station      Watch
======================================= ==== ====== ====== ==== ========= ===== ==== ===== ===== ======== ================ ============ =====
grant_valid, grant_desc to desc_fmt     25   820    0.38   0.11 3.39 (11) 2.11  5.99 82%   0.70  0.11     Metal2 to Metal5 none allowed yes
poll_ctrl opportunities to desc_fmt     26   804    0.39   0.11 2.78 (9)  1.81  5.09 70%   1.60  0.11     Metal2 to Metal5 no           yes
Descriptor FIFO to history SRAMs (copy) 44   1,451  0.47   0.03 0.60 (2)  1.62  2.71 37%   3.60  0.22     Metal2 to Metal5 no           no
tx_desc to tx_if output registers       25   1,216  0.41   0.23 0.50 (1)  1.35  2.49 68%   0.40  0.23     Metal2 to Metal5 none allowed yes
tx_if tx_desc_take to desc_fmt          1    1,318  0.31   0.19 2.84 (11) 1.97  5.31 73%   1.39  0.24     Metal2 to Metal5 no           yes
tx_if output registers to east pads     9    62     0.32   0.01 0.18 (2)  4.08  4.60 -     -1.21 0.01     Metal2 to Metal5 by slack     yes
======================================= ==== ====== ====== ==== ========= ===== ==== ===== ===== ======== ================ ============ =====

No leg needs a station. The largest wire is 0.24 ns, and 0.23 ns (6% of the
half period) on the leg into the falling-edge output registers. Four legs are
over 60% as whole paths, and the output leg to the pads has negative slack.
The grant leg into ``desc_fmt`` passes 11 buffers and inverters that take 3.39
ns on its way from the last stage of ``tile_conv`` to the select of the FIFO
bypass in front of the ``tx_desc`` registers, and the report opportunities
from ``poll_ctrl`` and the ``tx_desc_take`` return from ``tx_if`` pass 9 and
11 of them. The bypass and the ``tx_desc`` registers are to be placed nearer
the packer, with buffers of higher drive. The leg from ``tx_desc`` into the
output registers keeps 0.40 ns of slack in half a period. The output registers
sit beside their pads, which are spread over 1,360 um of the east side (pad
list, section 4), while the ``tx_desc`` registers stand together, up to 1,216
um from the farthest output register.

The output leg to the pads is judged by its slack. With ideal clocks it is
-1.21 ns, because the ideal capture edge leaves out the forwarded clock's own
divider register and pad while the data pads count theirs (4.08 ns). The
divider register's clock pin reaches the ``tx_clk`` pad in 5.05 ns with the
board load, so with a balanced clock tree, in which the divider register and
the output registers see the same clock latency, the slack would be about
+3.4 ns. With every clock propagated and no tree yet, the figure rests on each
timer's estimate of the unbuffered clock nets, which reach the output
registers after 5 to 15 ns. The bus report's OpenROAD session gives +2.72 ns,
and the same placement in the router gives -0.64 ns. The copy from the FIFO to
the history SRAMs spans 1,451 um inside ``desc_fmt`` in 37% of the period.

10 Scan and reset
=================

Scan enable reaches every scan flip-flop and clock gate, and the core reset
release reaches every flip-flop of the core domain. Neither is a bus, but both
span the core. Their figures are given in the next table.

====================================== ==== ====== ====== ==== ========= ===== ==== ===== ===== ======== ============================================================== ======= =====
Leg                                    Bits Length Launch Wire Repeaters Logic Path Share Slack Bus wire Layers                                                         Station Watch
====================================== ==== ====== ====== ==== ========= ===== ==== ===== ===== ======== ============================================================== ======= =====
scan_en pad to 3,760 scan enables      1    2,416  0.00   0.45 1.83 (18) 0.84  3.11 8%    -     0.62     round desc_ram, history_ram0, history_ram1, lane1, profile_ram no      no
Core reset release to 3,032 flip-flops 1    2,848  0.31   0.19 4.33 (14) 0.20  5.02 69%   0.95  0.31     round lane0                                                    no      yes
====================================== ==== ====== ====== ==== ========= ===== ==== ===== ===== ======== ============================================================== ======= =====

Scan enable now takes 3.11 ns through 18 buffers and inverters, 8% of the
shift period, since the layout constraints bound it by one core period and
repair builds it a tree. The reset release takes 5.02 ns, 69% of the period,
through 14 buffers, and its worst slack is 0.95 ns. A station is not possible
on a reset release, so it needs a buffered reset tree of its own, or a reset
synchronizer stage nearer each far region.

The four scan chains are given in the next table. Lengths are the sum of the
Manhattan distances of all hops of a chain, and the longest hop is timed at
the shift period, pad included where the hop ends at a pad.

===== ========== ============ ============ =========== ========= ===================================================================
Chain Flip-flops Lane segment Total length Longest hop Its delay Longest hop runs from, to
===== ========== ============ ============ =========== ========= ===================================================================
0     879        u_lane0, 0   37,896       1,820       6.96      u_frame_packer.snapshot_beacon[26] to the scan_out[0] pad
1     879        u_lane0, 1   27,446       1,570       1.67      the scan_in[1] pad to u_tx_if.tx_data[0]
2     878        u_lane1, 0   24,198       1,212       6.72      u_lane_merge.g_lane[1].g_entry[1].bytes_q[3] to the scan_out[2] pad
3     878        u_lane1, 1   28,615       791         1.36      u_frame_packer.unit_length[60] to u_desc_fmt.u_desc_ram.a_rdata[25]
===== ========== ============ ============ =========== ========= ===================================================================

The chains are balanced, but they were stitched on the locations of a first
placement, and the timing-driven placement then moved the flip-flops, so each
chain carries 24 to 38 mm of wire. The chains are to be restitched on the
final global placement, before detailed placement.

11 Timing watch list
====================

No leg needs a station by the rule of section 2.2, since no wire takes more
than 0.33 ns of a core period. The legs whose whole path exceeds 60% of their
period are listed in the next table, with the main cause and the plan for
each (delays in ns).

============================================== ============ =========== ========================================== ==========================================================
Leg                                            Path         Share       Main cause                                 Plan
============================================== ============ =========== ========================================== ==========================================================
u_lane0, u_lane1 rpt_ready, rpt_stale back     4.71, 5.40   65%, 74%    3.5 to 3.6 ns of logic after the pin       Register rpt_stale before its counter in cfg_regs
report_rx ``heard_``, swap to poll_ctrl        5.88         81%         12 repeaters to 350 endpoints              Buffer tree of strong drivers in poll_ctrl
u_lane0 ``req_`` to lane_merge                 5.50         76%         3.7 ns of merge logic                      Register at the merge input, or req_bytes out of req_ready
u_lane1 ``req_`` to lane_merge                 5.34         73%         4.1 ns of merge logic                      As for u_lane0
Synchronizer to tile_conv, frame_packer        4.41         61%         1,264 um from the west pads                Synchronizer beside lane_merge
lane_merge walk_done, strobe gate to poll_ctrl 5.45         75%         3.5 ns of logic to the interval gates      Timing of poll_ctrl
u_lane0, u_lane1 ``cfg_`` to cfg_regs          4.48, 4.63   62%, 64%    Read logic, 2.0 ns                         Timing of cfg_regs
tile_conv ``pcfg_`` to cfg_regs                5.54         76%         Count logic, 4.4 ns                        Timing of cfg_regs
desc_fmt history read data to cfg_regs         4.75         65%         Read logic, 2.8 ns                         Timing of cfg_regs
tile_conv ``poll_interval_`` to poll_ctrl      4.90         67%         11 repeaters, 4.08 ns                      Stronger drivers, or a register in poll_ctrl
cfg_regs slots, enable to packer, poll, merge  6.19         85%         4.3 ns of logic in frame_packer            Register at each receiving unit
Status and counts to cfg_regs                  5.49         76%         Count logic, 4.4 ns                        Timing of cfg_regs
Four packing legs                              4.57 to 6.71 63% to 92%  Logic of the packing units                 Pipelining inside the packing units
grant_valid, grant_desc to desc_fmt            5.99         82%         11 repeaters, 3.39 ns                      Bypass nearer the packer, stronger drivers
poll_ctrl opportunities to desc_fmt            5.09         70%         9 repeaters, 2.78 ns                       Stronger drivers
tx_desc to tx_if output registers              2.49         68% of half Output registers spread over the east side Registers together at the middle of the east side
tx_if tx_desc_take to desc_fmt                 5.31         73%         11 repeaters and logic                     Shorter with the change above
tx_if output registers to east pads            4.60         slack -1.21 Ideal capture edge (section 9)             Judged with propagated clocks after the tree
Core reset release                             5.02         69%         14 buffers                                 Reset tree
============================================== ============ =========== ========================================== ==========================================================

The repeaters in the tables are the ones that placement's repair inserted,
mostly chains of ``sg13g2_buf_1`` and ``sg13g2_inv_1`` of 0.3 to 0.7 ns each,
and many of them fan a signal out inside its receiving unit. Stronger buffers
after global routing may move several of these legs under 60%.

12 Runs
=======

The figures come from ``make place`` (both levels through global placement
and the floorplan checks, which passed) and ``make bus-report`` on the
placement written at 06:50:03 UTC, which took about a minute. At that
placement the flow reports a worst setup slack of -0.16 ns for ``clk`` and
-1.19 ns for ``tx_clk`` at the slow corner with ideal clocks, and -0.13 ns of
hold at the fast corner. The lane reports +1.18 ns of setup and -0.44 ns of
hold. The placement before the lane channels (06:25:26 UTC) gave -0.29 ns for
``clk``, -1.19 ns for ``tx_clk`` and -0.42 ns of hold, and +1.03 ns and
-0.33 ns in the lane.

The trial global routes of section 3.3, the propagated-clock timing of
section 9 and the divider register's delay to the ``tx_clk`` pad were run
outside the flow on copies of the placed database. The script stops with an
error when a pin or port of a leg is not found or a leg has no timed path. It
was seen to stop on a copy of a placement in which ``u_lane1`` had been
renamed.

Not yet run are the clock tree, routing, extraction, the fast corner and hold
of the buses, and the timing inside the lanes, which enters only through the
lane's model. The lane model was made from the placed lane and is an estimate.

13 Routed delays
================

The first routed chip gives the delay of every leg on its extracted wires.
The figures come from ``make bus-report-routed``, which reads the DEF and
SPEF of the chip after its timing ECO (flow variant ``eco``, the layout of
commit 96cf2c4) with the same libraries and constraints as section 2, and
with propagated clocks. Path is the worst path of the leg from the launching
clock pin, clock latency included, and Slack its slack at the slow corner
with the SPEF's nominal capacitance. Pins gives the distance between the
placed pins and Route the routed length of the worst path's nets. The legs
are listed in the next table.

=========================================== ==== ======= ======== ======= ======= ======== ==========================
Leg                                         Bits Pins um Route um Wire ns Path ns Slack ns Layers (%)
=========================================== ==== ======= ======== ======= ======= ======== ==========================
report_rx to u_lane0 rpt\_                  26   947     1584     0.04    1.79    3.95     M2 9, M3 1, M4 47, M5 42
u_lane0 rpt\_ to report_rx, cfg_regs        2    633     2192     0.12    7.42    0.46     M2 5, M3 7, M4 37, M5 51
report_rx to u_lane1 rpt\_                  26   758     784      0.02    1.46    4.27     M2 4, M3 6, M4 59, M5 31
u_lane1 rpt\_ to report_rx, cfg_regs        2    1048    3271     0.17    7.57    0.42     M2 3, M3 4, M4 52, M5 41
report_rx to history SRAMs                  10   553     954      0.01    3.37    3.36     M2 29, M3 33, M4 38
desc_fmt history to report_rx               44   302     800      0.01    4.04    2.65     M2 10, M3 58, M4 13, M5 18
report_rx heard\_, swap to poll_ctrl        8    1443    1975     0.03    4.39    1.94     M2 18, M3 17, M4 9, M5 57
u_lane0 req\_ to lane_merge                 17   950     1581     0.03    7.33    0.79     M2 16, M3 16, M4 22, M5 45
lane_merge to u_lane0 req_ready, vrd\_      18   384     1751     0.01    3.69    2.04     M2 7, M3 19, M4 54, M5 20
lane_merge to u_lane0 walk\_ step, parity   9    317     598      0.01    2.69    3.10     M2 19, M3 22, M4 37, M5 22
u_lane0 walk_busy, walk_active              2    995     1372     0.02    4.67    3.30     M2 1, M3 17, M4 34, M5 47
u_lane1 req\_ to lane_merge                 17   1090    2040     0.04    7.34    0.88     M2 18, M3 15, M4 37, M5 30
lane_merge to u_lane1 req_ready, vrd\_      18   610     1233     0.02    3.14    2.54     M2 6, M3 28, M4 66, M5 1
lane_merge to u_lane1 walk\_ step, parity   9    685     840      0.02    1.44    4.25     M2 1, M3 17, M4 81, M5 1
u_lane1 walk_busy, walk_active              2    1128    1361     0.03    4.73    3.49     M2 2, M3 14, M4 47, M5 37
strobe sync to u_lane0 walk_start           1    999     1487     0.03    2.27    3.55     M2 8, M3 10, M4 37, M5 45
strobe sync to u_lane1 walk_start           1    1052    2653     0.06    3.28    2.40     M2 5, M3 8, M4 40, M5 47
strobe sync to tile_conv, frame_packer      1    974     2022     0.03    4.32    2.13     M2 10, M3 14, M4 29, M5 47
strobe sync to merge, poll, desc_fmt, tx_if 1    904     2548     0.04    3.29    3.34     M2 5, M3 15, M4 34, M5 47
merge walk_done, strobe gate to poll_ctrl   2    848     2605     0.03    4.96    1.27     M2 13, M3 22, M4 22, M5 43
cfg_regs to u_lane0 cfg\_                   44   602     1179     0.03    3.83    1.83     M2 6, M3 19, M4 41, M5 34
u_lane0 cfg\_ to cfg_regs                   34   544     2733     0.11    6.69    1.28     M2 16, M3 22, M4 27, M5 35
cfg_regs to u_lane0 walk\_ defaults         65   681     2198     0.10    2.53    3.22     M2 24, M3 13, M4 29, M5 34
cfg_regs to u_lane1 cfg\_                   44   958     1268     0.03    3.80    1.81     M2 15, M3 18, M4 38, M5 29
u_lane1 cfg\_ to cfg_regs                   34   920     2714     0.11    6.53    1.55     M2 9, M3 15, M4 40, M5 36
cfg_regs to u_lane1 walk\_ defaults         65   1271    2740     0.14    3.49    2.22     M2 21, M3 10, M4 37, M5 31
cfg_regs to tile_conv pcfg\_, profile       137  1535    2057     0.03    3.89    1.91     M2 9, M3 38, M4 32, M5 21
tile_conv pcfg\_ to cfg_regs                67   937     1542     0.04    5.45    0.69     M2 15, M3 22, M4 27, M5 36
cfg_regs to desc_fmt history read           10   771     2681     0.02    4.07    2.88     M2 8, M3 9, M4 45, M5 38
desc_fmt history read to cfg_regs           26   586     2477     0.08    4.72    1.67     M2 9, M3 23, M4 40, M5 28
tile_conv poll_interval\_ to poll_ctrl      11   848     2582     0.05    5.36    0.93     M2 18, M3 34, M4 11, M5 36
cfg_regs to packer, poll, merge             113  1355    1966     0.04    5.64    0.71     M2 10, M3 31, M4 33, M5 26
unit status to cfg_regs                     29   863     1058     0.01    5.56    0.66     M2 12, M3 31, M4 28, M5 30
lane_merge conv\_ to tile_conv              20   669     2345     0.04    5.91    0.47     M2 7, M3 11, M4 17, M5 65
tile_conv conv\_ results to lane_merge      25   654     910      0.01    4.00    2.33     M2 22, M3 28, M4 26, M5 24
tile_conv place\_, row_runs to frame_packer 119  799     1082     0.01    6.10    0.42     M2 19, M3 20, M4 22, M5 39
frame_packer result\_ to merge, tile_conv   11   681     625      0.00    5.21    1.19     M2 21, M3 37, M4 2, M5 40
merge, packer grant_desc to desc_fmt        25   864     2220     0.01    4.81    1.49     M2 9, M3 34, M4 32, M5 24
poll_ctrl opportunities to desc_fmt         26   532     1676     0.02    3.92    2.56     M2 10, M3 57, M4 22, M5 11
desc_fmt to history SRAMs                   44   1435    907      0.01    2.62    3.55     M2 14, M3 31, M4 55
desc_fmt tx_desc to tx_if output registers  25   1020    899      0.02    1.74    2.14     M2 12, M3 7, M4 52, M5 30
tx_if take to desc_fmt                      1    1433    1928     0.01    3.93    2.52     M2 5, M3 61, M4 23, M5 12
tx_if to east pads                          9    107     83       0.00    10.55   1.69     M2 26, M3 74
scan_en pad to every scan enable            1    2388    4796     0.12    7.55    -        M2 3, M3 16, M4 43, M5 37
core reset release to every flip-flop       1    1980    3325     0.06    3.30    1.78     M2 7, M3 13, M4 37, M5 44
=========================================== ==== ======= ======== ======= ======= ======== ==========================

No leg needs a station. The largest wire delay of a leg is 0.17 ns, and the
longest legs cross the core within one cycle. The legs with least slack come
back from the lanes' report ports into ``report_rx`` and ``cfg_regs`` (+0.42
and +0.46 ns) and from ``tile_conv`` into the packer (+0.42 ns). Their paths
are logic after a lane's registered output, not wire. On the routed chip
before the ECO, a run of the same report with 1.12 times the capacitance, the
sign-off's slow-corner extraction, lowered the slack of those legs by 0.1 to
0.4 ns, which brought the report legs from ``u_lane1`` near zero. The sign-off's own timing of the
chip is the judge of these paths.

