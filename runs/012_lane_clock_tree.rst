===========================================================
Run 012: the lane with its clock tree built from its sinks
===========================================================

1 Run
=====

Run 012 lays the lane out with the memory enables of section 14.3 and the
clock tree of section 14.4 of the design specification, and signs it off as
a whole. It ran in the working checkout at commit 42179e5 on 8 threads, on
24 December 2026 (UTC): ``make gds`` from 01:35 to 01:39, then
``make signoff-sched_lane`` from 01:50 to 01:58. The lane's layout at 8
threads is the same as the one that the tree was designed on at 4 threads:
its --only runs at both counts gave the same figures to the last digit.

The run ended SIGNOFF FAIL with 28 items passed. Goals failed only because
``signoff/pending`` still held the row for the lane's clock power, under
which nothing failed any more, and the row is removed. Record stayed open,
since ``runs/signoff.csv`` still holds release 1.0's lane; the release's
``--record`` run renews it. Every other item passed, DRC, LVS, gatesim,
coverage and mutants among them.

::

    PASS  bench        15 of 15 items passed, 93 s
    PASS  coverage     3 of 3 items passed, 101 s
    PASS  lvs          11 of 11 items passed, 124 s
    PASS  gatesim      24 of 24 items passed, 204 s
    PASS  mutants      2 of 2 items passed, 242 s
    PASS  drc          3 of 3 items passed, 452 s
    FAIL  goals        7 of 8 items passed, 0 s
            fail pending/clock_power_mw: nothing fails under the pending row
            sched_lane:goals:clock_power_mw: remove the row
    OPEN  record       15 of 19 items passed, 0 s
    SIGNOFF FAIL sched_lane (not signed off): 28 passed; failed: goals; open: record

2 Figures
=========

The lane's figures against the baseline of run 011 are given in the next
table, both from a whole run of the lane on the locked workload.

============================== ============== ==============
Figure                         Run 011        Run 012
============================== ============== ==============
power_mw                       4.394          3.729
clock_power_mw                 1.253          0.828
macro_power_mw                 1.736          1.509
sequential_power_mw            1.330          1.316
combinational_power_mw         0.076          0.076
Setup, func, slow              +0.534 ns      +0.463 ns
Hold, fast                     +0.085 ns      +0.090 ns
Clock skew (sign-off)          0.306 ns       0.137 ns
Mean clock arrival, slow       1.725 ns       1.093 ns
Port skew                      0.135 ns       0.075 ns
Clock slew, typical            62.6 ps        107.4 ps
Clock cells                    741            371 buffers, 67 gates
Placed cells                   7,614          7,164
IR drop                        0.055 %        0.048 %
============================== ============== ==============

The clock power fell by 34 % (goal: at least 30 %, 0.877 mW at most), and
the lane by 0.665 mW in all: 0.425 mW from the tree and 0.227 mW from the
memories' enables. The macros' figure includes the clock-pin correction of
``make sram-power``, which the timer's weighting needs once REN and WEN
follow MEN (0.5452 and 0.2697 mW added to each two-port and single-port
instance).

3 Not checked
=============

The chip was laid out on this lane with the flow's own tree at the top, for
the views only. Its flat timing and flat skew with this lane are judged with
the top's tree in a later run.
