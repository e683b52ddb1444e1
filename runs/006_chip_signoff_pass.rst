==================================================
Run 006: chip sign-off to its verdict, bad inputs
==================================================

1 Run
=====

The chip's whole sign-off was run once more at commit 874f96a, on the same
layout as run 005 (no flow input changed after 2eb6f43), with the chip's DRC
item on the pending list. It ran on 8 threads and gave SIGNOFF PASS after
2 hours 47 minutes, of which the decks took about two and a half hours. The checks
and their times are kept in ``runs/006_mac_chip_signoff.txt``.

========================= ====================================
Figure                    Value
========================= ====================================
Verdict                   SIGNOFF PASS, 30 checks passed
Setup slack, worst        +0.369 ns (func, slow)
Hold slack, worst         +0.031 ns (shift, fast)
Hold slack, func          +0.064 ns (fast)
Power, workload run       30.66 mW (pads 15.26, macros 10.04,
                          clock 3.51)
Static IR drop            VDD 0.128 %, VSS 0.134 %
Coverage                  98.9 % of lines, 98.7 % of branches
Mutants caught            28 of 30, 19 of 20 in control
LVS                       clean, 25 items
DRC and density           0 markers counted, 863 rules
========================= ====================================

The run found nothing failing under the pending row and asked for it to be
removed. The four M4.d markers of run 005 were drawn again, in the same
places, but all four lie inside the lanes' outlines. The sign-off reads a
lane as a black box that its own passing run covers, and did not count them.
The earlier reading, that they would fail the chip, came from the marker
file of run 005, whose decks never ended. The row and its stand-in check
(``make marker-areas``) were removed at commit 57b2671. The 776 Pad.fR
markers, where the kit's bond pad meets its I/O cell, are not counted either,
as the sign-off's notes say.

2 Bad inputs
============

Every check that the project writes now has a target that runs it on a bad
input and passes only when the check fails. The next table lists them, with
the outcome seen on this machine. Those that need no routed layout run in
``make test``, and passed in CI at 6218064.

======================== ============================== ==========================
Target                   Bad input                      Outcome
======================== ============================== ==========================
``flat-timing-bad``      one lane's SPEF capacitance    1,318 setup failures in
                         scaled tenfold                 ``u_lane1`` (run 005)
``check-floorplan-bad``  lane DEF with broken targets   seven items fail
``check-floorplan-chip-  one history memory removed,    utilization (52.8 %, nine
bad``                    clock pad moved west           memories) and pad_sides
``shift-bad``            one scan flip-flop's SCE tied  906 of 7,176 bits differ
                         low
``four-state-bad``       ``tx_data`` without its reset  ``tx_data`` unknown at
                                                        1,410 of 1,543 clk edges
``antenna-strict-bad``   gate of 0.065 um2 on a 150 um  7 markers
                         Metal1 wire
``eco-chip-bad``         VDD bar across a filler onto   the ECO's guard stops it
                         the ground rail                with 1 Metal1 short
``sram-unit-bad``        ``read_done`` held at 1        2,653 failed checks
======================== ============================== ==========================

The stricter antenna deck was run again on the chip's GDS after its rule was
reworked, and found no marker.

3 Mutants
=========

Two of the chip's three survivors of run 005 are now caught by the
``reset_pad`` case. It ends with a pad reset held in test mode and left
before the next clk edge, after which the tx pads must stay low for two clk
edges, and with reset pulses in test mode one cycle before, at and after
the cycle in which an empty map's end is formatted, after which no
descriptor may follow.

Two of the lane's five survivors are now caught as well. ``report_race``
sends five reports at full rate, each for the queue that lane 0 reads as it
arrives, with a backlog equal to that queue's grant, so that a report lost
to the write-back shows as a second grant in the next map (it catches
``read_conflict`` without ``issue``). ``ring`` lands a DEFAULT_QUANTA write
in the middle of the lanes' sweep and reads the quanta of the queues around
it (it catches ``sweep_address[1]`` inverted). Run 003 gave both as beyond
a short test: the sweep was said to visit all 256 queues alike, and the
report to be returned unchanged, but a quanta write during the sweep and
the write-back of the read queue both separate them.

The next table gives the mutants checks at commit e48a33c.

========== ======================= ===================================
Level      Caught                  Survivors
========== ======================= ===================================
mac_chip   29 of 30, 20 of 20      22
sched_lane 29 of 30, 18 of 20      14, 103, 104
========== ======================= ===================================

No sequence at the pins separates the four survivors from the RTL:

- 22, ``read_done`` held at 1 in the credit memory's wrapper. The memory's
  output changes only at an edge that samples a read, so loading the read
  register at every edge gives it the same value at every cycle after the
  first read, and the lane uses the data only two cycles after its own
  read. Test mode and a stopped clock do not separate them either. The
  wrapper's own bench (``make sram-unit``) checks that the read register is
  clocked once a read and fails on this mutant.
- 104, ``read_done`` of the rate memory's wrapper also set after a write.
  A write leaves the memory's output unchanged, so the reload gives the
  value that the register already holds, as for 22.
- 14, the rate memory also read in idle cycles with a rate access staged.
  Both users of its data sample the read register two cycles after their
  own read, and an extra read reaches the register only after that sample.
- 103, ``walk_busy`` dropped from ``rpt_ready``. The report receiver
  withdraws its offer in the same cycle in which it sees the lane busy, so
  the extra ready pulse finds no report to take.

4 Not checked
=============

The whole sign-off at the landing commit was not repeated: the bench
changed after 874f96a, and only lock, design, bench, gatesim, coverage and
mutants were run again at both levels, at commit e48a33c. Survivors 14,
103 and 104 rest on reading the RTL and the memory model, and on a bench
build of 14 passing every run, not on a proof. The chip's density margin on
Metal2 stays small (35.6 % against 35 %). Crosstalk is not analysed. The
shift and four-state simulations run on the placed netlist, not on the
routed one.
