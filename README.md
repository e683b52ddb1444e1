# Bangassou-MAC

Bangassou-MAC is the head-end MAC scheduler and OFDMA frame builder of a HINOC
coax network, built as a complete chip in IHP SG13G2 in a 56-lead QFN. It
serves 64 terminals with eight service classes each. On every window strobe
from the PHY it walks all 512 queues by deficit round robin under a token
bucket, converts each grant to tiles, packs the grants first-fit into a map of
16 subchannels by 32 slots and streams the map to the PHY as 24-bit
descriptors, at a core clock of 137.5 MHz. The chip holds two hardened
scheduler lanes (`sched_lane`, placed twice) and ten SRAMs.

<img src="runs/mac_chip_placed.png" width="320" alt="Chip at global placement">

The chip at global placement: the two lanes fill the north and south strips,
the middle band carries the flow from the west pads to the east pads.

## Status

The design is **not signed off**. It exists at full size in RTL, passes its
self-checking testbench, and both levels are placed on their designed
floorplans with scan chains stitched. Clock trees, routing, GDS and the whole
sign-off run are not done yet. The testbench figures come from commit
6a452bd and the layout figures from commit 56bef3c, as the run records say.

Targets against measured results are given in the next table.

| Target | Limit | Measured | Run |
|---|---|---|---|
| First-grant latency at the pads | 24 core cycles | 21 (worst over all runs) | testbench on RTL, `make bench` |
| Full map of 256 grants at the pads | 2,100 core cycles | 1,557 | testbench on RTL, `make bench` |
| Core clock, setup at slow corner, placed | 7.2727 ns | WNS -0.16 ns (chip), +1.18 ns (lane), ideal clocks | run 002 |
| Forwarded tx ports, placed | 7.3 ns output delay | -1.19 ns with ideal clocks, about +3.4 ns with the tx_clk pad's latency | run 002 |
| Cells, all levels | about 31,000 | 31,553 logic cells (ROWS_PER_CYCLE 16) | run 001 |
| Core utilization, flat | 53% | 54.3% after placement (1,652 um core, 2,372 um die) | run 002 |
| Scan chains | 4, balanced within 10% | 4 of 1,765 to 1,767 flip-flops | run 002 |
| Testbench mutants | 26 of 30 caught | 28 (chip), 29 (lane) | run 003 |
| Setup and hold at slow and fast corners, OCV 5% | met | not run (no clock tree yet) | |
| Static IR drop per rail | 36 mV (2% top, 1% lane) | not run | |
| DRC and LVS | clean | not run | |

What is open is listed in the run records under `runs/` (`runs/runs.csv`
holds the run table). The next steps are clock trees, routing, GDS and the
whole sign-off of both levels. RTL freeze has not been declared.

## Building and testing

`make test` is the test command, and `.ci/run` calls it on every landing. It
checks the reference model and its committed test cases, parses the
documents, runs the testbench with coverage and mutants at both levels,
synthesizes both levels, runs the layout flow through global placement with
its own checks (constraints, macros, supplies, floorplan and scan targets),
proves the placed netlists equal to the RTL, simulates the shift of every
scan chain, checks in a four-state simulation of the RTL and of the placed
netlist that no control output is unknown after reset, and runs the sign-off
command's early checks of the constraints. On a clean checkout it took about
10 minutes on 15 cores.
`make signoff` runs the whole sign-off of both levels, lane first.

The project needs the installed sign-off command `signoff`, the IHP SG13G2
kit in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys,
Verilator and Python 3.11, plus the synthesis, layout, simulation and
equivalence tools that `tools/README.rst` lists with their versions.
`build/` holds every result and may be a link to a scratch disk.

## Contents

| Path | Content |
|---|---|
| `doc/` | Interface specification, design plan, pad list, bus plan, design review, integration notes |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | Reference model and the generator of `tests/cases/` |
| `tb/` | Self-checking testbench |
| `constraints/` | SDC of each level and mode |
| `flow/` | Layout settings and scripts of each level |
| `tools/` | Tool-specific make rules and scripts |
| `scripts/` | Own checks: floorplan, shift simulation, bus report |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `runs/` | Run table and records |
