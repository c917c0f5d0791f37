#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/bench}
threads=4
runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
  runs=(workload startup lead rate ratio saturation lowpower reset_core freeze csr_reset core_reset_csr freeze_directed)
fi

# sources from design.json, with the simulation models of the macro and the clock gate cell
sources=$(python3 -c '
import json
design = json.load(open("design.json"))
print(" ".join(design["files"] + design["bench"]["files"]))')
top=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')

mkdir -p "$build"
echo "building $top into $build"
if ! verilator --binary --timing -Wno-fatal -j "$threads" --top-module "$top" -Mdir "$build/obj" -o "$top" \
    macros/*.sv $sources > "$build/build.log" 2>&1; then
  tail -30 "$build/build.log"
  echo "build failed"
  exit 1
fi

passed=0
failed=0
for run in "${runs[@]}"; do
  log="$build/$run.log"
  start=$(date +%s.%N)
  "$build/obj/$top" "+test=$run" +period_ns=1 > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  cycles=$(sed -n 's/^FIGURE cycles //p' "$log" | tail -1)
  last=$(grep -v '^- ' "$log" | tail -1)

  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' "$log"; then
    passed=$((passed + 1))
    printf 'PASS  %-16s %8s cycles %6.1f s\n' "$run" "${cycles:-?}" "$seconds"
  else
    failed=$((failed + 1))
    printf 'FAIL  %-16s %8s cycles %6.1f s  %s\n' "$run" "${cycles:--}" "$seconds" \
      "$(grep -m1 'BENCH FAIL' "$log" || echo "$last")"
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
