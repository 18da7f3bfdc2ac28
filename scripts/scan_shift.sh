#!/usr/bin/env bash
# ==============================================================================
# scan_shift.sh  Scan shift simulation of a database's netlist
# ==============================================================================

set -u

database=${ZVT_ODB:-build/flow/results/asap7/zvt/base/3_place.odb}
chains_report=${ZVT_SCAN_REPORT:-build/flow/reports/asap7/zvt/base/scan_chains.rpt}
work=${ZVT_OWN_DIR:-build/own}/scan

fail() {
  printf '%-4s  %-10s  %s\n' FAIL "$1" "$2"
  exit 1
}

# Inputs and tools
for file in "$database" "$chains_report"; do
  [ -f "$file" ] || fail scan_shift "no file $file"
done
for tool in openroad iverilog vvp; do
  command -v $tool > /dev/null || fail scan_shift "no tool $tool"
done
mkdir -p $work

# Chains as stitched
awk '$1 ~ /^[0-9]+$/ && $2 ~ /clk$/ && $3 ~ /^[0-9]+$/ { print $1, $3, ($4 == "yes") }' \
  "$chains_report" > $work/chains.expected
[ "$(wc -l < $work/chains.expected)" -eq 8 ] \
  || fail scan_shift "$chains_report lists $(wc -l < $work/chains.expected) chains, not 8"
longest=$(sort -k2 -n $work/chains.expected | tail -1 | cut -d' ' -f2)

# Netlist of the database
scripts/sim_models.sh $work/netlist "$database" 2> $work/netlist.log \
  || fail scan_shift "$(tail -1 $work/netlist.log)"

# Simulation
# Timing checks stay off: Icarus then copies each delayed signal of a model
# from its pin.
iverilog -g2012 -o $work/scan_shift.vvp -s scan_shift_tb -P scan_shift_tb.CYCLES=$((longest + 256)) \
  scripts/scan_shift_tb.v -c $work/netlist/netlist.f > $work/compile.log 2>&1 \
  || fail scan_shift "compile failed, see $work/compile.log"
vvp -n $work/scan_shift.vvp > $work/simulation.log 2>&1 \
  || fail scan_shift "simulation failed, see $work/simulation.log"

# Verdict per chain, then for the check
awk -v report="$chains_report" '
  FNR == NR { length_of[$1] = $2; inverts_of[$1] = $3; next }
  $1 == "CHAIN" {
    chain = $2; seen[chain] = 1
    status = ($4 == length_of[chain] && $6 == inverts_of[chain] && $8 == 0 && $10 > 0) ? "PASS" : "FAIL"
    if (status == "PASS") passed++
    else failed = 1
    if ($4 >= 0 && (shortest == "" || $4 < shortest)) shortest = $4
    if ($4 > longest) longest = $4
    printf "%-4s  scan_chain_%d  length %d (report %d), inverts %s (report %s), %d of %d bits wrong\n", \
      status, chain, $4, length_of[chain], ($6 == 1 ? "yes" : "no"), (inverts_of[chain] == 1 ? "yes" : "no"), $8, $10
  }
  END {
    for (chain in length_of) {
      planned++
      if (!(chain in seen)) {
        printf "FAIL  scan_chain_%d  no result from the simulation\n", chain
        failed = 1
      }
    }
    printf "%-4s  scan_shift    %d of %d chains shift as stitched, %d to %d flops\n", \
      (failed ? "FAIL" : "PASS"), passed, planned, shortest, longest
    exit failed
  }' $work/chains.expected $work/simulation.log
