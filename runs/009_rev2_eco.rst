============================================
Run 009: revision 2 as an ECO on release 1.0
============================================

1 Summary
=========

Run 009 builds revision 2 of the chip (DESC_PEAK at 0x17, ID 0x4D414302)
as a functional ECO on release 1.0's routed chip and signs it off in func,
shift and the new capture mode. It ran in the working checkout on 8
threads, in a build folder that this session had started empty. Release
1.0 was rebuilt from its floorplan on the way and equalled its committed
checksums, and release 1.0's lane gave SIGNOFF PASS again.

Revision 2's whole sign-off passed every item that it reached, LVS
included, but was stopped in its DRC decks, which take over two hours on
the chip, so that the session could land. Revision 2 is therefore not
signed off, and release 1.1 is not recorded. Every own check passed on
revision 2's final layout.

The runs are listed in the next table, in UTC on 23 December 2026.

============ ======== ======== ============================================================
Part         Start    End      Result
============ ======== ======== ============================================================
009a         15:35    16:37    ``make rev2-signoff`` at e775aec: release 1.0 rebuilt, 10 of
                               10 checksums equal; revision 2 built; sign-off stopped by
                               hand after LVS gave an error on the lane (section 5)
009-record   15:52    16:01    ``signoff run --record`` at e775aec with bench, size,
                               placement, routing, exceptions, slack, power, sdc and
                               constrained; every item passed
009          16:37    17:34    ``make rev2-signoff`` at d499092: the lane's whole sign-off
                               gave SIGNOFF PASS (30 items); revision 2's passed lock,
                               design, size, structure, bench, crossings, placement, equiv,
                               grid, antenna, parasitics, electrical, slack, corners,
                               constrained, clocks, sdc, exceptions, frozen, coverage,
                               power, routing, macros, gatesim, IR drop, mutants, rtl and
                               LVS, and was stopped in DRC
009-own      16:45    17:40    own checks on revision 2's final layout, each passed
                               (section 4)
009-record2  17:47    17:54    ``signoff run --record`` at 3f462bb, after the DESC_PEAK
                               writes moved to the strobes run: 11 items passed, coverage
                               98.9 % and 98.7 %, mutants 29 of 30 and 20 of 20, 30.51 mW
============ ======== ======== ============================================================

2 Release 1.0 in capture mode
=============================

``make capture-timing`` timed release 1.0's routed chip flat, with both
lanes, in capture and in shift at the slow and fast corners. Capture adds
no endpoint over shift but the reset: the timer checks the flip-flops' data
pins, the clock gates' enables and the memories' inputs in shift mode too,
since the kit's setup and hold arcs do not depend on the scan enable. In
capture the reset pad reaches every reset pin through the test-mode reset
muxes, which adds recovery and removal at 4,167 pins. The lines of its
summary follow.

::

    Corner           Mode     Check             Worst  Endpoints  Failing
    slow_1p08V_125C  capture  setup             4.469      15089        0
    slow_1p08V_125C  capture  hold              0.187      15089        0
    slow_1p08V_125C  capture  recovery          3.680       4167        0
    slow_1p08V_125C  capture  removal          -0.498       4167       13
    fast_1p32V_m40C  capture  hold              0.032      15089        0
    fast_1p32V_m40C  capture  removal           0.923       4167        0
    slow_1p08V_125C  shift    recovery              -          0        0

The 13 misses are short branches of the pad reset into the reset
synchronizers of ``reset_ctrl`` and the ring's handshake, worst at
``u_reset_ctrl.u_core_hold_sync`` (-0.498 ns). The reset arrives 1.21 ns
after the pad and the clock 0.63 ns later still. Release 1.0 is not changed,
and its figures stand. Revision 2's repair stage adds delay on those
branches, and capture then meets removal at every corner (section 4).

3 The ECO
=========

The patch stage and the repair stage each saved their database in the flow
variant ``rev2``. The patch stage's report gave the next figures, which
match the plan's count (section 13.1 of the plan).

::

    changed_registers        9
    cells_added              570
    cells_removed            232
    cells_resized            0
    cells_moved              20
    nets_rerouted            1000

Of the 570 cells, 446 are the 422 gates of the cones, the 18 flip-flops,
the two clock gates and their four buffers, and the other 124 are buffers
that the stage put on the new wires. The 232
removed cells are the old read-data cones (133 of them ``a22oi``). The 18
flip-flops joined chain 0 ahead of ``u_cfg_regs.mem_rdata[38]``,
``u_cfg_regs.u_profile_high.value[15]`` and
``u_desc_fmt.u_history_ram0.rdata[15]``. The repair stage's slack tables,
from the router's own extraction, follow.

::

    Worst slack after the patch (ns)
    func   slow     -0.686     0.186
    capture slow     3.591    -0.653
    Worst slack after repair and routing (ns)
    func   slow      0.240     0.191
    func   fast      2.396     0.053
    shift  fast      3.973     0.052
    capture slow     3.453     0.151
    capture fast     3.602     0.052

    touched_nets         481
    cells_added          171
    route_violations     0
    antenna_violations   0

The sign-off's frozen check on that layout counted 741 cells added, 232
removed, 30 resized, 43 moved and 2,143 nets rerouted, against the plan's
limits of 900, 300, 100 and 3,000. It counts a net whose wires the router
moved aside as rerouted, and a cell that repair moved as moved.

Three faults of the ECO were found and fixed before run 009. Two are E6
and E7 of the design review. The third was in the patch script: it read no
Liberty, and without it the incremental detailed route of the patch left
145,815 violations on 28,654 nets after no round. With the Liberty loaded
the same route ended clean. Release 1.0's final database also holds metal fill, which shut the
new pins in, so the ECO starts from the routed database before fill.

