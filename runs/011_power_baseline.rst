=====================================================
Run 011: power baseline of revision 2 laid out anew
=====================================================

1 Run
=====

Run 011 takes revision 2, folded into the sources, through the flow as it
stood at release 1.1, with capture mode added to the post-tree repair and
the routed ECO stage (design specification, section 14.1), and measures the
power that release 1.2 is to recover. It ran in the working checkout at
commit 631107e on 8 threads, in a build folder that the session had started
empty, on 23 December 2026 (UTC).

================ ======== ======== ==============================================================
Part             Start    End      Result
================ ======== ======== ==============================================================
011-gds1         23:19    23:22    ``make gds`` at f555097: both levels to GDS; the ECO stage
                                   ended at -1.011 ns of setup in func at the slow corner
011-gds          23:29    23:34    ``make gds`` at 631107e, with the scan stitch fix of
                                   section 2: setup +0.465 ns, hold +0.058 ns in the ECO stage
011-lane         23:33    23:43    ``signoff run signoff/sched_lane.toml`` (whole): 29 items
                                   passed, record failed (section 7)
011-chip         23:44    23:47    ``signoff run signoff/mac_chip_rev2.toml --only
                                   power,ir,slack,clocks,electrical``: 5 items passed
011-chip-place   23:50    23:52    the same with ``--only placement,routing``: 2 items passed
011-tree         23:49    23:49    ``make clock-tree`` and ``make clock-power`` on those runs
================ ======== ======== ==============================================================

2 Fix on the way
================

The first layout (011-gds1) missed setup by 1.011 ns in func at the slow
corner on one path, from ``u_reset_ctrl.u_ring_link_reset.stage``
(ring_clk) into the scan input of ``u_reset_ctrl.rx_running`` (rx_clk). The
scan stitch had joined the two side domains directly, the timer checks a
scan input's setup whatever the scan enable holds, and ring_clk into rx_clk
has no functional path and no bound. The stitch now passes through clk
between any two side domains (commit 631107e), and the second layout met
timing in every mode and corner of the ECO stage:

::

    Worst slack after the ECO (ns)
    mode   corner     setup      hold
    func   slow      0.465     0.257
    func   fast      2.392     0.073
    shift  slow      4.092     0.058
    capture slow      3.715     0.058
    capture fast      3.752     0.073

3 Figures
=========

The power figures are the sign-off's power item on the locked workload run
(57,020 core cycles, typical corner). The lanes count at the chip with their
own run's power, inside the macros' figure.

================================ ==================== ====================
Figure                           mac_chip             sched_lane
================================ ==================== ====================
power_mw                         30.326               4.394
pad_power_mw                     15.103               0
power_mw less pad_power_mw       15.223               4.394
macro_power_mw                   9.912                1.736
clock_power_mw                   3.455                1.253
sequential_power_mw              1.714                1.330
combinational_power_mw           0.142                0.076
leakage_power_mw                 0.007                0.002
IR drop, worst rail              0.129 %              0.055 %
Placed cells                     29,026               7,614
Setup, func, slow                +0.495 ns            +0.534 ns
Setup, func, fast                +2.411 ns            +1.901 ns
Hold, func, slow and fast        +0.267, +0.067 ns    +0.275, +0.085 ns
Hold, shift, slow and fast       +0.194, +0.067 ns    +0.275, +0.085 ns
Hold, capture, slow and fast     +0.194, +0.067 ns    -
Removal, func, slow and fast     +0.740, +0.262 ns    +0.398, +0.105 ns
Removal, capture, slow and fast  +0.691, +1.372 ns    -
================================ ==================== ====================

The macros' power splits as in the next table, from each run's instance
table.

================================= =========== ========
Instance                          Macro       Power uW
================================= =========== ========
u_desc_fmt.u_desc_ram             2P 256x32   670.5
u_desc_fmt.u_history_ram0         1P 256x32   146.1
u_desc_fmt.u_history_ram1         1P 256x32   153.5
u_tile_conv.u_profile_ram         1P 64x64    153.4
u_backlog_ram (each lane)         2P 256x32   723.8
u_credit_ram (each lane)          2P 256x32   693.6
u_rate_ram (each lane)            1P 256x32   318.2
================================= =========== ========

4 Clock networks
================

