============================
Bangassou-MAC design review
============================

1 Scope
=======

The plan was reviewed before design work against the requirements alone. Each
finding below was shown with a failing case, worked step by step through the
plan. The plan and the specification were corrected as stated, and every
serious finding is covered by a testbench run or a layout run. The runs are
named as in the testbench (``+test=NAME``) or the run records.

A second set of cases was worked through the plan later, and is listed as
C1 to C6 with the same columns.

2 Findings
==========

The findings, their fixes and their coverage are listed in the next table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - A report sent before the terminal saw a charged grant restores the
       old backlog, and the next walk grants the same bytes again.
     - serious
     - The backlog word keeps the last charge and its map parity. A report
       writes only the backlog and its parity, and the walk subtracts the
       charge from a backlog whose report predates it.
     - ``report_race``
   * - R2
     - A report write and a walk read meet on one address of the two-port
       backlog memory, which has no conflict handling.
     - serious
     - A report whose queue is being read in that cycle waits one cycle.
     - ``report_race``, and an assertion in the lane RTL in every run
   * - R3
     - A report just ahead of a strobe is looked up after the bank swap,
       and stale or unwritten history entries match.
     - serious
     - The strobe travels the report FIFO as a marker and the swap happens
       when it leaves. Each bank has a valid flag and a count, and each
       report carries its map parity.
     - ``history``
   * - R4
     - With more than 256 eligible queues every walk starts at step 0 and
       the back half of the walk starves.
     - serious
     - Each walk starts where the previous one first refused a request
       (C1 widened the rule, G2 narrowed it to refusals with a length).
     - ``workload``, ``caps``, ``cap_zero``
   * - R5
     - A request longer than any free run is refused forever, and a capped
       grant is charged in full.
     - serious
     - Requests are capped at the longest unreserved run in the allowed
       subchannels, and the verdict returns the bytes placed. Deficit and
       tokens saturate. A terminal without subchannels never requests.
     - ``caps``
   * - R6
     - A reset of one domain alone leaves the report FIFO's pointers
       disagreeing, so old entries are replayed.
     - serious
     - Both halves of every crossing are reset by either domain's reset and
       released through their own synchronizers.
     - ``reset_core``, ``reset_rx``
   * - R7
     - Strobes, reports and configuration during the lane's initialization
       sweep contend with it.
     - serious
     - The lane is busy until the sweep ends. Strobes and reports are
       dropped and counted, and configuration waits.
     - ``reset_core``, ``reset_pad``
   * - R8
     - The plan's pad counts did not fit a 56-lead QFN.
     - serious
     - 14 pads a side, with the supply pads set out in the pad list.
     - Floorplan check in CI
   * - R9
     - The first-grant budget left out the lane's input register and
       counted only the first byte.
     - serious
     - The budget counts to the last byte and reads profiles ahead. It is
       22.1 cycles against the limit of 24.
     - ``first_grant_cycles`` in every run with a strobe
   * - R10
     - Fewer rows per cycle do not shorten the packer's map loop.
     - serious
     - ROWS_PER_CYCLE sets the size only. The timing fallback is a
       placement split over two cycles.
     - Placed timing of the packer loop, first placement record
   * - R11
     - Board loads exceed every output pad's capacitance limit, and the
       ring's hold margin is about 50 ps.
     - serious
     - 30 mA pads on every board-loaded output, their pad pins listed as
       board-loaded pins, and a fixed delay before the ring_dout pad.
     - Electrical and slack checks at both corners
   * - R12
     - The timer pairs the tx capture edge with the falling edge just
       before it and reports a false failure on every tx port.
     - minor
     - The tx registers load only on the falling edge after tx_clk rises.
       A multicycle pair with its reason covers them.
     - tx launch assertion in every run, tx port slack at both corners
   * - C1
     - A terminal restricted to one subchannel is refused behind a larger
       grant every frame while the map stays mostly empty, so the start
       step never moves.
     - serious
     - The next walk starts at the first refused position, lane included,
       whether or not the map filled. A refusal with CAP 0 does not count
       (G2).
     - ``caps``, ``workload``, ``cap_zero``
   * - C2
     - A report could not announce data in a class that had no grant, since
       the history gives the granted queue.
     - serious
     - Reports carry a 3-bit class. The terminal comes from the descriptor
       and the class from the report.
     - ``polling``
   * - C3
     - The first-grant budget was added up wrongly (19.1 cycles to the first
       byte, not 18.1), so a two-cycle placement gave 24.1 cycles.
     - serious
     - The lanes' walk start comes from the strobe synchronizer's last flop,
       gated by the registered busy state, which removes one cycle.
     - ``first_grant_cycles`` in every run with a strobe
   * - C4
     - The marker of an ignored strobe swapped the history banks, and an rx
       reset after an accepted strobe lost its marker and hung the map.
     - serious
     - Each strobe is accepted or ignored once, and its marker follows that
       decision. An rx reset that clears a pending marker performs its swap.
     - ``strobes``, ``reset_rx``
   * - C5
     - A report naming map k-2 that lands while walk k has the queue in
       flight hides two outstanding charges.
     - serious
     - Such a report, whose parity equals the current walk's and whose
       queue that walk has already read, is dropped and counted.
     - ``report_race``
   * - C6
     - An rx soft reset cleared flip-flops that the running core samples,
       asynchronously to its clock.
     - serious
     - The core first blocks the FIFO and the strobe path through a
       synchronizer, then both halves are cleared, and the block is lifted
       after both are released.
     - ``reset_rx``
   * - P1
     - From a random start state with a reset synchronizer already low,
       the power-on reset gave the core reset no falling edge, and
       registers behind closed clock gates kept their values until the
       case reset (a descriptor left the chip before the case began).
     - minor
     - The testbench pulses the reset again once every synchronizer has
       released, and the RTL assertions sample at the falling edge. The
       silicon reset is level-sensitive, so the RTL was not changed.
     - Gate-level runs from four start states at both levels (run 004)
   * - P2
     - The last TopMetal2 strap of the core grid ran 4.86 um from the north
       core ring, under the kit's 5 um spacing for wide TopMetal2.
     - minor
     - The straps start 20 um into the core instead of 10 um.
     - DRC of the chip (runs 005 and 006)
   * - P3
     - In shift mode the transmit pads could not meet a strobe 40 % of the
       period before the next edge, since their registers launch at the
       falling edge.
     - minor
     - The tester strobes them 10 % of the period before the next edge, as
       the interface specification now states.
     - Shift-mode output slack at every corner (run 005)

