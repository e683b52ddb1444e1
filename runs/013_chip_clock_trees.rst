=====================================================================
Run 013: revision 2 with both clock trees built from their sinks
=====================================================================

1 Run
=====

Run 013 lays the chip out with the top's clock tree of section 14.5 of the
design specification on the lane of run 012, and judges it with every
sign-off item but DRC and with every own check. It ran in the working
checkout at commit 1a64c24 on 8 threads, on 24 December 2026 (UTC). The
commits after it change documents, records and the pending list only.

=============== ======== ======== ================================================================
Part            Start    End      Result
=============== ======== ======== ================================================================
013-gds         02:53    02:58    ``make gds``: the ECO stage ends at +0.331 ns of setup (func, slow)
                                  and +0.061 ns of hold (shift and capture, slow)
013-lane        03:01    03:09    ``make signoff-sched_lane`` (whole): SIGNOFF OPEN, 29 items
                                  passed, record open
013-chip        03:09    03:19    ``signoff run signoff/mac_chip_rev2.toml --only`` every item but
                                  drc, frozen, rebuilt and faults: 27 items passed, goals failed on
                                  two pending rows that no longer had a failure under them (now
                                  removed), levels and record open
013-own         03:21    03:22    ``make flat-timing clock-tree clock-power shift-final
                                  four-state-final pad-list-check``: every check passed
013-antenna     03:21    03:34    ``make antenna-strict``: 0 markers in the chip's GDS
=============== ======== ======== ================================================================

The chip's DRC decks take over two hours on this die and were not run, so
that the session could land within its time. The release's whole sign-off
runs them.

::

    PASS  bench, coverage, mutants, gatesim, equiv, rtl, lvs, power, ir
    PASS  slack        66 of 66 items passed
    PASS  clocks       21 of 21 items passed
    FAIL  goals        12 of 14 items passed
            fail pending/clock_power_mw: nothing fails under the pending row
            fail pending/power_less_pads_mw: nothing fails under the pending row
    OPEN  levels       build/signoff/sched_lane/report.json says OPEN
    OPEN  record       16 of 20 items passed
    SIGNOFF FAIL mac_chip_rev2 (not signed off): 27 passed; failed: goals;
            open: levels, record; not run: frozen, drc, rebuilt, faults

2 Figures
=========

The next table gives the baseline of run 011 beside this run, at both
levels, from the sign-off's figures on the locked workload.

================================== =============== =============== =============== ===============
Figure                             Chip, run 011   Chip, run 013   Lane, run 011   Lane, run 013
================================== =============== =============== =============== ===============
power_mw                           30.326          27.674          4.394           3.729
pad_power_mw                       15.103          15.125          0               0
power_mw less pad_power_mw         15.223          12.549          4.394           3.729
clock_power_mw                     3.455           2.311           1.253           0.828
macro_power_mw                     9.912           8.410           1.736           1.509
sequential_power_mw                1.714           1.694           1.330           1.316
combinational_power_mw             0.142           0.134           0.076           0.076
leakage_power_mw                   0.007           0.007           0.002           0.002
Setup, func, slow                  +0.495 ns       +0.418 ns       +0.534 ns       +0.463 ns
Hold, func, slow and fast          +0.267, +0.067  +0.307, +0.093  +0.275, +0.085  +0.260, +0.090
Hold, shift, slow and fast         +0.194, +0.067  +0.214, +0.093  +0.275, +0.085  +0.284, +0.095
Hold, capture, slow and fast       +0.194, +0.067  +0.214, +0.093  -               -
Removal, func, slow and fast       +0.740, +0.262  +0.699, +0.248  +0.398, +0.105  -
Removal, capture, slow and fast    +0.691, +1.372  +0.471, +1.385  -               -
IR drop                            0.129 %         0.116 %         0.055 %         0.048 %
Placed cells                       29,026          29,904          7,614           7,164
================================== =============== =============== =============== ===============

The chip's power outside the pads fell by 2.674 mW (17.6 %) against a goal
of 12.732 mW: the top's clock by 1.144 mW (33.1 %), each lane by 0.665 mW
(its clock by 0.425 mW, its memories by 0.227 mW) and the top's memories by
0.172 mW. All levels hold 31,697 cells, as the sign-off counts them. Every
goal of both configurations is met.

3 Clock trees
=============

``make clock-tree`` counted both trees flat in func at the slow corner:
6,817 clk flip-flops between 2.939 and 3.179 ns, a skew of 0.241 ns
against the bound of 0.45 ns (run 011: 0.366 ns). The lanes' clock pins
take the clock at 1.89 and 1.91 ns, and their flip-flops 1.09 to 1.24 ns
after it. Each lane's port flip-flops lie within 0.168 ns of their top
partners (run 011: 0.215 ns). rx_clk and ring_clk show 0.061 and 0.095 ns
of skew. In shift mode the skew over every flip-flop is 0.790 ns at the
slow corner, which no target bounds; shift hold holds +0.093 ns.

``make clock-power`` gives the networks by group in the next tables, each
cell with its output net's switching, beside the tables of run 011.

