#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${SCAN_BUILD:-build/scan-shift}
timeout_seconds=${SCAN_TIMEOUT:-900}

fail() {
  echo "SCAN SHIFT FAIL $*"
  exit 1
}

if [ $# -ne 2 ]; then
  fail "usage: $0 NETLIST.v CHAINS.tsv"
fi
netlist=$1
chains=$2
[ -f "$netlist" ] || fail "no netlist $netlist"
[ -f "$chains" ] || fail "no chain file $chains"
for tool in python3 iverilog vvp; do
  command -v $tool > /dev/null || fail "missing tool $tool"
done
mkdir -p "$build" || fail "cannot make $build"

# top module: NETLIST_TOP, or else the netlist's only module
top=${NETLIST_TOP:-}
if [ -z "$top" ]; then
  modules=($(sed -n 's/^module \([A-Za-z_][A-Za-z0-9_$]*\).*/\1/p' "$netlist"))
  [ ${#modules[@]} -eq 1 ] || fail "$netlist holds ${#modules[@]} modules, name its top in NETLIST_TOP"
  top=${modules[0]}
fi

# chain table and element probes
python3 "$root/scripts/scan_chains.py" "$chains" "$netlist" "$build/scan_chains.vh" 2>&1 || fail "chain file $chains rejected"

# cell models for the masters in the netlist
python3 "$root/scripts/cell_models.py" "$netlist" "$build/cells.v" \
  --clock-gate "$root/macros/ICGx1_ASAP7_75t_L.sv" 2>&1 || fail "cell models"

# compile
start=$(date +%s)
iverilog -g2012 -o "$build/scan_shift.vvp" -I "$build" -DTOP_MODULE="$top" -s scan_shift_tb \
  "$root/tb/scan/scan_shift_tb.sv" "$build/cells.v" "$root/macros/fakeregfile_128x64.sv" "$netlist" \
  > "$build/compile.log" 2>&1 || { tail -20 "$build/compile.log"; fail "compile error, see $build/compile.log"; }
echo "compiled in $(( $(date +%s) - start )) s"

# simulate
start=$(date +%s)
timeout "$timeout_seconds" vvp -n "$build/scan_shift.vvp" > "$build/simulation.log" 2>&1
status=$?
grep -E "^chain " "$build/simulation.log"
echo "simulated in $(( $(date +%s) - start )) s"
[ $status -eq 124 ] && fail "simulation timed out after $timeout_seconds s"
[ $status -eq 0 ] || { tail -20 "$build/simulation.log"; fail "simulator exit code $status"; }
result=$(grep -E "^SCAN SHIFT (PASS|FAIL)" "$build/simulation.log")
case "$result" in
  "SCAN SHIFT PASS 16 chains")
    echo "$result"
    ;;
  "SCAN SHIFT FAIL "*)
    echo "$result"
    exit 1
    ;;
  *)
    tail -20 "$build/simulation.log"
    fail "no result line in $build/simulation.log"
    ;;
esac
