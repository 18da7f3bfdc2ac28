#!/usr/bin/env bash
# ==============================================================================
# sim_models.sh  Kit models and database netlist for Icarus
# ==============================================================================

set -u

work=$1
database=${2:-}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cells=$flow_home/platforms/asap7/verilog/stdcell
rams=$flow_home/platforms/asap7/verilog

fail() {
  echo "$1" >&2
  exit 1
}

for file in $rams/fakeram_256x64.v $rams/fakeram_256x128.v $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v \
            $cells/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v; do
  [ -f "$file" ] || fail "no file $file"
done
mkdir -p "$work"

# SRAM models
# Icarus cannot parse the path delay of the fakeram models, so the copies drop
# their specify block. The kit's models also OR each write into the old word,
# which with unknown start contents makes every stored word unknown; the
# copies write the word as the macro does.
for ram in fakeram_256x64 fakeram_256x128; do
  sed -e '/^ *specify/,/^ *endspecify/d' \
      -e 's/<= *(wd_in) *| *(mem\[addr_in\]) *;/<= wd_in;/' \
      "$rams/$ram.v" > "$work/$ram.v"
  grep -q '<= wd_in;' "$work/$ram.v" \
    || fail "could not correct the write of $ram"
done
if [ -z "$database" ]; then
  exit 0
fi
[ -f "$database" ] || fail "no file $database"

# Flop outputs one step after the clock
# Every cell model is zero-delay, so a flop on a deeper branch of the clock
# tree could otherwise sample a value that changed at the same edge.
sed -E 's/^([[:space:]]*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #(0.01) (\2, \3);/' \
  $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v > "$work/cells_seq.v"
[ "$(grep -c 'buf #(0.01)' "$work/cells_seq.v")" -gt 0 ] \
  || fail "no flop output found to delay in the sequential models"

# Netlist
# Taps, fillers, decaps, end caps and antenna diodes have neither logic nor a
# model, so they are left out by their LEF class.
cat > "$work/write_netlist.tcl" <<'TCL'
read_db $::env(ZVT_SIM_ODB)
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set class  [$master getType]
  if {$class in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $class]} {
    dict incr physical [$master getName]
  }
}
write_verilog -remove_cells [dict keys $physical] $::env(ZVT_SIM_NETLIST)
dict for {name count} $physical {
  puts "left out: $count $name"
}
TCL
ZVT_SIM_ODB=$database ZVT_SIM_NETLIST=$work/zvt_database.v \
  openroad -no_splash -threads 4 -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
  || fail "write_verilog failed, see $work/write_netlist.log"

# The kit models only the RVT flavour, and the flavours share their logic.
sed -E 's/_ASAP7_75t_(SL|L) /_ASAP7_75t_R /' "$work/zvt_database.v" > "$work/zvt.v"

# Sources for iverilog -c
{
  echo "$work/zvt.v"
  echo "$work/cells_seq.v"
  echo "$work/fakeram_256x64.v"
  echo "$work/fakeram_256x128.v"
  for group in AO INVBUF OA SIMPLE; do
    echo "$cells/asap7sc7p5t_${group}_RVT_TT_201020.v"
  done
} > "$work/netlist.f"
