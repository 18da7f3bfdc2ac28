# Yambio-ZVT

Yambio-ZVT is the z-vertex and event-time trigger engine of one TPC sector pair,
built as one flat ASAP7 hard macro (`zvt`) for 1.0625 GHz (941 ps) at SS,
0.63 V, 100 C. It links the clusters of each frame from row to row, walks the
links into track segments, fits each segment's drift time against row radius,
votes the beam-line intercepts into one histogram per side, and releases a
48-bit decision (event time and z) exactly 2,304 cycles after the frame's end
tag. It holds eight SRAM macros and about 51,000 placed cells. Release 1.1
changes one behaviour, a side's peak now needs two votes, as an ECO on
release 1.0's routed layout. Release 1.2, spare cells for metal-only fixes
on release 1.1's layout, is in progress and not signed off.

![Routed layout of run T14](runs/route_final.png)

## Targets and results

The targets of the specification are compared with the measured results in
the following table. Every figure names the run that gave it (runs/index.rst).
The layout figures come from run T14, the closing build and the release run
of release 1.0: one `make signoff` in a clean clone of commit ec59f41 (RTL of
commit 5304b77) from an empty build folder, with no change to the clone
while it ran, judged by a whole `signoff run` in both modes at SS, TT and FF
with the result `SIGNOFF PASS`, and then by `signoff run --release` on the
same build (runs/release.rst). Run T15 built release 1.0 once more with
one `make signoff` in a clean clone of commit fd769b1 from an empty build
folder: every figure of the table came out equal, the databases from
synthesis to the final one byte for byte (runs/eco_peak.rst). Figures that
rest on the abstract fakeram views of the SRAMs are estimates.

