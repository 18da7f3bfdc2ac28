#!/usr/bin/env bash
# ==============================================================================
# scan_shift.sh  Scan shift simulation of the placed netlist
# ==============================================================================

set -u

database=${ZVT_ODB:-build/flow/results/asap7/zvt/base/3_place.odb}
chains_report=${ZVT_SCAN_REPORT:-build/flow/reports/asap7/zvt/base/scan_chains.rpt}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
work=build/own/scan
cells=$flow_home/platforms/asap7/verilog/stdcell
rams=$flow_home/platforms/asap7/verilog

fail() {
  printf '%-4s  %-10s  %s\n' FAIL "$1" "$2"
  exit 1
}

# Inputs and tools
for file in "$database" "$chains_report" "$rams/fakeram_256x64.v" "$rams/fakeram_256x128.v"; do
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
cat > $work/write_netlist.tcl <<TCL
read_db $database
write_verilog $work/zvt.v
TCL
openroad -no_splash -threads 4 -exit $work/write_netlist.tcl > $work/write_netlist.log 2>&1 \
  || fail scan_shift "write_verilog failed, see $work/write_netlist.log"

# The kit models only the RVT flavour, and the flavours share their logic.
# Tap cells have no model and no pins.
sed -E -e '/^ *TAPCELL_ASAP7_75t_[A-Z]+ [^ ]+ \(\);$/d' -e 's/_ASAP7_75t_(SL|L) /_ASAP7_75t_R /' \
  $work/zvt.v > $work/zvt_rvt.v

# Icarus cannot parse the path delay of the fakeram models, so a copy in the
# work folder drops their specify block.
for ram in fakeram_256x64 fakeram_256x128; do
  sed '/^ *specify/,/^ *endspecify/d' $rams/$ram.v > $work/$ram.v
done

# Simulation
# Timing checks stay off: Icarus then copies each delayed signal of a model
# from its pin, and the shift is checked at zero delay.
iverilog -g2012 -o $work/scan_shift.vvp -s scan_shift_tb -P scan_shift_tb.CYCLES=$((longest + 256)) \
  scripts/scan_shift_tb.v $work/zvt_rvt.v $work/fakeram_256x64.v $work/fakeram_256x128.v \
  $cells/asap7sc7p5t_AO_RVT_TT_201020.v $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  $cells/asap7sc7p5t_OA_RVT_TT_201020.v $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  $cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v > $work/compile.log 2>&1 \
  || fail scan_shift "compile failed, see $work/compile.log"
vvp -n $work/scan_shift.vvp > $work/simulation.log 2>&1 \
  || fail scan_shift "simulation failed, see $work/simulation.log"

# Verdict per chain
awk -v report="$chains_report" '
  FNR == NR { length_of[$1] = $2; inverts_of[$1] = $3; next }
  $1 == "CHAIN" {
    chain = $2; seen[chain] = 1
    status = ($4 == length_of[chain] && $6 == inverts_of[chain] && $8 == 0 && $10 > 0) ? "PASS" : "FAIL"
    if (status == "FAIL") failed = 1
    printf "%-4s  scan_chain_%d  length %d (report %d), inverts %s (report %s), %d of %d bits wrong\n", \
      status, chain, $4, length_of[chain], ($6 == 1 ? "yes" : "no"), (inverts_of[chain] == 1 ? "yes" : "no"), $8, $10
  }
  END {
    for (chain in length_of) {
      if (!(chain in seen)) {
        printf "FAIL  scan_chain_%d  no result from the simulation\n", chain
        failed = 1
      }
    }
    exit failed
  }' $work/chains.expected $work/simulation.log