3 Revision 2
============

Revision 2 (section 13 of the plan) adds a register, a bus between units and
a timing mode, so it was reviewed in the same way: against the requirements,
the plan and the change, by working concrete cases through them. Items E1
to E5 were found in the plan of the change and fixed before it was built.
Items E6 to E8 were found in the change as built, with a trial ECO layout
and its configuration. Item E9 was found later, in the chip's testbench.

The findings, their fixes and their coverage are listed in the next table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - E1
     - A 40 ns capture clock fails the chip's locked limits, whose entry for
       any other clock falls back to the 7.2727 ns target.
     - serious
     - Revision 2's locked limits hold a capture entry for ``clk`` at 40 ns.
     - The sign-off's ``sdc`` item, capture at three corners
   * - E2
     - Two synthesized netlists cannot be compared gate by gate, since only
       register names match between them.
     - serious
     - The patch is defined by registers and their input cones (plan,
       section 13.1).
     - The sign-off's ``equiv`` and ``rtl`` items
   * - E3
     - Shift mode already times some former crossings (its worst hold path
       runs into a synchronizer's first stage), so capture mode must be
       justified by what it adds.
     - minor
     - Capture adds only the reset in test mode: recovery and removal at
       4,167 reset pins, flat. The timer checks the flip-flops' data pins,
       the clock gates' enables and the memories' inputs in shift mode too,
       since the kit's setup and hold arcs do not depend on the scan enable.
       On release 1.0, 13 removal checks miss in capture at the slow corner
       (worst -0.498 ns), and the ECO repairs them.
     - ``make capture-timing`` on release 1.0 (at commit 540abe1); the
       sign-off's ``slack`` item on revision 2
   * - E4
     - The release of revision 2 could not show that release 1.0 still
       builds unchanged without running 1.0's whole sign-off again.
     - minor
     - The SHA-256 of 1.0's final layout files is committed, and
       ``make release-1.0-check`` compares a new build with it.
     - ``release-1.0-check``, ``release-1.0-check-bad`` (at commit 540abe1)
   * - E5
     - A ring write lands in a core cycle that the pads do not fix, so a
       write that meets a new peak could give either value.
     - serious
     - A write loads the occupancy of its landing cycle, which a new peak in
       that cycle also loads, and the bench checks the range that the
       landing cycle allows (interface specification, section 7.6).
     - ``strobes`` (writes while a full map fills and drains, with their
       landing ranges) and the coverage of the write-and-rise branch
   * - E6
     - The patch read logic from the layout by its synthesis net name. The
       release's repair had put inverter pairs on some such nets, so 155 of
       them carry the inverse of their synthesized function. With two of
       them in the new read logic, a read of START_POSITION (0x16) holding
       0x0A5 returned 0, and read data bits 0 to 8 were wrong at every
       address.
     - serious
     - Every cone is built new from the patched synthesis, and nothing is
       read from the layout by name but registers, memories, blocks and
       pads.
     - The sign-off's ``equiv`` and ``rtl`` items, which failed all nine
       changed registers on the trial layout
   * - E7
     - Each new clock gate drove nine flip-flops, one over the kit's fanout
       limit of 8, which holds on clock nets too.
     - minor
     - A gate with more than eight sinks drives them through two buffers.
       The new gate also joins a clock leaf with room under the limit, since
       the nearest leaf then drove nine pins.
     - The sign-off's ``electrical`` item
   * - E8
     - The configuration had no goals for the ECO's size, so the run could
       not compare it with the plan.
     - minor
     - The plan's limits stand as goals on cells_added, cells_removed,
       cells_moved and nets_rerouted.
     - The sign-off's ``goals`` item
   * - E9
     - The chip's bench accepts a read of DESC_PEAK anywhere in the range
       of values that the possible landing cycles of a ring write give.
       With the occupancy moving by one a cycle, a write that meets a new
       peak and clears the peak, or keeps the old one, reads back as a
       write one cycle later would, so both wrong rules pass the bench.
     - minor
     - ``cfg_regs`` has a bench of its own, in which a write to 0x17 lands
       in a known cycle with the occupancy rising in that cycle, the one
       before or the one after. It compares ``desc_peak`` with the rule of
       the interface specification (section 7.6) in every cycle, and reads
       of 0x17 with the read rule.
     - ``desc-peak-unit``, and ``desc-peak-unit-bad``, which fails both
       wrong rules

4 Release 1.2
=============

Release 1.2 (section 14 of the plan) lays revision 2 out anew with clock
trees built from their sinks and memory enables cut to the needed accesses.
Items F1 to F5 were found in the plan of the change and fixed before it was
built. The change as built was then reviewed by working concrete cases
through it: the trees in shift and capture, the clock gates' test enables,
the lanes' latency balancing, the memory enables after a core reset and
during a reset of one domain alone, and the access count itself. Items F6
to F14 were found there. Items F15 to F17 were found in the layout runs and
the mutants item of the profile hold, which was added after run 014 to
remove the last two unused reads without a timing reason (run 015). The findings, their fixes and their coverage are
listed in the next table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - F1
     - The locked bench and cases are revision 2's while the branch still
       held revision 1's bench and older cases, so the lock item fails at
       CI's first sign-off step, and a rebuild of 540abe1 or 490be48 beside
       the locked files stops at the lane's lock item before any figure.
     - serious
     - The fold of revision 2 into the sources is the first commit, and
       takes the ECO's bench and patch checks out of ``make test``. Older
       releases are rebuilt from clones placed where no locked file lies
       beside them (README, releases table). The baseline comes from the
       folded sources.
     - CI at the landing of the fold; the lock item of every run since
       (LOCK PASS, 0 of 18 files changed)
   * - F2
     - With the locked row that lets any item stand open, a pending list
       holding the bench and gatesim items passes the lock, and a run with
       those items failing ends OPEN, so an enable change that breaks the
       locked bench could land.
     - serious
     - The plan rules that the bench, gatesim, equiv, coverage and mutants
       items are never listed for a power change, which is reverted
       instead (section 14.1). The project keeps one list,
       ``signoff/pending``.
     - The release runs of runs 014 and 015, where nothing may be open (SIGNOFF PASS
       at both levels), and the pending list at each landing
   * - F3
     - The flat skew target had no figure that can fail: the sign-off's
       skew counts one level's registers, and the own clock tree report
       never judged skew (release 1.1 passed it at 0.683 ns).
     - serious
     - The own clock tree report bounds the flat skew of clk at 0.45 ns in
       func at the slow corner and fails above it.
     - ``make clock-tree`` in ``make signoff``; ``clock-tree-skew-bad``
       (3.965 ns with both lanes' capacitance scaled fivefold)
   * - F4
     - Retiring the ECO removed the only capture-mode repair: the flow
       repaired func and shift only, and release 1.0 from it missed capture
       removal by 0.498 ns at 13 reset synchronizer pins.
     - serious
     - The post-tree repair reads the capture constraints as a second mode
       at both corners, and the routed ECO stage repairs all three modes at
       three corners (section 14.1).
     - The ECO stage's report (capture hold +0.058 ns at the slow corner in
       run 011); the sign-off's ``slack`` item in capture; the own flat
       timing in three modes
   * - F5
     - Release 1.1's lanes were measured on revision 1's workload and its
       top on revision 2's, and neither run recorded clock power. A total
       target alone followed from the clock targets, so the memories had
       none.
     - serious
     - The baseline is measured anew at both levels on the locked workload
       (run 011). The memories get their own target, no unused read and no
       idle enable per macro, counted by ``make sram-access``, and the total
       goal is the baseline less the sum of the planned savings
       (section 14.2).
     - Run 011; ``sram-access`` and ``sram-access-bad``; the goals at the
       release
   * - F6
     - A doubled profile read passed the bench and the count. Any unused
       read in the walk's range was allowed as a terminal with no
       conversion, and a conversion marked whichever read the current
       register held as used. Re-reading each current terminal at its
       advance (``tile_conv.sv``, ``pending_current`` set like
       ``pending_next``) took the reads from 902 to 1,748 with every read
       allowed.
     - serious
     - A profile read of a word that a register or a read in flight holds
       is a copy, never used, and within one walk a duplicate, which the
       allowance list may not give. Only reads of terminals whose eight
       steps give no grant at the merge are allowed, since a walk start no
       longer reads a terminal whose word the registers hold (sections 3
       and 14.3).
     - ``sram-access`` (351 unused reads, none a duplicate, run 015);
       ``sram-access-bad``, whose second run re-reads each current terminal
       and fails with 845 duplicates
   * - F7
     - Nothing tested that a memory port stays closed while ``scan_en`` is
       1. With the ``scan_en`` gate taken out of all three wrappers, the
       bench and the count passed, since the bench holds ``scan_en`` at 0.
     - minor
     - A chip bench in test mode holds ``scan_en`` at 1 with capture cycles
       and fails on any enable of a macro while ``scan_en`` is 1
       (section 14.3).
     - ``sram-scan``; ``sram-scan-bad``, which takes the gate out of copies
       of the three wrappers and fails at all ten macros
   * - F8
     - The idle write of section 14.3, a write of a word that is never
       read, was broader than the count, which judges only the bypassing
       end-of-map slot. Writes overwritten before any read (992 and 1,112
       in the history banks, 373 in each rate memory) and write-backs that
       leave the word unchanged were not shown.
     - minor
     - The rule reads a write that no later access can read. Overwritten
       and unchanged writes are counted per macro and shown in the count's
       table, not judged (section 14.3).
     - ``sram-access`` table, columns Overwritten and Unchanged
   * - F9
     - Neither first clock tree could meet the flat skew bound. The lane's
       own flip-flops spread over 0.86 to 1.57 ns, because the 16 in-flight
       result gates each drove 64 flip-flops in both halves of the strip
       through 3.8 mm trees, and ``make clock-tree`` failed at 0.988 ns
       with that lane; the top's first tree failed at 0.716 ns with the old
       lane, since ungated flip-flops came a gate's delay early and the
       largest gates late.
     - serious
     - The lane copies each gate whose flip-flops spread over more than
       1,000 um and balances by sizing on a global route (section 14.4);
       the top hangs its free flip-flops behind stand-in buffers at the
       gates' depth, copies each gate with more than eight leaves, sizes by
       slew and balances with pads behind the gates on a global route,
       against the lane's latency (section 14.5).
     - ``make clock-tree`` (flat skew bound); the lane's own skew in its
       sign-off (0.137 ns, run 012)
   * - F10
     - The top's first tree failed the sign-off's clock slew limit: 161 to
       167 ps at typical at ungated leaves such as ``u_poll_ctrl.heard[52]``,
       which were sized by a wire estimate and capped at buf_4.
     - serious
     - Leaves and branches are sized by slew at the slow corner
       (section 14.5).
     - The sign-off's ``clocks`` item
   * - F11
     - The two trees in progress disagreed on the lane's latency: the top
       expected 0.8 to 1.0 ns behind the lane's pin, while the lane's slow
       view gave 1.46 to 1.55 ns, and the balance reference was the lane's
       latest flip-flop, not the mean that its port budgets count from.
     - serious
     - The top reads the lane's latency from the lane's slow Liberty view
       of the finished lane, and the chip's layout reruns whenever the
       lane's views change (its stamp holds them).
     - The sign-off's ``clocks`` item (port registers within 500 ps of
       their mean); ``make clock-tree``, lane rows
   * - F12
     - The trees in progress were measured on the RTL before the memory
       enables, so their power figures were not the branch's.
     - minor
     - Both trees were laid out and measured again on the branch's RTL
       (runs 012 and 013).
     - Runs 012 and 013
   * - F13
     - The top tree's draft section took a number that the plan already
       used, and its settings cited it.
     - minor
     - Sections 14.4 and 14.5 hold the lane's and the top's trees.
     - ``make docs-check``
   * - F14
     - Removal was held to +0.03 ns nowhere: the sign-off's hold figures
       leave removal out, and flat timing failed only below 0.
     - minor
     - Flat timing holds every early check, removal included, to
       +0.03 ns in all three modes at both corners (section 14.2).
     - ``make flat-timing``; ``flat-timing-hold-bad``
   * - F15
     - The profile hold as first built clocked its 40 registers in every
       cycle. On the laid-out chip the sequential power rose by 0.20 mW and
       the clock power by 0.15 mW, so clock power (2.463 mW) and power
       outside the pads (12.913 mW) missed their goals, to save two reads
       of about 0.13 uW.
     - serious
     - The hold's registers stand behind a clock gate of their own, which
       opens only around walk starts, terminal reads, advances and writes.
       The terminal of each profile register is loaded with the register
       (section 3).
     - The power item and goals of run 015
   * - F16
     - Two mutants of the hold survived the chip's bench: lane 1's
       ``next_fresh`` inverted, and the hold gate's enable inverted but for
       ``written_1``. The workload's profile words are mostly equal, and a
       needless read changes no output.
     - minor
     - A bench of the converter alone models each lane's profile
       registers from the specification, predicts every walk-start read
       at the macro's pins and checks each conversion's word.
     - ``tile-conv-unit``; ``tile-conv-unit-bad``, which fails on six
       mutant copies, both survivors among them
   * - F17
     - With the hold in, the profile read data registers of ``cfg_regs``
       were placed in two groups 180 um apart, and their gate's copy became
       the latest branch of the top tree, 0.15 ns after any other gate's. Every free branch was
       padded up to it in every cycle, and clock power read 2.460 mW
       against the goal of 2.418 mW.
     - serious
     - The latest gated branch gets its leaves sized for speed before the
       target is set (section 14.5).
     - The goals and the clock tree report of run 015

