===================================================
Run 015: release 1.2 (revision 2) at commit 3ac58e0
===================================================

1 Run
=====

Release 1.2 is revision 2 of the chip laid out anew from its RTL at both
levels, with clock trees built from their sinks and memory accesses cut to
those whose data is used (design specification, section 14). Its first
build, at commit 5582bd9 (run 014), met every goal but left two profile
reads whose data is unused and which had no timing reason. This run is the
release made again after three changes:

* The profile hold (design specification, section 3). A walk start no
  longer reads a lane's first or second terminal when the lane's profile
  registers hold its word as the macro has it. The read keeps its slot, so
  ``profile_ready`` and the walk's timing do not change, and the macro's
  enable stays low.
* The hold's registers stand behind a clock gate of their own (section 9).
* The chip's clock tree gives the latest gated branch fast leaves before
  its balance target is set (section 9, design specification 14.5).

The run was made in a clean clone of commit 3ac58e0, placed where the lock
check finds the locked limits so that the check ran, with an empty build
folder and on 8 threads. It followed the release procedure of the README,
each step starting when the one before had ended:

1. ``make signoff``: both levels from RTL to GDS, the whole sign-off of the
   lane (``signoff/sched_lane.toml``), the whole sign-off of the chip
   (``signoff/mac_chip_rev2.toml``, func, shift and capture at the slow,
   typical and fast corners), and the project's own checks on the chip's
   final layout.
2. ``make release``: ``signoff run --release`` at both levels, under which
   an open item fails, and then ``make handoff``, which builds the hand-off
   views and their manifest from the release run's build.

A first release build, of commit 34b4750 in the same way, stopped in
``make signoff``: the chip's record check failed on ``excepted_endpoints``
(346 against 350 in ``runs/signoff.csv``), since that commit still held
run 013's figures, and every other check passed (30). The figures were
then recorded from the working build (section 2), which gave commit
3ac58e0, and the release was made again from it. The two builds' final
DEF and netlists are equal byte for byte.

The times are given in the next table, in UTC on 24 December 2026. The
start and end of each make command are the time stamps written around it;
inside ``make signoff``, the parts are divided by the times of their first
output files.

================================== ======== ======== ============ ===========================================
Part                               Start    End      Time         Result
================================== ======== ======== ============ ===========================================
Both levels to GDS                 10:17:55 10:23:44 5 min 49 s   built; 0 route and 0 antenna violations
Sign-off of both levels, own       10:23:44 12:08:13 1 h 44 min   lane SIGNOFF PASS (30 checks), chip
checks                                                            SIGNOFF PASS (31 checks, DRC 4,874 s),
                                                                  own checks all passed (section 7)
``make signoff`` in all            10:17:55 12:08:13 1 h 50 min   exit 0
Release, ``sched_lane``            12:08:13 12:16:08 7 min 55 s   SIGNOFF PASS (30 checks), marked as a
                                                                  release
Release, ``mac_chip_rev2``         12:16:08 12:31:24 15 min 16 s  SIGNOFF PASS (31 checks), marked as a
                                                                  release
Hand-off, ``make handoff``         12:31:24 12:31:57 33 s         the views and the manifest; 0 failing
                                                                  endpoints in 168 group rows
``make release`` in all            12:08:13 12:31:57 23 min 44 s  exit 0
================================== ======== ======== ============ ===========================================

The GDS step ends at the chip's GDS file time and each release run at the
file time of its report. The ordinary sign-off runs' own end times were
overwritten by the release runs in the same folders and are not split here.

The clone's tree stayed clean through both steps (``git status``). The
memory access count, the scan-shift enable check, the memory power
correction and the converter's bench (section 4), the clock power groups
(section 5), the routed picture and the bus plan's table (section 8) were
made on the first release build at 34b4750 and the working build, whose
final DEF and netlists equal this build's byte for byte, and in CI on the
same RTL; they were not run again in this clone.

2 Sign-off
==========

