===================================================
Run 016: release 1.3 (revision 2) at commit 9826f1f
===================================================

1 Run
=====

Release 1.3 is release 1.2 with three faults of its RTL mended, laid out
anew from the RTL with the same flow (design specification, section 15):

* A write to BEACON_SLOTS or REPORT_SLOTn that landed up to 15 core cycles
  before a walk started made the packer reload the map and search the runs
  while the merge held every walk step, so the first grant took up to 31
  core cycles. The packer now keeps a live copy of the slot registers and
  runs, commits a recomputation only at its end, and a walk start aborts
  one that has not committed (interface specification, section 5.5).
* A request refused with CAP 0 set the start position, and pinned it where
  no start position could cure the refusal, so the queues behind the full
  map starved. Such a refusal now leaves the start position alone (section
  5.2). The locked case ``caps`` follows the new rule.
* A report and a strobe lost at a full report FIFO on one ``rx_clk`` edge
  counted once in RX_OVERFLOW. A second toggle now crosses the second loss
  (section 3.3).

The lane's RTL did not change, and its sign-off figures equal run 015's. No
ECO or metal change was made, so no ECO script or patch belongs to this
release.

The run was made in a clean clone of commit 9826f1f, placed where the lock
check finds the locked limits so that the check ran, with an empty build
folder and on 8 threads. It was started with the release procedure of the
README, each step starting when the one before had ended: ``make signoff``
(both levels from RTL to GDS, the whole sign-off of each level, the chip in
func, shift and capture at three corners, and the project's own checks),
then ``make release`` (``signoff run --release`` at both levels and ``make
handoff``).

The steps reached are given in the next table, in UTC on 25 December 2026. The chip's DRC item had
not finished when this record was written, so the clone's ``make signoff``
and ``make release`` had not ended (section 7).

================================== ======== ======== ============ ===========================================
Part                               Start    End      Time         Result
================================== ======== ======== ============ ===========================================
Both levels to GDS                 01:23:19 01:37:13 13 min 54 s  built; 0 route and 0 antenna violations
Sign-off, ``sched_lane``           01:37:16 02:02:14 24 min 58 s  SIGNOFF PASS (30 checks, DRC 1,498 s)
Sign-off, ``mac_chip_rev2``        02:02:18 running  -            27 checks passed, every one but drc,
                                                                  levels, goals and record (which follow
                                                                  drc), frozen, rebuilt and faults (nothing
                                                                  to judge); the decks started at 02:18
================================== ======== ======== ============ ===========================================

This machine ran the flow about 2.4 times and the decks about 3 times
slower than the one of run 015 (GDS in 13 min 54 s against 5 min 49 s, the
lane's DRC in 1,498 s against 506 s). At that rate the chip's decks, which
took 4,874 s in run 015, need about four hours.

The clone's final DEF and netlists of both levels equal, byte for byte,
those of the working build on which the figures were recorded, the own
checks were run and the documents were redone (sections 5 and 6).

2 Tests of the three faults
===========================

Each fault has a test that fails on release 1.2's RTL (commit 581ed2b) and
passes on release 1.3's. They were run with the simulator on both RTL sets
of the working tree; the release 1.2 runs were made by hand on a copy of
that commit's ``rtl/`` and are not part of ``make test``.

=================== ========================= ===================================== ============
Test                Fault                     Release 1.2's RTL                     Release 1.3
=================== ========================= ===================================== ============
``slot_race``       late first grant          BENCH FAIL at descriptor 5: the write PASS
                                              took effect in a walk that it had
                                              delayed
``cap_zero``        start position, CAP 0     BENCH FAIL at ring frame 272:         PASS
                                              START_POSITION 16, expected 0x88
``caps`` (locked)   start position, CAP 0     BENCH FAIL at descriptor 76           PASS
``rx-if-unit``      double loss               RX-IF-UNIT FAIL: 149 errors, 2,003    PASS
                                              losses counted against 2,150
=================== ========================= ===================================== ============

``slot_race`` and ``cap_zero`` are new cases of the chip's testbench,
generated by ``model/case_gen.py``. The sign-off's bench allows at most 12
runs, which the locked cases take, so both run under ``make chip-cases``.
In ``slot_race`` the writes land during the walk, 1 to 8 core cycles before
the walk starts, or about 24 and 34 cycles before it, as a monitor bound
into the simulation measured; queue 0 is granted first in every map, and
the first grant took 21 core cycles in every map. ``make chip-cases-bad``
fails each case on four mutant copies: no abort, the old start rule,
report opportunities from the registers at the strobe, and the snapshot's
gate held open. ``make rx-if-unit`` checks the losses at ``rx_if``'s pins
in every core cycle, and ``make rx-if-unit-bad`` fails on five mutants,
one of them release 1.2's rule.

3 Sign-off
==========

In the clone, ``sched_lane`` gave SIGNOFF PASS with 30 checks (``frozen``,
``rebuilt``, ``levels`` and ``faults`` had nothing to judge), the lock item
among them, and its record check passed its 19 figures against
``runs/signoff.csv``. The chip's run passed every item up to LVS (27
checks, lock included) in func, shift and capture at the slow, typical and
fast corners, and was in its DRC item when this record was written
(``runs/016_mac_chip_rev2_signoff.txt``). A run of the clone with ``--only
lock,design,bench,slack,clocks,power,levels,goals`` in a folder of its own
gave the goals and levels from the clean checkout: levels passed, and 11
of the 12 goals passed with the working build's figures (27.627 mW, clock
2.243 mW, 12.510 mW outside the pads, setup +0.411 ns); the die area goal
could not be judged, since that run left out the item that measures it.

