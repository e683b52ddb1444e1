===================================================
Run 005: chip to GDS, timing ECO and whole sign-off
===================================================

1 Runs
======

The chip was taken from synthesis to GDS by ``make gds`` on 8 threads, on
the finished lane's views: placement, clock tree, global and detailed
routing, the timing ECO (flow variant ``eco``) and the seal ring and fill
(``build/mac_chip/mac_chip.gds``). The layout took about 6 minutes, the ECO
one and the seal ring and fill one and a half. Three whole sign-off runs of
the chip followed, each on the layout of the commit given below. The lane's
own whole run (run 004) passed on the lane's GDS that the third run read.

2 Sign-off runs
===============

The first two whole runs were stopped once their findings were clear. The
third is the record of this run, and its checks are kept in
``runs/005_mac_chip_signoff.txt``.

======= ========== ===========================================================
Run     Commit     Outcome
======= ========== ===========================================================
First   96cf2c4    Every check passed up to the decks (LVS clean, density
                   passed on every layer). The decks found one TM2.bR marker
                   and six minimum-area markers (M3.d, M4.d) on the lane's
                   pin vias. Stopped after 50 minutes of the latch-up and
                   well rules.
Second  c32977b    Electrical failed two slew items at the slow corner, a
                   small gate driving a 1 mm net at 2.79 ns against 2.507 ns.
                   Stopped.
Third   2eb6f43    Every check passed up to the decks. The decks marked four
                   M4.d pieces on the lanes' pin vias (section 3) and
                   nothing else; the well and active-area deck had not
                   ended after 80 minutes.
======= ========== ===========================================================

The TM2.bR marker was the core grid's last TopMetal2 strap, 4.86 um from the
north ring, and the straps now start 20 um into the core. The M3.d and
M4.d markers lay on the lane's own via stacks at its pins, which pass the
same rule in the lane's run. Lane and chip both named their vias
``VIA_<rule>``, and the lane's via cells now carry the lane's name, after
which the M3.d markers went. The slew miss was mended by a slew and
capacitance repair in the ECO.

3 Figures
=========

The figures of the third run are given in the next table, and
``runs/signoff.csv`` holds those that the sign-off records.

================================== ==================================
Figure                             Value
================================== ==================================
Setup slack, worst mode and corner +0.369 ns (func, slow)
Hold slack, worst mode and corner  +0.031 ns (shift, fast)
IR drop, VDD and VSS               0.13 % (1.61 mV and 1.54 mV)
Power, workload run                30.7 mW, summed from the run's
                                   instance table (pads 15.3 mW,
                                   each lane 4.44 mW)
Mutants caught                     28 of 30, 19 of 20 in control
LVS                                clean, 25 items
Density                            passed on every layer
================================== ==================================

The four M4.d markers lie where the lanes' via stacks join their pins, two
at each lane. The sign-off's merged layout holds 0.133 um2 there, with the
Metal4 pads of the Via4 cells missing, while the chip's GDS holds
0.1449 um2 at each place against the rule's 0.144 um2, and the lane's own
run passes the same rule on the same cells. ``make marker-areas`` reads the
chip's GDS at every marker and passes, and fails on the sign-off's merged
layout (``make marker-areas-bad``). The item is listed in
``signoff/pending`` as a tool item.

4 Own checks
============

Flat timing (``make flat-timing``) read both lanes' final netlists and
parasitics under the chip's, from the third run's outputs. It passed in
both modes at both corners, as the next table shows.

====== ======================= ============ ===========
Mode   Corner                  Setup (ns)   Hold (ns)
====== ======================= ============ ===========
func   slow, 1.08 V, 125 C     +0.369       +0.237
func   fast, 1.32 V, -40 C     +2.344       +0.064
shift  slow, 1.08 V, 125 C     +4.469       +0.187
shift  fast, 1.32 V, -40 C     +4.132       +0.032
====== ======================= ============ ===========

``make flat-timing-bad`` scales one lane's SPEF capacitance tenfold and
passes only if flat timing then fails: it failed 1,318 setup endpoints
inside ``u_lane1`` against none with the real parasitics.

The stricter copy of the kit's antenna deck (``make antenna-strict``), which
gives no credit for a driver that only a higher metal joins, found no marker
on the chip's GDS in 33 minutes. It has not been seen to fail on a bad
input.

The gate-level runs of the sign-off on the final netlist gave the same
latency figures as the RTL: first grant 21 core cycles at worst, full map
1,557, workload 6,869 cycles.

5 Mutant survivors
==================

The chip's bench caught 28 of 30 mutants over all modules and 19 of 20 in
control logic, above the limits of 26 and 14. Three survived, and no better
test has been written for them yet:

- ``read_done`` of the lane's credit memory wrapper held at 1
  (``rtl/sram_2p_256x32.sv``, line 64), which no run distinguishes from a
  completed read.
- The pad reset input of the core-hold synchronizer held at 1
  (``rtl/reset_sync.sv``, line 21), so that only ``reset_core`` clears that
  synchronizer.
- ``opportunities_done`` of ``poll_ctrl`` without its reset
  (``rtl/poll_ctrl.sv``, line 242).

6 Not checked
=============

The ECO's guard against a leftover router or antenna violation has not been
seen to fail. The chip's density margin on Metal2 is small (35.6 % against
35 %). Crosstalk is not analysed. The shift and four-state simulations ran
on the placed netlist in CI, not on the routed one.