Both levels gave SIGNOFF PASS in ``make signoff``: the lane with 30 checks
(``frozen``, ``rebuilt``, ``levels`` and ``faults`` had nothing to judge)
and the chip with 31 (``frozen``, ``rebuilt`` and ``faults`` had nothing to
judge), in func, shift and capture at the slow, typical and fast corners.
The lock item passed (3 of 3 items). The record check passed the lane's 19
and the chip's 22 figures against ``runs/signoff.csv``, whose chip rows come
from a ``--record`` run of every item but DRC on the working build at
34b4750 (29 passed, levels and goals among them, after a whole passing run
of the lane in the same build); the lane's rows are run 013's, on the same
lane layout. The goals check passed the lane's 7 and the chip's 12 goals.
The verdict lines are in ``runs/015_sched_lane_signoff.txt`` and
``runs/015_mac_chip_rev2_signoff.txt``, with their notes left out.

The chip's DRC item ran the kit's rule decks, extra rules included, and its
density deck on the chip's GDS and counted 0 violations in 4,874 s. As in
runs 006 to 014, the Pad.fR markers where the kit's bond pad meets its I/O
cell lie inside the kit's pad cells, which the item reads as black boxes,
and were not counted. The lane's DRC item passed (506 s), and the chip reads
the lane as a black box that the lane's passing run covers. LVS passed at
both levels.

The sign-off's slack item, per mode and corner, gave the next figures (ns).
Recovery and removal are the asynchronous reset checks.

======== ======= ======== ======== ======== ======== ======== ======== ======== ========
Mode     Corner  Chip                                Lane
-------- ------- ----------------------------------- -----------------------------------
\        \       Setup    Hold     Recovery Removal  Setup    Hold     Recovery Removal
======== ======= ======== ======== ======== ======== ======== ======== ======== ========
func     slow    +0.618   +0.302   +0.644   +0.659   +0.463   +0.261   +0.823   +0.357
func     typ     +1.849   +0.167   +1.729   +0.365   +2.120   +0.170   +1.528   +0.198
func     fast    +2.452   +0.096   +2.311   +0.208   +2.322   +0.090   +1.932   +0.118
shift    slow    +4.250   +0.267   -        -        +14.838  +0.284   +13.914  +0.357
shift    typ     +4.050   +0.165   -        -        +15.211  +0.170   +14.618  +0.198
shift    fast    +3.943   +0.087   -        -        +15.413  +0.095   +15.023  +0.118
capture  slow    +4.250   +0.267   +0.531   +2.194   -        -        -        -
capture  typ     +4.050   +0.165   +1.734   +2.173   -        -        -        -
capture  fast    +3.943   +0.087   +2.348   +2.204   -        -        -        -
======== ======= ======== ======== ======== ======== ======== ======== ======== ========

The figures meet the goals of +0.30 ns of setup in func at the slow corner
and +0.03 ns of hold and removal in every mode at the slow and fast
corners. The chip's worst late check is now recovery in capture at the slow
corner (+0.531 ns, the run's ``setup_slack_ns``), and removal in capture
rose from +0.471 to +2.194 ns against run 014. The lane is the layout of
run 014, byte for byte.

3 Release 1.1, the baseline, the first build and release 1.2
============================================================

Release 1.1's figures come from run 010 (commit 540abe1), the baseline's
from run 011, the first build's from run 014 and release 1.2's from this
run. Power is the sign-off's power item on the locked workload run (57,020
core cycles, typical corner). Setup and recovery are at the slow corner,
hold and removal at the fast corner unless stated. The lane's figures of
run 015 equal run 014's and are given once, and "as run 014" marks them.

================================== ============== ============== ============== ==============
Figure                             1.1 (run 010)  Baseline (011) First (014)    1.2 (run 015)
================================== ============== ============== ============== ==============
Chip ``power_mw``                  30.510         30.326         27.674         27.783
Chip ``pad_power_mw``              not recorded   15.103         15.125         15.121
Chip power outside the pads        not recorded   15.223         12.549         12.662 (goal
                                                                                12.732)
Chip ``clock_power_mw``            not recorded   3.455          2.311          2.406 (goal
                                                                                2.418)
