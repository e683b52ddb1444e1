===================================================
Run 014: release 1.2 (revision 2) at commit 5582bd9
===================================================

1 Run
=====

Release 1.2 is revision 2 of the chip laid out anew from its RTL at both
levels, with clock trees built from their sinks and memory accesses cut to
those whose data is used (design specification, section 14), at commit
5582bd9. The run was made in a clean clone of that commit, placed where the
lock check finds the locked limits so that the check ran, with an empty
build folder and on 8 threads. It followed the release procedure of the
README, each step starting when the one before had ended:

1. ``make signoff``: both levels from RTL to GDS, the whole sign-off of the
   lane (``signoff/sched_lane.toml``), the whole sign-off of the chip
   (``signoff/mac_chip_rev2.toml``, func, shift and capture at the slow,
   typical and fast corners), and the project's own checks on the chip's
   final layout.
2. ``make release``: ``signoff run --release`` at both levels, with the
   release bars, under which an open item fails, and then
   ``make handoff``, which builds the hand-off views and their manifest
   from the release run's build.

The clone's tree stayed clean through both steps (``git status``). The times
are given in the next table, in UTC on 24 December 2026. The start and end
of each make command are the time stamps written around it; inside
``make signoff``, the parts are divided by the times of their first output
files, as the table's note says.

================================== ======== ======== ============ ===========================================
Part                               Start    End      Time         Result
================================== ======== ======== ============ ===========================================
Both levels to GDS                 04:20:32 04:25:20 4 min 48 s   built; the chip's ECO stage ends at +0.331
                                                                  ns of setup (func, slow) and +0.061 ns of
                                                                  hold (shift and capture, slow), 0 route
                                                                  and 0 antenna violations
Sign-off, ``sched_lane``           04:25:20 04:34:06 8 min 46 s   SIGNOFF PASS (30 checks)
Sign-off, ``mac_chip_rev2``        04:34:06 05:56:26 1 h 22 min   SIGNOFF PASS (31 checks); DRC 4,926 s
Own checks                         05:56:26 06:11:50 15 min 24 s  all passed (section 6)
``make signoff`` in all            04:20:32 06:11:50 1 h 51 min   exit 0
Release, ``sched_lane``            06:11:50 06:20:18 8 min 28 s   SIGNOFF PASS (30 checks), marked as a
                                                                  release
Release, ``mac_chip_rev2``         06:20:18 06:38:15 17 min 57 s  SIGNOFF PASS (31 checks), marked as a
                                                                  release
Hand-off, ``make handoff``         06:38:15 06:39:03 48 s         the views and the manifest; 0 failing
                                                                  endpoints in 168 group rows
``make release`` in all            06:11:50 06:39:03 27 min 13 s  exit 0
================================== ======== ======== ============ ===========================================

The GDS step ends with the chip's GDS (file time), each sign-off run at the
file time of the next step's first output, and the own checks at the time
stamp written after ``make signoff``.

Beside the procedure, the same clone ran ``make sram-access sram-scan
sram-power`` from 04:40:33 to 04:40:38 (all three passed), the kit's density
deck by hand on the lane's final GDS (section 5), and after the release
``make clock-power``, ``make picture-routed`` and ``make bus-plan-table``
with its output sent to a scratch file (section 7). None of them writes to
a tracked file of the clone.

The layout is the one of run 013. The clone's final DEF, netlist and SPEF of
both levels, the chip's ECO stage included, are equal byte for byte to those
of run 013's build, and both GDS files are equal record for record apart
from the time stamps in their library and structure headers. The documents
that were redone from run 013's build (bus plan, integration notes, design
specification sections 6.1, 10 and 14) therefore describe this build; the
bus plan's table and the hand-off summary were made again from it and
compared (section 7).

2 Sign-off
==========

