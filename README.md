# Yambio-ZVT

Yambio-ZVT is the z-vertex and event-time trigger engine of one TPC sector pair,
built as one flat ASAP7 hard macro (`zvt`) for 1.0625 GHz (941 ps) at SS,
0.63 V, 100 C. It links the clusters of each frame from row to row, walks the
links into track segments, fits each segment's drift time against row radius,
votes the beam-line intercepts into one histogram per side, and releases a
48-bit decision (event time and z) exactly 2,304 cycles after the frame's end
tag. It holds eight SRAM macros and about 51,000 placed cells.

![Routed layout of run T12](runs/route_final.png)

## Targets and results

The targets of the specification are compared with the measured results in
the following table. Every figure names the run that gave it (runs/index.rst).
The layout figures come from run T12, built from commit 8ffca0b (RTL of
commit 5304b77) and judged by a whole `signoff run` in both modes at SS, TT
and FF (runs/signoff.rst). Figures that rest on the abstract fakeram views of
the SRAMs are estimates.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock, setup at SS, `func` | 941 ps, WNS at least 0 | +0.3 ps | T12 sign-off, runs/signoff.rst |
| Hold, every mode and corner | no violation | `func` +1.2 ps at FF; `shift` -17.6 ps at SS on the two reset pins (listed in signoff/pending) | T12 sign-off |
| DRC, LVS, routing | clean, no class beyond a stock block's | DRC 0 markers, LVS and routing PASS (SRAMs as black boxes) | T12 sign-off |
| Placed cells | about 50,000 | 51,228 synthesized, 59,349 placed with the tree, buffers and taps | T12 sign-off |
| Starting utilization | 53% | 52.9% | T12, `make own-checks` |
| Outline | about 1.6:1, long edge north | core 205.956 x 128.790 um, fixed in flow/config.mk | T12 |
| SLVT share | at most 28% of cells | 2.85% | T12, `make own-checks` |
| Static IR drop | at most 3% (block's own design share 1.5%) | 1.10% (7.67 mV) on VDD, 1.06% on VSS | T12 sign-off |
| Power | reported | 84.6 mW at TT on the workload, 72.0 mW of it in the SRAMs | T12 sign-off |
| Clocks | slew at most 60 ps at TT, port registers within 47 ps of the mean | 51.8 ps, 29 ps | T12 sign-off |
| SRAM clock pins | balanced with the registers | 13 to 73 ps after the registers' mean of 350 ps at SS, 28 to 32 ps of slew | T12, `make clock-final` |
| Sliced registers | within 2 um of their sites after routing | 0 of 2,321 beyond 2 um, worst 0.162 um | T12, `make own-checks` |
| Scan chains | eight, seven on `clk` and one on `ring_clk` | eight chains shift on the final netlist, 823 to 1,426 flops | T12, `make own-checks` |
| No unknown control output after reset (four-state) | none | none in 2,800 cycles on the final netlist | T12, `make own-checks` |
| Within-frame throughput | at most 1,000 cycles per 1,000 clusters | 1,000 | bench, `test=workload` |
| Sustained throughput, waits included | reported | 1,300 cycles per 1,000 clusters | bench, `test=workload` |
| Decision latency | exactly 2,304 cycles | 2,304 in every run | bench, all runs |
| Mutants caught | 85% of 30, 70% of 20 in control | 100%, 90% | T12 sign-off |
| Coverage | 90% of lines and branches | 100% lines, 99.7% branches | T12 sign-off, and `make coverage` in CI |
| Gate-level bench | every run on the synthesized and the final netlist | 24 of 24 | T12 sign-off |

## Status

The design is built at full size from RTL to GDS at 941 ps, and a whole
`signoff run` on the routed design (T12) passed every check but `slack`.
Continuous integration checks the bench, mutants and coverage, and the placed
design's constraints, floorplan and scan chains.

RTL freeze: the RTL is frozen at commit 5304b77, whose one change (a reset on
the follower's walk length and hop count) the four-state reset run on the
netlist asked for. The outline is fixed in flow/config.mk (`DIE_AREA`,
`CORE_AREA`) at the trial synthesis's 53% starting utilization and 1.6:1. An
RTL change from here on needs a reason from a report, a review or a failing
test.

Closed: specification, interface reference, reference model, RTL at
`LANES` = 8, testbench, constraints for both modes and the flow's own SDC,
floorplan with SRAM placement, pin order, slice placement and a power grid up
to M9, scan insertion with eight chains and buffered scan ports, the clock
tree with the SRAM clock pins hung on the register tree (design review R12),
routing on M2 to M7 to zero violations, the GDS, and the own checks, which
all pass on T12. `make signoff` runs the whole sign-off and the own checks.

Open:

- Hold in `shift` mode misses by 17.6 ps at SS (-10.3 at TT, -8.0 at FF) on
  the paths from `rst_n` and `ring_rst_n` to the first stages of their
  synchronizers (signoff/pending). Shift mode times the reset pins as plain
  inputs, which the flow's SDC does not, so the flow repaired no hold there.
- The ECO stage (`flow/eco.tcl`) puts a delay cell before each of those
  stages, and its timing on extracted parasitics equalled sign-off's setup
  figure on T11 and T12. Its detailed route on T12 stood at 576,522
  violations at 30% of the first iteration and was stopped, so `ZVT_ECO`
  stays 0 and the stage passes the routed database through.
- Setup at SS is met by 0.3 ps on the path from `u_window.set_hit` into the
  `u_search` stage behind its clock gate; useful skew on that gate is the
  ECO stage's planned lever.
- The SRAM clock of `u_clu0a` arrives 73 ps after the registers' mean, the
  latest of the eight SRAMs; its paths meet timing.
- The sustained rate of frames sent back to back is paced by the walk (a walk
  of L clusters costs L + 1 cycles), at 1,300 cycles per 1,000 clusters on the
  workload; the specification's section on throughput gives the reason.

The design is one flat level, so its sign-off timing is already flat. The
design is not signed off: only `SIGNOFF PASS` from the installed `signoff`
command signs it off, and the last whole run gave `SIGNOFF FAIL` on `slack`
alone.

## Use

The test command, which continuous integration runs on a clean checkout, is

    make ci

It checks the lock, the design description and the testbench on the RTL, the
mutants and coverage with `signoff`, builds the design through placement, holds
the placed database to its constraints and floorplan targets, and runs
`signoff run --early` on it. Single stages are `make synth`, `make floorplan`,
`make place`, `make cts`, `make route`, `make eco` and `make final` (to the
GDS); each keeps its database under `build/flow/` and is rerun only when the
content of its inputs changes. `make pictures-final` draws the finished
layout, and `make clock-final` reports the routed clock arrivals.

`make signoff` runs outside CI: it builds the level to GDS, runs `signoff run`
on it in both modes and at both corners, runs the own checks
(`make own-checks`: starting utilization, SLVT share, sliced register
displacement, scan shift through every chain and the four-state reset run on
the final netlist), and writes `build/signoff/summary.txt`. With
`SIGNOFF_FLAGS=--record` it renews runs/signoff.csv, which the `record` check
compares the next run against.
`make own-checks-faults` shows each own check failing on a bad input.

The tools it needs are installed on the build machine: `signoff` (the
project's sign-off command, version 1.6d), OpenROAD with OpenROAD-flow-scripts
and its ASAP7 platform, Yosys with its built-in slang front end, Verilator,
Icarus Verilog, KLayout and Python 3.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface reference, integration notes, design review |
| `rtl/` | SystemVerilog of the block, one module per file |
| `model/` | bit-exact reference model and the generator of the bench cases |
| `tests/cases/` | generated bench cases (inputs and expected outputs) |
| `tests/faults/` | bad inputs on which the own checks must fail |
| `tb/` | self-checking top-level testbench |
| `constraints/` | SDC for the `func` and `shift` modes, and the flow's own |
| `flow/` | OpenROAD-flow-scripts settings and the block's own Tcl hooks |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | table of runs and the record of each deciding run |
