# Bangassou-MAC

Bangassou-MAC is the head-end MAC scheduler and OFDMA frame builder of a HINOC
coax network, built as a complete chip in IHP SG13G2 in a 56-lead QFN. It
serves 64 terminals with eight service classes each. On every window strobe
from the PHY it walks all 512 queues by deficit round robin under a token
bucket, converts each grant to tiles, packs the grants first-fit into a map of
16 subchannels by 32 slots and streams the map to the PHY as 24-bit
descriptors, at a core clock of 137.5 MHz. The chip holds two hardened
scheduler lanes (`sched_lane`, placed twice) and ten SRAMs.

<img src="runs/mac_chip_routed.png" width="480" alt="Routed chip">

The routed chip of release 1.0, drawn by `make picture-routed`
(`scripts/layout_picture.py`) from its final layout: the two lanes fill the
north and south strips with three memories each, and the middle band carries
the flow from the west pads to the east pads between four more. Each top
unit's cells have their own shade.

## Releases

The releases and revisions of the chip are listed in the next table by
commit, since tags do not travel with the branch.

| Release | Revision | Commit | Record | State |
|---|---|---|---|---|
| 1.0 | 1 | 490be48 | run 008 (`runs/008_release.rst`) | signed off: SIGNOFF PASS in `make signoff` and in `signoff run --release` at both levels, hand-off built |
| 1.1 | 2 | 540abe1 | run 010 (`runs/010_release_1_1.rst`); ECO in run 009 (`runs/009_rev2_eco.rst`) | signed off: SIGNOFF PASS in `make rev2-signoff` and in `signoff run --release` in func, shift and capture, every own check passed, hand-off built |

Release 1.0 was built from a clean checkout of 490be48 with an empty build
folder, on 8 threads: `make signoff` took both levels to GDS and gave
SIGNOFF PASS at the lane (`sched_lane`) and at the chip (`mac_chip`), with
every own check passing (3 hours 31 minutes), `signoff run --release` then
passed at both levels (15 and 24 minutes), and `make handoff` built every
view with its manifest. `runs/release_1.0.sha256` lists the SHA-256 of its
final DEF and netlist at both levels, of the chip's and lane's GDS (date
records zeroed) and of the lane's LEF and Liberty, and
`make release-1.0-check` rebuilds 1.0 and compares. In runs 009 and 010
release 1.0 was rebuilt and all 10 files were equal to the list.

### Revision 2

