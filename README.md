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

FIGURES_TABLE

## Status

STATUS_TEXT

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
