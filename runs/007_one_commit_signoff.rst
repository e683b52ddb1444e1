====================================================
Run 007: both levels signed off at one commit
====================================================

1 Run
=====

``make signoff SIGNOFF_FLAGS=--record`` was run at commit f2f19fa in a
clean clone with an empty build folder, on 8 threads. It took both levels
from RTL to GDS, ran the whole sign-off of the lane and then of the chip,
and then the project's own checks on the final layout. It started at
00:46 UTC and ended at 04:15 UTC (3 hours 29 minutes). The layout took 10
minutes, the lane's sign-off 16 minutes and the chip's 2 hours 28 minutes,
most of it in the kit's DRC decks. The own checks took 35 minutes, 32 of
them in the stricter antenna deck. The checks as printed are kept in
``runs/007_sched_lane_signoff.txt`` and ``runs/007_mac_chip_signoff.txt``.

Both runs gave SIGNOFF PASS. The lock check was not applicable in the clone,
which stands outside the folder that holds the locked copies, so it was
compared at the same commit in the working checkout (``signoff lock``: LOCK
PASS). Both runs wrote their figures to ``runs/signoff.csv``, which came out
unchanged: the layout equals that of runs 004 and 006, apart from the lane's
fill.

The main figures are given in the next table.

============================ =================== ======================
Figure                       mac_chip            sched_lane
============================ =================== ======================
Verdict                      SIGNOFF PASS        SIGNOFF PASS
Setup slack, slow corner     +0.369 ns           +0.534 ns
Hold slack, fast corner      +0.031 ns (shift)   +0.085 ns
Power, workload run          30.66 mW            4.44 mW
Static IR drop               0.134 % (VSS)       0.055 %
Coverage, lines and branches 98.9 %, 98.7 %      100 %, 99.1 %
Mutants caught               29 of 30, 20 of 20  29 of 30, 18 of 20
LVS and DRC                  clean, with density clean, without density
============================ =================== ======================

The project's own checks in the same target all passed, as listed below.

=========================== =====================================================
Check                       Result
=========================== =====================================================
``flat-timing``             both modes at both corners, setup +0.369 ns and hold
                            +0.032 ns worst, no unannotated driver
``clock-tree``              every section and count present (section 4)
``antenna-strict``          0 markers in the chip's GDS (32 minutes)
``shift-final``             7,176 bits through all four chains of the final
                            netlists, chains of 1,775 to 1,777 flip-flops
``four-state-final``        tx_clk, tx_valid, tx_data and ring_dout known at
                            every clk edge after reset
``pad-list-check``          56 leads of the pad list match the chip's GDS
=========================== =====================================================

2 Metal density
===============

Run 006 left the chip's Metal2 at 35.63 %, against the kit's floor of 35 %.
The cause was the lanes. Their GDS carried no fill, so their 1.10 mm2, a
fifth of the die, stood at 24.6 % Metal2, and the chip's fill keeps out of
every block's outline. The pad cells, at about 13 % Metal2, and the ten
memories are kept out as well, so the fill of the core band alone could not
make up for them.

The lane is now filled in its own GDS (``make gds-lane``, with
``scripts/chip_gds.py --no-seal-ring``) on the device layers and Metal1 to
Metal5, with bars along both axes and the kit's closest fill spacing, since
its rows leave only narrow gaps. TopMetal2 stays empty, because the chip's
grid crosses the lane on it, and TopMetal1 is left as drawn. The lane's
drc and lvs passed with the fill before this run (``--only drc,lvs``) and
again in it.

The chip's densities, from the sign-off's density deck in runs 006 and 007,
are given in the next table.

========== ======== ========= ========= ===========
Layer      Floor    Run 006   Run 007   Over floor
========== ======== ========= ========= ===========
Activ      35 %     37.35 %   37.68 %   2.68
GatPoly    15 %     17.36 %   17.79 %   2.79
Metal1     35 %     46.63 %   47.60 %   12.60
Metal2     35 %     35.63 %   37.66 %   2.66
Metal3     35 %     50.24 %   51.37 %   16.37
Metal4     35 %     50.39 %   52.16 %   17.16
Metal5     35 %     51.28 %   52.18 %   17.18
TopMetal1  25 %     47.84 %   47.84 %   22.84
TopMetal2  25 %     44.14 %   44.14 %   19.14
========== ======== ========= ========= ===========