On the working build, the ``--record`` run of every item but drc, frozen,
rebuilt and faults passed 29 checks, levels and goals among them, and wrote
the chip's 20 figures to ``runs/signoff.csv``
(``runs/016_mac_chip_rev2_record.txt``). The chip's DRC with density, and
therefore its whole SIGNOFF PASS, and the release runs of both levels were
not reached.

The sign-off's slack item, per mode and corner, gave the next figures (ns)
for the chip. The lane's equal run 015's.

======== ======= ======== ======== ======== ========
Mode     Corner  Setup    Hold     Recovery Removal
======== ======= ======== ======== ======== ========
func     slow    +0.411   +0.302   +0.937   +0.767
func     typ     +1.870   +0.180   +1.885   +0.438
func     fast    +2.469   +0.083   +2.403   +0.257
shift    slow    +4.285   +0.241   -        -
shift    typ     +4.072   +0.137   -        -
shift    fast    +3.964   +0.083   -        -
capture  slow    +4.285   +0.241   +2.543   +0.347
capture  typ     +4.072   +0.137   +3.019   +0.966
capture  fast    +3.964   +0.083   +3.253   +1.332
======== ======= ======== ======== ======== ========

Every goal is met: +0.30 ns of setup in func at the slow corner, +0.03 ns
of hold and removal in every mode at the slow and fast corners, the clock
power and the power outside the pads, and both latencies at the pads (21
and 1,557 core cycles in the locked workload). The worst late check is
setup in func at the slow corner, on the packer's fit path from
``u_frame_packer.unit_length[6]`` to ``result_slot[0]``. After routing it
was -0.702 ns (at ``u_cfg_regs.response_rdata[10]``), and the scripted
timing repair of the routed chip added 667 buffers and resized 17 cells to
reach +0.409 ns, with 0 route and 0 antenna violations after it.

4 Release 1.2 and release 1.3
=============================

Release 1.2's figures come from run 015 and release 1.3's from this run.
Power is the sign-off's power item on the locked workload run (typical
corner). Setup and recovery are at the slow corner, hold and removal at the
fast corner unless stated.

================================== ============== ==============
Figure                             1.2 (run 015)  1.3 (run 016)
================================== ============== ==============
Chip ``power_mw``                  27.783         27.627
Chip ``pad_power_mw``              15.121         15.117
Chip power outside the pads        12.662         12.510 (goal
                                                  12.732)
