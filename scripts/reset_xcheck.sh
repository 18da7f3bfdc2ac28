#!/usr/bin/env bash
# ==============================================================================
# reset_xcheck.sh  Four-state simulation of control outputs after reset
# ==============================================================================

set -u

design=${1:-netlist}
database=${ZVT_ODB:-build/flow/results/asap7/zvt/base/3_place.odb}
clock_gate=${ZVT_ICG_MODEL:-scripts/icg_model.v}
work=${ZVT_OWN_DIR:-build/own}/reset_$design

fail() {
  printf '%-4s  %-12s  %s\n' FAIL "$1" "$2"
  exit 1
}

# Inputs and tools
[ -f scripts/reset_xcheck_tb.sv ] || fail reset_xcheck "no file scripts/reset_xcheck_tb.sv"
for tool in iverilog vvp; do
  command -v $tool > /dev/null || fail reset_xcheck "no tool $tool"
done
mkdir -p $work

# Design under test
# The RTL takes the latch model of the clock gate, the netlist the kit's cells.
case $design in
  netlist)
    command -v openroad > /dev/null || fail reset_xcheck "no tool openroad"
    scripts/sim_models.sh $work/models "$database" 2> $work/models.log \
      || fail reset_xcheck "$(tail -1 $work/models.log)"
    sources=(-c $work/models/netlist.f)
    ;;
  rtl)
    [ -f "$clock_gate" ] || fail reset_xcheck "no file $clock_gate"
    ls rtl/*.sv > /dev/null 2>&1 || fail reset_xcheck "no RTL in rtl/"
    scripts/sim_models.sh $work/models 2> $work/models.log \
      || fail reset_xcheck "$(tail -1 $work/models.log)"
    sources=(rtl/*.sv "$clock_gate" $work/models/fakeram_256x64.v $work/models/fakeram_256x128.v)
    ;;
  *)
    fail reset_xcheck "design $design is neither netlist nor rtl"
    ;;
esac

# Simulation
iverilog -g2012 -o $work/reset_xcheck.vvp -s reset_xcheck_tb \
  scripts/reset_xcheck_tb.sv "${sources[@]}" > $work/compile.log 2>&1 \
  || fail reset_xcheck "compile failed, see $work/compile.log"
vvp -n $work/reset_xcheck.vvp > $work/simulation.log 2>&1 \
  || fail reset_xcheck "simulation failed, see $work/simulation.log"

# Verdict per output, then for the check
# A data output is checked only while its valid is high, and an output that
# was never checked fails, because the run then shows nothing about it.
awk -v design="$design" '
  $1 == "XCHECK" {
    seen++
    status = ($3 > 0 && $4 == 0) ? "PASS" : "FAIL"
    if (status == "FAIL") {
      failed = 1
      wrong = wrong (wrong == "" ? "" : ", ") $2
    }
    if ($3 > cycles) cycles = $3
    printf "%-4s  xcheck_%-10s  %d samples, %d unknown", status, $2, $3, $4
    if ($4 > 0) printf ", first at cycle %d after release", $5
    printf "\n"
  }
  END {
    if (seen != 6) {
      failed = 1
      wrong = wrong (wrong == "" ? "" : ", ") (6 - seen) " not reported"
    }
    if (failed) {
      printf "FAIL  reset_xcheck  %s, unknown or unchecked after reset: %s\n", design, wrong
    } else {
      printf "PASS  reset_xcheck  %s, 6 control and data outputs known over %d cycles after reset\n", design, cycles
    }
    exit failed
  }' $work/simulation.log
