# Bangassou-MAC

Bangassou-MAC is the head-end MAC scheduler and OFDMA frame builder of a HINOC
coax network, built as a complete chip in IHP SG13G2 in a 56-lead QFN. It
serves 64 terminals with eight service classes each. On every window strobe
from the PHY it walks all 512 queues by deficit round robin under a token
bucket, converts each grant to tiles, packs the grants first-fit into a map of
16 subchannels by 32 slots and streams the map to the PHY as 24-bit
descriptors, at a core clock of 137.5 MHz. The chip holds two hardened
scheduler lanes (`sched_lane`, placed twice) and ten SRAMs.

<img src="runs/mac_chip_routed.png" width="320" alt="Routed chip">

The routed chip: the two lanes fill the north and south strips, and the
middle band carries the flow from the west pads to the east pads between
four SRAMs.

## Status

Both levels are **signed off**. The lane's (`sched_lane`) whole sign-off run
gave SIGNOFF PASS at commit c32977b (run 004), and the chip's (`mac_chip`)
whole run gave SIGNOFF PASS at commit 874f96a (run 006), on the sealed and
filled GDS, with timing at three corners in both modes, power, IR drop,
LVS and every DRC deck with density. Nothing is on the pending list. Flat
timing across the hierarchy passes in both modes at both corners.

After that run only the testbench and the project's own checks changed, and
lock, design, bench, gatesim, coverage and mutants passed again at both
levels at commit e48a33c. The mutants left alive, one at the chip and three
at the lane, cannot be told from the RTL at the pins (run 006). The figures
below come from the runs named in the table and the records under `runs/`.

Still open: the whole sign-off has not been repeated since the bench grew,
the chip's Metal2 density stands close to its floor (35.6 % against 35 %),
crosstalk is not analysed, and the shift and four-state simulations run on
the placed netlist rather than the routed one.

Targets against measured results are given in the next table.

| Target | Limit | Measured | Run |
|---|---|---|---|
| First-grant latency at the pads | 24 core cycles | 21 (worst over all runs), on RTL and on the final netlist | sign-off bench and gatesim, run 006 |
| Full map of 256 grants at the pads | 2,100 core cycles | 1,557, on RTL and on the final netlist | sign-off bench and gatesim, run 006 |
| Core clock 137.5 MHz, setup, slow corner | slack >= 0 | chip +0.369 ns, lane +0.534 ns | runs 006, 004 |
| Hold, fast corner | slack >= 0 | chip +0.031 (shift), +0.064 (func) ns, lane +0.085 ns | runs 006, 004 |
| Flat timing, both lanes' netlists and SPEF under the chip | slack >= 0 | setup +0.369 ns, hold +0.032 ns (worst of both modes and corners) | `make flat-timing`, run 005 |
| Forwarded tx ports | 7.3 ns output delay | met at every corner (in the slack above) | run 006 |
| Cells, all levels | about 31,000 | 31,553 logic cells at synthesis (ROWS_PER_CYCLE 16) | run 001 |
| Core utilization, flat | 53% | core 1,652.16 x 1,651.86 um, die 2,372 um, as derived in the plan | run 005 |
| Scan chains | 4, balanced within 10% | 4 of 1,765 to 1,767 flip-flops, shift simulated | run 002, CI |
| Testbench mutants | 26 of 30, 14 of 20 in control | chip 29 of 30 and 20 of 20, lane 29 of 30 and 18 of 20 (survivors in run 006) | commit e48a33c |
| Coverage, lines and branches | 90% | chip 98.9% and 98.7%, lane 100% and 99.1% | run 006, run 004 |
| Power, workload run | | chip 30.66 mW (pads 15.26, memories 10.04, clock 3.51), lane 4.44 mW | runs 006, 004 |
| Static IR drop per rail | 2% top, 1% lane | chip 0.134% (VSS), lane 0.055% | runs 006, 004 |
| LVS | clean | clean at both levels | runs 006, 004 |
| DRC with density | clean | clean at both levels | runs 006, 004 |

## RTL freeze

The RTL is frozen at commit 65b792a, the last commit that changed `rtl/`.
The frozen chip has a square core of 1,652.16 by 1,651.86 um (437 rows),
sized for 53% utilization counted flat, in a die of 2,372 by 2,372 um, and
the lane measures 1,450.08 by 378.00 um. Later RTL changes need a reason
from a report, a review or a failing test.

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
the four-state simulation, a misplaced memory and pad in the floorplan check
and a gate on a long wire under the stricter antenna deck. A bench of the
two-port memory wrapper checks its read data and read-register clock, and
fails on a copy with `read_done` held at 1. On a clean checkout it took
about 13 minutes on 15 cores (commit 6218064).

`make gds` takes both levels to GDS: the lane, then the chip through its
clock tree, routing, timing ECO, seal ring and fill. `make signoff` adds the
whole sign-off of both levels, lane first, then flat timing across the
hierarchy, the stricter antenna deck, the shift simulation and the
four-state simulation. On the routed chip, `make flat-timing-bad` and
`make eco-chip-bad` show flat timing and the ECO's guard failing on bad
inputs. `make handoff`
collects GDS, LEF, Liberty, netlists, per-corner SPEF and SDC of both levels
in `build/handoff`. From a clean checkout the layout of both levels takes
about 15 minutes on 8 threads, the lane's sign-off about 20 minutes and the
chip's 2 hours 47 minutes, most of it in the kit's latch-up and well rules.

The project needs the installed sign-off command `signoff`, which is the
project's sign-off, the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts
in `$FLOW_HOME`, OpenROAD, Yosys, KLayout with its Python module
(`$PYTHON_EXE`), Verilator and Python 3.11, plus the synthesis, layout,
simulation and equivalence tools that `tools/README.rst` lists with their
versions. `build/` holds every result and may be a link to a scratch disk.

## Contents

| Path | Content |
|---|---|
| `doc/` | Interface specification, design plan, pad list, bus plan, design review, integration notes |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | Reference model and the generator of `tests/cases/` |
| `tb/` | Self-checking testbench |
| `constraints/` | SDC of each level and mode |
| `flow/` | Layout settings and scripts of each level, ECO, hand-off |
| `tools/` | Tool-specific make rules and scripts |
| `scripts/` | Own checks and helpers: floorplan, flat timing, shift and four-state simulation, bus report, seal ring and fill |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `runs/` | Run table, records and sign-off figures (`runs/signoff.csv`) |
