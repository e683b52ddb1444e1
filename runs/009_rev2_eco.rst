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
checksums.

This record was written while revision 2's whole sign-off was still
running. The parts that ran before are recorded here. The whole run's
verdict, the own checks on the final layout and the before-and-after table
of every figure follow once it ends. Revision 2 is not signed off at this
record's commit.

The runs are listed in the next table, in UTC on 23 December 2026.

=========== ======== ======== ============================================================
Part        Start    End      Result
=========== ======== ======== ============================================================
009a        15:35    16:37    ``make rev2-signoff`` at e775aec: release 1.0 rebuilt, 10 of
                              10 checksums equal; revision 2 built; sign-off stopped by
                              hand after LVS gave an error on the lane (section 5)
009-record  15:52    16:01    ``signoff run --record`` with bench, size, placement,
                              routing, exceptions, slack, power, sdc and constrained,
                              every item passed, figures written to runs/signoff.csv
009         16:37    running  ``make rev2-signoff`` at d499092, the lane's whole sign-off
                              first
=========== ======== ======== ============================================================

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

4 Sign-off items that ran
=========================

The record run and run 009a passed every item they reached: lock, design,
size, structure, bench, crossings, placement, equivalence with the patched
synthesis, antenna, grid, parasitics, electrical, slack, corners, frozen,
coverage, clocks, constrained, sdc, exceptions, routing, gatesim, power,
macros, IR drop, mutants and the check against the RTL. The record run's
figures are setup +0.488 ns (func, slow) and hold +0.032 ns (shift and
capture, fast), 473,381 um2 of cells, 2,323,630 um of wire and 21.86 mW.

The power figure is averaged over the whole workload run, 74,051 clk cycles
in revision 2, and that run now also carries the DESC_PEAK phases after its
sustained full maps. It is therefore lower than release 1.0's 30.66 mW and
not comparable with it.

5 Failures
==========

* Run 009a: LVS gave an error on the lane, "nothing shows that this macro is
  clean", because the build's lane folder held only an extraction run
  (``--only parasitics``) and not the lane's whole sign-off, which the
  chip's LVS reads. ``make rev2-signoff`` now runs the lane's whole sign-off
  before revision 2's, and run 009 was started again.
* The first ECO layouts failed the equivalence checks on all nine changed
  registers (review item E6), and the fanout limit on one clock leaf
  (review item E7). Both were fixed before run 009a.
* In a clean clone, where the build folder lies inside the checkout,
  ``git apply`` left out every path of the patch without an error, so CI's
  bench of revision 2 ran on release 1.0's files and passed. The working
  build, a link out of the checkout, was patched, so run 009 is not
  affected. The copy is now patched with GNU patch, and a clone gives 14
  patched files.
* Two wrong rules for the write that meets a new peak pass the bench, as
  the README states. The coverage of that branch shows the cycle hit twice.

6 Not run
=========

At this record's commit: the end of revision 2's whole sign-off, the own
checks on its final layout (flat timing and clock trees in three modes, the
stricter antenna deck, the shift through every chain, the four-state run,
the pad list), release 1.1's procedure from a clean checkout, the release
run and revision 2's hand-off.
