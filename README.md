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

## Release 1.0

Release 1.0 is commit 490be48 (tag `release-1.0`), recorded as run 008
(`runs/008_release.rst`). From a clean checkout of that commit with an empty
build folder, on 8 threads:

1. `make signoff` took both levels to GDS and gave SIGNOFF PASS at the lane
   (`sched_lane`) and at the chip (`mac_chip`), and every own check in the
   target passed (3 hours 31 minutes).
2. `signoff run --release` then gave SIGNOFF PASS at `sched_lane`
   (15 minutes) and at `mac_chip` (24 minutes).
3. `make handoff` built every hand-off view, the timing reports and the
   manifest (55 seconds).

Nothing is on the pending list. The commits after the release change only
documents and records: this README, the record of run 008, the documents
that now name it, and the step table of `tools/README.rst`.

Every figure in the next table comes from run 008. "Release" marks a figure of the release runs (`signoff run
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

Closed: the chip's function against the specification and its reference
model, timing at three corners in both modes at both levels and flat across
the hierarchy, power, IR drop, LVS and DRC with density at the chip, scan,
the pad list against the GDS, the bus plan on the final layout, the hand-off
views with their manifest, and the release run.

Still open, each with its reason in run 007 or run 008:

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
- Scan capture timing is not constrained.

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
the hand-off. A bench of the two-port memory wrapper checks its read data and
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
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | Reference model and the generator of `tests/cases/` |
| `tb/` | Self-checking testbench |
| `constraints/` | SDC of each level and mode |
| `flow/` | Layout settings and scripts of each level, ECO, own checks, hand-off |
| `tools/` | Tool-specific make rules and scripts |
| `scripts/` | Own checks and reports: floorplan, flat timing, clock trees, shift and four-state simulation, bus and timing reports, pad list, picture, seal ring and fill |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `runs/` | Run table, records and sign-off figures (`runs/signoff.csv`) |