Chip ``macro_power_mw``            not recorded   9.912          8.410          8.410
Chip ``sequential_power_mw``       not recorded   1.714          1.694          1.702
Chip ``combinational_power_mw``    not recorded   0.142          0.134          0.143
Chip ``leakage_power_mw``          not recorded   0.007          0.007          0.007
Lane ``power_mw``                  4.444 (rev. 1) 4.394          3.729          as run 014
Lane ``clock_power_mw``            not recorded   1.253          0.828          as run 014
                                                                                (goal 0.877)
Top clock tree, clk, cells         904 in 21      1,377 in 24    1,657 in 15    1,558 in 14
                                   levels         levels         levels         levels
Clock gates, both levels           340            342            380            381
Flat insertion of clk, slow, ns    3.403-4.085    2.844-3.210    2.939-3.179    3.023-3.307
Flat skew of clk (bound 0.45 ns)   0.683          0.366          0.241          0.284
Lanes' clock pins, slow, ns        1.97, 1.86     1.30, 1.35     1.89, 1.91     1.96, 1.98
Lane port flip-flops against top   0.236, 0.351   0.215          0.168          0.227
Unused SRAM reads                  402            402            353 (2 with no 351, each with
                                                                 timing reason) a timing reason
Idle enable pin-cycles             800,872        800,872        0              0
Setup, func, slow, chip / lane     +0.488/+0.534  +0.495/+0.534  +0.418/+0.463  +0.618/+0.463
Recovery, capture, slow, chip      +2.495         not recorded   +2.650         +0.531
Hold, every mode, fast, chip       +0.032         +0.067         +0.093         +0.087
Hold, func and shift, fast, lane   +0.085         +0.085         +0.090, +0.095 as run 014
Removal, capture, slow and fast    +0.575 (slow)  +0.691, +1.372 +0.471, +1.385 +2.194, +2.204
Flat timing, worst setup and hold  +0.488, +0.033 not run        +0.417, +0.091 +0.463, +0.087
Static IR drop, chip and lane      0.134, 0.055 % 0.129, 0.055 % 0.116, 0.048 % 0.125, 0.048 %
Density, chip, Activ and Metal2    37.71, 37.61 % not run        37.68, 37.75 % 37.71, 37.73 %
Scan chains 0 to 3                 1,775-1,795    not recorded   1,782-1,784    1,792-1,794
First grant, full map at the pads  21, 1,557      21, 1,557      21, 1,557      21, 1,557
Cells, all levels (sign-off)       31,590         not recorded   31,697         31,953
Placed cells, chip                 not recorded   29,026         29,904         30,346
Synthesis cells, chip              23,089         not recorded   23,135         23,392
Coverage, chip, lines and branches 98.9, 98.7 %   not run        98.9, 98.7 %   98.9, 98.7 %
Mutants, chip (all, control)       29/30, 20/20   not run        29/30, 20/20   29/30, 19/20
Mutants, lane (all, control)       29/30, 18/20   not recorded   29/30, 17/20   as run 014
LVS, DRC with density              clean, clean   not run        clean, clean   clean, clean
================================== ============== ============== ============== ==============

Against the baseline, the chip's power outside the pads fell by 2.561 mW
(16.8 %) and the top's clock by 1.049 mW (30.4 %). Against the first
build, the hold costs 0.113 mW outside the pads, 0.095 mW of it in the
clock, where the placement that the new logic moved made the trunk, the
levels and the stand-ins 0.10 mW dearer (design specification, section
14.5.4). The chip's control mutants caught fell from 20 to 19 of 20 (bar
14): the survivor, 99, enables the hold's clock gate with the inverse of
all but ``written_1``, and ``make tile-conv-unit-bad`` fails on it. The
other survivor, 30 in the draw over all modules, is the lane's
stale-report mutant that ``make lane-unit-bad`` catches.

4 Memory accesses
=================

``make sram-access`` on the RTL with the locked bench's workload run passed
in the working build and in CI at 34b4750, whose RTL and bench this commit
keeps: no idle enable on any macro, and the profile memory's
351 unused reads all on its allowance list, 342 read-aheads and 9
walk-start reads of terminals whose steps give no grant. The allowance
list no longer holds a category for terminals held from the last walk, so
such a read now fails the count. The counts of the profile memory are
given in the next table. The other nine macros count as in run 013,
section 4.

