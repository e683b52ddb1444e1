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

<img src="runs/013_mac_chip_routed.png" width="480" alt="Routed chip, release 1.2 layout">

The routed chip as this branch lays it out (run 013, commit 1a64c24), drawn
by `make picture-routed`: the two lanes fill the north and south strips with
three memories each, and the middle band carries the flow from the west pads
to the east pads between four more.

## Releases

| Release | Revision | Commit | Record | Rebuild and sign-off from a checkout of the commit | State |
|---|---|---|---|---|---|
| 1.0 | 1 | 490be48 | run 008 | `make signoff`, then `signoff run signoff/LEVEL.toml --release` for `sched_lane` and `mac_chip`, then `make handoff` | signed off |
| 1.1 | 2 | 540abe1 | runs 009 and 010 | `make rev2-signoff`, then `make rev2-release` | signed off |
| 1.2 | 2 | | | `make signoff`, then `make release` | in work, nothing released |

Tags do not travel with the branch, so releases are named by commit. The
locked sign-off files now hold revision 2's bench, so an older release is
rebuilt from a clone of its commit placed where the sign-off finds no locked
files beside it; its lock item then reads N/A, as in run 007.

Release 1.2 is revision 2 laid out anew from its RTL at both levels, with
clock trees built from the positions of their sinks and memory accesses cut
to those whose data is used, to recover power. Pinout, package, outline, pad
ring, macro placement and power grid stay those of release 1.0 (design
specification, section 14).

## Targets and figures

The current release is 1.1 (run 010, `runs/010_release_1_1.rst`, where
earlier figures are also kept). The last column is this branch's layout for
release 1.2 (run 013 at commit 1a64c24, `runs/013_chip_clock_trees.rst`),
which is not signed off: its DRC decks and release runs have not run.

| Target | Limit | Release 1.1 (run 010) | Release 1.2 layout (run 013) |
|---|---|---|---|
| First grant and full map at the pads | 24 and 2,100 core cycles | 21 and 1,557 | 21 and 1,557 |
| Setup at 137.5 MHz, func, slow corner | +0.30 ns from release 1.2 | chip +0.488 ns, lane +0.534 ns | chip +0.418 ns, lane +0.463 ns |
| Hold and removal, every mode, slow and fast | +0.03 ns from release 1.2 | chip +0.032 ns, lane +0.085 ns | chip +0.093 ns, lane +0.090 ns |
| Flat timing across both levels, three modes | slack >= 0 | setup +0.488 ns, hold +0.033 ns | setup +0.417 ns, hold +0.091 ns |
| Flat clock skew, clk, func, slow | 0.45 ns | 0.683 ns | 0.241 ns |
| Clock power, top and lane | 2.418 and 0.877 mW | not recorded | 2.311 and 0.828 mW |
| Power outside the pads | 12.732 mW | 15.223 mW in the baseline (run 011) | 12.549 mW |
| Unused SRAM reads, idle enables | none without a timing reason | 402, 800,872 pin-cycles (run 011) | 353 (2 without a timing reason), 0 |
| Cells, all levels | about 31,000 | 31,590 | 31,697 |
| Scan chains | 4, within 10% | 1,775 to 1,795 flip-flops | 1,782 to 1,784 |
| Mutants, chip and lane | 26 of 30, 14 of 20 in control | chip 29 of 30, 20 of 20; lane 29 of 30, 18 of 20 | chip 29 of 30, 20 of 20; lane 29 of 30, 17 of 20 |
| Coverage, lines and branches | 90% | chip 98.9% and 98.7% | chip 98.9% and 98.7% |
| Static IR drop | 2% top, 1% lane | 0.134% | 0.116%, lane 0.048% |
| LVS, DRC with density | clean | clean | LVS clean; chip DRC not run (lane clean) |
| Power, workload run | | 30.51 mW | 27.67 mW |

## Closed and open

Closed: releases 1.0 and 1.1 as their records give them.

Open on this branch:

- Release 1.2 (design specification, section 14). Done on this branch: the
  fold, the power baseline and its goals (run 011), the memory enables and
  their count, the lane's and the top's clock trees built from their sinks
  (runs 012 and 013), the review of the change (design review, section 4)
  and every goal at both levels; `runs/signoff.csv` holds run 013's
  figures of both levels from a `--record` run. Not yet done: the chip's DRC
  decks on this layout, the release's `make signoff` from a clean checkout,
  the release runs and the hand-off from that build, so release 1.2 is not
  signed off. The integration notes, the bus plan and the clock and power
  sections of the design specification give run 013's layout, which the
  release run is to confirm.
- Two wrong rules for a write to DESC_PEAK that meets a new peak in the same
  cycle pass the chip's bench, since the pads allow either landing cycle
  (run 010, section 7); the unit bench of the peak logic
  (`make desc-peak-unit`, `desc-peak-unit-bad`) fails on both.
- Mutants in the present draw: the chip's survivor is 30
  (`report_parity == current_parity` stuck at 0 in `u_lane1`'s stale-report
  test), and the lane's are 14, 98, 103 and 104; the bars (26 of 30, 14 of
  20) are met at both levels. A bench of the lane at its own pins
  (`make lane-unit`, `lane-unit-bad`) fails on each of the five; 14 and 104
  show only at the memory pins it watches, and the sign-off's count does not
  include that bench, since it reaches inside the lane.
- The profile memory still makes 353 reads whose data is not used in the
  workload run: 351 of terminals that get no grant, since the converter
  needs a terminal's profile before the merge can know that no grant comes,
  and 2 at a walk start of a terminal that the registers hold from the last
  walk (design specification, sections 3 and 14.3). The 2 have a logic
  reason, not a timing one, and stand as a miss in `signoff/pending`.
- The sign-off's power item weighs an SRAM's clock-pin energy by the
  product of its MEN, WEN and REN probabilities, which reads a macro whose
  REN and WEN follow MEN about P(MEN) too low. Both configurations add the
  difference that the counted accesses give (`make sram-power`, which fails
  on a stale value); the check does not read the timer's own table.
- The bus report's hop delay between two functional clocks is wrong
  (-0.59 ns on chain 0's `ring_clk` to `clk` hop, `doc/bus_plan.rst`
  section 6); shift timing itself times every hop.
- Standing since release 1.0 (runs 007 and 008): the lane alone stands under
  the kit's density floors on Metal2; crosstalk is not analysed; the lead
  order is not checked against the board (`doc/pad_list.rst`).

## Building and testing

`make test` is the test command, and `.ci/run` calls it on every landing. It
checks the reference model and its cases, parses the documents, runs the
locked testbench with coverage and mutants at both levels, counts the
memories' accesses in its workload run, checks that scan shift opens no
memory, synthesizes both levels, takes the lane to GDS and the chip through
global placement with the flow's own checks, proves the placed netlists equal
to the RTL, simulates the scan shift and a four-state reset on RTL and placed
netlists, runs the sign-off's early checks, and shows each own check failing
once on a bad input.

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