Chip ``clock_power_mw``            2.406          2.243 (goal
                                                  2.418)
Chip ``macro_power_mw``            8.410          8.410
Chip ``sequential_power_mw``       1.702          1.720
Chip ``combinational_power_mw``    0.143          0.137
Lane ``power_mw``, clock           3.729, 0.828   3.729, 0.828
Top clock tree, clk, cells         1,558 in 14    1,644 in 14
                                   levels         levels
Flat insertion of clk, slow, ns    3.023-3.307    2.940-3.193
Flat skew of clk (bound 0.45 ns)   0.284          0.253
Lane port flip-flops against top   0.227          0.162
Setup, func, slow, chip / lane     +0.618/+0.463  +0.411/+0.463
Recovery, capture, slow, chip      +0.531         +2.543
Hold, every mode, fast, chip       +0.087         +0.083
Removal, capture, slow and fast    +2.194, +2.204 +0.347, +1.332
Flat timing, worst setup and hold  +0.463, +0.087 +0.410, +0.083
Static IR drop, chip and lane      0.125, 0.048 % 0.111, 0.048 %
Scan chains 0 to 3                 1,792-1,794    1,846-1,848
First grant, full map at the pads  21, 1,557      21, 1,557
Cells, all levels (sign-off)       31,953         32,294
Placed cells, chip                 30,346         31,210
Synthesis cells, chip              23,392         23,911
Unused SRAM reads, idle enables    351, 0         351, 0
Coverage, chip, lines and branches 98.9, 98.7 %   98.7, 98.6 %
Mutants, chip (all, control)       29/30, 19/20   29/30, 18/20
Mutants, lane (all, control)       29/30, 17/20   29/30, 17/20
LVS, DRC with density              clean, clean   clean, not finished
================================== ============== ==============

The new flip-flops sit behind gates that open only for a recomputation's
load, search or commit, so the sequential power rose by 0.018 mW. The top's
clock fell by 0.163 mW, in the tree above the gates (1,075 against
1,253 uW, 73 cells and 22.4 mm of wire against 80 and 27.1 mm), from
``make clock-power`` on the working build. The chip's control mutants
caught fell from 19 to 18 of 20 (bar 14): the new survivor, 104, holds the
packer's snapshot gate open, which only changes the reload after an abort,
and the locked cases never abort; ``slot_race`` fails on it. The
uncovered branches now include the abort's reload of the snapshot
(``rtl/frame_packer.sv``), for the same reason.

The memory access count (``make sram-access``) equals run 015's: the
profile memory's 900 reads, of which 351 unused, each with a timing reason,
and no idle enable on any macro.

5 Own checks
============

The project's own checks of ``make signoff`` (``make flat-timing
clock-tree antenna-strict shift-final four-state-final pad-list-check``)
all passed on the working build's final layout and final netlists of both
levels, which equal the clone's, as listed below.

=========================== =====================================================
Check                       Result
=========================== =====================================================
``flat-timing``             func, shift and capture at both corners, both
                            lanes' netlists and SPEF under the chip: setup
                            +0.410 ns and hold +0.083 ns worst (hold includes
                            removal, held to +0.03 ns), no unannotated driver;
                            the one unconstrained endpoint in func is the
                            forwarded ``tx_clk`` output
``clock-tree``              every section present in all three modes at both
                            corners; flat skew of ``clk`` 0.253 ns against the
                            bound of 0.45 ns
``antenna-strict``          0 markers in the chip's GDS
``shift-final``             7,462 bits through all four chains of the final
                            netlists: chain 0 1,848 flip-flops, chain 1 1,846
                            (9 on the falling edge, 1,845 shift cycles),
                            chain 2 1,847, chain 3 1,846
``four-state-final``        tx_clk, tx_valid, tx_data and ring_dout known at
                            every clk edge after reset, 1,543 edges
``pad-list-check``          56 leads of the pad list match the chip's GDS
=========================== =====================================================