The control figure of the mutants varies between runs. A mutant whose proof
of equivalence does not finish in its time counts as a survivor, and the
proof on the follower's `read_begin` is near that time: an earlier run of
release 1.0 read 17 of 20 (85%) for that reason, and T14 and T15 read 18 of
20 (90%), with it set aside. Release 1.1's draw holds the same mutants, and
in its three runs (E2, T15 and T15's release run) `read_begin` counted as a
survivor each time, giving 17 of 20 (85%); why its verdict differs between
the two copies of the same file was not found (runs/bench.rst).

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock, setup at SS, `func` | 941 ps, WNS at least 0 | +10.2 ps | T14 sign-off, runs/release.rst |
| Hold, every mode and corner | no violation | +3.8 ps at the least (FF, both modes); +12.2 ps at SS | T14 sign-off |
| DRC, LVS, routing | clean, no class beyond a stock block's | DRC 0 markers, LVS and routing PASS (SRAMs as black boxes) | T14 sign-off |
| Placed cells | about 50,000 | 51,228 synthesized, 59,318 placed with the tree, buffers and taps | T14 sign-off |
| Starting utilization | 53% of the core, scan flops and tie cells included | 55.9%, a miss listed in signoff/pending: the outline was sized on the synthesized netlist (52.9%) and is locked | T17, `make own-checks` |
| Outline | about 1.6:1, long edge north; die at most 27,990 um² | die 210.276 x 133.110 um (27,990 um²), fixed in flow/config.mk | T14 sign-off |
| SLVT share | at most 28% of cells | 3.28% | T14, `make own-checks` |
| Static IR drop | at most 3% (block's own design share 1.5%) | 1.06% (7.42 mV) on VDD, 1.10% (7.67 mV) on VSS | T14 sign-off |
| Power | reported | 84.7 mW at TT on the workload, 72.0 mW of it in the SRAMs | T14 sign-off |
| Clocks | slew at most 60 ps at TT, port registers within 47 ps of the mean | 49.9 ps, 24.9 ps | T14 sign-off |
| SRAM clock pins | balanced with the registers | -3 to +47 ps from the registers' mean of 364 ps at SS, 28 to 32 ps of slew | T14, `make clock-final` |
| Sliced registers | within 2 um of their sites after routing | 0 of 2,321 beyond 2 um, worst 0.054 um | T14, `make own-checks` |
| Scan chains | eight, seven on `clk` and one on `ring_clk` | eight chains shift on the final netlist, 823 to 1,426 flops | T14, `make own-checks` |
| No unknown control output after reset (four-state) | none | none in 2,800 cycles on the final netlist | T14, `make own-checks` |
| Within-frame throughput | at most 1,000 cycles per 1,000 clusters | 1,000 | bench, `test=workload` |
| Sustained throughput, waits included | reported | 1,300 cycles per 1,000 clusters | bench, `test=workload` |
| Decision latency | exactly 2,304 cycles | 2,304 in every run | bench, all runs |
| Mutants caught | 85% of 30, 70% of 20 in control | 100%, 90% (varies, see above) | T14 and T15 sign-off |
| Coverage | 90% of lines and branches | 100% lines, 99.7% branches | T14 sign-off, and `make coverage` in CI |
| Gate-level bench | every run on the synthesized and the final netlist | 24 of 24 | T14 sign-off |

## Status

The `signoff` command passes releases 1.0 and 1.1, but the block is not
signed off in full: the own check of starting utilization, judged on the
netlist that placement starts from, misses at 55.9% against 53% and stands
in signoff/pending (see below). The other four own checks pass on both
databases.

One `make signoff` (T14, commit ec59f41) built the block at full size from
RTL to GDS at 941 ps, ECO round included, and built the hand-off views,
which equalled the committed ones byte for byte; the whole `signoff run`
and `signoff run --release` gave `SIGNOFF PASS zvt: 30 passed` and `31
passed`. T15 (commit fd769b1) rebuilt it from an empty folder byte for byte
and signed off release 1.1 on it (runs/eco_peak.rst). The latest build, T17,
rebuilt both releases from an empty folder at commit 9099782, and their
sign-offs ran at commit f4200aa with release 1.1's mended sources and the
new utilization check (runs/defects.rst):

    SIGNOFF PASS zvt: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS zvt_eco_peak: 31 passed; not applicable: antenna, levels, record

Release 1.0's `record` found T14's 18 figures again, and `signoff run
--release` on the same build gave `SIGNOFF PASS zvt: 31 passed` and `SIGNOFF
PASS zvt_eco_peak: 32 passed`. Continuous integration
checks the bench, mutants and coverage, the RTL assertions from random
register starts, and the globally placed design's constraints, floorplan
and scan chains.

RTL freeze: the RTL is frozen at commit 5304b77, whose one change (a reset on
the follower's walk length and hop count) the four-state reset run on the
netlist asked for. The outline is fixed in flow/config.mk (`DIE_AREA`,
`CORE_AREA`) at 1.6:1, and the locked limits hold it as a goal. It was sized
for 53% on the trial synthesis before scan insertion. The netlist that
placement starts from, with its scan flops and tie cells, fills 55.9% of the
core (run T17), outside the own check's margin of one point. Meeting 53% would
take a die of about 29,500 um², above the locked 27,990 um², so the miss
stands in signoff/pending and `make own-checks` reports it as open
(specification, section 7.1). An RTL change from here on needs a
reason from a report, a review or a failing test.

### Release 1.0

Release 1.0 is commit ec59f41: every layout figure of the table above and
every figure of the integration notes' sections 4, 7 and 10 comes from its
build, T14. The commits after it add records, documents, one frame of the
bench case `dense` and release 1.1, and change no input of release 1.0's
layout stages: T15 rebuilt its databases byte for byte at commit fd769b1. No
later change may break `make signoff` on ec59f41.

Closed at release 1.0: specification, interface reference, reference model,
RTL at `LANES` = 8, testbench, constraints for both modes and a flow SDC that
times every path of both, floorplan with SRAM placement, pin order, slice
placement and a power grid up to M9, scan insertion with eight chains and
buffered scan ports, the clock tree with the SRAM clock pins hung on the
register tree (design review R12), routing on M2 to M7 to zero violations, an
ECO stage that repairs on sign-off's extraction and reroutes only what it
changes, the GDS, the hand-off views with their check, the integration notes
and the own checks.

The views are built by `make views` (and by `make signoff`) from the final
database into `build/views/`: the GDS with the SRAMs as empty cells, the LEF,
a late and an early timing model for each mode at SS, TT and FF, the netlist
with and without supply pins, SPEF for each corner, the SDC of each mode and
the pin table. The LEF, the twelve models and the pin table are committed
under `views/`, and sign-off holds them equal to each new build.

Open at release 1.0:

- The hold margin at FF is thin: +3.8 ps in both modes, from
  `u_follower.claim[489]` into `u_follower.claim_odd[41]`.
- The SRAMs are the kit's abstract fakeram views, with timing at the typical
  corner only and power at the limits' fixed figures, so every figure through
  them is an estimate; the GDS holds them as empty cells.
- The timing models carry no derates, and the early models' clock-to-output
  delays are estimated at loads other than the block's own
  (doc/integration.rst, section 10.2).
- The SRAM clock of `u_clu0a` arrives 47 ps after the registers' mean, the
  latest of the eight SRAMs; its paths meet timing.
- The sustained rate of frames sent back to back is paced by the walk (a walk
  of L clusters costs L + 1 cycles), at 1,300 cycles per 1,000 clusters on the
  workload; the specification's section on throughput gives the reason.
- Release 1.0's RTL checks its assertions in shift mode too, where a shift
  with `rst_n` high can fire one; release 1.1's sources check them in
  functional mode only.

### Release 1.1

Release 1.1 changes one behaviour: a side has a peak only when its strongest
bin holds at least two votes, so a side whose strongest bin holds one vote
sets its `no_peak` bit, and without two peaks the decision's `time` and `z`
are 0 (interface reference, section 9.1). It is made as an ECO on release
1.0's routed database. Release 1.0's RTL, bench and scripts are unchanged;
the patches in `eco/` are applied by make to a copy of the sources, and
`eco/eco_peak.tcl` adds three AND5 and one AO31 a side next to the side's
`report_no_peak` register, legalizes only them and reroutes only their nets.
Its sign-off configuration is `signoff/zvt_eco_peak.toml`, with the same
limits, a `[frozen]` table on release 1.0's database and the ECO's own goals.

Release 1.1's sources also carry `eco/shift_assert_rtl.patch`, which checks
every RTL assertion only in functional mode (`scan_en` and `test_mode` low).
In `test_mode` the core reset follows `rst_n`, and a shift with `rst_n` high
gave register states that fired an assertion. `eco/shift_assert_bench.patch`
adds rounds of traffic and scan shifts to the bench's `dense` run, which fails
without the RTL patch. The layout is not resynthesized and stays as it was,
and its sign-off proves its netlist equal to the patched RTL.

Release 1.1's targets are compared with its results in the following table,
all from run T17, the sign-off of the ECO on release 1.0's database at commit
f4200aa with the mended sources (runs/defects.rst). T15 (commit fd769b1,
runs/eco_peak.rst) gave the same figures but two: 51,547 synthesized cells,
and starting utilization judged then on the synthesized netlist.

| Target | Specification or goal | Result | Run |
|---|---|---|---|
| Whole sign-off, both modes at SS, TT and FF | `SIGNOFF PASS` | `SIGNOFF PASS zvt_eco_peak: 31 passed`; not applicable: antenna, levels, record | T17 |
| Core clock, setup at SS, `func` | 941 ps, WNS at least 0 | +10.2 ps (TT +178.8, FF +263.1), as release 1.0 | T17 sign-off |
| Hold, every mode and corner | no violation | +3.8 ps at the least (FF, both modes); +12.2 ps at SS | T17 sign-off |
| DRC, LVS, routing | clean, no class beyond a stock block's | DRC 0 markers, LVS and routing PASS (SRAMs as black boxes) | T17 sign-off |
| Cells added | at most 8 (goal) | 8 | T17 `frozen` |
| Cells removed, resized, moved | none (goals) | 0, 0, 0 | T17 `frozen` |
| Nets rerouted | at most 40 (goal) | 40 | T17 `frozen` |
| Release 1.0 kept | ports, pins, pin order, outline, clock tree, placement | 0 changes to each | T17 `frozen` |
| Equivalence | final netlist equal to the patched RTL | PASS against the patched RTL and its synthesis (51,379 cells) | T17 sign-off |
| Static IR drop | at most 3% | 1.06% (7.42 mV) on VDD, 1.10% (7.67 mV) on VSS | T17 sign-off |
| Power | reported | 84.7 mW at TT on the workload | T17 sign-off |
| Own checks | utilization, SLVT share, slices, scan, four-state reset | four pass: 3.28% SLVT of 59,326 cells, slices within 0.054 um, eight chains shift, no unknown output; utilization open at 55.9% (listed miss) | T17, `make eco-peak-signoff` |
| Gate-level bench | every run on the synthesized and the final netlist | 24 of 24 | T17 sign-off |
| Mutants caught | 85% of 30, 70% of 20 in control | 100%, 85% (17 of 20) | T17 sign-off |
| Coverage | 90% of lines and branches | 100% lines, 99.7% branches | T17 sign-off |
| Views | LEF and pin table equal release 1.0's | LEF and pin table equal; the twelve models equal to `views/eco_peak/` | T17 `rebuilt` |

What changed for the top is given in the integration notes, section 12: the
meaning of `no_peak`, and the twelve timing models of release 1.1 in
`views/eco_peak/`. The abstract, the pin table, the outline, the power grid
and the port timing are release 1.0's.

On T15's build and again on T17's, `signoff run --release` gave `SIGNOFF
PASS zvt: 31 passed` and `SIGNOFF PASS zvt_eco_peak: 32 passed`
(runs/eco_peak.rst, section 4; runs/defects.rst). Release 1.1 was commit
fd769b1, and its sources carry the assertion patches since commit f4200aa,
which changed no cell or wire of its layout.

Open at release 1.1: the items of release 1.0 above, and

- `eco/eco_peak.tcl` repeats steps of `flow/eco.tcl` (extraction, wire
  removal, guides, routing), which stays as release 1.0 built it.
- No drawn mutant falls on the changed line. The configuration holds one
  variant of it as a fault (`tests/faults/one_vote_peak.patch`, a one-vote bin
  kept as a peak), which the bench must catch in every whole sign-off.
- Side A's count bits now run 35 to 47 um to the new gates next to the
  report register, with over 550 ps of setup slack.

### Release 1.2 (in progress)

Release 1.2 adds groups of tied-off spare cells (NAND2, NOR2, inverters,
AOI21, OAI21, AO21, XOR2, XNOR2, a buffer and two scan flip-flops, with a
tie cell) to release 1.1's routed layout, so that a later fix can be made in
metal alone. The function is release 1.1's. The specification (section 7.5)
derives the mix, the number and the 20 um reach, and the integration notes
(section 13) say how a metal-only change uses the spares.
`eco/spare.tcl`, with the procedures it shares with later ECO scripts in
`eco/eco_lib.tcl`, places 49 groups (735 cells, 1.24% of the placed cells)
on release 1.1's final database with no other cell moved, but the 49 tie
nets do not route with every existing wire kept: detailed routing stood at
268 violations, M2 shorts against existing wires, and stopped (run S2,
runs/spare.rst). Release 1.2 therefore has no routed database, views or
sign-off yet, and `make signoff` fails at its stage after signing off
releases 1.0 and 1.1.

Ready for it and committed: the sign-off configuration
`signoff/zvt_spare.toml` (release 1.1's design, bench and synthesis,
`[frozen]` on release 1.1's database; its goals are still 0 and must be set
from the script's figures), the own check `scripts/spare_coverage.tcl`
(reach, ties, open outputs, no spare in a chain or on the clock tree, no
spare in a halo or on a slice site), which failed as it must on a copy of a
placed prototype with one group removed, in a trial of the configuration's
fault (`make own-checks-faults` holds the same fault but needs release 1.2's
database, so it was not run), and the make targets `spare`, `spare-views`, `spare-pictures`,
`spare-views-update` and `spare-signoff`.

On a slower machine, run T16 built releases 1.0 and 1.1 again from an empty
folder, and their sign-offs passed again with every own check
(`SIGNOFF PASS zvt: 31 passed` and `SIGNOFF PASS zvt_eco_peak: 32 passed`,
with the release 1.1 fault `tests/faults/one_vote_peak.patch` caught by the
bench).

The design is one flat level, so its sign-off timing is already flat.

## Use

The test command, which continuous integration runs on a clean checkout, is

    make ci

It checks the lock, the design description and the testbench on the RTL, the
mutants and coverage with `signoff`, runs the RTL assertions from random
register starts, builds the design through global placement, holds the
globally placed database to its constraints and floorplan targets, and runs
`signoff run --early` on it. It also applies release 1.1's patches to a
copy of the sources and runs the ECO's `lock`, `design` and `bench` checks
(`make eco-peak-bench`). With an empty `HOME` in a clean clone of commit
c3491d0 with an empty build folder, `.ci/run` passed in 1,118 s (19 minutes)
on an otherwise idle machine, and one of commit fd769b1 in 1,285 s (21
minutes) beside the detailed routing of T15. On the slower machine of T16,
one of commit c9c87fb passed in 1,697 s (28 minutes) beside a sign-off run,
and one of commit f4200aa in 951 s (16 minutes) beside the detailed routing
of T17. Single stages are `make synth`, `make floorplan`, `make place`,
`make cts`, `make route`, `make eco` and `make final` (to the GDS), and
`make gplace` stops at global placement; each keeps its database under
`build/flow/` and is rerun only when the content of its inputs changes.
`make pictures-final` draws the finished layout, `make clock-final` reports
the routed clock arrivals, and `make flow-timing` times the final database
in each mode at both corners on the flow's own extraction.

`make signoff` runs outside CI, one release after the other, and fails if
any release fails. `make release-signoff` builds the level to GDS, ECO round
included, builds the hand-off views, runs `signoff run` on it in both modes
at SS, TT and FF, runs the own checks (`make own-checks`: starting
utilization, SLVT share, sliced register displacement, scan shift through
every chain and the four-state reset run on the final netlist), and writes
`build/signoff/summary_zvt.txt`. An own check that misses at the figure that
signoff/pending lists for it reports OPEN and does not fail the target, and
the summary says so; any other figure fails, as does a listed row under which
the check passes. The floorplan check of CI treats starting utilization the
same way. `make eco-peak-signoff` then builds and
signs off release 1.1 on that database: the ECO script and the finishing
stage into `build/eco_peak/flow/`, the patched RTL's synthesis, the views,
`signoff run` of `signoff/zvt_eco_peak.toml` and the own checks on the ECO's
database (`build/signoff/summary_eco_peak.txt`). `make spare-signoff` does
the same for release 1.2 on release 1.1's database, with the spare coverage
check as a sixth own check (`build/signoff/summary_spare.txt`); its stage
does not yet finish. With `SIGNOFF_FLAGS=--record` it renews runs/signoff.csv,
which the `record` check compares the next run against. `make
own-checks-faults` shows each own check failing on a bad input. The time of
the whole run depends on the machine: T15 took 204 minutes on this one
(15 cores, detailed routing on 12 threads for 83 minutes), and one of
release 1.0 alone from a clean checkout of commit 1d157a8 on another machine
took 271 minutes, 155 of them in detailed routing on 12 threads.

The ECO's steps also run alone: `make eco-peak-src` (the patched copy),
`make eco-peak-bench` (its bench, as in CI), `make eco-peak-synth`, `make
eco-peak` (the ECO and the finishing stage to GDS), `make eco-peak-views`,
`make eco-peak-views-update` (copies its models into `views/eco_peak/`) and
`make eco-peak-pictures`.

`make views` builds the hand-off views from the final database into
`build/views/` (GDS, LEF, a late and an early timing model for each mode and
corner, netlists, SPEF and SDC) and fails when the routed pins differ from the committed pin
table. `make views-update` copies the LEF, the models and the pin table into
`views/`, which sign-off holds equal to each new build. `make views-check`
times the block through its models and compares each port with the routed
block, and `make views-check-fault` shows that check failing on bad models.
The integration notes (doc/integration.rst) tell the top how to use them.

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
| `views/` | hand-off views kept with the sources: LEF, timing models, pin table (generated by `make views`); release 1.1's models in `views/eco_peak/` |
| `eco/` | release 1.1: patches of the RTL, model and bench, the ECO script and the ECO's design description; release 1.2: the spare script; procedures shared by later ECO scripts |
| `runs/` | table of runs and the record of each deciding run |