========================= ======= ======= ======================================
Count, workload run       Run 014 Run 015 Cause of the change
========================= ======= ======= ======================================
MEN cycles                1,172   1,170   two walk-start reads held
Writes                    270     270
Reads                     902     900     two walk-start reads held
Reads whose data is used  549     549
Unused reads              353     351     the two held were unused
Of them without a timing  2       0
reason
Idle enable cycles        0       0
========================= ======= ======= ======================================

Both held reads fall at the walk start at 95.82 us of the workload run,
where both lanes begin in terminal 31, the last terminal of the whole
aligned walk before it, whose word each lane's current register still
holds. At 26 to 50 pJ a read, the two reads are worth well under a
microwatt over the run.

``make tile-conv-unit`` ran the converter's own bench: 633 walks, 1,833
walk-start reads made and 699 held (198 of them copied from the next
register), 10,461 conversions checked at the outputs, and ``profile_ready``
5 cycles after every walk start. ``make tile-conv-unit-bad`` failed on
each of its six mutant copies. ``make sram-scan`` found no macro opened in
scan shift, and ``make sram-power`` found the clock-pin corrections in both
configurations equal to the count.

5 Clock trees
=============

``make clock-tree`` in ``make signoff`` counted both trees flat, with both
lanes' netlists and parasitics under the chip, in each mode at the slow and
fast corners. Its summary lines for ``clk`` are given in the next table
(insertion from the pad, in ns; buffers and levels are the top's tree,
buffers and inverters together; gates counted over both levels).

======== ====== ========== =============== ====== ========= ======= ====== ===========
Mode     Corner Flip-flops Insertion       Skew   SRAM pins Buffers Levels Gates ahead
======== ====== ========== =============== ====== ========= ======= ====== ===========
func     slow   6,857      3.023 to 3.307  0.284  2.31-2.55 1,558   14     381, 93.2 %
func     fast   6,857      1.177 to 1.329  0.152  0.90-1.04 1,558   14     381, 93.2 %
shift    slow   7,173      3.023 to 3.643  0.620  2.31-2.55 1,624   14     389, 92.0 %
shift    fast   7,173      1.177 to 1.420  0.243  0.90-1.04 1,624   14     389, 92.0 %
capture  slow   7,173      3.023 to 3.643  0.620  2.31-2.55 1,624   14     389, 92.0 %
capture  fast   7,173      1.177 to 1.420  0.243  0.90-1.04 1,624   14     389, 92.0 %
======== ====== ========== =============== ====== ========= ======= ====== ===========

The flat skew of ``clk`` in func at the slow corner is 0.284 ns against the
bound of 0.45 ns, which the report judges. The top's earliest flip-flop is
``u_tile_conv.s2_valid`` (3.023 ns) and its latest
``u_cfg_regs.mem_rdata[53]`` (3.307 ns), on the branch that took fast
leaves. ``rx_clk`` reaches 172 flip-flops with 0.057 ns of skew and
``ring_clk`` 144 with 0.087 ns at the slow corner. The lanes' own trees
are run 014's (371 buffers in 4 levels, 67 gates each). Their clock pins
take the clock at 1.964 and 1.984 ns, and their 219 and 217 port
flip-flops lie within 0.227 and 0.211 ns of their top partners.

The top's ``clk`` network is given by group in the next table.

============================== ===== ======== ========
Group                          Cells uW       Wire mm
============================== ===== ======== ========
Pad and clock muxes            3     22.4     1.2
Tree above the gates           80    1,252.5  27.1
Free leaves                    82    481.1    7.5
Clock gates                    255   516.7    2.8
Trees below the gates          1,462 144.7    83.9
All                            1,882 2,417.3  122.5
============================== ===== ======== ========

These groups come from ``scripts/clock_power.py`` on the power run of the
working build's layout, which equals this build's, and not from
``make clock-power`` in the clone. The parts of the same power table are
given in the design specification, section 14.5.4 (2.412 mW, against the
item's 2.406 mW).

6 Densities
===========

The chip's densities come from the sign-off's density deck. The lane's GDS
is run 014's, whose densities run 014, section 5, gives (Activ 36.17 %,
Metal2 35.09 %, Metal3 37.05 %, TopMetal2 0 %).

