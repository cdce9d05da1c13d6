#!/usr/bin/env bash
# Testbench runs outside the sign-off time-out
set -euo pipefail

out=${1:?output folder}
shift
top=${BENCH_TOP:-band_aligner_tb}

# A copy of the sources, such as build/eco/src, has its own design.json, which names its files from the
# project's root.
source=${BENCH_SOURCE_DIR:+$BENCH_SOURCE_DIR/}
rtl_dir=${BENCH_RTL_DIR:-${source}rtl}
jobs=${BENCH_JOBS:-3}
extra_files=${BENCH_EXTRA_FILES:-}
mkdir -p "$out"

# each argument is one run, its plusargs separated by spaces
runs=("$@")
if [[ ${#runs[@]} -eq 0 ]]; then
  echo "BENCH_LONG FAIL: no run given"
  exit 1
fi

# build the bench as the sign-off command does, from the lists in design.json
rtl_files=()
for file in $(jq -r '.files[]' "${source}design.json"); do
  rtl_files+=("$rtl_dir/${file#"${source}"rtl/}")
done
bench_files=($(jq -r '.bench.files[]' "${source}design.json") $extra_files)
for file in "${rtl_files[@]}" "${bench_files[@]}" "${source}"macros/*.v; do
  test -f "$file" || { echo "BENCH_LONG FAIL: missing $file"; exit 1; }
done
echo "== bench_long: building $top from ${#rtl_files[@]} RTL files in $rtl_dir"
start=$(date +%s)
rm -rf "$out/obj" "$out"/run.*.log
if ! verilator --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --output-groups "$jobs" \
    --output-split-cfuncs 1000 --Mdir "$out/obj" --prefix Vbench --top-module "$top" -o bench \
    -I"${source}"tb -I"${source}"tb/model -I"$rtl_dir" "${source}"macros/*.v "${rtl_files[@]}" "${bench_files[@]}" \
    > "$out/build.log" 2>&1 \
    || ! python3 scripts/split_long_tasks.py "$out/obj" >> "$out/build.log" 2>&1 \
    || ! make -s -C "$out/obj" -f Vbench.mk -j "$jobs" OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$out/build.log" 2>&1; then
  tail -30 "$out/build.log"
  echo "BENCH_LONG FAIL: the bench does not build, see $out/build.log"
  exit 1
fi
echo "Built in $(( $(date +%s) - start )) s"

# run one plusargs entry and judge it by its last line, as the sign-off bench check does
run_one() {
  local args=$1
  local name
  name=$(echo "$args" | tr -d '+' | tr ' ' ',')
  local log=$out/run.$name.log
  local begin
  begin=$(date +%s)
  # shellcheck disable=SC2086
  "$out/obj/bench" $args +period_ns=0.8889 > "$log" 2>&1 || true
  local seconds=$(( $(date +%s) - begin ))
  if [[ $(grep -v '^- \|^$' "$log" | tail -1) == "BENCH PASS" ]] && ! grep -q "BENCH FAIL\|%Error" "$log"; then
    echo "PASS $args ($seconds s)"
  else
    grep "ERROR\|%Error" "$log" | head -8 || true
    echo "FAIL $args ($seconds s), see $log"
  fi
}
export -f run_one
export out

echo "== bench_long: ${#runs[@]} runs, $jobs at a time"
printf '%s\n' "${runs[@]}" | xargs -P "$jobs" -I{} bash -c 'run_one "$@"' _ {} | tee "$out/results.txt"

# collect the figures and the simulated time of every run
echo "== bench_long: figures"
for log in "$out"/run.*.log; do
  name=$(basename "$log" .log)
  grep -h "^FIGURE\|^SUMMARY\|finish at" "$log" | sed "s/^/${name#run.}: /"
done | tee "$out/figures.txt"
if grep -q "^FAIL" "$out/results.txt" || [[ $(grep -c "^PASS" "$out/results.txt") -ne ${#runs[@]} ]]; then
  echo "BENCH_LONG FAIL: $(grep -c "^FAIL" "$out/results.txt" || true) of ${#runs[@]} runs failed"
  exit 1
fi
echo "BENCH_LONG PASS: ${#runs[@]} runs"