==================== ================ ================ ================ ================
Group (top clk)      Cells, run 011   Cells, run 013   uW, run 011      uW, run 013
==================== ================ ================ ================ ================
tree above gates     196              74               2,110.9          1,127.3
free leaves          75               78               642.2            502.3
clock gates          247              253              513.0            514.4
trees below gates    1,198            1,562            158.9            155.1
all, with pad        1,719            1,970            3,443.4          2,322.5
==================== ================ ================ ================ ================

==================== ================ ================ ================ ================
Group (lane)         Cells, run 011   Cells, run 013   uW, run 011      uW, run 013
==================== ================ ================ ================ ================
tree above gates     66               13               649.3            228.7
free leaves          20               20               237.9            230.2
clock gates          51               67               118.8            151.4
trees below gates    655              338              247.0            217.8
all                  792              438              1,252.9          828.1
==================== ================ ================ ================ ================

The cells that switch in every cycle fell from 271 to 152 at the top and
from 86 to 33 in a lane. The balance now lies behind the gates, where a pad
switches only with its enable (933 buf_1 there at the top).

4 Memory accesses
=================

The accesses of each macro in the workload run (``make sram-access``)
before the change (run 011) and after it, beside each macro's power, are
given in the next table. Reads and writes are the same before and after,
apart from the profile memory (952 reads and 305 writes before, 902 and 270
after). Power is the instance's figure in each run's power item; after the
change it includes the clock-pin correction that the configurations add
(``make sram-power``), and before it the single-port figures are raised by
the same script's count (23.0, 25.2, 7.6 and 17.2 uW), since the timer read
them low there too.

========================= ===== ====== ============ ============ ============ ============
Instance                  Reads Writes Unused       Idle pin     Power uW     Power uW
                                       before/after cycles       run 011      run 013
                                                    before/after
========================= ===== ====== ============ ============ ============ ============
u_desc_fmt.u_desc_ram     5,449 2,742  0 / 0        105,849 / 0  670.5        566.9
u_desc_fmt.u_history_ram0 280   1,304  0 / 0        55,436 / 0   169.1        133.2
u_desc_fmt.u_history_ram1 280   1,424  0 / 0        55,316 / 0   178.7        133.9
u_tile_conv.u_profile_ram 902   270    402 / 353    55,797 / 0   161.0        118.3
u_backlog_ram (lane 0)    3,588 4,758  0 / 0        105,694 / 0  723.8        611.7
u_credit_ram (lane 0)     3,588 4,469  0 / 0        105,983 / 0  693.6        600.4
u_rate_ram (lane 0)       3,584 885    0 / 0        52,551 / 0   335.4        297.0
========================= ===== ====== ============ ============ ============ ============

The lane's power run takes u_lane0's activity for both copies. The 353
unused profile reads are 342 read-aheads and 9 walk-start reads of
terminals with no grant, and 2 walk-start reads of a terminal that the
registers hold from the last walk (design specification, section 14.3).

5 Own checks
============

Flat timing (``make flat-timing``, both lanes' netlists and SPEF under the
chip) passed every session, with hold and removal held to +0.03 ns:

::

    Mode   Corner              Setup        TNS   Fail     Hold  Verdict
    func   slow_1p08V_125C     0.417      0.000      0    0.261  PASS
    func   fast_1p32V_m40C     2.348      0.000      0    0.091  PASS
    shift  slow_1p08V_125C     4.316      0.000      0    0.214  PASS
    shift  fast_1p32V_m40C     3.978      0.000      0    0.093  PASS
    capture slow_1p08V_125C    2.650      0.000      0    0.214  PASS
    capture fast_1p32V_m40C    3.310      0.000      0    0.091  PASS

The shift simulation of the final netlists compared 7,204 bits over chains
of 1,782 to 1,784 flip-flops, the four-state run found every control output
known at every edge, and the pad list check found all 56 leads at their
listed bond pads. The stricter antenna deck found no marker in the chip's
GDS. On the same layout ``make clock-tree-bad clock-tree-skew-bad
flat-timing-bad flat-timing-hold-bad pad-list-check-bad`` showed each check
failing on its bad input (the skew bound at both lanes' capacitance scaled
fivefold, the hold target at 0.5 ns). ``make sram-access`` on the RTL allows 353 unused profile
reads (two of them without a timing reason, listed in ``signoff/pending``)
and finds no idle enable.

6 Record run
============

With the two record rows taken out of ``signoff/pending``, the same layout
was run again with ``--record`` at commit d95f6c1, which changes no
layout input: ``make signoff-sched_lane SIGNOFF_FLAGS=--record`` from 03:44
to 03:52 gave SIGNOFF PASS (29 items passed, record not applicable), and
the chip's run with every item but drc, frozen, rebuilt and faults, from
03:52 to 04:02, passed 29 items, levels and goals among them, and renewed
the chip's figures (``runs/013_*_record.txt``). ``runs/signoff.csv`` now
holds run 013's figures of both levels, and the release's runs compare
with them.

::

    SIGNOFF PASS sched_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PARTIAL mac_chip_rev2 (not signed off): 29 passed; not applicable: record;
            not run: frozen, drc, rebuilt, faults

7 Not checked
=============

The chip's DRC decks and the release runs were not run, and the hand-off
views were built only from this working build (``make handoff``: 15
reports, 168 group rows, none failing), not from a clean checkout.