Both levels gave SIGNOFF PASS in ``make signoff``: the lane with 30 checks
(``frozen``, ``rebuilt``, ``levels`` and ``faults`` had nothing to judge)
and the chip with 31 (``frozen``, ``rebuilt`` and ``faults`` had nothing to
judge), in func, shift and capture at the slow, typical and fast corners.
The lock item passed (3 of 3 items). The
record check passed the lane's 19 and the chip's 22 figures against
``runs/signoff.csv`` (run 013's ``--record`` runs at d95f6c1, on the same
layout), so the file was not written again. The goals check passed the
lane's 7 and the chip's 12 goals. The levels check passed on the lane's
passing run in the same build. The verdict lines are in
``runs/014_sched_lane_signoff.txt`` and ``runs/014_mac_chip_rev2_signoff.txt``,
with their notes left out.

The chip's DRC item ran the kit's rule decks, extra rules included, and its
density deck on the chip's GDS (its logs name the back-end, front-end, well,
six extra and density runs) and counted 0 violations in 4,926 s. As in runs 006
to 010, 776 Pad.fR markers where the kit's bond pad meets its I/O cell were
drawn in the decks' marker files and not counted, since they lie inside the
kit's pad cells, which the item reads as black boxes. The lane's DRC item
(522 s) passed, and the chip reads the lane as a black box that the lane's
passing run covers. LVS passed at both levels (11 and 25 items).

The sign-off's slack item, per mode and corner, gave the next figures (ns).
Recovery and removal are the asynchronous reset checks.

======== ======= ======== ======== ======== ======== ======== ======== ======== ========
Mode     Corner  Chip                                Lane
-------- ------- ----------------------------------- -----------------------------------
\        \       Setup    Hold     Recovery Removal  Setup    Hold     Recovery Removal
======== ======= ======== ======== ======== ======== ======== ======== ======== ========
func     slow    +0.418   +0.307   +0.837   +0.699   +0.463   +0.261   +0.823   +0.357
func     typ     +2.067   +0.174   +1.819   +0.411   +2.120   +0.170   +1.528   +0.198
func     fast    +2.561   +0.093   +2.368   +0.248   +2.322   +0.090   +1.932   +0.118
shift    slow    +4.316   +0.214   -        -        +14.838  +0.284   +13.914  +0.357
shift    typ     +4.091   +0.159   -        -        +15.211  +0.170   +14.618  +0.198
shift    fast    +3.978   +0.093   -        -        +15.413  +0.095   +15.023  +0.118
capture  slow    +4.316   +0.214   +2.650   +0.471   -        -        -        -
capture  typ     +4.091   +0.159   +3.088   +1.044   -        -        -        -
capture  fast    +3.978   +0.093   +3.310   +1.385   -        -        -        -
======== ======= ======== ======== ======== ======== ======== ======== ======== ========

The lane's configuration has the modes func and shift; the chip times the
lane's views in capture as well. The chip's run reports no recovery or
removal check in shift mode, as in run 010. The figures meet the goals of
+0.30 ns of setup in func at the slow corner and +0.03 ns of hold and
removal in every mode at the slow and fast corners. The power and IR
figures are those of section 3.

3 Release 1.1, the baseline and release 1.2
===========================================

Release 1.1's figures come from run 010 (commit 540abe1), the baseline's
from run 011 (commit 631107e, the folded sources through the flow of
release 1.1 with the capture repair) and release 1.2's from this run. Power
is the sign-off's power item on the locked workload run (57,020 core cycles,
typical corner). Release 1.1 recorded only the chip's total power, and its
lane's figure was measured on revision 1's workload; "not recorded" marks
figures that its run did not keep. Setup and recovery are at the slow
corner, hold and removal at the fast corner unless stated, from the
sign-off's slack item.

================================== ===================== ===================== =====================
Figure                             Release 1.1 (run 010) Baseline (run 011)    Release 1.2 (run 014)
================================== ===================== ===================== =====================
Chip ``power_mw``                  30.510                30.326                27.674
Chip ``pad_power_mw``              not recorded          15.103                15.125
Chip power outside the pads        not recorded          15.223                12.549 (goal 12.732)
Chip ``clock_power_mw``            not recorded          3.455                 2.311 (goal 2.418)
Chip ``macro_power_mw``            not recorded          9.912                 8.410
Chip ``sequential_power_mw``       not recorded          1.714                 1.694
Chip ``combinational_power_mw``    not recorded          0.142                 0.134
Chip ``leakage_power_mw``          not recorded          0.007                 0.007
Lane ``power_mw``                  4.444 (revision 1's   4.394                 3.729
                                   workload)