``make clock-tree`` counted the trees flat over both levels in func at the
slow corner: 6,807 clk flip-flops with insertion 2.844 to 3.210 ns (skew
0.366 ns), the SRAMs at 2.131 to 2.891 ns, the lanes' clock pins at 1.30 and
1.35 ns and the lanes' own insertion 1.54 to 1.86 ns behind them. The top's
tree has 1,377 buffers and inverters in 24 levels, each lane's 741 in 15,
and 342 clock gates stand ahead of 93.1 % of the flip-flops.

``make clock-power`` groups each level's clock cells and sums their power
from the instance table, each cell with its output net's switching, and
their routed wire. The top's clk network is given in the next table.

==================== ===== ======== ======= ===========================================
Group                Cells Power uW Wire um Cells by type
==================== ===== ======== ======= ===========================================
pad and mux          3     18.4     276     IOPadIn, 2 mux2_2
tree above gates     196   2,110.9  28,731  50 buf_2, 46 buf_1, 36 buf_8, 32 buf_4,
                                            9 inv_8, 8 buf_16, 5 inv_16, 10 smaller inv
free leaves          75    642.2    7,216   31 buf_2, 17 buf_4, 13 buf_8, 8 buf_1,
                                            4 buf_16, 2 inv_16
clock gates          247   513.0    1,709   247 slgcp_1, each driving 2 cells
trees below gates    1,198 158.9    78,184  1,194 inverters, 4 buffers
all                  1,719 3,443.4  116,117
==================== ===== ======== ======= ===========================================

rx_clk adds 56 cells and 95.1 uW, ring_clk 54 cells and 44.1 uW. The top's
clk reaches 314 free flip-flops, 3,259 behind gates, five SRAM clock pins
and the two lanes' clock pins, and its deepest cell stands at level 26.

Each lane's network is given in the next table.

==================== ===== ======== ======= ===========================================
Group                Cells Power uW Wire um Cells by type
==================== ===== ======== ======= ===========================================
tree above gates     66    649.3    5,123   19 buf_8, 17 buf_1, 10 buf_4, 4 inv_16,
                                            4 inv_8, 12 smaller
free leaves          20    237.9    1,910   16 buf_4, 2 buf_8, 2 buf_2
clock gates          51    118.8    465     51 slgcp_1, each driving 2 cells
trees below gates    655   247.0    87,165  591 inverters, 64 buffers
all                  792   1,252.9  94,819
==================== ===== ======== ======= ===========================================

The lane's clock reaches 129 free flip-flops, 1,646 behind gates and five
SRAM clock pins, and its deepest cell stands at level 16.

Both levels spend most of their clock power above the gates, where every
cell toggles in every cycle: 2.75 of 3.44 mW at the top and 0.89 of 1.25 mW
in a lane. Those parts are built of many small buffers (46 buf_1 and 50
buf_2 at the top, 17 buf_1 in a lane), which the tree builder adds to
balance the top's registers against the lanes' insertion of up to 1.86 ns
and to reach 247 gates and 314 free flip-flops spread over the core. Below
the gates the trees are large (78 and 87 mm of wire) but cheap, since most
gates are closed in most cycles. Each gate costs about 2.1 uW at the top
and 2.3 uW in a lane whether it opens or not.

5 Memory accesses
=================

``make sram-access`` counted the accesses of the workload run on the
baseline RTL. Idle REN and WEN are cycles in which the pin is high while MEN
is low.

========================= ====== ===== ===== ====== ===== ==== ====== ======== ======== ========
Macro                     Cycles MEN A MEN B Writes Reads Used Unused Idle MEN Idle WEN Idle REN
========================= ====== ===== ===== ====== ===== ==== ====== ======== ======== ========
u_desc_fmt.u_desc_ram     57020  5449  2742  2742   5449  5449 0      0        54278    51571
u_desc_fmt.u_history_ram0 57020  1584  -     1304   280   280  0      0        0        55436
u_desc_fmt.u_history_ram1 57020  1704  -     1424   280   280  0      0        0        55316
u_tile_conv.u_profile_ram 57020  1257  -     305    952   550  402    34       0        55763
u_lane0.u_backlog_ram     57020  3588  4758  4758   3588  3588 0      0        52262    53432
u_lane0.u_credit_ram      57020  3588  4469  4469   3588  3588 0      0        52551    53432
u_lane0.u_rate_ram        57020  4469  -     885    3584  3584 0      0        0        52551
u_lane1.u_backlog_ram     57020  3588  4740  4740   3588  3588 0      0        52280    53432
u_lane1.u_credit_ram      57020  3588  4469  4469   3588  3588 0      0        52551    53432
u_lane1.u_rate_ram        57020  4469  -     885    3584  3584 0      0        0        52551
========================= ====== ===== ===== ====== ===== ==== ====== ======== ======== ========

