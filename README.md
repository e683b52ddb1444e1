# Bangassou-MAC

Bangassou-MAC is the head-end MAC scheduler and OFDMA frame builder of a HINOC
coax network, built as a complete chip in IHP SG13G2 in a 56-lead QFN. It
serves 64 terminals with eight service classes each. On every window strobe
from the PHY it walks all 512 queues by deficit round robin under a token
bucket, converts each grant to tiles, packs the grants first-fit into a map of
16 subchannels by 32 slots and streams the map to the PHY as 24-bit
descriptors, at a core clock of 137.5 MHz. The chip holds two hardened
scheduler lanes (`sched_lane`, placed twice) and ten SRAMs. Revision 2, which
this branch builds, adds the register DESC_PEAK at 0x17 and reads ID
0x4D414302 (interface specification, section 7.6).

<img src="runs/016_mac_chip_routed.png" width="480" alt="Routed chip, release 1.3">

The routed chip of release 1.3, drawn by `make picture-routed` from the
layout of run 016: the two lanes fill the north and south strips with
three memories each, and the middle band carries the flow from the west
pads to the east pads between four more.

## Releases

| Release | Revision | Commit | Record | Rebuild and sign-off from a checkout of the commit | State |
|---|---|---|---|---|---|
| 1.0 | 1 | 490be48 | run 008 | `make signoff`, then `signoff run signoff/LEVEL.toml --release` for `sched_lane` and `mac_chip`, then `make handoff` | signed off |
| 1.1 | 2 | 540abe1 | runs 009 and 010 | `make rev2-signoff`, then `make rev2-release` | signed off |
| 1.2 (first build) | 2 | 5582bd9 | run 014 | `make signoff`, then `make release` | superseded: 2 unused memory reads without a timing reason |
| 1.2 | 2 | 3ac58e0 | run 015 | `make signoff`, then `make release` | signed off; three RTL faults, mended in 1.3 |
| 1.3 | 2 | 9826f1f | run 016 | `make signoff`, then `make release` | signed off (SIGNOFF PASS at both levels); release runs and hand-off not yet made |

Tags do not travel with the branch, so releases are named by commit. The
locked sign-off files hold revision 2's bench, so releases 1.0 and 1.1 are
rebuilt from a clone of their commit placed where the sign-off finds no
locked files beside it; its lock item then reads N/A, as in run 007.
Releases 1.2 and 1.3 are rebuilt from a clone placed beside the locked
files, as in runs 015 and 016. The first build of 1.2 (run 014) missed the
memory access target by two reads, and the release was made again with the
profile hold of the design specification, section 3.

Release 1.2 is revision 2 laid out anew from its RTL at both levels, with
clock trees built from the positions of their sinks and memory accesses cut
to those whose data is used, to recover power. Pinout, package, outline, pad
ring, macro placement and power grid stay those of release 1.0 (design
specification, section 14). Release 1.3 mends three faults of release 1.2's
RTL and lays the chip out again with the same flow (design specification,
section 15): a walk no longer waits for the map's recomputation after a
slot-register write (interface specification, section 5.5), a request
refused with CAP 0 no longer sets the start position (section 5.2), and a
report and a strobe lost on one `rx_clk` edge count twice in RX_OVERFLOW
(section 3.3). No ECO or metal change was made, and the lane's RTL
and sign-off figures are release 1.2's.

## Targets and figures

The figures are release 1.3's, from run 016 at commit 9826f1f
(`runs/016_release_1_3.rst`, which also gives release 1.2 beside them).
Earlier releases' figures stay in their records.

| Target | Limit | Release 1.3 (run 016) |
|---|---|---|
| First grant and full map at the pads | 24 and 2,100 core cycles | 21 and 1,557 |
| Setup at 137.5 MHz, func, slow corner | +0.30 ns | chip +0.411 ns, lane +0.463 ns |
| Recovery, every mode, slow corner | slack >= 0 | chip +0.937 ns, lane +0.823 ns |
| Hold and removal, every mode, slow and fast | +0.03 ns | chip +0.083 ns, lane +0.090 ns |
| Flat timing across both levels, three modes | slack >= 0 | setup +0.410 ns, hold +0.083 ns |
| Flat clock skew, clk, func, slow | 0.45 ns | 0.253 ns |
| Clock power, top and lane | 2.418 and 0.877 mW | 2.243 and 0.828 mW |
| Power outside the pads | 12.732 mW | 12.510 mW (baseline 15.223 mW, run 011) |
| Unused SRAM reads, idle enables | none without a timing reason | 351 unused reads, each with a timing reason, 0 idle enables |
| Cells, all levels | about 31,000 | 32,294 |
| Scan chains | 4, within 10% | 1,846 to 1,848 flip-flops |
| Mutants, chip and lane | 26 of 30, 14 of 20 in control | chip 29 of 30, 18 of 20; lane 29 of 30, 17 of 20 |
| Coverage, lines and branches | 90% | chip 98.7% and 98.6%, lane 100% and 99.1% |
| Static IR drop | 2% top, 1% lane | 0.111%, lane 0.048% |
| LVS, DRC with density | clean | clean at both levels |
| Power, workload run | | 27.63 mW |