Lane ``clock_power_mw``            not recorded          1.253                 0.828 (goal 0.877)
Lane ``macro_power_mw``            not recorded          1.736                 1.509
Lane ``sequential_power_mw``       not recorded          1.330                 1.316
Lane ``combinational_power_mw``    not recorded          0.076                 0.076
Lane ``leakage_power_mw``          not recorded          0.002                 0.002
Top clock tree, clk                904 buffers in 21     1,377 buffers and     1,657 buffers and
                                   levels                inverters in 24       inverters in 15
                                                         levels                levels
Clock gates, both levels           340 (release 1.0)     342                   380
Lane clock tree                    741 cells (134        741 cells in 15       371 buffers in 4
                                   buffers, 607          levels                levels, 67 gates
                                   inverters) in 15
                                   levels
Flat insertion of clk, slow        3.403 to 4.085 ns     2.844 to 3.210 ns     2.939 to 3.179 ns
Flat skew of clk (bound 0.45 ns)   0.683 ns              0.366 ns              0.241 ns
Lanes' clock pins, slow            1.97, 1.86 ns (run    1.30, 1.35 ns         1.89, 1.91 ns
                                   007, before the ECO)
Lane's own insertion, slow         1.54 to 1.86 ns       1.54 to 1.86 ns       1.09 to 1.24 ns
Lane port flip-flops against top   0.236, 0.351 ns (run  0.215 ns              0.168 ns
partners, worst                    007, before the ECO)
Lane skew in the lane's sign-off   not recorded          0.306 ns              0.137 ns
Unused SRAM reads                  402 (same RTL as the  402                   353 (2 without a
                                   baseline)                                   timing reason)
Idle enable pin-cycles             800,872 (same RTL)    800,872               0
Setup, func, slow, chip / lane     +0.488 / +0.534 ns    +0.495 / +0.534 ns    +0.418 / +0.463 ns
Setup, func, typ and fast, chip    not recorded          +2.411 ns (fast)      +2.067, +2.561 ns
Setup, shift and capture, slow     +4.476, +4.476 ns     not recorded          +4.316, +4.316 ns
Hold, func, slow and fast, chip    +0.049 ns (fast)      +0.267, +0.067 ns     +0.307, +0.093 ns
Hold, shift, slow and fast, chip   +0.032 ns (fast)      +0.194, +0.067 ns     +0.214, +0.093 ns
Hold, capture, slow and fast, chip +0.032 ns (fast)      +0.194, +0.067 ns     +0.214, +0.093 ns
Hold, func and shift, fast, lane   +0.085 ns             +0.085, +0.085 ns     +0.090, +0.095 ns
Recovery, func and capture, slow   +0.746, +2.495 ns     not recorded          +0.837, +2.650 ns
Removal, func, slow and fast, chip +0.809 ns (slow)      +0.740, +0.262 ns     +0.699, +0.248 ns
Removal, capture, slow and fast    +0.575 ns (slow)      +0.691, +1.372 ns     +0.471, +1.385 ns
Removal, func, slow and fast, lane not recorded          +0.398, +0.105 ns     +0.357, +0.118 ns
Flat timing, worst setup and hold  +0.488, +0.033 ns     not run               +0.417, +0.091 ns
Static IR drop, chip and lane      0.134 %, 0.055 %      0.129 %, 0.055 %      0.116 %, 0.048 %
Density, chip, Activ and Metal2    37.71 %, 37.61 %      not run               37.68 %, 37.75 %
Density, chip, Metal1, 3, 4, 5     47.59, 51.37, 52.07,  not run               47.59, 51.47, 52.19,
                                   52.25 %                                     52.45 %
Density, chip, GatPoly, TopMetal1, 17.78, 47.84,         not run               17.77, 47.84,
TopMetal2                          44.14 %                                     44.14 %
Scan chains 0, 1, 2, 3             1,795, 1,776, 1,777,  not recorded          1,784, 1,783, 1,784,
                                   1,775                                       1,782