In the kit's typical Liberty a port with MEN low draws 0.30 pJ a clock edge
while REN is high and 0.50 pJ while WEN is high (0.25 and 2.59 pJ on the
64 x 64 macro), against 26.0 pJ for a read and 33.4 pJ for a write of the
256 x 32 macros. The wrappers tie A_REN and B_WEN of the two-port macros to
1 and drive the single-port macros' REN from the inverted write, so one of
them is high in nearly every idle cycle: 103 uW for each two-port macro,
38 to 40 uW for each single-port 256 x 32 one and 34 uW for the profile,
0.703 mW in all (0.218 mW at the top, 0.243 mW in each lane). Of the
profile's 402 unused reads, 50 are read-aheads past a lane's last terminal
and 352 read a terminal whose steps give no grant. The 34 idle MEN are
writes of the profile sweep while the core is held in reset. Every other
read is used.

6 Logic and pads
================

The pads draw 15.10 mW into the board's loads of 8 and 10 pF, which the
pinout and the PHY fix, so no saving is planned there. The top's registers
draw 1.71 mW and its gates 0.14 mW; the registers' share is mostly their
own clock pins, which the gates already hold still in most cycles.

7 Plan of savings and targets
=============================

The savings planned per source, before the first power change, are given
in the next table. The expected figures are those of sections 4 and 5; the
planned figure of each clock is its target.

=============================== ============= ============ ================================
Source                          Baseline      Planned      Expected
=============================== ============= ============ ================================
Top clock network               3.455 mW      1.037 mW     1.0 to 1.5 mW: a trunk of strong
                                                           buffers and leaves of 8 in place
                                                           of 196 cells above the gates
Each lane's clock network       1.253 mW      0.376 mW     0.35 to 0.5 mW, the same way
Held REN and WEN of the macros  0.703 mW      0.703 mW     0.703 mW: raised only with MEN
Unused profile reads            50 of 402     0            50 read-aheads past the last
                                                           terminal; 352 kept for timing
=============================== ============= ============ ================================

The planned savings add up to 2.491 mW against the chip's 15.223 mW
outside the pads, 16.4 %, so the chip's goal on power_mw less pad_power_mw
is 12.732 mW. The goals stand in both levels' configurations: clock power
at most 2.418 mW at the top and 0.877 mW in the lane, setup at least
+0.30 ns in func at the slow corner, and hold at least +0.03 ns in every
mode at the slow and fast corners. The sign-off's hold figures are taken
over its hold checks; removal is read from the same run's timing tables and
from the own flat timing, whose hold column includes it. The flat skew
over every flip-flop is bounded at 0.45 ns by ``make clock-tree``, and
``make sram-access`` fails on every unused read and idle enable that its
allowance list does not give with a timing reason.

8 Failed or not checked
=======================

The lane's whole run failed one item, record: the locked bench moved the
workload's window to 145,727 ns against the 141,960 ns of
``runs/signoff.csv``, which still holds release 1.0's lane. The record is
renewed by the release's ``--record`` run. The chip was not signed off as a
whole in this run: only placement, routing, power, IR drop, slack, clocks
and electrical ran, so the chip's DRC, LVS, bench, coverage, mutants and
equivalence items were not run on the baseline.

The macros' figures of this run are the timer's, which weighs each
clock-pin energy of an SRAM by the product of its MEN, WEN and REN
probabilities. The two-port macros had REN and WEN tied, so their figures
are exact, but the single-port ones drive REN from the inverted write, and
``make sram-power`` on this run's count gives 23.0, 25.2 and 7.6 uW more
for the history banks and the profile and 17.2 uW more for each lane's rate
memory: the baseline outside the pads was about 15.313 mW, 0.09 mW above
the figure that the goals were set from, so the goal on the chip's power is
that much stricter than the plan.
