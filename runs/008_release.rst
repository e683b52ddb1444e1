==========================================
Run 008: release 1.0 at commit 490be48
==========================================

1 Run
=====

Release 1.0 is commit 490be48, named by its commit in the README's releases
table, since a tag does not travel with the branch. The run was made in a
clean clone of that commit, placed where the lock check finds the locked
limits so that the check ran, with an empty build folder and
on 8 threads. It followed the release procedure step by step, each step
starting when the one before had ended:

1. ``make signoff``: both levels from RTL to GDS, the whole sign-off of the
   lane and then of the chip, and then the project's own checks on the final
   layout.
2. ``signoff run signoff/sched_lane.toml --release`` and then
   ``signoff run signoff/mac_chip.toml --release``, with the release bars,
   under which an open item fails.
3. ``make handoff``: every hand-off view, the timing reports and the
   manifest, from the build of steps 1 and 2.

The clone's tree stayed clean through all three steps (``git status``). The
times are given in the next table, in UTC on 23 December 2026.

=========================== ======== ======== ============ ==============
Step                        Start    End      Time         Verdict
=========================== ======== ======== ============ ==============
RTL to GDS, both levels     04:51:49 04:59:17 7 min 28 s   built
Sign-off, ``sched_lane``    04:59:17 05:13:07 13 min 50 s  SIGNOFF PASS
Sign-off, ``mac_chip``      05:13:09 07:56:31 2 h 43 min   SIGNOFF PASS
Own checks                  07:56:47 08:23:18 26 min 31 s  all passed
``make signoff`` in all     04:51:49 08:23:18 3 h 31 min   exit 0
Release, ``sched_lane``     08:24:46 08:39:31 14 min 45 s  SIGNOFF PASS
Release, ``mac_chip``       08:39:31 09:03:16 23 min 45 s  SIGNOFF PASS
``make handoff``            09:03:26 09:04:21 55 s         exit 0
=========================== ======== ======== ============ ==============

The chip's ordinary sign-off spent 2 hours 43 minutes in its DRC decks,
most of it in the first of the six parts into which the sign-off splits the
kit's extra rules. Every other check of the chip had ended 24 minutes into
the run. A release of a design of over 10,000 cells leaves the extra rules
out, as the chip's release run notes, so that run took 24 minutes. The
lane, with 4,571 cells, ran them in both of its runs. The chip's extra
rules ran, and found nothing, in the ordinary run of ``make signoff``.

The check lists as printed are kept in ``runs/008_sched_lane_signoff.txt``
and ``runs/008_mac_chip_signoff.txt`` (``make signoff``) and in
``runs/008_sched_lane_release.txt`` and ``runs/008_mac_chip_release.txt``
(the release runs), with their notes left out.

2 Results
=========

Both levels gave SIGNOFF PASS in ``make signoff`` and again in the release
runs. The lock check compared the locked limits and passed, and the record
check found every main figure within 2 % of ``runs/signoff.csv`` in all four
runs. The release runs' report files mark them as releases. Their figures
are equal to those of the ordinary runs before them, apart from the
simulator's run time, and are given in the next table.

============================ =================== ======================
Figure                       mac_chip            sched_lane
============================ =================== ======================
Verdict, release run         SIGNOFF PASS        SIGNOFF PASS
Setup slack, slow corner     +0.369 ns           +0.534 ns
Hold slack, fast corner      +0.031 ns (shift)   +0.085 ns
First grant, full map        21, 1,557 cycles    21, 1,557 cycles
Power, workload run          30.66 mW            4.44 mW
Static IR drop               0.134 % (VSS)       0.055 %
Coverage, lines and branches 98.9 %, 98.7 %      100 %, 99.1 %
Mutants caught               29 of 30, 20 of 20  29 of 30, 18 of 20
Cells, all levels            31,519              4,571
LVS                          clean               clean
DRC                          clean, with density clean, extra rules
                                                 included
============================ =================== ======================

The chip's densities in the release run's density deck were Activ 37.68 %,
GatPoly 17.79 %, Metal1 47.60 %, Metal2 37.66 %, Metal3 51.37 %, Metal4
52.16 %, Metal5 52.18 %, TopMetal1 47.84 % and TopMetal2 44.14 %, the same
as in run 007 and each two points or more over its floor.

3 Own checks
============