First grant, full map at the pads  21, 1,557 cycles      21, 1,557 cycles      21, 1,557 cycles
Cells, all levels (sign-off)       31,590                not recorded          31,697
Placed cells, chip and lane        not recorded          29,026, 7,614         29,904, 7,164
Synthesis cells, chip and lane     23,089, 4,661         not recorded          23,135, 4,650
Coverage, chip, lines and branches 98.9 %, 98.7 %        not run               98.9 %, 98.7 %
Coverage, lane, lines and branches 100 %, 99.1 %         not recorded          100 %, 99.1 %
Mutants, chip (all, control)       29 of 30, 20 of 20    not run               29 of 30, 20 of 20
Mutants, lane (all, control)       29 of 30, 18 of 20    not recorded          29 of 30, 17 of 20
LVS, DRC with density              clean, clean          not run               clean, clean
================================== ===================== ===================== =====================

Release 1.1's lane tree and skew are release 1.0's lane, which release 1.1
reused unchanged. Its counts of unused reads and idle enables are the
baseline's, since the baseline is release 1.1's RTL and bench folded into
the sources. The lane's mutants caught in control fell from 18 to 17 of 20
on the lane's revised RTL (bar 14 of 20); the survivors are 14, 98, 103 and
104, and ``make lane-unit`` fails on each of them.

The chip's power outside the pads fell by 2.674 mW (17.6 %) from the
baseline: the top's clock by 1.144 mW (33.1 %), each lane by 0.665 mW (its
clock by 0.425 mW, 33.9 %) and the top's memories by 0.172 mW.

4 Clock trees
=============

``make clock-tree`` in ``make signoff`` counted both trees flat, with both
lanes' netlists and parasitics under the chip, in each mode at the slow and
fast corners. Its summary lines for ``clk`` are given in the next table
(insertion from the pad, in ns; buffers and levels are the top's tree,
buffers and inverters together; gates counted over both levels).

======== ====== ========== =============== ====== ========= ======= ====== ===========
Mode     Corner Flip-flops Insertion       Skew   SRAM pins Buffers Levels Gates ahead
======== ====== ========== =============== ====== ========= ======= ====== ===========
func     slow   6,817      2.939 to 3.179  0.241  2.18-2.48 1,657   15     380, 93.1 %
func     fast   6,817      1.161 to 1.275  0.114  0.86-1.01 1,657   15     380, 93.1 %
shift    slow   7,133      2.939 to 3.729  0.790  2.18-2.48 1,714   15     387, 92.0 %
shift    fast   7,133      1.161 to 1.475  0.315  0.86-1.01 1,714   15     387, 92.0 %
capture  slow   7,133      2.939 to 3.729  0.790  2.18-2.48 1,714   15     387, 92.0 %
capture  fast   7,133      1.161 to 1.475  0.315  0.86-1.01 1,714   15     387, 92.0 %
======== ====== ========== =============== ====== ========= ======= ====== ===========

The flat skew of ``clk`` in func at the slow corner is 0.241 ns against the
bound of 0.45 ns, which the report judges. In shift and capture, ``clk`` also
clocks the 316 flip-flops of the ``rx_clk`` and ``ring_clk`` domains, which
arrive up to 3.729 ns; no target bounds that skew, and the hold slack in
both modes is +0.093 ns (section 2). ``rx_clk`` reaches 172
flip-flops with 0.061 ns of skew (32 buffers, 3 levels) and ``ring_clk`` 144
with 0.095 ns (25 buffers, 2 levels) at the slow corner.

The lanes' own trees have 371 buffers in 4 levels and 67 clock gates each,
before 92.7 % of their flip-flops. At the slow corner in func the lanes'
clock pins take the clock at 1.894 and 1.905 ns, their flip-flops 1.09 to
1.24 ns after it, and their 219 and 217 port flip-flops lie within 0.168
and 0.160 ns of their 388 and 387 top partners (offsets -0.046 and
-0.036 ns). At the fast corner the widest differences are 0.065 and
0.062 ns.

