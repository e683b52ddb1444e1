===================================================
Run 010: release 1.1 (revision 2) at commit 540abe1
===================================================

1 Run
=====

Release 1.1 is revision 2 of the chip at commit 540abe1. The run was made in
a clean clone of that commit, placed where the lock check finds the locked
limits so that the check ran, with an empty build folder and on 8 threads.
It followed the release procedure of the README step by step, each step
starting when the one before had ended:

1. ``make rev2-signoff``: release 1.0 from RTL to GDS at both levels and its
   comparison with ``runs/release_1.0.sha256``; revision 2 as an ECO on
   release 1.0's routed chip; the whole sign-off of release 1.0's lane, which
   the chip's LVS and DRC read for the lane's inside; the whole sign-off of
   revision 2 (``signoff/mac_chip_rev2.toml``); and the project's own checks
   on revision 2's final layout.
2. ``make rev2-release``: ``signoff run signoff/mac_chip_rev2.toml
   --release``, with the release bars, under which an open item fails, and
   then ``make rev2-handoff``, which builds revision 2's hand-off views and
   their manifest from the build of the release run.

The clone's tree stayed clean through both steps (``git status``). The times
are given in the next table, in UTC on 23 December 2026. Inside
``make rev2-signoff``, each part's start and end are the times at which its
first and last lines reached the log, read every 20 seconds. The start and
end of each make command are the time stamps written around it.

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 14 36

   * - Part
     - Start
     - End
     - Time
     - Result
   * - Release 1.0, RTL to GDS at both levels, and its checksums
     - 18:27:15
     - 18:36:30
     - 9 min 15 s
     - 10 of 10 checksums equal to ``runs/release_1.0.sha256``
   * - Revision 2, ECO to GDS
     - 18:36:30
     - 18:41:10
     - 4 min 40 s
     - built; 0 route and 0 antenna violations in the ECO's reports
   * - Sign-off, ``sched_lane``
     - 18:41:10
     - 18:56:31
     - 15 min 21 s
     - SIGNOFF PASS (30 checks)
   * - Sign-off, ``mac_chip_rev2``
     - 18:56:31
     - 21:10:54
     - 2 h 14 min 23 s
     - SIGNOFF PASS (32 checks)
   * - Own checks on revision 2
     - 21:11:14
     - 21:35:08
     - 23 min 54 s
     - all passed (section 3)
   * - ``make rev2-signoff`` in all
     - 18:27:15
     - 21:35:08
     - 3 h 7 min 52 s
     - exit 0
   * - Release, ``mac_chip_rev2``
     - 21:35:09
     - 22:09:26
     - 34 min 17 s
     - SIGNOFF PASS (32 checks), marked as a release
   * - Hand-off, ``make rev2-handoff``
     - 22:09:26
     - 22:10:50
     - 1 min 24 s
     - 35 files and the manifest; 0 failing endpoints in 112 group rows

The chip's sign-off had passed every check but DRC 20.5 minutes into the run
(LVS ended at 1,233 s) and spent the rest in the DRC decks, which ended at
8,073 s. The lane's views and final layout that revision 2 read are those of
the checksum list.

The ECO gave the same layout as in run 009: the final DEF and netlist of
revision 2 in this build are equal byte for byte to those of run 009's
build, so the figures of run 009's ECO stages (``runs/009_rev2_eco.rst``,
section 3) hold for this build.

2 Sign-off
==========

Revision 2's whole sign-off gave SIGNOFF PASS in func, shift and capture at
the slow, typical and fast corners: 32 checks passed, and ``rebuilt`` and
``faults`` had nothing to judge, since revision 2 lists no rebuilt view and
no fault of its own. The lock check compared the locked limits, revision 2's
included, and passed. The record check found each of its 21 figures equal to
revision 2's rows of ``runs/signoff.csv`` (run 009-record2), and the goals
check passed all seven goals, the four on the ECO's size among them. The
frozen check against release 1.0's final chip found no change to ports,
pins, pin order, outline or clock tree beyond the listed exceptions. The
lane's whole sign-off gave SIGNOFF PASS with 30 checks. The verdict lines of
the three runs are in ``runs/010_mac_chip_rev2_signoff.txt``,
``runs/010_mac_chip_rev2_release.txt`` and
``runs/010_sched_lane_signoff.txt``, with their notes left out.

The release run of revision 2 gave SIGNOFF PASS with the same 32 checks,
and its report file marks it as a release. As the sign-off notes for a
release of over 10,000 cells, it left the kit's extra DRC rules out, which
the ordinary run had passed, so it took 34 minutes. Every figure in its
report equals the ordinary run's apart from the simulator's run time.

