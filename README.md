# Yambio-ZVT

Yambio-ZVT is the z-vertex and event-time trigger engine of one TPC sector pair,
built as one flat ASAP7 hard macro (`zvt`) for 1.0625 GHz (941 ps) at SS,
0.63 V, 100 C. It links the clusters of each frame from row to row, walks the
links into track segments, fits each segment's drift time against row radius,
votes the beam-line intercepts into one histogram per side, and releases a
48-bit decision (event time and z) exactly 2,304 cycles after the frame's end
tag. It holds eight SRAM macros and about 51,000 placed cells.

![Placed trial layout](runs/trial_place.png)

## Targets and results

The targets of the specification are compared with the measured results in
the following table. Every figure names the run that gave it. Timing is from the
trial placement, before the clock tree, with ideal clocks and placement
parasitics; figures that rest on the abstract fakeram views of the SRAMs are
estimates.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock, setup at SS, `func` | 941 ps, WNS at least 0 (trial: within 5%, -47 ps) | WNS +7.0 ps, TNS 0 (estimate) | T3, runs/trial.rst |
| Hold at FF | no violation | not timed yet (needs the clock tree) | open |
| Placed cells | about 50,000 | 50,780 (`LANES` = 8) | T3, runs/lanes.rst |
| Starting utilization | 53% | 53.0% | T3, `make check-floorplan` |
| Outline | about 1.6:1, long edge north | core 206.0 x 128.8 um | T3 |
| SLVT share | at most 28% of cells | 0.75% | T3, `make check-slvt` |
| Within-frame throughput | at most 1,000 cycles per 1,000 clusters | 1,000 | bench, `test=workload` |
| Sustained throughput, waits included | reported | 1,300 cycles per 1,000 clusters | bench, `test=workload` |
| Decision latency | exactly 2,304 cycles | 2,304 in every run | bench, all runs |
| Mutants caught | 85% of 30, 70% of 20 in control | 100%, 85% | `make mutants`, runs/bench.rst |
| Coverage | 90% of lines and branches | 100% lines, 99.7% branches | `make coverage`, runs/bench.rst |
| Static IR drop | at most 3% (block's own design share 1.5%) | not measured yet | open |
| Sliced registers | within 2 um of their sites after routing | worst 0.054 um of 2,321 after placement; not routed yet | T3, `make check-slices` |
| Scan chains | eight, seven on `clk` and one on `ring_clk` | eight chains shift, 823 to 1,426 flops | T3, `make check-scan` |
| No unknown control output after reset (four-state) | none | none in 2,800 cycles after release | RTL, `make check-reset` |

## Status

The RTL of every unit is written at full size, the testbench passes all
twelve runs on it, and the design is placed at full size at 941 ps with setup
met at the slow corner before the clock tree (runs/trial.rst). Continuous
integration checks the bench, mutants and coverage, and the placed design's
constraints, floorplan and scan chains.

Closed: specification, interface reference, reference model, RTL at
`LANES` = 8, testbench, constraints for both modes, floorplan with SRAM
placement, pin order, slice placement and power grid, scan insertion with eight
chains, placed timing of the trial.

Open: the clock tree (a first tree with the stock settings put the SRAMs and
clock gates on a tree of their own and lost 123 ps, runs/cts_first.rst),
routing, GDS and a whole `signoff run` in both modes and at both corners; hold
at the fast corner; IR drop and power; the own checks on the final netlist; the
RTL freeze. The own checks `make check-slvt`, `check-slices`, `check-scan` and
`check-reset` stand in for what `signoff` does not measure and run outside
CI. The sustained rate of frames sent back to back is paced by the walk (a
walk of L clusters costs L + 1 cycles), at 1,300 cycles per 1,000 clusters on
the workload; the specification's section on throughput gives the reason.

The design is one flat level, so its sign-off timing is already flat. The
design is not signed off: only `SIGNOFF PASS` from the installed `signoff`
command signs it off, and no whole run has been made yet.

## Use

The test command, which continuous integration runs on a clean checkout, is

    make ci

It checks the lock, the design description and the testbench on the RTL, the
mutants and coverage with `signoff`, builds the design through placement, holds
the placed database to its constraints and floorplan targets, and runs
`signoff run --early` on it. Single stages are `make synth`, `make floorplan`,
`make place`; each keeps its database under `build/flow/` and is rerun only
when the content of its inputs changes.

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
| `tb/` | self-checking top-level testbench |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | OpenROAD-flow-scripts settings and the block's own Tcl hooks |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | table of runs and the record of each deciding run |
