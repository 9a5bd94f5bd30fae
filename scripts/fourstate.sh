#!/usr/bin/env bash
# Four-state reset simulation of the top
set -euo pipefail
cd "$(dirname "$0")/.."

out=${1:?usage: fourstate.sh OUT_DIR [NETLIST]}
netlist=${2:-}
mkdir -p "$out"

fail() {
  echo "fourstate: FAIL, $*"
  exit 1
}

# check the tools
for tool in yosys iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done

# Convert the RTL with the hierarchy kept. read_slang writes one module for
# each instance, so equal modules are merged afterwards.
if [ -z "$netlist" ]; then
  netlist=$out/quillwort_bm.v
  files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
    || fail "cannot read the file list of design.json"
  echo "fourstate: converting the RTL with Yosys"
  start=$SECONDS

  # Rewrite $onehot0 in a copy of the RTL, since read_slang does not know it
  # and the assertions that use it are kept.
  rm -rf "$out/rtl"
  mkdir -p "$out/rtl"
  copies=""
  for file in $files; do
    sed 's/\$onehot0(\([A-Za-z_][A-Za-z0-9_]*\))/((\1 \& (\1 - 1'"'"'b1)) == '"'"'0)/g' "$file" > "$out/rtl/$(basename "$file")"
    copies="$copies $out/rtl/$(basename "$file")"
  done
  files=$copies
  yosys -q -l "$out/convert.log" -p "
    read_verilog -lib models/fakeram_256x128.v models/fakeregfile_128x64.v models/cells/ICGx1_ASAP7_75t_R.v
    read_slang --keep-hierarchy --top quillwort_bm $files
    hierarchy -top quillwort_bm
    proc
    bwmuxmap
    opt_clean
    write_verilog -noattr $out/quillwort_bm_instances.v" > /dev/null || fail "Yosys conversion failed, see $out/convert.log"
  python3 scripts/fourstate_dedupe.py "$out/quillwort_bm_instances.v" "$netlist" || fail "module merge failed"
  echo "fourstate: converted in $((SECONDS - start)) s"
fi
[ -s "$netlist" ] || fail "no netlist $netlist"
if [ "${FOURSTATE_CONVERT_ONLY:-0}" = 1 ]; then
  echo "fourstate: converted netlist written to $netlist, no simulation run"
  exit 0
fi

# Every register must start unknown, so the netlist may hold no initial value.
initial_values=$(grep -nE '^\s*initial\b|^\s*reg\b[^;]*=' "$netlist" | head -5 || true)
[ -z "$initial_values" ] || fail "the netlist gives registers an initial value: $initial_values"

echo "fourstate: compiling $netlist with Icarus"
start=$SECONDS
iverilog -g2012 -o "$out/fourstate.vvp" -s qbm_fourstate_tb \
  tb/fourstate/qbm_fourstate_tb.sv "$netlist" \
  models/fakeram_256x128.v models/fakeregfile_128x64.v models/cells/ICGx1_ASAP7_75t_R.v \
  > "$out/compile.log" 2>&1 || { tail -20 "$out/compile.log"; fail "Icarus could not compile the netlist"; }
echo "fourstate: compiled in $((SECONDS - start)) s"

echo "fourstate: simulating"
start=$SECONDS
set +e
timeout 900 vvp -n "$out/fourstate.vvp" 2>&1 | tee "$out/sim.log"
status=${PIPESTATUS[0]}
set -e
echo "fourstate: simulated in $((SECONDS - start)) s"
[ "$status" -ne 124 ] || fail "the simulation timed out after 900 s"
[ "$status" -eq 0 ] || fail "vvp ended with status $status"

# The RTL's own assertions are kept in the netlist, and Icarus reports a
# failed one with ERROR. An assertion on an unknown value fails too.
assertions=$(grep -c "^ERROR: " "$out/sim.log" || true)
if [ "$assertions" -ne 0 ]; then
  awk '/^ERROR: / { split($2, place, ":"); getline; print place[2], $NF }' "$out/sim.log" | sort | uniq -c |
    while read -r count line scope; do
      echo "fourstate: RTL assertion failed $count times in $scope: $(sed -n "${line}p" "$netlist" | sed 's/^ *//')"
    done
fi
errors=$(grep -c "^fourstate: ERROR" "$out/sim.log" || true)
[ "$errors" -eq 0 ] || fail "$errors checks of the testbench failed"
[ "$assertions" -eq 0 ] || fail "$assertions RTL assertions failed"
grep -q "^fourstate: testbench PASS" "$out/sim.log" || fail "the testbench gave no verdict"
echo "fourstate: PASS"
