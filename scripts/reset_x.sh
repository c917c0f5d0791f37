#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${RESET_BUILD:-build/reset-x}
fault=${RESET_X_FAULT:-}
timeout_seconds=${RESET_TIMEOUT:-900}

fail() {
  echo "RESET X FAIL $*"
  exit 1
}

if [ $# -ne 1 ]; then
  fail "usage: $0 NETLIST.v"
fi
netlist=$1
[ -f "$netlist" ] || fail "no netlist $netlist"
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

# storage probes, and the faults that show the check failing
specification=(+core_reset_edges=${RESET_X_CORE_EDGES:-1} +config_reset_edges=1)
probe_options=()
case "$fault" in
  "") ;;
  no-reset) specification+=(+no_reset) ;;
  early-core-release) specification+=(+power_up_config_edges=0) ;;
  sync-x) probe_options=(--unknown-output u_core_reset_sync.synced_reg --copy "$build/netlist_sync_x.v") ;;
  *) fail "unknown RESET_X_FAULT $fault" ;;
esac
python3 "$root/scripts/storage_probes.py" "$netlist" "$build/storage_probes.vh" "${probe_options[@]}" 2>&1 ||
  fail "storage probes"
if [ "$fault" = sync-x ]; then
  netlist=$build/netlist_sync_x.v
fi

# cell models for the masters in the netlist
python3 "$root/scripts/cell_models.py" "$netlist" "$build/cells.v" \
  --clock-gate "$root/macros/ICGx1_ASAP7_75t_L.sv" 2>&1 || fail "cell models"

# compile
start=$(date +%s)
iverilog -g2012 -o "$build/reset_x.vvp" -I "$build" -DTOP_MODULE="$top" -s reset_x_tb \
  "$root/tb/scan/reset_x_tb.sv" "$build/cells.v" "$root/macros/fakeregfile_128x64.sv" "$netlist" \
  > "$build/compile.log" 2>&1 || { tail -20 "$build/compile.log"; fail "compile error, see $build/compile.log"; }
echo "compiled in $(( $(date +%s) - start )) s"

# The reference run holds both resets for 50 ns, long enough for the register port reset to
# clear the request level and for that to cross into the core while the core is still in reset.
start=$(date +%s)
timeout "$timeout_seconds" vvp -n "$build/reset_x.vvp" +unknown_list="$build/specification_unknown.txt" \
  "${specification[@]}" > "$build/specification.log" 2>&1 &
specification_job=$!
timeout "$timeout_seconds" vvp -n "$build/reset_x.vvp" +unknown_list="$build/reference_unknown.txt" \
  +core_reset_edges=50 +config_reset_edges=5 > "$build/reference.log" 2>&1
reference_status=$?
wait $specification_job
specification_status=$?
echo "simulated in $(( $(date +%s) - start )) s"
for run in specification reference; do
  echo "$run reset"
  grep -vE '^(OUTPUTS |.*\$finish called)' "$build/$run.log" | sed 's/^/  /'
done
[ $specification_status -eq 124 ] || [ $reference_status -eq 124 ] && fail "simulation timed out after $timeout_seconds s"
[ $specification_status -eq 0 ] || fail "simulator exit code $specification_status"
[ $reference_status -eq 0 ] || fail "simulator exit code $reference_status"

# results
failures=()
for run in specification reference; do
  case "$(grep -E '^OUTPUTS (PASS|FAIL)' "$build/$run.log")" in
    "OUTPUTS PASS") ;;
    "OUTPUTS FAIL") failures+=("outputs unknown or high after the $run reset") ;;
    *) fail "no result line in $build/$run.log" ;;
  esac
done
grep '^flop ' "$build/specification_unknown.txt" | sort > "$build/specification_flops.txt"
grep '^flop ' "$build/reference_unknown.txt" | sort > "$build/reference_flops.txt"
comm -23 "$build/specification_flops.txt" "$build/reference_flops.txt" | cut -d' ' -f2 > "$build/reset_state_lost.txt"
lost=$(wc -l < "$build/reset_state_lost.txt")
echo "flip-flops set by the reference reset and unknown after the specification reset: $lost"
if [ "$lost" -gt 0 ]; then
  head -5 "$build/reset_state_lost.txt" | sed 's/^/  /'
  echo "  full list in $build/reset_state_lost.txt"
  failures+=("$lost flip-flops not reset")
fi
if [ ${#failures[@]} -eq 0 ]; then
  echo "RESET X PASS"
else
  fail "$(IFS=,; echo "${failures[*]}" | sed 's/,/, /g')"
fi
