=================================================
Run 004: lane to GDS and its whole sign-off
=================================================

1 Run
=====

The lane was rebuilt from a clean build folder by ``make gds-lane
views-lane-final`` (8 threads) and signed off by the whole sign-off run with
figures recorded (``runs/signoff.csv``), at commit 65b792a. The layout flow
took about 3 minutes from synthesis to GDS and views. The sign-off run took
20 minutes, 1,212 s of it in the kit's DRC deck.

2 Result
========

The verdict was SIGNOFF PASS, 28 checks passed and six not applicable
(nothing frozen, no rebuilt view, no hardened block inside, no goal bound,
no fault listed, and the record, which wrote its 17 figures). The list of
checks as printed is kept in ``runs/004_sched_lane_signoff.txt``.

The main figures of that run are given below.

=============================== ===================== =====================
Figure                          Value                 Limit
=============================== ===================== =====================
Setup slack, slow corner        +0.534 ns             0
Hold slack, fast corner         +0.085 ns             0
Clock insertion, slow corner    1.72 ns
Clock skew                      0.31 ns
Router violations, DRC, LVS     0, 0, clean
Power, workload run             4.44 mW
Static IR drop                  0.055 %               the lane's share
Lines and branches covered      100 %, 99.1 %         90 %
Mutants caught                  29 of 30, 16 of 20    26 of 30, 14 of 20
Cells (synthesis)               4,661
Core utilization                cells 167,124 um2 and three memories in
                                322,969 um2
=============================== ===================== =====================

3 Gate-level runs
=================

The first whole run of this day failed gatesim on the first of the four
random start states in all twelve runs. A descriptor left the chip 105 ns
into the run, before the case began. The same failure showed on RTL from the
same start state, so the cause lay in the bench and not in the netlist.
From that start state the core reset synchronizer was already low, so the
power-on pulse gave the core reset no falling edge, and registers behind
closed clock gates kept their random values until the case reset. The bench
now pulses the reset a second time after every synchronizer has released,
and the RTL assertions sample at the falling edge (commit 65b792a). All
twelve runs then passed on RTL from ten random starts, from zeros and from
ones, and gatesim passed 24 of 24 in this run.

4 Second run
============

The lane's via cells were later renamed after the lane (commit c32977b),
since the chip's sign-off merged them with the chip's own via cells of the
same names. The lane was run again by the whole sign-off on that GDS at
commit c32977b, with SIGNOFF PASS and the same figures as above. The
placement, routing and netlist did not change (the DEF kept its checksum).

5 Not checked here
==================

Density is not judged at the lane, which the chip fills around. Flat timing
of the lane inside the chip is a separate run.
