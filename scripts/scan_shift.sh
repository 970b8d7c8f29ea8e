#!/usr/bin/env bash
# Scan shift simulation through every chain

set -euo pipefail
cd "$(dirname "$0")/.."

bank_dir=${BANK_DIR:-build/gs_bank}
top_dir=${TOP_DIR:-build/gs_engine}
bank_netlist=${BANK_NETLIST:-$bank_dir/4_1_scan.v}
top_netlist=${TOP_NETLIST:-$top_dir/4_1_scan.v}
work=${SCAN_WORK:-build/scan/shift}
cell_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
time_limit=${SCAN_TIME_LIMIT:-1800}
if [ $# -gt 0 ]; then
  levels=("$@")
else
  levels=(gs_bank gs_engine)
fi

fail() {
  echo "SCAN-ERROR $*"
  exit 1
}

need() {
  for file in "$@"; do
    [ -f "$file" ] || fail "$file is missing"
  done
}

# Check the tools
for tool in iverilog vvp sed awk timeout; do
  command -v "$tool" >/dev/null || fail "$tool is not on PATH"
done

# Find the kit's cell models
# They are read in place. dff.v is left out because it defines the plain
# flops a second time.
cell_models=()
for group in AO INVBUF OA SEQ SIMPLE; do
  matches=("$cell_dir"/asap7sc7p5t_${group}_RVT_TT_*.v)
  [ -f "${matches[0]}" ] || fail "no $group cell models in $cell_dir"
  cell_models+=("${matches[0]}")
done
need "$cell_dir/empty.v"
cell_models+=("$cell_dir/empty.v")

# Map LVT and SLVT cells onto the kit's RVT models, which have the same function
# Scan flops keep their names and take the delayed wrappers in tb/scan.
map_cells() {
  need "$1"
  sed -E '/^ *SDFHx[1-4]_ASAP7_75t_/!s/\b([A-Za-z0-9]+_ASAP7_75t)_(L|SL)\b/\1_R/g' "$1" > "$2"
}

# Turn a chain report into "chain length inverting" lines, chain numbers offset
chain_table() {
  local report=$1 offset=$2 count
  need "$report"
  count=$(awk '$1 ~ /^[0-9]+$/ && NF >= 7' "$report" | wc -l)
  [ "$count" -eq 8 ] || fail "$report lists $count chains, not 8"
  awk -v offset="$offset" '$1 ~ /^[0-9]+$/ && NF >= 7 { print $1 + offset, $2, ($4 == "yes") ? 1 : 0 }' "$report"
}

run_level() {
  local level=$1 dir=$work/$1 defines=() files=()
  mkdir -p "$dir"
  echo "SCAN $level: preparing the netlists in $dir"
  case $level in
    gs_bank)
      map_cells "$bank_netlist" "$dir/gs_bank.v"
      chain_table "$bank_dir/reports/scan_chains.txt" 0 > "$dir/chains.txt"
      files=("$dir/gs_bank.v" rtl/macros/fakeram_256x64.v rtl/macros/fakeregfile_128x64.v)
      ;;
    gs_engine)
      # Simulate the top with its four banks, so the check covers all 40 chains
      map_cells "$top_netlist" "$dir/gs_engine.v"
      map_cells "$bank_netlist" "$dir/gs_bank.v"
      chain_table "$top_dir/reports/scan_chains.txt" 0 > "$dir/chains.txt"
      for bank in 0 1 2 3; do
        chain_table "$bank_dir/reports/scan_chains.txt" $((8 * bank + 8)) >> "$dir/chains.txt"
      done
      defines=(-DTOP_LEVEL)
      files=("$dir/gs_engine.v" "$dir/gs_bank.v" rtl/macros/*.v)
      ;;
    *)
      fail "unknown level $level"
      ;;
  esac
  files+=(tb/scan/scan_flops.v)
  need "${files[@]}" tb/scan/scan_shift_tb.sv

  echo "SCAN $level: compiling with Icarus, log in $dir/compile.log"
  SECONDS=0
  iverilog -g2012 "${defines[@]}" -s scan_shift_tb -o "$dir/shift.vvp" \
    tb/scan/scan_shift_tb.sv "${files[@]}" "${cell_models[@]}" > "$dir/compile.log" 2>&1 ||
    fail "$level does not compile, see $dir/compile.log"

  echo "SCAN $level: compiled in $SECONDS s, shifting, log in $dir/shift.log"
  SECONDS=0
  timeout "$time_limit" vvp -n "$dir/shift.vvp" +chains="$dir/chains.txt" 2>&1 |
    tee "$dir/shift.log" | grep --line-buffered '^SCAN' ||
    fail "$level simulation stopped with status ${PIPESTATUS[0]}, see $dir/shift.log"
  echo "SCAN $level: simulated in $SECONDS s"
  if grep -q 'FAIL' "$dir/shift.log" || ! grep -q '^SCAN SHIFT PASS' "$dir/shift.log"; then
    fail "$level shift check failed"
  fi
}

for level in "${levels[@]}"; do
  run_level "$level"
done
echo "SCAN SHIFT PASSED: ${levels[*]}"