## Closed and open

Closed: releases 1.0 to 1.2 as their records give them, and the sign-off of
release 1.3. From a clean checkout of 9826f1f, `sched_lane` and
`mac_chip_rev2` gave SIGNOFF PASS in func, shift and capture at three corners,
with every goal of both configurations met and the record checks passing (run
016). Every own check passed on the working build, whose layout equals the
clone's byte for byte. No item is pending (`signoff/pending` is absent). The
three faults of release 1.2 each have a test that fails on release 1.2's RTL
and passes on release 1.3's: the chip's own cases `slot_race` and `cap_zero`
(`make chip-cases`), the locked case `caps`, and the receive interface's bench
(`make rx-if-unit`). The memory target holds as in release 1.2: the profile
memory's 351 unused reads are all of terminals that get no grant, and no macro
has an idle enable.

Open:

- Release 1.3's `--release` runs and hand-off views, and the own checks in
  its clean checkout (run 016, section 7). The integration notes' transmit,
  crossing and ring slacks are release 1.2's until the hand-off is built.
- Mutants: the chip's survivors are 30 (`report_parity == current_parity`
  stuck at 0 in `u_lane1`'s stale-report test), 99 (the profile hold's
  clock gate enabled by the inverse of all but `written_1`) and 104 (the
  packer's snapshot gate stuck open), and the lane's are 14, 98, 103 and
  104; the bars are met at both levels. The lane's bench at its own pins
  (`make lane-unit`, `lane-unit-bad`) fails on each of the lane's survivors
  and on 30, the converter's bench (`make tile-conv-unit`,
  `tile-conv-unit-bad`) on 99, and the case `slot_race`
  (`make chip-cases-bad`) on 104. The sign-off's count includes none of
  them, since the unit benches reach inside their units and the sign-off's
  bench holds twelve runs, all taken by the locked cases.
- For the same reason the sign-off's coverage does not reach the packer's
  abort of a recomputation (`rtl/frame_packer.sv`, the snapshot's reload of
  the live copy); `slot_race` exercises it on every write near a strobe.
- Two wrong rules for a write to DESC_PEAK that meets a new peak in the
  same cycle pass the chip's bench, since the pads allow either landing
  cycle (run 010, section 7); the unit bench of the peak logic
  (`make desc-peak-unit`, `desc-peak-unit-bad`) fails on both.
- The sign-off's power item weighs an SRAM's clock-pin energy by the
  product of its MEN, WEN and REN probabilities, which reads a macro whose
  REN and WEN follow MEN about P(MEN) too low. Both configurations add the
  difference that the counted accesses give (`make sram-power`, which fails
  on a stale value); the check does not read the timer's own table.
- The lane alone stands within two points of the kit's density floors on
  Activ, Metal2 and Metal3 and has no TopMetal2, which carries the chip's
  grid (run 014, section 5); the chip meets every floor by two points or
  more. Crosstalk is not analysed. The lead order is not checked against
  the board (`doc/pad_list.rst`).

## Building and testing

`make test` is the test command, and `.ci/run` calls it on every landing. It
checks the reference model and its cases, parses the documents, runs the
locked testbench with coverage and mutants at both levels, runs the chip's own
cases and the unit benches of the lane, the descriptor FIFO's peak, the tile
converter and the receive interface, counts the memories' accesses in its
workload run, checks that scan shift opens no memory, synthesizes both levels,
takes the lane to GDS and the chip through global placement with the flow's
own checks, proves the placed netlists equal to the RTL, simulates the scan
shift and a four-state reset on RTL and placed netlists, runs the sign-off's
early checks, and shows each own check failing once on a bad input.

`make gds` takes both levels to GDS. `make signoff` builds that, signs off
the lane and then the chip (`signoff/mac_chip_rev2.toml`, func, shift and
capture at three corners) and runs the own checks on the final layout: flat
timing and clock trees in all three modes, the stricter antenna deck, shift
and four-state simulations of the final netlists and the pad list check.
`make release` then runs the release run of each level and `make handoff`,
which collects GDS, LEF, Liberty, netlists, SPEF, SDC and timing reports
with a manifest in `build/handoff`.

The project needs the installed sign-off command `signoff`, which is the
project's sign-off, the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts
in `$FLOW_HOME`, OpenROAD, Yosys, KLayout with its Python module
(`$PYTHON_EXE`), Verilator and Python 3.11, plus the synthesis, layout,
simulation and equivalence tools that `tools/README.rst` lists with the step
that each one runs. `build/` holds every result and may be a link.

| Path | Content |
|---|---|
| `doc/` | Interface specification, design plan, pad list, bus plan, design review, integration notes |
| `rtl/`, `tb/`, `model/`, `tests/` | RTL, testbench, reference model and cases of revision 2 |
| `constraints/`, `flow/`, `scripts/` | SDC per level and mode, layout settings and scripts, own checks and reports |
| `tools/` | Tool-specific make rules and scripts |
| `signoff/` | Sign-off configurations, locked limits and open items |
| `runs/` | Run table, records, sign-off figures and excerpts |
