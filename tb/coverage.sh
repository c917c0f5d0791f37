#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

build=${COVERAGE_BUILD:-build/coverage}
design=${COVERAGE_DESIGN:-design.json}
minimum=${COVERAGE_MIN:-90}
threads=4

fail() {
  echo "COVERAGE FAIL $1"
  exit 1
}

python3 -c 'import sys; float(sys.argv[1])' "$minimum" 2> /dev/null || fail "COVERAGE_MIN $minimum is not a number"

# runs from the design file unless named on the command line
runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
  if ! list=$(python3 -c '
import json, sys
for plusarg in json.load(open(sys.argv[1]))["bench"]["plusargs"]:
    if not plusarg.startswith("+test=") or len(plusarg) == 6:
        sys.exit("unparsed bench plusarg " + plusarg)
    print(plusarg[6:])' "$design"); then
    fail "cannot read the bench runs from $design"
  fi
  read -r -d '' -a runs <<< "$list"
fi
[ ${#runs[@]} -gt 0 ] || fail "no bench runs"

sources=$(python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
print(" ".join(design["files"] + design["bench"]["files"]))' "$design") || fail "cannot read $design"
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' "$design") || fail "cannot read $design"
seconds=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["seconds"])' "$design") || fail "cannot read $design"
# the bench's defines, such as the case folder of a patched copy
defines=$(python3 -c '
import json, sys
for name, value in json.load(open(sys.argv[1]))["bench"].get("defines", {}).items():
    print("-D%s=%s" % (name, value))' "$design") || fail "cannot read $design"
read -r -d '' -a define_options <<< "$defines"

# build with line and branch points
mkdir -p "$build"
rm -rf "$build/data" "$build/annotate" "$build/merged.dat" "$build/rtl.dat"
mkdir -p "$build/data"
echo "building $top with coverage into $build"
start=$(date +%s)
if ! verilator --binary --timing --coverage-line -Wno-fatal -j "$threads" --top-module "$top" \
    -Mdir "$build/obj" -o "$top" "${define_options[@]}" macros/*.sv $sources > "$build/build.log" 2>&1; then
  tail -30 "$build/build.log"
  fail "build failed, see $build/build.log"
fi
echo "build: $(( $(date +%s) - start )) s"

# bench runs, one after another
failed=()
data=()
for run in "${runs[@]}"; do
  log="$build/$run.log"
  file="$build/data/$run.dat"
  run_start=$(date +%s.%N)
  timeout "$seconds" "$build/obj/$top" "+test=$run" +period_ns=1 "+verilator+coverage+file+$file" > "$log" 2>&1
  status=$?
  run_seconds=$(echo "$(date +%s.%N) - $run_start" | bc)
  last=$(grep -v '^- ' "$log" | tail -1)
  if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL\|%Error' "$log"; then
    failed+=("$run")
    echo "FAIL  $run  $(grep -m1 'BENCH FAIL' "$log" || echo "$last")"
  elif [ ! -s "$file" ]; then
    failed+=("$run")
    echo "FAIL  $run  no coverage data in $file"
  else
    data+=("$file")
    printf 'PASS  %-16s %5.1f s\n' "$run" "$run_seconds"
  fi
done
[ ${#failed[@]} -eq 0 ] || fail "bench runs failed: ${failed[*]}"

# merge, count the RTL points and annotate them
if ! verilator_coverage --write "$build/merged.dat" "${data[@]}" > "$build/merge.log" 2>&1; then
  cat "$build/merge.log"
  fail "verilator_coverage could not merge the data"
fi
report=$(python3 tb/coverage_report.py "$build/merged.dat" --design "$design" --rtl-data "$build/rtl.dat" --minimum "$minimum")
status=$?
verdict=$(echo "$report" | tail -1)
echo "$report" | sed '$d'
[ -s "$build/rtl.dat" ] || { echo "$verdict"; exit 1; }

# lines with a point never hit start with %, the point itself with -
if ! verilator_coverage --annotate "$build/annotate" --annotate-all --annotate-points --annotate-min 1 \
    "$build/rtl.dat" > "$build/annotate.log" 2>&1; then
  cat "$build/annotate.log"
  fail "verilator_coverage could not annotate the sources"
fi
echo "annotated sources in $build/annotate"

case "$verdict" in
  "COVERAGE PASS "*)
    [ $status -eq 0 ] || fail "report exit status $status after a pass"
    echo "$verdict"
    exit 0
    ;;
  "COVERAGE FAIL "*)
    echo "$verdict"
    exit 1
    ;;
  *)
    fail "unparsed report line: $verdict"
    ;;
esac