The lane's densities were measured by the kit's density deck, run by hand
on the lane's GDS before fill (``6_1_merged.gds``) and after it
(``6_final.gds``), since the sign-off does not judge density at a block.
They are given in the next table.

========== ======== ========= =========
Layer      Floor    Before    After
========== ======== ========= =========
Activ      35 %     34.64 %   36.31 %
GatPoly    15 %     17.54 %   19.71 %
Metal1     35 %     33.68 %   38.63 %
Metal2     35 %     24.55 %   34.93 %
Metal3     35 %     31.17 %   36.95 %
Metal4     35 %     31.67 %   40.71 %
Metal5     35 %     34.84 %   39.49 %
TopMetal1  25 %     34.78 %   34.78 %
TopMetal2  25 %     0 %       0 %
========== ======== ========= =========

The lane alone stays under two points over the floor on Activ, Metal2 and
Metal3, and under the floor on Metal2 and TopMetal2. Its three memories
cover 44 % of its area and are not filled, and its logic area reached 31 %
Metal2 after fill, because a fill square needs 1 um of width and 0.42 um to
any wire, which its routing leaves almost nowhere. Two fill patterns were
tried (squares at 0.5 um spacing: 34.31 % Metal2; bars at 0.45 um: 34.93 %).
TopMetal2 belongs to the chip's grid. The floors are die rules, which the
chip meets on every layer with two points or more, so the lane's figures are
listed as open and not as a failure.

3 Hold paths
============

The worst hold paths at the fast corner lie inside the core, not at a pad or
on a scan path. They are listed below from the hand-off reports of this run.

* Functional mode, +0.064 ns: ``u_desc_fmt.copy_index2[1]`` to the address pin
  ``A_ADDR[1]`` of the second history memory, a register-to-memory path.
* Shift mode, +0.032 ns (+0.031 ns in the sign-off): ``u_rx_if.write_gray[0]``
  to the first stage of its pointer synchronizer in the core domain, a
  crossing in functional mode that shift mode clocks from ``clk`` at both
  ends.

The worst pad path is ``ring_dout`` with +0.584 ns and the worst scan-port
path ``scan_in[3]`` with +1.826 ns. No constraint was changed for margin.

4 Clock trees
=============

``make clock-tree`` reports the chip's clock trees counted flat with both
lanes' trees, one mode at one corner a session, with the extracted
parasitics of this run. The sign-off's own clock figures count one level's
registers. The figures per clock are given in the next table, for
functional mode (shift mode clocks 7,105 flip-flops from ``clk`` with the
same insertion and skew).

========== ======= ========== ============ ======== ============ ======= ======
Clock      Corner  Flip-flops Insertion ns Skew ns  Memories ns  Buffers Levels
========== ======= ========== ============ ======== ============ ======= ======
clk        slow    6,789      3.397-3.843  0.447    2.684-3.515  900     21
clk        fast    6,789      1.421-1.604  0.182    1.131-1.458  900     21
rx_clk     slow    172        2.014-2.101  0.087                 46      10
rx_clk     fast    172        0.818-0.863  0.045                 46      10
ring_clk   slow    144        2.205-2.355  0.150                 50      9
ring_clk   fast    144        0.890-0.956  0.066                 50      9
========== ======= ========== ============ ======== ============ ======= ======

Buffers and levels are the top's tree, counted from the pad, buffers and
inverters together. The chip has 340 clock gates in functional mode (347 in
shift mode), with 93.1 % of the ``clk`` flip-flops behind one, 81.4 % on
``rx_clk`` and 50.0 % on ``ring_clk``.

Each lane's port registers and the top registers that talk to them are
compared in the next table, with the arrival at the lane's clock pin and
the lane's own insertion after it, at the slow and the fast corner.

======= ======== ============= ========== ======== ======= ============
Corner  Lane     Port / top    Port skew  Offset   Pin     Own
                 flip-flops    ns         ns       ns      insertion ns
