#!/usr/bin/env bash
# ==============================================================================
# startup_random.sh  RTL assertions from random register starts
# ==============================================================================

set -u

mode=${1:-guarded}
seeds=${ZVT_STARTUP_SEEDS:-20}
work=${ZVT_OWN_DIR:-build/own}/startup_$mode

fail() {
  printf '%-4s  %-14s  %s\n' FAIL startup_random "$1"
  exit 1
}

# Inputs and tools
for file in scripts/startup_random_tb.sv scripts/icg_model.v; do
  [ -f $file ] || fail "no file $file"
done
ls rtl/*.sv > /dev/null 2>&1 || fail "no RTL in rtl/"
for tool in verilator timeout; do
  command -v $tool > /dev/null || fail "no tool $tool"
done
rm -rf $work
mkdir -p $work
scripts/sim_models.sh $work/models 2> $work/models.log \
  || fail "$(tail -1 $work/models.log)"

# Assertions
# The unguarded run leaves the design's assertions on from time 0, before reset
# is known, so the check must then fail.
case $mode in
  guarded)
    plusargs=()
    ;;
  unguarded)
    plusargs=(+assert_from_start)
    ;;
  *)
    fail "mode $mode is neither guarded nor unguarded"
    ;;
esac

# Build
# Files without a timescale take 1 ps, so an assertion message gives the edge
# exactly, and the RTL comes first so the models' timescales do not reach it.
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --timescale 1ps/1ps --x-initial unique --x-assign unique \
  --Mdir $work/obj --top-module startup_random_tb -o startup_random \
  rtl/*.sv $work/models/fakeram_256x64.v $work/models/fakeram_256x128.v \
  scripts/icg_model.v scripts/startup_random_tb.sv > $work/build.log 2>&1 \
  || fail "$mode, build failed, see $work/build.log"

# Runs
# Every register and memory starts from the seed's random values.
for seed in $(seq 1 $seeds); do
  timeout 120 $work/obj/startup_random +verilator+rand+reset+2 +verilator+seed+$seed \
    +verilator+error+limit+1000 "${plusargs[@]}" > $work/seed_$seed.log 2>&1
  echo "exit $?" >> $work/seed_$seed.log
done

# Verdict per seed, then for the check
# Edge N is at 470 ps + (N - 1) x 941 ps. A run passes with exit 0, its
# closing line, a decision after release, no error and, when guarded, the
# assertions turned on.
for seed in $(seq 1 $seeds); do
  awk -v seed=$seed -v mode=$mode '
    /^\[[0-9]+ ps\] %Error: .*Assertion failed/ {
      time = substr($1, 2) + 0
      edge = int((time - 470) / 941) + 1
      place = $4
      sub(/:$/, "", place)
      if (!(place in first)) {
        first[place] = edge
        order[++places] = place
      }
      last[place] = edge
      asserted++
      next
    }
    /%Error|STARTUP FAIL/ { other = other (other == "" ? "" : "; ") $0 }
    /^STARTUP DONE$/ { done = 1 }
    /^STARTUP assertions on from edge / { enabled = 1 }
    /^exit / { code = $2 }
    END {
      if (mode == "unguarded") enabled = 1
      if (asserted == 0 && other == "" && done && enabled && code == 0) {
        printf "PASS  seed %-3d  no assertion failed\n", seed
        exit 0
      }
      printf "FAIL  seed %-3d  exit %s", seed, code
      for (i = 1; i <= places; i++) {
        place = order[i]
        if (first[place] == last[place]) printf ", %s at edge %d", place, first[place]
        else printf ", %s at edges %d to %d", place, first[place], last[place]
      }
      if (other != "") printf ", %s", other
      if (!done) printf ", no closing line"
      if (!enabled) printf ", assertions never turned on"
      printf "\n"
      exit 1
    }' $work/seed_$seed.log
done > $work/seeds.txt
cat $work/seeds.txt

passed=$(grep -c '^PASS' $work/seeds.txt)
release=$(grep -m 1 -o 'released before edge [0-9]*' $work/seed_1.log)
enabled=$(grep -m 1 -o 'on from edge [0-9]*' $work/seed_1.log)
if [ "$passed" -ne "$seeds" ]; then
  asserted=$(grep -c -E ' at edges? [0-9]' $work/seeds.txt)
  fail "$mode, $((seeds - passed)) of $seeds seeds fail, $asserted with a failed assertion"
fi
printf '%-4s  %-14s  %s\n' PASS startup_random "$mode, $seeds of $seeds seeds pass, assertions ${enabled:-on from time 0}, resets $release"
