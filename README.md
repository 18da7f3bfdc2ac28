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
the following table. Every figure names the run that gave it (runs/index.rst).
Slack after the clock tree is taken in one session for each corner with
placement parasitics; figures that rest on the abstract fakeram views of the
SRAMs are estimates. The layout figures come from the build of commit
6dc8306 (runs T8 to T10, RTL of commit d109ced); the bench, mutant and
coverage figures were taken again at commit 5304b77 and did not change.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock, setup at SS, `func` | 941 ps, WNS at least 0 | -24.9 ps after the clock tree; -14.1 ps after the repairs at global routing | T8, runs/cts.rst; T9, runs/route.rst |
| Hold at FF, `func` | no violation | +9.3 ps after the clock tree | T8, runs/cts.rst |
| Placed cells | about 50,000 | 50,780 synthesized cells placed (`LANES` = 8) | T3, runs/lanes.rst |
| Starting utilization | 53% | 53.0% | T8, `make check-floorplan`, `make check-utilization` |
| Outline | about 1.6:1, long edge north | core 205.956 x 128.790 um, fixed in flow/config.mk | T8 |
| SLVT share | at most 28% of cells | 1.67% after the clock tree | `make own-checks` on the tree of T8 |
| SRAM clock pins | balanced with the registers, slew within 60 ps | 9 to 40 ps after the registers' mean, 29 to 31 ps of slew at SS | T8, runs/cts.rst |
| Within-frame throughput | at most 1,000 cycles per 1,000 clusters | 1,000 | bench, `test=workload` |
| Sustained throughput, waits included | reported | 1,300 cycles per 1,000 clusters | bench, `test=workload` |
| Decision latency | exactly 2,304 cycles | 2,304 in every run | bench, all runs |
| Mutants caught | 85% of 30, 70% of 20 in control | 100%, 85% | `make mutants`, runs/bench.rst |
| Coverage | 90% of lines and branches | 100% lines, 99.7% branches | `make coverage`, runs/bench.rst |
| Gate-level bench | every run on the synthesized and the final netlist | 24 of 24 on the synthesized netlist and that of the globally routed T9 | `signoff run --only gatesim`, runs/route.rst |
| Static IR drop | at most 3% (block's own design share 1.5%) | not measured: needs the routed design | open |
| Sliced registers | within 2 um of their sites after routing | 0 of 2,321 beyond 2 um after the clock tree (worst 0.054 um); not routed | `make own-checks` on the tree of T8 |
| Scan chains | eight, seven on `clk` and one on `ring_clk` | eight chains shift, 823 to 1,426 flops | `make own-checks` on the tree of T8 |
| No unknown control output after reset (four-state) | none | RTL and the floorplan netlist of commit 5304b77: none in 2,800 cycles; netlist of the tree of T8 (RTL before 5304b77): `seg_valid` unknown from cycle 57 | `make check-reset-rtl`, `scripts/reset_xcheck.sh netlist`, `make own-checks` |

## Status

The RTL of every unit is written at full size, the testbench passes all
twelve runs on it, and the design is placed, clock-tree synthesized and
globally routed at full size at 941 ps. Continuous integration checks the
bench, mutants and coverage, and the placed design's constraints, floorplan
and scan chains.

RTL freeze: the RTL is frozen at commit 5304b77, whose one change (a reset on
the follower's walk length and hop count) the four-state reset run on the
netlist asked for. The layout runs T8 and T9 were built from the RTL before
it (commit d109ced). The outline is fixed in flow/config.mk (`DIE_AREA`,
`CORE_AREA`) at the trial synthesis's 53% starting utilization and 1.6:1. An
RTL change from here on needs a reason from a report, a review or a failing
test.

Closed: specification, interface reference, reference model, RTL at
`LANES` = 8, testbench, constraints for both modes and the flow's own SDC
(`zvt_flow.sdc`, `func` with `scan_en` free so that its tree is built),
floorplan with SRAM placement, pin order, slice placement and power grid, scan
insertion with eight chains, the clock stage of design review R12 (SRAM clock
pins hung on the register tree, runs/cts.rst), global routing without
overflow, the ECO stage (`flow/eco.tcl`, not yet run on a routed design), the
own checks on any database (`make own-checks`) and `make signoff`.

Open:

- Detailed routing of T9 was stopped in its fourth iteration: the first
  three took 35, 52 and 38 minutes and left 17,974, 2,410 and 1,627
  violations (runs/route.rst), nine in ten of them on M2 and M3. The window
  columns under `cl_data[0:21]` are 79 to 99% full, but a trial with them
  spread (T10) routed no faster, so where the violations stand is still to
  be found.
- No whole `signoff run` has been made on a routed design, so GDS, DRC, LVS,
  IR drop, power, parasitics and routed slack at both corners in both modes
  are not measured. A trial on the globally routed database passed `equiv`,
  `rtl`, `crossings`, `gatesim` (24 of 24), `placement` and `macros`, and
  `structure` once the reserved word bits were listed; its `grid` failure
  (cells added by repair and the tree not yet tied to the supplies) is
  cleared by the finishing stage's `global_connect`.
- Setup at SS misses by 14.1 ps at global routing, on the follower's hop loop
  into the link SRAM `u_link1` and on registers behind the `u_search`
  `stage1` clock gate; the ECO stage's useful skew on that gate and the
  balance of the two link SRAM clocks are the planned fixes.
- The four-state reset run failed on the netlists of T8: 15 follower
  registers (`u_follower.length`, `u_follower.hops`) were cleared only when a
  walk starts, and their synthesized logic carried an unknown from power-up
  into `seg_valid`. Commit 5304b77 gives them a reset; the run then passes on
  the scan-inserted floorplan netlist of the new RTL. No layout of the new
  RTL exists yet.
- The sustained rate of frames sent back to back is paced by the walk (a walk
  of L clusters costs L + 1 cycles), at 1,300 cycles per 1,000 clusters on the
  workload; the specification's section on throughput gives the reason.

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
`make place`, `make cts`, `make route`, `make eco` and `make final`; each
keeps its database under `build/flow/` and is rerun only when the content of
its inputs changes.

`make signoff` runs outside CI: it builds the level to GDS, runs `signoff run`
on it in both modes and at both corners, runs the own checks
(`make own-checks`: starting utilization, SLVT share, sliced register
displacement, scan shift through every chain and the four-state reset run on
the final netlist), and writes `build/signoff/summary.txt`.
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