========== ======== ============== ==============
Layer      Floor    Run 014        Run 015
========== ======== ============== ==============
Activ      35 %     37.68 %        37.71 %
GatPoly    15 %     17.77 %        17.76 %
Metal1     35 %     47.59 %        47.58 %
Metal2     35 %     37.75 %        37.73 %
Metal3     35 %     51.47 %        51.42 %
Metal4     35 %     52.19 %        52.19 %
Metal5     35 %     52.45 %        52.26 %
TopMetal1  25 %     47.84 %        47.84 %
TopMetal2  25 %     44.14 %        44.14 %
========== ======== ============== ==============

7 Own checks
============

The project's own checks in ``make signoff`` all passed on the chip's final
layout and the final netlists of both levels, as listed below.

=========================== =====================================================
Check                       Result
=========================== =====================================================
``flat-timing``             func, shift and capture at both corners, both
                            lanes' netlists and SPEF under the chip: setup
                            +0.463 ns and hold +0.087 ns worst (hold includes
                            removal, held to +0.03 ns), no unannotated driver;
                            the one unconstrained endpoint in func is the
                            forwarded ``tx_clk`` output
``clock-tree``              every section present in all three modes at both
                            corners; flat skew of ``clk`` 0.284 ns against the
                            bound of 0.45 ns (section 5)
``antenna-strict``          0 markers in the chip's GDS
``shift-final``             7,244 bits through all four chains of the final
                            netlists: chain 0 1,794 flip-flops, chain 1 1,793
                            (9 on the falling edge, 1,792 shift cycles),
                            chain 2 1,794, chain 3 1,792
``four-state-final``        tx_clk, tx_valid, tx_data and ring_dout known at
                            every clk edge after reset, 1,543 edges
``pad-list-check``          56 leads of the pad list match the chip's GDS
=========================== =====================================================

::

    Mode   Corner              Setup        TNS   Fail     Hold        TNS   Fail  Unann  Uncon  Verdict
    func   slow_1p08V_125C     0.463      0.000      0    0.261      0.000      0      0      1  PASS
    func   fast_1p32V_m40C     2.291      0.000      0    0.091      0.000      0      0      1  PASS
    shift  slow_1p08V_125C     4.250      0.000      0    0.266      0.000      0      0      0  PASS
    shift  fast_1p32V_m40C     3.943      0.000      0    0.087      0.000      0      0      0  PASS
    capture slow_1p08V_125C    0.531      0.000      0    0.261      0.000      0      0      0  PASS
    capture fast_1p32V_m40C    2.348      0.000      0    0.087      0.000      0      0      0  PASS

8 Release runs and hand-off
===========================

Both release runs gave SIGNOFF PASS with the same checks as the ordinary
runs, and their report files mark them as releases. As the sign-off notes
for a release of over 10,000 cells, the chip's release run left the kit's
extra DRC rules out, which the ordinary run had passed. The verdict lines
are in ``runs/015_sched_lane_release.txt`` and
``runs/015_mac_chip_rev2_release.txt``.

``make handoff`` built the views from the release runs' build and wrote
the manifest: the chip's GDS with seal ring and fill and the lane's GDS,
the chip's abstract and the lane's LEF, the lane's Liberty at three
corners, both netlists and their SPEF at three corners, the SDC of func,
shift and capture, and timing reports of each mode at the slow, typical
and fast corners with their summary. The reports found no failing endpoint
in 168 group rows of 15 reports, and their summary equals, line for line
past its header, the one that ``make handoff`` gave on the first release
build at 34b4750. The clock tree report's summary of both builds is also
equal.

The documents that describe this build were redone from it or from the
first release build of the same layout:

* The bus plan: ``make bus-plan-table`` on the first release build, written
  to a scratch file, is now ``doc/bus_plan.rst``, whose prose gives its
  figures (least slack +0.59 ns on the core reset release, first-grant
  path +0.75 ns, chains of 905 and 906 top flip-flops).
