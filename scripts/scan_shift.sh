#!/usr/bin/env bash
# Scan shift simulation of a level
set -uo pipefail
cd "$(dirname "$0")/.."

usage="usage: scan_shift.sh LEVEL DB REPORT OUT_DIR [PARTITION_DIR]"
level=${1:?$usage}
database=${2:?$usage}
report=${3:?$usage}
out=${4:?$usage}
partition=${5:-}
netlist=${SCAN_NETLIST:-}
simulator=${SCAN_SIMULATOR:-icarus}
mkdir -p "$out"

fail() {
  echo "scan_shift: FAIL, $*"
  exit 1
}

# check the tools and inputs
case $simulator in
  icarus) simulator_tools="iverilog vvp" ;;
  verilator) simulator_tools="verilator yosys make c++" ;;
  *) fail "unknown simulator $simulator" ;;
esac
for tool in openroad python3 timeout $simulator_tools; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
[ -f "$database" ] || fail "no database $database"
[ -f "$report" ] || fail "no scan chain report $report"
[ -z "$netlist" ] || [ -f "$netlist" ] || fail "no netlist $netlist"
[ -n "${FLOW_HOME:-}" ] && [ -d "$FLOW_HOME/platforms/asap7" ] || fail "FLOW_HOME has no ASAP7 platform"
echo "scan_shift: $level from $database${netlist:+ and $netlist}, $simulator"

# Trace a copy, since the database may belong to another run.
cp "$database" "$out/input.odb" || fail "cannot copy $database"
echo "scan_shift: tracing the chains of $level"
start=$SECONDS
LEVEL=$level DB=$out/input.odb NETLIST=$out/database.v CHAINS=$out/chains.txt \
  openroad -no_init -no_splash -exit -threads 1 scripts/scan_chains.tcl > "$out/chains.log" 2>&1
status=$?
grep "^scan_chains:" "$out/chains.log"
[ "$status" -eq 0 ] || fail "tracing ended with status $status, see $out/chains.log"
echo "scan_shift: traced in $((SECONDS - start)) s"

# simulate the given netlist, or else the one written from the database
bench_options=()
if [ -n "$netlist" ]; then
  cp "$netlist" "$out/$level.v" || fail "cannot copy $netlist"
  bench_options+=(--reference-netlist "$out/database.v")
else
  cp "$out/database.v" "$out/$level.v"
fi
cp "$report" "$out/report.rpt"

# join the partition's netlist and chains at the top
netlists=("$out/$level.v")
if [ -n "$partition" ]; then
  [ -f "$partition/qbm_port.v" ] && [ -f "$partition/chains.txt" ] && [ -f "$partition/report.rpt" ] \
    || fail "no partition netlist, chain table or report in $partition"
  netlists+=("$partition/qbm_port.v")
  bench_options+=(--block-chains "$partition/chains.txt" --block-report "$partition/report.rpt")
fi
[ "$simulator" = verilator ] && bench_options+=(--two-state)

# check the chains against the report and write the testbench
# shellcheck disable=SC2086
python3 scripts/scan_shift_bench.py --top "$level" --netlist "$out/$level.v" --chains "$out/chains.txt" \
  --report "$out/report.rpt" "${bench_options[@]}" ${SCAN_BENCH_OPTIONS:-} --out "$out" \
  || fail "the chain checks failed or the testbench could not be written"

# A partition traced for the top stops here.
if [ "${SCAN_SHIFT_TRACE_ONLY:-0}" = 1 ]; then
  echo "scan_shift: chains traced and checked, no shift run"
  exit 0
fi

# gather the cell and macro models
python3 scripts/scan_cells.py --simulator "$simulator" --platform "$FLOW_HOME/platforms/asap7" \
  --netlists "${netlists[@]}" --output "$out/cells.v" || fail "no cell models"
models=()
grep -q "^ *fakeram_256x128 " "${netlists[@]}" && models+=(models/fakeram_256x128.v)
grep -q "^ *fakeregfile_128x64 " "${netlists[@]}" && models+=(models/fakeregfile_128x64.v)

# compile
compile_limit=${SCAN_COMPILE_TIMEOUT:-3600}
start=$SECONDS
if [ "$simulator" = icarus ]; then
  echo "scan_shift: compiling with Icarus"
  timeout "$compile_limit" iverilog -g2012 -o "$out/scan_shift.vvp" -s scan_shift_tb "$out/scan_shift_tb.sv" \
    "${netlists[@]}" "$out/cells.v" "${models[@]}" > "$out/compile.log" 2>&1
  status=$?
  grep -v "sorry: ifnone" "$out/compile.log" | head -20
  run=(vvp -n "$out/scan_shift.vvp")
else
  echo "scan_shift: compiling with Verilator"
  rm -rf "$out/obj"
  # Skip the data-flow optimizer and build the model without optimization.
  # The shift itself takes seconds, and both cost minutes at the top.
  timeout "$compile_limit" verilator --binary --timing -j 1 -fno-dfg -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" --stats \
    --x-initial unique -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/10ps --top-module scan_shift_tb -Mdir "$out/obj" \
    "$out/scan_shift_tb.sv" "${netlists[@]}" "$out/cells.v" "${models[@]}" > "$out/compile.log" 2>&1
  status=$?
  grep -E "^%(Error|Warning)" "$out/compile.log" | sed 's/:.*//' | sort | uniq -c | sed 's/^/scan_shift: verilator /'
  grep -E "^%Error" "$out/compile.log" | head -10
  run=("$out/obj/Vscan_shift_tb" "+verilator+rand+reset+2" "+verilator+seed+${SCAN_SHIFT_SEED:-1}")
fi
[ "$status" -ne 124 ] || fail "the compile timed out after $compile_limit s"
[ "$status" -eq 0 ] || fail "$simulator could not compile the netlist, see $out/compile.log"
echo "scan_shift: compiled in $((SECONDS - start)) s"

# shift
echo "scan_shift: shifting"
start=$SECONDS
timeout "${SCAN_SHIFT_TIMEOUT:-3000}" "${run[@]}" 2>&1 | tee "$out/sim.log"
status=${PIPESTATUS[0]}
echo "scan_shift: simulated in $((SECONDS - start)) s"
[ "$status" -eq 124 ] && fail "the simulation timed out after ${SCAN_SHIFT_TIMEOUT:-3000} s"
[ "$status" -eq 0 ] || fail "the simulation ended with status $status"
grep -q "^scan_shift: PASS" "$out/sim.log" || fail "the shift did not return every pattern"
echo "scan_shift: PASS"