The DRC item read 863 rules and density on the chip and counted 0
violations. As in run 006 and run 008, the 776 Pad.fR markers where the
kit's bond pad meets its I/O cell and four M4.d markers inside the lanes'
outlines, at the lanes' pin vias, were drawn in the decks' marker files and
not counted, since the sign-off reads each lane as a black box that the
lane's own passing run covers. The density deck gave Activ 37.71 %,
GatPoly 17.78 %, Metal1 47.59 %, Metal2 37.61 %, Metal3 51.37 %, Metal4
52.07 %, Metal5 52.25 %, TopMetal1 47.84 % and TopMetal2 44.14 %, each two
points or more over its floor.

The sign-off's slack check, per mode at the slow corner for setup, recovery
and removal and at the fast corner for hold, gave the next figures (ns).

======== ========= ========= ========= =========
Mode     Setup     Recovery  Removal   Hold
======== ========= ========= ========= =========
func     +0.488    +0.746    +0.809    +0.049
shift    +4.476    (none)    (none)    +0.032
capture  +4.476    +2.495    +0.575    +0.032
======== ========= ========= ========= =========

3 Own checks
============

The project's own checks in ``make rev2-signoff`` all passed on revision 2's
final layout and final netlists, as listed below. Their figures are those of
run 009, as the layout is the same.

=========================== =====================================================
Check                       Result
=========================== =====================================================
``rev2-flat-timing``        func, shift and capture at both corners, setup
                            +0.488 ns and hold +0.033 ns worst, no unannotated
                            driver (table in section 4)
``rev2-clock-tree``         every section and count present in all three modes;
                            slow func clk: 6,807 flip-flops, insertion 3.403 to
                            4.085 ns, skew 0.683 ns, 904 top buffers in 21
                            levels
``rev2-antenna-strict``     0 markers in revision 2's GDS
``rev2-shift-final``        7,302 bits through all four chains of the final
                            netlists: chain 0 1,795 flip-flops, chain 1 1,776
                            (1,775 shift cycles), chain 2 1,777, chain 3 1,775
``rev2-four-state-final``   tx_clk, tx_valid, tx_data and ring_dout known at
                            every clk edge after reset, 1,543 edges
``rev2-pad-list-check``     56 leads of the pad list match revision 2's GDS
=========================== =====================================================

The skew over every flip-flop in the flat clock report is 0.683 ns against
release 1.0's 0.447 ns. The sign-off's clocks check, which judges the skew
between the lanes' port registers and their partners at the top, passed.

4 Before and after
==================

Release 1.0's figures come from run 008, its flat timing from
``make capture-timing`` run with all three modes on release 1.0's routed
chip as this session's build rebuilt it (``CAPTURE_MODES="func shift
capture"``, own extraction at the sign-off's corner scales). Revision 2's
come from run 010. Flat timing is the same script on both, and its setup
column holds recovery and its hold column removal, whichever is worse.

=================================== ========================= =========================
Figure                              Release 1.0               Revision 2
=================================== ========================= =========================
ID                                  0x4D414301                0x4D414302
Cells, all levels (sign-off count)  31,519                    31,590
Cells, top level, synthesis         22,984                    23,089
Cell area, top level                466,631 um2               473,381 um2
Flat, func, slow: setup, hold       +0.369, +0.237 ns         +0.488, +0.182 ns
Flat, func, fast: setup, hold       +2.344, +0.064 ns         +2.347, +0.049 ns
Flat, shift, slow: setup, hold      +4.469, +0.187 ns         +4.477, +0.182 ns
Flat, shift, fast: setup, hold      +4.132, +0.032 ns         +4.137, +0.033 ns
Flat, capture, slow: setup, hold    +3.680, -0.498 ns (13     +2.494, +0.182 ns
                                    removal misses)
Flat, capture, fast: setup, hold    +3.803, +0.032 ns         +3.291, +0.033 ns
Sign-off, worst setup, hold         +0.369, +0.031 ns (func   +0.488, +0.032 ns (func
                                    and shift only)           slow; capture fast)
Power, workload run                 30.66 mW                  30.51 mW
Static IR drop, worst rail          0.134 % (VSS)             0.134 % (VSS), 1.61 mV
Density, Activ and Metal2           37.68 %, 37.66 %          37.71 %, 37.61 %
Density, Metal1, 3, 4, 5            47.60, 51.37, 52.16,      47.59, 51.37, 52.07,
                                    52.18 %                   52.25 %
Scan chains 0, 1, 2, 3              1,777, 1,776, 1,777,      1,795, 1,776, 1,777,
                                    1,775                     1,775
First grant, full map at the pads   21, 1,557 cycles          21, 1,557 cycles
Coverage, lines and branches        98.9 %, 98.7 %            98.9 %, 98.7 %
Mutants caught                      29 of 30, 20 of 20        29 of 30, 20 of 20
LVS, DRC with density               clean, clean              clean, clean
=================================== ========================= =========================

Capture's recovery at the slow corner fell from +3.680 to +2.494 ns because
the repair stage delayed the pad reset's short branches to meet removal.
Hold at the slow corner fell from +0.237 to +0.182 ns, on a scan path from
``u_cfg_regs.response_rdata[10]`` into ``u_cfg_regs.mem_rdata[1]`` in the
unit that the ECO changed. At the fast corner, which binds hold, func moved
by 0.015 ns and shift and capture by 0.001 ns. The mutant that survives the bench on both (22) is the
same one, proved equal at the lane's pins by ``make mutant-proofs``.