* The pad list: ``make pad-list-check`` in ``make signoff`` found the 56
  leads at their bond pads in this build's GDS.
* The integration notes (IR drop, transmit and ring slacks from the
  hand-off reports, scan chain lengths) and the design specification's
  clock and power sections (6.1, 10, 14.3 and 14.5) give this run's
  figures.
* The routed picture ``runs/015_mac_chip_routed.png``, which the README
  shows, was drawn by ``make picture-routed`` on the first release build.

9 The change's layout runs
==========================

The hold and the tree's fast leaves were judged on layouts of the working
build before the release, each taken from RTL to GDS (about 4 minutes) and
timed and priced by ``signoff run --only`` with the power item and the
goals. The runs are given in the next table.

================================== ============ ============ ============ ============
Figure                             Run 014      Hold, every  Hold behind  And fast
                                                cycle        a gate       leaves
================================== ============ ============ ============ ============
``clock_power_mw`` (goal 2.418)    2.311        2.463        2.460        2.406
Outside the pads (goal 12.732)     12.549       12.913       12.716       12.662
``sequential_power_mw``            1.694        1.892        1.705        1.702
Worst setup (``setup_slack_ns``)   +0.418       +0.340       +0.790       +0.531
Worst hold                         +0.093       +0.094       +0.082       +0.087
Balance target of clk, ns          3.018        not kept     3.148        3.045
Pads of the top's tree             758          not kept     915          661
================================== ============ ============ ============ ============

The first form of the hold clocked its 40 registers in every cycle, which
raised the sequential power by 0.20 mW and the clock by 0.15 mW. Behind
their own gate the registers cost 0.011 mW, but the clock stayed at
2.460 mW. The structure report of the top's tree named the cause: with the
new logic, the placement split the 64 profile read data registers of
``cfg_regs`` into two groups 180 um apart, the gate's leaves took
registers from both, and its copy was the latest branch by 0.15 ns with its
driver at its fastest. It set the balance target, so every free branch of
the core clock, which switches in every cycle, took about one more pad.
Sizing the leaves of the latest gated branch for speed brought its latest
register from 3.148 to 3.057 ns and the target to 3.045 ns, cut the pads
from 915 to 661, and put the clock power 0.012 mW under its goal. A larger
driver for that branch was tried first and changed nothing, since its
driver was already the fastest of the allowed sizes; the change was
reverted.

10 Failed or not checked
========================

Nothing failed in the release build of run 015. The points below are
unmet, unchecked or weak; the README lists those that stay open.

* The first release build, at 34b4750, failed the chip's record check, as
  section 1 gives, because the figures had not been recorded before it.
* The clock power meets its goal by 0.012 mW, and the power outside the
  pads by 0.070 mW. Both follow the placement, which any change of the
  netlist moves.
* ``runs/signoff.csv`` was renewed by a ``--record`` run of every item but
  DRC on the working build, not by a whole run; the release build's record
  check then passed every figure.
* The chip's release run leaves the kit's extra DRC rules out, as the
  sign-off does for a release of this size; the ordinary run of the same
  build passed them.
* The lane's densities are judged by hand, not by the sign-off, and stand
  within two points of their floors on Activ, Metal2 and Metal3.
* The parts of the top tree's skew budget (design specification, section
  14.5.2) were not measured again on this layout; only the totals were.
* The own flat timing and clock reports run at the slow and fast corners.
  The typical corner is timed by the sign-off and the hand-off's reports.
* The surviving mutants, the chip's 30 and 99 and the lane's 14, 98, 103
  and 104, are caught only by ``make lane-unit`` and
  ``make tile-conv-unit``, which the sign-off's count does not include.
* The converter's bench tells profile words apart by SUBCHANNELS at
  ``place_mask`` alone, holds ``scan_en`` at 0, and fixes the converter's
  cycle offsets as measured on this design.
* The sign-off's power item weighs the SRAMs' clock-pin energy by
  independent pin probabilities; both configurations add the counted
  difference (``make sram-power``).
* Standing from earlier releases: crosstalk is not analysed, since the
  installed timer has no coupling analysis; the lead order is not compared
  with a board.