4 Sign-off and own checks
=========================

Revision 2's whole sign-off in run 009 passed all 28 items that it reached,
with LVS clean (25 of 25) once the lane's own whole run stood in the same
build. It was stopped in DRC. The items ``drc``, ``levels``, ``rebuilt``,
``goals``, ``faults`` and ``record`` did not run in it.

The own checks ran on revision 2's final layout, and their summaries follow.

::

    Mode    Corner              Setup        TNS   Fail     Hold   Verdict
    func    slow_1p08V_125C     0.488      0.000      0    0.182   PASS
    func    fast_1p32V_m40C     2.347      0.000      0    0.049   PASS
    shift   slow_1p08V_125C     4.477      0.000      0    0.182   PASS
    shift   fast_1p32V_m40C     4.137      0.000      0    0.033   PASS
    capture slow_1p08V_125C     2.494      0.000      0    0.182   PASS
    capture fast_1p32V_m40C     3.291      0.000      0    0.033   PASS

    func slow clk: 6,807 flip-flops, insertion 3.403 to 4.085 ns, skew 0.683 ns,
    904 top buffers in 21 levels; CLOCK TREE PASS in all three modes at both corners
    SHIFT chain 0: 1795, chain 1: 1776, chain 2: 1777, chain 3: 1775 flip-flops
    SHIFT PASS: 7302 bits compared
    FOUR-STATE PASS: tx_clk, tx_valid, tx_data and ring_dout known at every clk edge
    antenna-strict: 0 markers
    pad_list_check: 56 leads of doc/pad_list.rst match build/rev2/mac_chip.gds

The clock skew over every flip-flop rose from release 1.0's 0.45 ns to
0.68 ns in the flat report. The sign-off's clocks item, which judges the
skew at the port registers, passed (0.364 ns).

5 Before and after
==================

Release 1.0's figures come from run 008 and revision 2's from run 009,
as the next table gives.

============================= ======================== ==============================
Figure                        Release 1.0 (run 008)    Revision 2 (run 009)
============================= ======================== ==============================
Cells, top level, synthesis   22,984                   23,089
Cell area, top level          466,631 um2              473,381 um2
Setup, func, slow             +0.369 ns                +0.488 ns
Setup, func, fast             (not recorded)           +2.347 ns (flat)
Setup, shift, slow            +4.469 ns                +4.477 ns
Setup, capture, slow          not constrained          +2.494 ns
Hold, func, fast              +0.064 ns                +0.049 ns
Hold, shift, fast             +0.031 ns                +0.032 ns
Hold, capture, fast           not constrained          +0.032 ns
Removal, capture, slow        -0.498 ns at 13 pins     met (slack item passed)
Power, workload run           30.66 mW                 30.51 mW (run 009-record2)
IR drop, worst rail           0.134 %                  0.135 % (VSS)
Scan chains                   1,775 to 1,777           1,775 to 1,795
First grant, full map         21, 1,557 cycles         21, 1,557 cycles
LVS                           clean                    clean
DRC with density              clean                    not reached
============================= ======================== ==============================

6 Failures and open points
==========================

* Run 009a: LVS gave an error on the lane, "nothing shows that this macro is
  clean", because the build's lane folder held only an extraction run
  (``--only parasitics``) and not the lane's whole sign-off, which the
  chip's LVS reads. ``make rev2-signoff`` now runs the lane's whole sign-off
  before revision 2's, and LVS passed in run 009.
* The first ECO layouts failed the equivalence checks on all nine changed
  registers (review item E6), and the fanout limit on one clock leaf
  (review item E7). Both were fixed before run 009a.
* In a clean clone, where the build folder lies inside the checkout,
  ``git apply`` left out every path of the patch without an error, so CI's
  bench of revision 2 ran on release 1.0's files and passed. The working
  build, a link out of the checkout, was patched, so run 009 is not
  affected. The copy is now patched with GNU patch, and a clone gives 15
  patched files.
* The record run 009-record gave 21.86 mW, without the lanes: with no
  whole run of the lane in the build, the sign-off counts them at 0. Run
  009, with the lane's run, counts each lane at its own 4.444 mW, 30.75 mW
  in all against release 1.0's 30.66 mW. Run 009-record2 renewed the
  record with the lanes counted: 30.51 mW. The IR drop in the table was
  read from the voltage files that run 009's IR item wrote.
* The DESC_PEAK writes during a map first ended the workload run, which
  gives the power activity, and made it 74,051 clk cycles long. They now
  end the strobes run, and the workload run is release 1.0's with one
  write and one read of DESC_PEAK (57,020 cycles against 55,466). Runs 009
  and 009-own used the earlier patch; the layout is the same for both, since
  the patch's RTL did not change.
* Two wrong rules for the write that meets a new peak pass the bench, as
  the README states. The coverage of that branch shows the cycle hit twice.
* The ECO's own extraction reads setup 0.25 ns worse than the sign-off's
  (+0.240 against +0.488 ns), so its repair works with more margin than it
  needs.

7 Not run
=========

Revision 2's DRC decks and the items after them, and so a whole sign-off
with its verdict. Release 1.1's procedure from a clean checkout, the release
run of revision 2 and its hand-off views (``make rev2-release``).

Run 010 (``runs/010_release_1_1.rst``) ran these from a clean checkout of
540abe1: revision 2's whole sign-off gave SIGNOFF PASS, DRC included, and
the release run and hand-off followed.
