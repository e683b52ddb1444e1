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

The lane (`sched_lane`) is **signed off**: its whole sign-off run gave
SIGNOFF PASS at commit c32977b (run 004). The chip (`mac_chip`) is taken to
a sealed and filled GDS, and its whole sign-off run at commit 2eb6f43
(run 005) passed every check up to the DRC decks: function, logic, timing
at three corners in both modes, electrical, clocks, placement, routing,
antennas, supply grid, power, IR drop and LVS. The DRC decks marked four
minimum-area pieces (M4.d) on the lanes' pin vias in the sign-off's own
merged layout, which lacks the Metal4 pads of those vias; the chip's GDS
holds enough area at each (`make marker-areas`). That item stands in
`signoff/pending` as a tool item, so the chip is **not signed off** and its
verdict can at best be SIGNOFF OPEN. Every other rule of the decks was clean
in that run, density included, except the deck of well and active-area rules,
which had run for over 80 minutes without a result when this README was
written. Flat timing across the hierarchy passes in both modes at both
corners. The figures below come from the runs named in the table and the
records under `runs/`.

Targets against measured results are given in the next table.

| Target | Limit | Measured | Run |
|---|---|---|---|
| First-grant latency at the pads | 24 core cycles | 21 (worst over all runs), on RTL and on the final netlist | sign-off bench and gatesim, run 005 |
| Full map of 256 grants at the pads | 2,100 core cycles | 1,557, on RTL and on the final netlist | sign-off bench and gatesim, run 005 |
| Core clock 137.5 MHz, setup, slow corner | slack >= 0 | chip +0.369 ns, lane +0.534 ns | runs 005, 004 |
| Hold, fast corner | slack >= 0 | chip +0.031 (shift), +0.064 (func) ns, lane +0.085 ns | runs 005, 004 |
| Flat timing, both lanes' netlists and SPEF under the chip | slack >= 0 | setup +0.369 ns, hold +0.032 ns (worst of both modes and corners) | `make flat-timing`, run 005 |
| Forwarded tx ports | 7.3 ns output delay | met at every corner (in the slack above) | run 005 |
| Cells, all levels | about 31,000 | 31,553 logic cells at synthesis (ROWS_PER_CYCLE 16) | run 001 |
| Core utilization, flat | 53% | core 1,652.16 x 1,651.86 um, die 2,372 um, as derived in the plan | run 005 |
| Scan chains | 4, balanced within 10% | 4 of 1,765 to 1,767 flip-flops, shift simulated | run 002, CI |
| Testbench mutants | 26 of 30, 14 of 20 in control | chip 28 of 30 and 19 of 20 (three survivors listed in run 005), lane 29 and 16 | runs 005, 004 |
| Coverage, lines and branches | 90% | chip 98.9% and 98.7%, lane 100% and 99.1% | CI at 2eb6f43, run 004 |
| Power, workload run | | chip 30.7 mW (pads 15.3 mW, lanes 2 x 4.44 mW, summed from the run's instance table), lane 4.44 mW | runs 005, 004 |
| Static IR drop per rail | 2% top, 1% lane | chip 0.13%, lane 0.055% | runs 005, 004 |
| LVS | clean | clean at both levels | runs 005, 004 |
| DRC with density | clean | lane clean; chip four M4.d markers in the sign-off's merged layout, listed as a tool item; the chip's GDS holds 0.1449 um2 at each (`make marker-areas`) | runs 005, 004 |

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
reset, and runs the sign-off command's early checks of the constraints. On a
clean checkout it took about 14 minutes on 15 cores (commit ed5c6e8).

`make gds` takes both levels to GDS: the lane, then the chip through its
clock tree, routing, timing ECO, seal ring and fill. `make signoff` adds the
whole sign-off of both levels, lane first, then flat timing across the
hierarchy, the shift simulation and the four-state simulation. `make handoff`
collects GDS, LEF, Liberty, netlists, per-corner SPEF and SDC of both levels
in `build/handoff`. From a clean checkout the layout of both levels takes
about 15 minutes on 8 threads, the lane's sign-off about 20 minutes and the
chip's well over an hour, most of it in the kit's latch-up and well rules.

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
