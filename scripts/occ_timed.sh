#!/usr/bin/env bash
# Timed capture check on the routed clock paths
set -euo pipefail

out=${1:?output folder}
netlist=${FINAL_NETLIST:?FINAL_NETLIST is not set}
sdf_dir=${SDF_DIR:?SDF_DIR is not set}
corners=${OCC_CORNERS:-ss ff}
domains=${OCC_DOMAINS:-spec fit}
phases=${OCC_PHASES:-16}
cases=${OCC_CASES:-tests/cases/occ_timed/protocol.cases}
read -r -a extract_options <<< "${OCC_EXTRACT_OPTIONS:-}"
mkdir -p "$out"

declare -A periods=([spec]=888.9 [fit]=1111.1)
# The slow corner takes the late delay of each arc and the fast corner the early one.
declare -A picks=([ss]=max [ff]=min)

for file in "$netlist" "$cases" tb/checks/occ_timed_tb.sv; do
  test -f "$file" || { echo "OCC_TIMED FAIL: missing $file"; exit 1; }
done
for corner in $corners; do
  test -f "$sdf_dir/band_aligner_$corner.sdf" || { echo "OCC_TIMED FAIL: missing $sdf_dir/band_aligner_$corner.sdf"; exit 1; }
done

# Give the kit models a picosecond time unit, because the simulator reads the SDF values in the
# unit of each cell model and the kit's 10 ps precision would round them.
models=$out/kit/asap7_cells.v
scripts/kit_models.sh "$models"
sed -i 's#^`timescale 1ns/10ps$#`timescale 1ps/1fs#' "$models"
if grep '^`timescale' "$models" | grep -vq '1ps/1fs'; then
  echo "OCC_TIMED FAIL: a kit model keeps another time unit"
  exit 1
fi

# run one domain at one corner at every PLL phase
run_paths() {
  local corner=$1 domain=$2
  local folder=$out/${corner}_$domain
  local period=${periods[$domain]}
  rm -rf "$folder"
  mkdir -p "$folder"
  echo "== occ_timed: clk_$domain at $corner, $period ps, $phases PLL phases, cases $(basename "$cases")"
  if ! python3 scripts/occ_timed_extract.py --netlist "$netlist" --sdf "$sdf_dir/band_aligner_$corner.sdf" \
      --models "$models" macros/*.v --domain "$domain" --pick "${picks[$corner]}" "${extract_options[@]}" \
      --out "$folder" > "$folder/extract.log" 2>&1; then
    cat "$folder/extract.log"
    echo "OCC_TIMED FAIL: clk_$domain paths at $corner not extracted"
    return 1
  fi
  tail -4 "$folder/extract.log"
  if ! iverilog -g2012 -gspecify -ginterconnect -DPLL_PERIOD_PS="$period" -I "$folder" -o "$folder/tb.vvp" \
      -s occ_timed_tb tb/checks/occ_timed_tb.sv "$folder/occ_paths_$domain.v" "$folder/cell_models.v" "$models" \
      > "$folder/compile.log" 2>&1; then
    grep -v "Timing checks are not supported\|ifnone with an edge-sensitive path" "$folder/compile.log" | head -20
    echo "OCC_TIMED FAIL: clk_$domain paths at $corner do not build"
    return 1
  fi
  local failed=0
  for step in $(seq 0 $(( phases - 1 ))); do
    local offset
    offset=$(awk -v p="$period" -v k="$step" -v n="$phases" 'BEGIN { printf "%.2f", p * k / n + 0.37 }')
    local log=$folder/phase_$step.log
    vvp -n "$folder/tb.vvp" +sdf="$folder/occ_paths_$domain.sdf" +cases="$cases" +pll_offset_ps="$offset" \
      > "$log" 2>&1 || true
    if grep -q "^OCC_TIMED PASS$" "$log" && ! grep -q "MISS\|FAIL\|SDF ERROR\|SDF WARNING" "$log"; then
      echo "$corner clk_$domain PLL offset $offset ps: pass"
    else
      grep "MISS\|FAIL\|SDF ERROR\|SDF WARNING" "$log" | head -6 || true
      echo "$corner clk_$domain PLL offset $offset ps: FAIL, see $log"
      failed=1
    fi
  done
  return $failed
}

status=0
for corner in $corners; do
  for domain in $domains; do
    run_paths "$corner" "$domain" || status=1
  done
done

# tabulate every run
echo "== occ_timed: summary"
if ! python3 scripts/occ_timed_summary.py "$out" $corners -- $domains | tee "$out/summary.txt"; then
  echo "OCC_TIMED FAIL: the runs cannot be tabulated"
  exit 1
fi
if [[ $status -ne 0 ]]; then
  echo "occ_timed failed"
  exit 1
fi
echo "OCC_TIMED PASS"
