====================================================
Run 003: testbench, coverage and mutants on the RTL
====================================================

1 Runs
======

The twelve testbench runs were run by the sign-off command at both levels
with ``signoff run signoff/LEVEL.toml --only lock,design,bench,mutants,coverage``
(``make bench``). All twelve pass, and their lines and branches reach the
coverage bars. The mutant check draws 30 mutants over all modules and 20 in
control logic of the level's RTL.

2 Mutants
=========

The first draw caught too few mutants at both levels, and the cases were
sharpened from the interface specification until the figures below were
reached. The design was not changed for any mutant.

============ ==================== ==================== ========================
Level        First draw           After new cases      Bars
============ ==================== ==================== ========================
mac_chip     23 of 30             28 of 30, 19 of 20   26 of 30, 14 of 20
sched_lane   22 of 30             29 of 30, 16 of 20   26 of 30, 14 of 20
============ ==================== ==================== ========================

At the chip, the new cases give every subchannel its own terminal, a run of
every length at the end of each row, every beacon slot, a full map with seven
report slots, strobes at three phases around the end of a map, polling of all
64 terminals twice, and checks that memory writes leave MEM_RDATA alone. At
the lane they write walking bit patterns through every lane memory, use an
odd token cap with grants of 25 tiles at 511 bytes a tile, stream reports at
one queue through a whole walk, and rerun the initialization sweep during a
walk.

3 Survivors
===========

The survivors that remain are listed below with the reason that no test at
the pads catches them.

=========== ======================================== =============================================
Level       Mutant                                   Reason
=========== ======================================== =============================================
mac_chip    sram_2p_256x32 read-done stuck at 1      The macro's read data changes only on a read,
                                                     so loading it every cycle gives the same values
mac_chip    core hold synchronizer, mux input A1     Selected only with test_mode at 1, which the
                                                     functional bench never sets
mac_chip    poll_ctrl opportunities_done not reset   A one-cycle pulse whose input is 0 in reset
sched_lane  rate memory enabled without an access    Extra reads only refresh read data that every
                                                     user samples two cycles after its own read
sched_lane  sram_1p_256x32 read-done on writes       As above
sched_lane  sweep address bit 1 inverted             The sweep still visits all 256 addresses
sched_lane  read-conflict detection off              The behavioural two-port model returns the old
                                                     word on a same-address read and write, which
                                                     is what the held report gives. The lane's
                                                     assertion, which the mutant check leaves out,
                                                     catches it in every run.
sched_lane  lane takes reports during its sweep      The report receiver drops such reports first
=========== ======================================== =============================================

The read-conflict case is a weakness of the simulation model rather than of
the test. The real macro gives undefined data in that case, so the assertion
in the lane is the check that stands for it.