5 Release 1.3
=============

Release 1.3 mends three faults of release 1.2's RTL and lays the chip out
again. Each fault was shown at the pads, or at the unit's pins where the pads
cannot fix the cycle, and each covering test fails on release 1.2's RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - G1
     - A write to REPORT_SLOT1 that lands about 9 core cycles before a
       strobe's walk starts makes the packer reload the map and search the
       runs for 15 cycles, and the walk waits on them. Queue 0's grant
       reaches the pads 28 cycles after the strobe (limit 24), and up to
       31 cycles for other landing cycles.
     - serious
     - The packer keeps a live copy of the slot registers and of the runs.
       A recomputation commits both at its end, a walk start aborts it and
       the map reloads the live tiles before the first placement. The
       report opportunities take the live report slots.
     - ``slot_race``; ``chip-cases-bad``; the packer's assertion in every
       run
   * - G2
     - A request refused with CAP 0 at position 16 pins the start
       position there in every walk, so the same queues fill every map and
       the others starve.
     - serious
     - A refusal with CAP 0 (length 0) leaves the start position alone, in
       the RTL, the model and the specification (section 5.2).
     - ``cap_zero``, ``caps``; ``chip-cases-bad``
   * - G3
     - A report and a strobe lost at a full FIFO on one ``rx_clk`` edge
       add 1 to RX_OVERFLOW.
     - minor
     - A second toggle crosses the second loss, and the counter adds both.
     - ``rx-if-unit``; ``rx-if-unit-bad``