::

    Mode   Corner              Setup        TNS   Fail     Hold        TNS   Fail  Unann  Uncon  Verdict
    func   slow_1p08V_125C     0.410      0.000      0    0.261      0.000      0      0      1  PASS
    func   fast_1p32V_m40C     2.383      0.000      0    0.083      0.000      0      0      1  PASS
    shift  slow_1p08V_125C     4.285      0.000      0    0.242      0.000      0      0      0  PASS
    shift  fast_1p32V_m40C     3.964      0.000      0    0.083      0.000      0      0      0  PASS
    capture slow_1p08V_125C    2.543      0.000      0    0.242      0.000      0      0      0  PASS
    capture fast_1p32V_m40C    3.253      0.000      0    0.083      0.000      0      0      0  PASS

The flat skew of ``clk`` is 0.253 ns against 0.284 ns in run 015. In shift
and capture, where the scan flip-flops behind gates are clocked too, it is
0.865 ns at the slow corner against 0.620 ns; no bound applies there and
every hold check passes.

6 Documents redone from this layout
===================================

The documents were redone from the working build, whose final DEF and
netlists of both levels equal the clone's byte for byte:

* The routed picture ``runs/016_mac_chip_routed.png`` (``make
  picture-routed``), which the README shows.
* The bus plan: ``make bus-plan-table`` wrote its table, and its prose gives
  the new figures (least slack +0.76 ns on ``u_lane1``'s requests, chains of
  959 and 960 top flip-flops).
* The design specification's sections 6.1, 10 and 14.5 (clock trees, power
  and copied gates) and its new section 15, from ``make clock-tree``,
  ``make clock-power``, the power item and the tree builder's log.
* The integration notes: IR drop, power and scan chain lengths.
* ``runs/signoff.csv``: the chip's rows from a ``--record`` run of every item
  but DRC on the working build (29 passed, levels and goals among them).
  The clone's lane compared with its rows and passed; the chip's record
  check comes after its DRC and was not reached.

7 Failed or not checked
=======================

The points below are unmet, unchecked or weak; the README lists those that
stay open.

* The chip's DRC item, and with it the chip's SIGNOFF PASS, the own checks
  of the clone's ``make signoff``, the release runs of both levels and the
  hand-off, were not reached in the clean clone before this record was
  written (section 1). The own checks passed on the working build, whose
  layout is the clone's. The integration notes' transmit, crossing and ring
  slacks still come from release 1.2's hand-off reports (run 015), since
  release 1.3's were not built.

* The record check of the clone compared with figures that a ``--record``
  run of every item but DRC on the working build wrote, not a whole run.
* The sign-off's bench holds the twelve locked runs, so the new cases
  ``slot_race`` and ``cap_zero`` and the receive interface's bench run only
  under ``make test``. The sign-off's coverage does not reach the packer's
  abort, and its mutants leave the snapshot gate held open alive (104),
  which ``slot_race`` catches.
* The landing cycles in ``slot_race`` were measured with a monitor bound
  into one simulation at the bench's clock periods. The pads fix a landing
  to within two cycles, and the case keeps six cycles from the bound of
  section 5.5 of the interface specification.
* CI of commit 65fd0c6, after the release commit, failed in
  ``shift-bad``: the first scan enable of the new placed netlist belongs to
  a flip-flop whose data and scan inputs are one net, so tying it low broke
  nothing. The bad input now breaks the first flip-flop whose two inputs
  differ (7e80835); CI passed from bffbbcb on. ``make signoff`` and
  ``make release`` do not run the check, and no input of them changed.
* The chip's release run leaves the kit's extra DRC rules out, as the
  sign-off does for a release of this size; the ordinary run of the same
  build passed them.
* Standing from earlier releases: the lane's densities within two points of
  their floors, judged by hand; crosstalk is not analysed; the lead order is
  not compared with a board; the other surviving mutants (chip 30 and 99,
  lane 14, 98, 103 and 104) are caught only by the unit benches.
