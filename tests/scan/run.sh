#!/usr/bin/env bash
# Scan shift flush of the gate-level netlist

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cell_dir=$flow_home/platforms/asap7/verilog/stdcell
netlist=$root/build/flow/results/asap7/rru/base/6_final.v
odb=
break_chain=
jobs=3
start=$SECONDS

fail() {
  echo "scan: $1"
  echo "SCAN FLUSH FAIL"
  exit 1
}

# read the options
while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || fail "option $1 needs a value"
  case $1 in
    --netlist) netlist=$(realpath -ms "$2") ;;
    --odb) odb=$(realpath -ms "$2") ;;
    --break) break_chain=$2 ;;
    --jobs) jobs=$2 ;;
    *) fail "unknown option $1" ;;
  esac
  shift 2
done
[[ "$jobs" =~ ^[1-8]$ ]] || fail "--jobs takes 1 to 8"
[ -n "$odb" ] || [ -f "$netlist" ] || fail "no netlist at $netlist"

# pick the work folder
if [ -n "$odb" ]; then
  name=$(basename "$odb" .odb)
else
  name=$(basename "$netlist" .v)
fi
[ -z "$break_chain" ] || name=${name}_break$break_chain
work=$root/build/scan/$name
mkdir -p "$work" || fail "cannot make $work"
for output in netlist.v broken.v; do
  [ "$(realpath -m "$netlist")" != "$(realpath -m "$work/$output")" ] || fail "$netlist would be overwritten, copy it elsewhere"
done
rm -f "$work"/{netlist.v,broken.v,scan_flops.v,scan_flush_tb.sv,flush.vvp,compile.log} "$work"/sim_*

# Write the netlist of a placed database, without its tap cells
if [ -n "$odb" ]; then
  [ -f "$odb" ] || fail "no database at $odb"
  netlist=$work/$(basename "$odb" .odb).v
  rm -f "$netlist"
  echo "scan: writing $netlist from $odb"
  SCAN_ODB=$odb SCAN_NETLIST=$netlist openroad -no_init -no_splash -exit "$root/tests/scan/netlist.tcl" \
    > "$work/netlist.log" 2>&1
  status=$?
  cat "$work/netlist.log"
  [ "$status" = 0 ] && [ -s "$netlist" ] || fail "openroad could not write the netlist"
fi
[ -f "$netlist" ] || fail "no netlist at $netlist"

# check the cell models
models=(
  "$cell_dir/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  "$cell_dir/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
  "$cell_dir/asap7sc7p5t_AO_RVT_TT_201020.v"
  "$cell_dir/asap7sc7p5t_OA_RVT_TT_201020.v"
  "$cell_dir/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
  "$cell_dir/empty.v"
  "$root/sim/fakeram_32x46.v"
)
for file in "${models[@]}"; do
  [ -f "$file" ] || fail "missing cell model $file"
done

# trace the chains and write the bench
options=(--netlist "$netlist" --out "$work" --models "${models[@]}")
[ -z "$break_chain" ] || options+=(--break-chain "$break_chain")
python3 "$root/tests/scan/scan_flush.py" "${options[@]}" || fail "the chains of $netlist do not trace"

# compile
echo "scan: compiling with iverilog"
iverilog -g2012 -s scan_flush_tb -o "$work/flush.vvp" \
  "$work/scan_flush_tb.sv" "$root/tests/scan/scan_chain_check.sv" \
  "$work/netlist.v" "$work/scan_flops.v" "${models[@]}" > "$work/compile.log" 2>&1
compile_status=$?
# The kit's flop models draw a known notice on their edge-sensitive paths, left out here.
grep -v 'sorry: ifnone with an edge-sensitive path is not supported' "$work/compile.log" | awk '!seen[$0]++' | head -n 40
[ "$compile_status" = 0 ] || fail "iverilog could not compile the bench"

# Simulate the chains in groups, one simulator per group. Each run shifts
# its own chains and holds the others, which makes it quicker than one run
# of all eight.
echo "scan: shifting the chains at 100 MHz in $jobs runs"
for ((job = 0; job < jobs; job++)); do
  mask=0
  members=
  for ((chain = job; chain < 8; chain += jobs)); do
    mask=$((mask | 1 << chain))
    members+=" $chain"
  done
  echo "scan: run $job flushes chains$members"
  {
    stdbuf -oL timeout 1800 vvp -n "$work/flush.vvp" "+chains=$(printf %x $mask)" 2>&1
    echo $? > "$work/sim_$job.status"
  } | tee "$work/sim_$job.log" | grep --line-buffered '^scan:' &
done
wait

# check every run and every chain
failures=0
for ((job = 0; job < jobs; job++)); do
  status=$(cat "$work/sim_$job.status" 2> /dev/null)
  if [ "$status" != 0 ] || ! grep -qx 'SCAN FLUSH PASS' "$work/sim_$job.log"; then
    echo "scan: run $job did not pass, its simulator ended with status ${status:-unknown}"
    grep -v '^scan:' "$work/sim_$job.log"
    failures=$((failures + 1))
  fi
done
[ "$failures" = 0 ] || fail "$failures of $jobs runs failed"
passed=$(cat "$work"/sim_*.log | grep -c ', pass$')
[ "$passed" = 8 ] || fail "$passed of 8 chains reported a pass"
echo "scan: all 8 chains flushed in $((SECONDS - start)) s"
echo "SCAN FLUSH PASS"