These figures equal those of run 013 and of the design specification,
sections 6.1 and 14.5.5, which compare them with the derivation of each
tree. ``make clock-power``, run in the clone after the release on the
release runs' power tables, gave the groups of run 013, section 3: the
top's ``clk`` network 1,970 cells and 2,322.5 uW (74 cells above the gates,
78 free leaves, 253 gates, 1,562 cells behind them, 116.6 mm of wire, the
deepest cell at level 17), and the lane's 438 cells and 828.1 uW (13, 20,
67 and 338 cells, 69.5 mm, level 5).

5 Densities
===========

The chip's densities come from the sign-off's density deck (section 3
table). The lane's were measured by the kit's density deck, run by hand on
the lane's final GDS in this build with two threads, since the sign-off
does not judge density at a block:

========== ======== ============== ==============
Layer      Floor    Run 007 (1.0)  Run 014 (1.2)
========== ======== ============== ==============
Activ      35 %     36.31 %        36.17 %
GatPoly    15 %     19.71 %        19.76 %
Metal1     35 %     38.63 %        38.62 %
Metal2     35 %     34.93 %        35.09 %
Metal3     35 %     36.95 %        37.05 %
Metal4     35 %     40.71 %        41.12 %
Metal5     35 %     39.49 %        39.79 %
TopMetal1  25 %     34.78 %        34.78 %
TopMetal2  25 %     0 %            0 %
========== ======== ============== ==============

The lane alone now meets the floor on Metal2, within two points, and stays
within two points on Activ and Metal3; TopMetal2 carries the chip's grid
across the lane and is empty in the lane's own GDS. The floors are die
rules, which the chip meets on every layer with two points or more.

6 Own checks
============

The project's own checks in ``make signoff`` all passed on the chip's final
layout and the final netlists of both levels, as listed below.

=========================== =====================================================
Check                       Result
=========================== =====================================================
``flat-timing``             func, shift and capture at both corners, both
                            lanes' netlists and SPEF under the chip: setup
                            +0.417 ns and hold +0.091 ns worst (hold includes
                            removal, held to +0.03 ns), no unannotated driver;
                            the one unconstrained endpoint in func is the
                            forwarded ``tx_clk`` output
``clock-tree``              every section present in all three modes at both
                            corners; flat skew of ``clk`` 0.241 ns against the
                            bound of 0.45 ns (section 4)
``antenna-strict``          0 markers in the chip's GDS
``shift-final``             7,204 bits through all four chains of the final
                            netlists: chain 0 1,784 flip-flops, chain 1 1,783
                            (9 on the falling edge, 1,782 shift cycles),
                            chain 2 1,784, chain 3 1,782
``four-state-final``        tx_clk, tx_valid, tx_data and ring_dout known at
                            every clk edge after reset, 1,543 edges
``pad-list-check``          56 leads of the pad list match the chip's GDS
=========================== =====================================================

::

    Mode   Corner              Setup        TNS   Fail     Hold        TNS   Fail  Unann  Uncon  Verdict
    func   slow_1p08V_125C     0.417      0.000      0    0.261      0.000      0      0      1  PASS
    func   fast_1p32V_m40C     2.348      0.000      0    0.091      0.000      0      0      1  PASS
    shift  slow_1p08V_125C     4.316      0.000      0    0.214      0.000      0      0      0  PASS
    shift  fast_1p32V_m40C     3.978      0.000      0    0.093      0.000      0      0      0  PASS
    capture slow_1p08V_125C    2.650      0.000      0    0.214      0.000      0      0      0  PASS
    capture fast_1p32V_m40C    3.310      0.000      0    0.091      0.000      0      0      0  PASS

The memory access count, ``make sram-access`` on the RTL with the locked
bench's workload run, ran in the same clone and passed: no idle enable on
any macro, and the profile memory's 353 unused reads all on its allowance
list (342 read-aheads and 9 walk-start reads of terminals with no grant,
2 walk-start reads of a terminal that the registers hold from the last
walk). The 2 have a logic reason, not a timing one, and stand in
``signoff/pending`` as a listed miss (section 8). ``make sram-scan`` found
no macro opened in scan shift, and ``make sram-power`` found the clock-pin
corrections in both configurations equal to the count. The accesses per
macro and their power before and after are those of run 013, section 4,
since RTL, bench and layout are the same.

