#!/usr/bin/env bash
set -u

if [ $# -lt 2 ] || [ ! -f "$1/design.json" ]; then
  echo "usage: $0 SOURCE_TREE TAPS... (a tree whose design.json names the top and its RTL files)"
  exit 2
fi
source_tree=$(cd "$1" && pwd)
shift
taps_values=("$@")
bench=$(cd "$(dirname "$0")" && pwd)/pimc_converge_tb.sv
build=${CONVERGE_BUILD:-$(cd "$(dirname "$0")/.." && pwd)/build/converge}
jobs=${CONVERGE_JOBS:-6}
tables=("$source_tree/tests/cases/converge.cases" "$source_tree/tests/cases/converge_held_out.cases")
misses=$source_tree/tests/cases/converge.misses

read -r top sources < <(cd "$source_tree" && python3 -c '
import json, os
design = json.load(open("design.json"))
print(design["top"], " ".join(os.path.abspath(f) for f in design["files"]))')
if [ -z "${top:-}" ] || [ -z "${sources:-}" ]; then
  echo "FAIL  no top or no RTL files in $source_tree/design.json"
  exit 1
fi
macros=$(ls "$source_tree"/macros/*.sv 2>/dev/null)
if [ -z "$macros" ]; then
  echo "FAIL  no macro models in $source_tree/macros"
  exit 1
fi
build=$build/$top

# runs that fail and stay in as listed misses, as TAPS, case and reason
declare -A miss_reason=()
if [ ! -f "$misses" ]; then
  echo "FAIL  no list of misses $misses"
  exit 1
fi
while read -r taps test reason; do
  case "$taps" in
    '#'* | '') continue ;;
  esac
  if [ -z "$reason" ]; then
    echo "FAIL  unparsed line in $misses: $taps $test"
    exit 1
  fi
  miss_reason[$taps/$test]=$reason
done < "$misses"

# case names and the table that holds each
tests=()
declare -A table_of=()
for table in "${tables[@]}"; do
  if [ ! -s "$table" ]; then
    echo "FAIL  no case table $table"
    exit 1
  fi
  for test in $(awk '!/^#/ && NF { print $1 }' "$table"); do
    if [ -n "${table_of[$test]:-}" ]; then
      echo "FAIL  case $test in both $(basename "${table_of[$test]}") and $(basename "$table")"
      exit 1
    fi
    table_of[$test]=$table
    tests+=("$test")
  done
done

# builds one after another
for taps in "${taps_values[@]}"; do
  mkdir -p "$build/taps$taps"
  start=$(date +%s.%N)
  if ! verilator --binary --timing -Wno-fatal -j "$jobs" --top-module pimc_converge_tb -GTAPS="$taps" \
      -DTOP_MODULE="$top" -Mdir "$build/taps$taps/obj" -o pimc_converge_tb \
      $macros $sources "$bench" > "$build/taps$taps/build.log" 2>&1; then
    tail -30 "$build/taps$taps/build.log"
    echo "FAIL  $top TAPS $taps build failed, see $build/taps$taps/build.log"
    exit 1
  fi
  printf 'built %s at TAPS %s in %.0f s\n' "$top" "$taps" "$(echo "$(date +%s.%N) - $start" | bc)"
done

run() {
  local taps=$1 test=$2 log=$3 start
  shift 3
  rm -f "$log" "$log.status" "$log.seconds"
  start=$(date +%s.%N)
  timeout 300 "$build/taps$taps/obj/pimc_converge_tb" "+test=$test" "+cases=${table_of[$test]}" "$@" \
    > "$log" 2>&1
  echo $? > "$log.status"
  echo "$(date +%s.%N) - $start" | bc > "$log.seconds"
}

# runs side by side, at most $jobs at a time
run_start=$(date +%s)
for taps in "${taps_values[@]}"; do
  for test in "${tests[@]}"; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
      wait -n
    done
    run "$taps" "$test" "$build/taps$taps/$test.log" &
  done
done
wait

failed=0
missed=0
for taps in "${taps_values[@]}"; do
  for test in "${tests[@]}"; do
    listed=${miss_reason[$taps/$test]:-}
    log="$build/taps$taps/$test.log"
    status=$(cat "$log.status" 2>/dev/null)
    seconds=$(cat "$log.seconds" 2>/dev/null || echo 0)
    figures=$(sed -n 's/^FIGURE \(cancellation_db[01]\|integ[01]\|memory_tap_peak[01]\|lead_error[01]\) /\1=/p' \
      "$log" 2>/dev/null | tr '\n' ' ')
    last=$(grep -v "^- " "$log" 2>/dev/null | tail -1)
    verdict=$(grep -m1 'BENCH FAIL\|%Error' "$log" 2>/dev/null)
    if [ "${status:-}" = 0 ] && [ "$last" = "BENCH PASS" ] && [ -z "$verdict" ]; then
      if [ -n "$listed" ]; then
        failed=$((failed + 1))
        printf 'FAIL  TAPS %s %-15s %6.1f s  %s\n      passes but is listed as a miss in %s\n' "$taps" "$test" \
          "$seconds" "$figures" "$(basename "$misses")"
      else
        printf 'PASS  TAPS %s %-15s %6.1f s  %s\n' "$taps" "$test" "$seconds" "$figures"
      fi
    elif [ -n "$listed" ] && [[ "$verdict" == "BENCH FAIL $test: "* ]] && ! grep -q '%Error' "$log"; then
      missed=$((missed + 1))
      printf 'MISS  TAPS %s %-15s %6.1f s  %s\n      listed: %s\n      %s\n' "$taps" "$test" "$seconds" \
        "$figures" "$listed" "$verdict"
    else
      failed=$((failed + 1))
      printf 'FAIL  TAPS %s %-15s %6.1f s  %s\n      %s\n' "$taps" "$test" "$seconds" "$figures" \
        "$(grep -m1 'BENCH FAIL\|%Error' "$log" 2>/dev/null || echo "no verdict, exit status ${status:-none}: $last")"
    fi
  done
done
echo "runs took $(( $(date +%s) - run_start )) s"

# the first case against a threshold that no run reaches must fail on its depth
taps=${taps_values[0]}
test=${tests[0]}
log="$build/taps$taps/${test}_depth_90.log"
run "$taps" "$test" "$log" +depth_db=90
if grep -q "^BENCH FAIL $test: .*cancellation [0-9.]* dB below 90.0 dB" "$log"; then
  echo "TAPS $taps $test with +depth_db=90: FAIL as expected"
else
  failed=$((failed + 1))
  echo "FAIL  TAPS $taps $test with +depth_db=90 did not fail on its depth: $(grep -v '^- ' "$log" | tail -1)"
fi

# every listed miss names a case and a TAPS value of this bench
for key in "${!miss_reason[@]}"; do
  if [ -z "${table_of[${key#*/}]:-}" ]; then
    failed=$((failed + 1))
    echo "FAIL  listed miss $key names no case"
  fi
done

total=$(( ${#taps_values[@]} * ${#tests[@]} + 1 ))
echo "$((total - failed - missed)) passed, $missed listed misses, $failed failed"
[ $failed -eq 0 ]