======= ======== ============= ========== ======== ======= ============
slow    u_lane0  220 / 388     0.236      -0.083   1.971   1.542-1.863
slow    u_lane1  219 / 388     0.351      -0.184   1.860   1.537-1.858
fast    u_lane0  220 / 388     0.086      -0.026   0.826   0.616-0.727
fast    u_lane1  219 / 388     0.106      -0.039   0.804   0.617-0.728
======= ======== ============= ========== ======== ======= ============

Offset is the mean arrival at the lane's port flip-flops less that at their
top partners, so ``u_lane1``'s port flip-flops are clocked 0.18 ns early on
average at the slow corner.

The lanes' own trees have 741 cells each (134 buffers and 607 inverters) in
15 levels, with 51 clock gates before 92.7 % of their flip-flops. The top's
tree reaches each lane's pin in 10 levels. Early arrivals and the memories'
internal clock delay are not counted, and port skew is taken from the two
sets' extremes, not from launch and capture pairs.

5 Mutants
=========

The mutants checks of this run leave the same four survivors as at commit
e48a33c: 22 at the chip (29 of 30 and 20 of 20 caught) and 14, 103 and 104
at the lane (29 of 30 and 18 of 20). Each was given a proof or a reason, as
listed below. The proofs were run by ``make mutant-proofs`` at commit
2f3cdc2, whose RTL equals that of f2f19fa.

* 22, ``read_done`` held at 1 in the credit memory's wrapper, is proved equal
  to the RTL at the lane's pins, with the kit's model of the two-port memory
  and ``scan_en`` held at 0: ``Verdict: EQUIVALENT (exit 0)`` after 181 s. The
  chip reaches the memory only through the lane's pins, so it is equal at the
  chip's pins too. That last step is an argument, not a proof of the chip.
* 14, the rate memory also read in idle cycles with a rate access staged,
  differs at the lane's pins. A configuration read of target 3 returns the
  rate memory's read register through the default branch of the ``cfg_rdata``
  select, and the mutant's extra reads reload that register at the staged
  index. The argument of run 006 missed this read path. The chip cannot show
  it, because ``cfg_regs`` never raises a lane's ``cfg_valid`` for target 3, so
  no bench step at the chip can catch it. A proof with a wrapper that blocks
  target-3 requests ended undecided (exit 2 after 824 s).
* 104, ``read_done`` of the rate memory's wrapper also set after a write,
  differs only in the power-up value that a target-3 read would return before
  the first rate read, which the chip never issues. Its proofs ended
  undecided (exit 2 after 829 s and after 1,638 s with a doubled budget).
* 103, ``walk_busy`` dropped from ``rpt_ready``, differs at the lane's pins
  when ``rpt_valid`` is held while the lane is busy. The chip's report
  receiver withdraws its offer one edge after it sees the lane busy, so no
  chip run can show it. No proof at the chip was tried.

Survivors 14, 103 and 104 stay listed as weaknesses of the testbench: the
lane is tested only where it stands, in the chip's bench, which cannot drive
the sequences that separate them.

``make mutant-proofs-bad`` runs the same proof on the rate memory's
``read_done`` held at 0, which the bench catches, and passes only on a
difference. It reported ``Found difference for PO: req_bytes[0]`` and
``Verdict: NOT-EQUIVALENT (exit 1)``.

6 Bad inputs
============

The own checks and reports added with this run each fail on a bad input.

====================== ============================== ============================
Target                 Bad input                      Outcome
====================== ============================== ============================
``clock-tree-bad``     ``u_lane1``'s clock pin opened no clock reaches ``u_lane1``
``pad-list-check-bad`` lead 30 moved by 1 um in x     one failure, lead 30's x
``handoff-bad``        lane GDS missing, cut report   both refused
``mutant-proofs-bad``  rate ``read_done`` held at 0   NOT-EQUIVALENT (exit 1)
====================== ============================== ============================

``clock-tree-bad`` and ``pad-list-check-bad`` were run on the build of run
007 after it ended, ``handoff-bad`` in the working checkout at commit 79572ba
and ``mutant-proofs-bad`` at commit 2f3cdc2.

7 Not checked
=============

Crosstalk is not analysed. The extraction writes coupling capacitance, which
the installed timer counts to ground, and it has no crosstalk delay or noise
analysis. The lane's densities on its own are given in section 2. The lead
order is not compared with any board. Scan capture timing is not
constrained. The clock tree report counts late arrivals only.
