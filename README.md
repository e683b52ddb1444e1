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

The routed chip, drawn by `make picture-routed` (`scripts/layout_picture.py`)
from the final layout of commit f2f19fa: the two lanes fill the north and
south strips with three memories each, and the middle band carries the flow
from the west pads to the east pads between four more. Each top unit's cells
have their own shade.

## Status

Both levels are **signed off at commit f2f19fa**. `make signoff`, run from a
clean checkout with an empty build folder (run 007), took both levels to GDS
and gave SIGNOFF PASS at the lane (`sched_lane`) and at the chip
(`mac_chip`), on the sealed and filled GDS, with timing at three corners in
both modes, power, IR drop, LVS and every DRC deck with density. The
project's own checks in the same target passed: flat timing across the
hierarchy, the flat clock tree report, the stricter antenna deck, the shift
and four-state simulations on the final routed netlists and the pad list
against the GDS. `make handoff` then built every hand-off view from the same
build, with its manifest and timing reports (`runs/007_handoff_timing.rst`).
Nothing is on the pending list. Every figure below comes from run 007 unless
the table names another run. Later commits changed only documents, records
and the mutant proofs in `tools/`.

Still open, each with its reason in run 007:

- The lane on its own stays under two points over the kit's density floors
  on Activ (36.3 %), Metal2 (34.9 %, under the floor itself) and Metal3
  (37.0 %), and has no TopMetal2, which carries the chip's grid across it.
  The chip, where the floors apply, is two points or more over every floor.
- Three of the lane's mutants survive the testbench (14, 103, 104). They
  differ at the lane's pins only under sequences that the chip never drives,
  and the lane is tested only inside the chip's bench. Two proofs of 104 ended
  undecided. The chip's survivor (22) is proved equal at the lane's pins.
- Crosstalk is not analysed: the installed timer has no coupling analysis,
  and the extracted parasitics are read as grounded capacitance.
- The lead order was set for this design, since the previous part's order is
  not among the project's documents, and must be checked against the board
  before release to package (`doc/pad_list.rst`).
- Release 1.0 (`signoff run --release` at both levels) has not been run.

Targets against measured results are given in the next table.

| Target | Limit | Measured | Run |
|---|---|---|---|
| First-grant latency at the pads | 24 core cycles | 21 (worst over all runs), on RTL and on the final netlist | bench and gatesim, run 007 |
| Full map of 256 grants at the pads | 2,100 core cycles | 1,557, on RTL and on the final netlist | bench and gatesim, run 007 |
| Core clock 137.5 MHz, setup, slow corner | slack >= 0 | chip +0.369 ns, lane +0.534 ns | run 007 |
| Hold, fast corner | slack >= 0 | chip +0.031 (shift), +0.064 (func) ns, lane +0.085 ns | run 007 |
| Flat timing, both lanes' netlists and SPEF under the chip | slack >= 0 | setup +0.369 ns, hold +0.032 ns (worst of both modes and corners) | `make flat-timing`, run 007 |
| Clock trees, flat, slow corner, func | | clk insertion 3.40 to 3.84 ns, skew 0.45 ns, lane port skew up to 0.35 ns | `make clock-tree`, run 007 |
| Forwarded tx ports | 7.3 ns output delay | setup +2.935 ns, hold +2.859 ns at the PHY's pins | hand-off reports, run 007 |
| Cells, all levels | about 31,000 | 31,553 logic cells at synthesis (ROWS_PER_CYCLE 16) | run 001 |
| Core utilization, flat | 53% | core 1,652.16 x 1,651.86 um, die 2,372 um, as derived in the plan | run 007 |
| Scan chains | 4, balanced within 10% | 4 of 1,775 to 1,777 flip-flops, shifted on the final netlist | run 007 |
| Testbench mutants | 26 of 30, 14 of 20 in control | chip 29 of 30 and 20 of 20, lane 29 of 30 and 18 of 20; survivor 22 proved equal | run 007 |
| Coverage, lines and branches | 90% | chip 98.9% and 98.7%, lane 100% and 99.1% | run 007 |
| Power, workload run | | chip 30.66 mW (pads 15.26, memories 10.04, clock 3.51), lane 4.44 mW | run 007 |
| Static IR drop per rail | 2% top, 1% lane | chip 0.134% (VSS), lane 0.055% | run 007 |
| Metal density, chip | kit floors | every layer two points or more over its floor, Metal2 37.66% against 35% | run 007 |
| LVS | clean | clean at both levels | run 007 |
| DRC with density | clean | clean at both levels | run 007 |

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
checkout it took 3 hours 29 minutes on 8 threads (run 007), most of it in the chip's
DRC decks. `make handoff` then collects GDS, LEF, Liberty, netlists,
per-corner SPEF, SDC and timing reports of both levels, with a manifest, in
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