Revision 2 adds the read-only register DESC_PEAK at 0x17, the highest
occupancy of the outgoing descriptor FIFO since the last core reset or the
last write to it, and reads ID 0x4D414302 (interface specification, section
7.6). It is built as an ECO on release 1.0's routed chip, whose RTL, bench,
model, constraints and layout scripts stay as they are: `eco/rev2.patch`
holds every RTL, model, bench and test-case change, and `make rev2` applies
it to a copy under `build/rev2/src`, synthesizes the copy, patches the cones
of the 18 new flip-flops, 2 clock gates and 9 changed read-data registers
into the routed database, repairs timing in func, shift and the new capture
mode, routes incrementally and writes the GDS (plan, section 13.1).
`make rev2-signoff` runs the whole chain with revision 2's sign-off
(`signoff/mac_chip_rev2.toml`, with a frozen table against release 1.0 and
goals on the ECO's size) and the own checks on its final layout.

Release 1.1 was built from a clean checkout of 540abe1 with an empty build
folder, on 8 threads (run 010, `runs/010_release_1_1.rst`).
`make rev2-signoff` rebuilt release 1.0 with all 10 checksums equal, built
revision 2, gave SIGNOFF PASS at the lane and at revision 2 in func, shift
and capture at every corner, with its frozen table and goals, and every own
check passed, in 3 hours 8 minutes (2 hours 14 minutes in the chip's
sign-off, most of it in the DRC decks). `make rev2-release` then gave
SIGNOFF PASS in `signoff run --release` (34 minutes) and built every
hand-off view with its manifest. Revision 2's figures are given beside
release 1.0's in the next table. Flat timing is the same own script on both
(release 1.0's in all three modes from `make capture-timing`, run 010), and
its hold column holds removal where that is worse.

<img src="runs/mac_chip_rev2_routed.png" width="480" alt="Routed chip, revision 2">

Revision 2's routed chip, drawn by `make picture-routed` from its final
layout in run 010: release 1.0's floorplan, unchanged.

| Figure | Release 1.0 (run 008) | Revision 2 (run 010) |
|---|---|---|
| ID | 0x4D414301 | 0x4D414302 |
| Verdict | SIGNOFF PASS, ordinary and release, func and shift | SIGNOFF PASS, ordinary and release, func, shift and capture at every corner, frozen table and goals |
| Setup, worst, slow corner (sign-off) | +0.369 ns (func) | +0.488 ns (func) |
| Hold, worst, fast corner (sign-off) | +0.031 ns (shift) | +0.032 ns (capture and shift) |
| Flat timing, func: setup slow, hold fast | +0.369, +0.064 ns | +0.488, +0.049 ns |
| Flat timing, shift: setup slow, hold fast | +4.469, +0.032 ns | +4.477, +0.033 ns |
| Flat timing, capture: setup slow, hold fast | +3.680, +0.032 ns; removal -0.498 ns at 13 pins (slow), not signed off in capture | +2.494, +0.033 ns; removal +0.575 ns (slow) |
| First grant, full map at the pads | 21, 1,557 core cycles | 21, 1,557 core cycles |
| Cells, all levels | 31,519 | 31,590 |
| Power, workload run | 30.66 mW | 30.51 mW |
| Static IR drop, worst rail | 0.134 % | 0.134 % |
| Densities, Activ and Metal2 | 37.68 %, 37.66 % | 37.71 %, 37.61 % |
| LVS, DRC with density | clean, clean | clean, clean |
| ECO size (frozen check) | | 741 cells added, 232 removed, 30 resized, 43 moved, 2,143 nets rerouted; goals 900, 300, 100, 3,000 |
| Scan chains | 1,775 to 1,777 | 1,775 to 1,795 (the 18 new flip-flops in chain 0) |
| Coverage, mutants | 98.9 % lines, 98.7 % branches, 29 of 30 and 20 of 20 | 98.9 %, 98.7 %, 29 of 30 and 20 of 20; the write that meets a new peak in one cycle is hit twice |
| Own checks on the final layout | all passed | all passed: flat timing and clock trees in three modes, 0 stricter antenna markers, shift of 7,302 bits, four-state, pad list |

Every figure in the next table is release 1.0's and comes from run 008. "Release" marks a figure of the release runs (`signoff run
--release`), and an own check's target names the step of `make signoff` or
`make handoff` that measured it. The release runs gave the same figures as
the sign-off runs of `make signoff` before them.

| Target | Limit | Measured in run 008 | Step |
|---|---|---|---|
| First-grant latency at the pads | 24 core cycles | 21 (worst over all runs), on RTL and on the final netlist | release, bench and gatesim |
| Full map of 256 grants at the pads | 2,100 core cycles | 1,557, on RTL and on the final netlist | release, bench and gatesim |
| Core clock 137.5 MHz, setup, slow corner | slack >= 0 | chip +0.369 ns, lane +0.534 ns | release |
| Hold, fast corner | slack >= 0 | chip +0.031 ns (shift), +0.064 ns (func), lane +0.085 ns | release |
| Flat timing, both lanes' netlists and SPEF under the chip | slack >= 0 | setup +0.369 ns, hold +0.032 ns (worst of both modes and corners) | `flat-timing` |
| Clock trees, flat, slow corner, func | | clk insertion 3.40 to 3.84 ns, skew 0.45 ns, lane port skew up to 0.35 ns | `clock-tree` |
| Forwarded tx ports | 7.3 ns output delay | setup +2.935 ns, hold +2.859 ns at the PHY's pins | `make handoff` timing reports |
| Cells, all levels | about 31,000 | 31,519 cells, as the sign-off counts them over both levels (the lane twice) | release |
| Core utilization, flat | 53% | core 1,652.16 x 1,651.86 um, die 2,372 um, as derived in the plan | release, placement |
| Scan chains | 4, balanced within 10% | 4 of 1,775 to 1,777 flip-flops, shifted on the final netlists | `shift-final` |
| Testbench mutants | 26 of 30, 14 of 20 in control | chip 29 of 30 and 20 of 20, lane 29 of 30 and 18 of 20 | release |
| Coverage, lines and branches | 90% | chip 98.9% and 98.7%, lane 100% and 99.1% | release |
| Power, workload run | | chip 30.66 mW (pads 15.26, memories 10.04, clock 3.51), lane 4.44 mW | release |
| Static IR drop per rail | 2% top, 1% lane | chip 0.134% (VSS), lane 0.055% | release |
| Metal density, chip | kit floors | every layer two points or more over its floor, Metal2 37.66% against 35% | release |
| LVS | clean | clean at both levels | release |
| DRC | clean, with density at the chip | clean at both levels | release |
| Antennas, stricter deck | no marker | 0 markers in the chip's GDS | `antenna-strict` |

The chip's mutant survivor (22) is proved equal to the RTL at the lane's
pins by `make mutant-proofs`.

## Closed and open

Closed for release 1.0: the chip's function against the specification and
its reference model, timing at three corners in both modes at both levels
and flat across the hierarchy, power, IR drop, LVS and DRC with density at
the chip, scan, the pad list against the GDS, the bus plan on the final
layout, the hand-off views with their manifest, and the release run.

Closed for release 1.1 (run 010): revision 2's function against the
specification and its reference model (DESC_PEAK and the new ID), its ECO on
release 1.0's layout within the planned size, timing in func, shift and
capture at three corners and flat across the hierarchy, power, IR drop, LVS
and DRC with density, scan, the pad list, the hand-off views with their
manifest, and the release run. Release 1.0 rebuilds unchanged from the same
commit (10 of 10 checksums).

Open for revision 2 (run 010, section 7):

- The ECO joined the new clock gate of `desc_fmt` to a leaf buffer
  (`sg13g2_buf_1`) about 130 um away that drove `cfg_regs`' read-data clock
  gate, so that gate's flip-flops get their clock up to 0.24 ns later and the
  flat skew over every flip-flop rose from 0.45 to 0.68 ns. Timing is met in
  every mode and corner; the ECO's choice of leaf does not look at what the
  leaf already drives.
- Two wrong rules for a write that meets a new peak (a write that clears to
  0, and a same-cycle write that keeps the old peak) pass the bench, since
  each gives the result of the right rule for a landing one cycle later,
  which the pads allow. Only the coverage of that branch shows the cycle.

Open since release 1.0, each with its reason in run 007 or run 008:

- The lane on its own stays under two points over the kit's density floors
  on Activ (36.3 %), Metal2 (34.9 %, under the floor itself) and Metal3
  (37.0 %), and has no TopMetal2, which carries the chip's grid across it.
  The sign-off judges density at the chip, where every layer stands two
  points or more over its floor.
- Three of the lane's mutants survive the testbench (14, 103, 104). They
  differ at the lane's pins only under sequences that the chip never drives,
  and the lane is tested only inside the chip's bench. Two proofs of 104 ended
  undecided. The chip's survivor (22) is proved equal at the lane's pins.
- Crosstalk is not analysed: the installed timer has no coupling analysis,
  and the extracted parasitics are read as grounded capacitance.
- The lead order was set for this design, since the previous part's order is
  not among the project's documents, and must be checked against the board
  before release to package (`doc/pad_list.rst`).
- Release 1.0 is not constrained in scan capture. Timed in capture by
  `make capture-timing` (runs 009 and 010), it misses removal at 13 reset
  pins by up to 0.498 ns at the slow corner, so `rst_n` must stay high
  through capture on it. Revision 2 is timed and repaired in capture.

`tools/README.rst` names the tool that runs each step, with its version and
settings.

## RTL freeze

The RTL is frozen at commit 65b792a, the last commit that changed `rtl/`.
The frozen chip has a square core of 1,652.16 by 1,651.86 um (437 rows),
sized for 53% utilization counted flat, in a die of 2,372 by 2,372 um, and
the lane measures 1,450.08 by 378.00 um. The locked limits hold both
outlines as goals on the die area. Later RTL changes need a reason from a
report, a review or a failing test.

## Building and testing

`make test` is the test command, and `.ci/run` calls it on every landing. It
checks the reference model and its committed test cases, parses the
documents, runs the testbench with coverage and mutants at both levels,
synthesizes both levels, takes the lane to GDS and the chip through global
placement with the flow's own checks (constraints, macros, supplies,
floorplan and scan targets), proves the placed netlists equal to the RTL,
simulates the shift of every scan chain, checks in a four-state simulation
of the RTL and of the placed netlist that no control output is unknown after
reset, and runs the sign-off command's early checks of the constraints. Each
of the project's own checks also runs once on a bad input and must fail
there: a broken scan enable in the shift simulation, an unreset `tx_data` in
the four-state simulation, a misplaced memory and pad in the floorplan check,
a gate on a long wire under the stricter antenna deck and a missing view in
the hand-off. It also applies revision 2's patch to a copy of the release's
files and runs revision 2's bench there, and shows the patch refused by a
copy with one changed line. A bench of the two-port memory wrapper checks its read data and
read-register clock, and fails on a copy with `read_done` held at 1.

`make gds` takes both levels to GDS: the lane with its own fill, then the
chip through its clock tree, routing, timing ECO, seal ring and fill.
`make signoff` builds that, runs the whole sign-off of both levels, lane
first, and then the project's own checks on the final layout: flat timing,
the clock tree report, the stricter antenna deck, the shift and four-state
simulations on the final netlists and the pad list check. From a clean
checkout it took 3 hours 31 minutes on 8 threads (run 008), most of it in
the chip's DRC decks. A release then runs
`signoff run signoff/LEVEL.toml --release` at the lane and then at the chip,
in the same build (run 008). `make handoff` then collects GDS, LEF, Liberty,
netlists, per-corner SPEF, SDC and timing reports of both levels, with a manifest, in
`build/handoff`. On the routed chip, `make flat-timing-bad`,
`make clock-tree-bad`, `make pad-list-check-bad` and `make eco-chip-bad`
show those checks failing on bad inputs.

`make rev2` builds revision 2 on release 1.0's layout, and
`make rev2-signoff` rebuilds release 1.0, compares it with
`runs/release_1.0.sha256`, builds revision 2, signs off the lane and then
revision 2, and runs the own checks on revision 2's final layout in all
three modes. `make rev2-release` then runs revision 2's release run
(`signoff run signoff/mac_chip_rev2.toml --release`) in the same build and
`make rev2-handoff`, which collects revision 2's views with a manifest
(run 010). `make capture-timing` times a routed chip in scan capture
against shift.

The project needs the installed sign-off command `signoff`, which is the
project's sign-off, the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts
in `$FLOW_HOME`, OpenROAD, Yosys, KLayout with its Python module
(`$PYTHON_EXE`), Verilator and Python 3.11, plus the synthesis, layout,
simulation and equivalence tools that `tools/README.rst` lists with the
step that each one runs. `build/` holds every result and may be a link to a
scratch disk.

## Contents

| Path | Content |
|---|---|
| `doc/` | Interface specification, design plan, pad list, bus plan, design review, integration notes |
| `rtl/` | SystemVerilog RTL of revision 1, one module per file |
| `eco/` | Revision 2's patch to the RTL, model, bench and test cases |
| `model/` | Reference model and the generator of `tests/cases/` |
| `tb/` | Self-checking testbench |
| `constraints/` | SDC of each level and mode |
| `flow/` | Layout settings and scripts of each level, ECO, own checks, hand-off; `flow/rev2/` holds revision 2's ECO |
| `tools/` | Tool-specific make rules and scripts |
| `scripts/` | Own checks and reports: floorplan, flat timing, clock trees, shift and four-state simulation, bus and timing reports, pad list, picture, seal ring and fill |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `runs/` | Run table, records and sign-off figures (`runs/signoff.csv`) |
