#!/usr/bin/env bash
# ==============================================================================
# reset_xcheck.sh  Four-state RTL simulation of control outputs after reset
# ==============================================================================

set -u

flow_home=${FLOW_HOME:-/opt/orfs/flow}
rams=$flow_home/platforms/asap7/verilog
clock_gate=${ZVT_ICG_MODEL:-scripts/icg_model.v}
work=build/own/reset

fail() {
  printf '%-4s  %-12s  %s\n' FAIL "$1" "$2"
  exit 1
}

# Inputs and tools
for file in "$clock_gate" scripts/reset_xcheck_tb.sv "$rams/fakeram_256x64.v" "$rams/fakeram_256x128.v"; do
  [ -f "$file" ] || fail reset_xcheck "no file $file"
done
ls rtl/*.sv > /dev/null 2>&1 || fail reset_xcheck "no RTL in rtl/"
for tool in iverilog vvp; do
  command -v $tool > /dev/null || fail reset_xcheck "no tool $tool"
done
mkdir -p $work

# Icarus cannot parse the path delay of the fakeram models, so a copy in the
# work folder drops their specify block. The kit's models also OR each write
# into the old word, which with unknown start contents makes every stored word
# unknown; the copy writes the word as the macro does.
for ram in fakeram_256x64 fakeram_256x128; do
  sed -e '/^ *specify/,/^ *endspecify/d' \
      -e 's/<= *(wd_in) *| *(mem\[addr_in\]) *;/<= wd_in;/' \
      $rams/$ram.v > $work/$ram.v
  grep -q '<= wd_in;' $work/$ram.v \
    || fail reset_xcheck "could not correct the write of $ram"
done

# Simulation
iverilog -g2012 -o $work/reset_xcheck.vvp -s reset_xcheck_tb \
  scripts/reset_xcheck_tb.sv rtl/*.sv "$clock_gate" $work/fakeram_256x64.v $work/fakeram_256x128.v \
  > $work/compile.log 2>&1 \
  || fail reset_xcheck "compile failed, see $work/compile.log"
vvp -n $work/reset_xcheck.vvp > $work/simulation.log 2>&1 \
  || fail reset_xcheck "simulation failed, see $work/simulation.log"

# Verdict per output
# A data output is checked only while its valid is high, and an output that
# was never checked fails, because the run then shows nothing about it.
awk '
  $1 == "XCHECK" {
    seen++
    status = ($3 > 0 && $4 == 0) ? "PASS" : "FAIL"
    if (status == "FAIL") failed = 1
    printf "%-4s  xcheck_%-10s  %d samples, %d unknown", status, $2, $3, $4
    if ($4 > 0) printf ", first at cycle %d after release", $5
    printf "\n"
  }
  END {
    if (seen != 6) {
      printf "FAIL  reset_xcheck       %d of 6 outputs reported\n", seen
      failed = 1
    }
    exit failed
  }' $work/simulation.log