7 Release runs and hand-off
===========================

Both release runs gave SIGNOFF PASS with the same checks as the ordinary
runs, and their report files mark them as releases. As the sign-off notes
for a release of over 10,000 cells, the chip's release run left the kit's
extra DRC rules out (591 rules and density), which the ordinary run had
passed, so it took 18 minutes. The verdict lines are in
``runs/014_sched_lane_release.txt`` and
``runs/014_mac_chip_rev2_release.txt``.

``make handoff`` built the views from the release runs' build and wrote
the manifest, in which every file carries commit 5582bd9: the chip's GDS
with seal ring and fill and the lane's GDS, the chip's abstract and the
lane's LEF, the lane's Liberty at three corners (each written in a session
of its own), both netlists and their SPEF at three corners as the sign-off
exported and extracted them, the SDC of func, shift and capture, and timing
reports of each mode at the slow, typical and fast corners with their
summary. The reports found no failing endpoint in 168 group rows of 15
reports, and their summary equals, line for line, the one that
``make handoff`` gave on run 013's build. Against run 013's hand-off, the LEF,
Liberty, netlist and SDC files of the manifest carry the same checksums;
the SPEF files differ only in their date line, the timing reports and logs
only in the input lines that name the files read and their times, and the
two GDS files only in their time stamps (section 1).

The documents that describe this build were checked against it:

* The bus plan: ``make bus-plan-table`` on this build, written to a scratch
  file, gave run 013's plan line for line apart from the generator line,
  which names the database and parasitics it read and their times. That
  output is now ``doc/bus_plan.rst``, whose prose names this run.
* The pad list: ``make pad-list-check`` in ``make signoff`` found the 56
  leads at their bond pads in this build's GDS.
* The integration notes and the design specification's floorplan, clock
  and power sections (6.1, 10 and 14) give run 013's figures, which this
  run's sign-off, clock tree report, clock power groups and hand-off
  reports repeat.
* The routed picture: ``make picture-routed`` on this build drew a file
  equal byte for byte to ``runs/013_mac_chip_routed.png``, which the README
  shows.

8 Failed or not checked
=======================

Nothing failed in run 014. The points below are unmet, unchecked or
weak; the README lists those that stay open.

* The memory target is missed by 2 reads: the profile memory makes 353
  reads whose data is not used in the workload run; 351 have the timing
  reason that the allowance list gives, and 2, at a walk start of a
  terminal that the registers hold from the last walk, have a logic reason
  only (``signoff/pending``, design specification section 14.3). No idle
  enable remains on any macro.
* ``runs/signoff.csv`` was not written again: the record check passed every
  figure of both levels against the rows of run 013's ``--record`` runs at
  d95f6c1, on the same layout.
* The chip's release run leaves the kit's extra DRC rules out, as the
  sign-off does for a release of this size; the ordinary run of the same
  build passed them.
* The lane's densities are judged by hand, not by the sign-off, and stand
  within two points of their floors on Activ, Metal2 and Metal3.
* The own flat timing and clock reports run at the slow and fast corners.
  The typical corner is timed by the sign-off and the hand-off's reports.
* The lane's four surviving mutants (14, 98, 103, 104) and the chip's (30)
  are caught only by ``make lane-unit``, which the sign-off's count does
  not include.
* The sign-off's power item weighs the SRAMs' clock-pin energy by
  independent pin probabilities; both configurations add the counted
  difference (``make sram-power``), whose figures, not the timer's own,
  enter the macros' power.
* Standing from earlier releases: crosstalk is not analysed, since the
  installed timer has no coupling analysis; the lead order is not compared
  with a board. The bus report of this run gave -0.59 ns for chain 0's hop
  from ``ring_clk`` to ``clk``, because it subtracted the clock latency from
  a path timed without it; the report was corrected after the run and gives
  1.29 ns on this build (bus plan, section 6).