5 The ECO's size against the plan
=================================

The frozen check compared revision 2's final chip with release 1.0's. Its
figures are given beside the count and limits of the plan (specification,
section 13.1), which stand as goals in ``signoff/mac_chip_rev2.toml``.

================ ======= ======= ========= ===================================================
Figure           Counted Limit   Measured  Cause of the difference from the count
================ ======= ======= ========= ===================================================
cells_added      446     900     741       124 buffers of the patch stage on the new wires
                                           and 171 cells of the repair stage
cells_removed    232     300     232       the old cones of ``response_rdata[8:0]``
cells_resized    (none)  (none)  30        repair resized old cells beside the new ones
cells_moved      0       100     43        repair moved cells beside the resized ones
nets_rerouted    1,000   3,000   2,143     the router moved neighbours' wires aside
================ ======= ======= ========= ===================================================

6 Hand-off
==========

``make rev2-handoff`` built revision 2's views from the build of the release
run and wrote the manifest, in which every file carries commit 540abe1:
the chip's GDS with seal ring and fill and the lane's GDS, the chip's
abstract and the lane's LEF, the lane's Liberty at three corners, the
chip's netlist and its SPEF at three corners as the sign-off exported and
extracted them, the SDC of func, shift and capture, and timing reports of
each mode at the slow, typical and fast corners with their summary. The
lane's views are release 1.0's, whose checksums the run compared in step 1.
The reports found no failing endpoint in 112 group rows of 9 reports.

The worst slack of each mode and check is given in the next table, from the
summary of ``make rev2-handoff``. Setup is at the slow corner and hold at
the fast one.

======== ===== ======== ============== ======
Mode     Check WNS (ns) Worst group    Groups
======== ===== ======== ============== ======
func     setup 0.488    clk_registers  12
func     hold  0.049    clk_registers  7
shift    setup 4.477    scan           6
shift    hold  0.033    clk_registers  6
capture  setup 2.494    reset          7
capture  hold  0.033    clk_registers  7
======== ===== ======== ============== ======

In func at the slow corner, the transmit group has +3.143 ns of setup
slack, the ring +3.409 ns and the crossing from ``rx_clk`` to ``clk``
+3.667 ns; at the fast corner the transmit group has +2.786 ns of hold
slack and the ring +0.587 ns. The integration notes (section 8) give them
beside release 1.0's. A trial of ``make rev2-handoff`` on the ordinary run's
build, made before the release run, gave the same summary line for line.

The routed picture of revision 2, ``runs/mac_chip_rev2_routed.png``, was
drawn by ``make picture-routed`` with ``PICTURE_DEF`` set to revision 2's
final DEF in this run's build and ``PICTURE_ROUTED`` to a scratch file. It
shows the floorplan of release 1.0 unchanged, as the frozen check found.

7 Failed or not checked
=======================

Nothing failed in run 010, and nothing is on the pending list. The points
below were found or left open, and the README lists them.

* The flat clock report's skew over every flip-flop rose from 0.447 ns
  (release 1.0) to 0.683 ns, and the latest flip-flop is now
  ``u_cfg_regs.mem_rdata[4]`` at 4.085 ns (slow corner). The cause, read from
  both final DEFs: the ECO joined the new clock gate
  ``u_desc_fmt.u_occupancy_gate`` to the leaf ``clkbuf_leaf_43__00458_``, an
  ``sg13g2_buf_1`` about 130 um away, whose only sink had been the clock gate
  of ``cfg_regs``' read data (``u_cfg_regs.u_rdata_gate``). The added load and
  wire delay that gate's whole subtree. Timing is met in every mode and
  corner, and the sign-off's clocks check passed, but the ECO's rule, the
  nearest leaf with room under the fanout limit, does not look at what the
  leaf already drives. It is not changed in release 1.1.
* Two wrong rules for a write that meets a new peak (a write that clears to
  0, and a same-cycle write that keeps the old peak) pass the bench, since
  each gives the right rule's result for a landing one cycle later, which the
  pads allow. Only the coverage of that branch shows the cycle hit.
* The own flat timing and clock reports run at the slow and fast corners.
  The typical corner is timed by the sign-off and by the hand-off's reports.
* ``runs/signoff.csv`` was not written again: its revision 2 rows come from
  run 009-record2 at 3f462bb, whose patch and layout are those of this run,
  and the record check found all 21 figures equal.
* Standing since release 1.0 and unchanged by revision 2: the lane's own
  densities under two points over the kit's floors (judged at the chip), the
  lane's three mutant survivors, crosstalk, which the installed timer does
  not analyse, and the lead order, which no board has been compared with.
* Release 1.0 stays as released, and misses removal at 13 reset pins in
  capture at the slow corner (-0.498 ns), which its sign-off did not
  constrain.