The project's own checks in ``make signoff`` all passed, on the final
layout and the final netlists, as listed below.

=========================== =====================================================
Check                       Result
=========================== =====================================================
``flat-timing``             both modes at both corners, setup +0.369 ns and hold
                            +0.032 ns worst, no unannotated driver
``clock-tree``              every section and count present; slow func clk
                            insertion 3.397 to 3.843 ns, skew 0.447 ns
``antenna-strict``          0 markers in the chip's GDS
``shift-final``             7,176 bits through all four chains of the final
                            netlists, chains of 1,775 to 1,777 flip-flops
``four-state-final``        tx_clk, tx_valid, tx_data and ring_dout known at
                            every clk edge after reset
``pad-list-check``          56 leads of the pad list match the chip's GDS
=========================== =====================================================

4 Same layout as run 007
========================

Run 007 built the layout at commit f2f19fa, and the commits between it and
the release changed only documents, records and the mutant proofs in
``tools/``. The release build gave the same layout. The final DEF and netlist
of both levels are equal byte for byte to those of run 007. The chip's GDS
and the lane's final GDS differ from run 007's only in the date stamps of
their library and structure records: with those zeroed, the SHA-256 of every
other record is the same. Every figure that the sign-off wrote to its report
is equal to run 007's at both levels, apart from the simulator's run time.
So the picture, the pad list, the bus plan, the integration notes and the
clock tree figures, which were drawn from run 007's layout, hold for the
release as they stand. Section 5 gives the documents that were made again
from the release build and compared.

5 Hand-off and documents
========================

``make handoff`` built every view from the build of the release runs and
wrote the manifest, in which every file carries commit 490be48. The timing
reports found no failing endpoint in 140 group rows of 12 reports. Against
run 007's hand-off, the summary table and the worst path of each group are
equal line for line, so the excerpt in ``runs/007_handoff_timing.rst``
holds for the release as it stands. LEF, Liberty, netlists and SDC have the
same checksums as in run 007. The SPEF files differ only in their date line
and the timing reports in their header's file dates and paths. The GDS files
differ as section 4 gives.

The worst slack of each level, mode and check is given in the next table,
from the summary of ``make handoff``. Setup is at the slow corner and hold
at the fast one. No group has a failing endpoint.

========== ===== ===== ======== ================== ======
Level      Mode  Check WNS (ns) Worst group        Groups
========== ===== ===== ======== ================== ======
mac_chip   func  setup 0.369    clk_registers      12
mac_chip   func  hold  0.064    clk_registers      7
mac_chip   shift setup 4.469    scan               6
mac_chip   shift hold  0.032    clk_registers      6
sched_lane func  setup 0.533    clk_registers      7
sched_lane func  hold  0.089    clk_registers      7
sched_lane shift setup 13.844   reset              7
sched_lane shift hold  0.089    clk_registers      7
========== ===== ===== ======== ================== ======

The documents were checked against the release build as follows.

* Pad list: ``pad-list-check``, in ``make signoff``, found the 56 leads of
  ``doc/pad_list.rst`` in the chip's GDS at their listed centres.
* Bus plan: ``make bus-plan-table``, run on the release build with its
  output to a scratch file, gave the routed table of ``doc/bus_plan.rst``
  unchanged apart from the times in its generated-from line. The plan now
  carries that line and names this run.
* Picture: ``make picture-routed`` drew ``runs/mac_chip_routed.png`` again
  from the release build, byte for byte the same.
* Integration notes and the plan's clock trees: their figures (IR drop, tx
  and ring slacks, chain lengths, clock tree) are the figures of this run's
  reports, and now name it.

6 Open at the release
=====================

Nothing is on the pending list, and the release runs allowed no open item.
The weaknesses below are not sign-off items and stay listed in the README.

* The lane on its own stays under two points over the kit's density floors on
  Activ (36.31 %), Metal2 (34.93 %) and Metal3 (36.95 %), and has no
  TopMetal2 (run 007, section 2). The sign-off judges density at the chip,
  where every layer stands two points or more over its floor.
* The lane's mutants 14, 103 and 104 survive the testbench, for the reasons
  given in run 007, section 5.
* Crosstalk is not analysed. The installed timer has no coupling analysis,
  and it counts the extracted coupling capacitance to ground.
* The lead order is not compared with any board.
* Scan capture timing is not constrained.
