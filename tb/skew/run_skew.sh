#!/usr/bin/env bash
# Ring reset skew run

set -euo pipefail
cd "$(dirname "$0")/../.."

rtl=${1:-rtl}
rtl=${rtl%/}
build=${SKEW_BUILD:-build/skew}
delay_ps=${SKEW_DELAY_PS:-100}
module=config_crossing
flop=transfer_valid
port=core_handshake_rst
late=${port}_late

if [ ! -f "$rtl/top/$module.sv" ]; then
  echo "run_skew: $rtl/top/$module.sv is missing" >&2
  exit 1
fi
mkdir -p "$build"
build=$(cd "$build" && pwd)

# List the design as tb/run_bench.sh does
design=("$rtl/common/gs_pkg.sv")
for file in "$rtl"/common/*.sv "$rtl"/macros/*.v "$rtl"/bank/*.sv "$rtl"/top/*.sv; do
  [ -f "$file" ] && [ "$file" != "$rtl/common/gs_pkg.sv" ] && design+=("$(realpath "$file")")
done
design[0]=$(realpath "${design[0]}")
echo "run_skew: design from $rtl, ${#design[@]} files, builds in $build"

# Elaborate the crossing without optimisation
echo "run_skew: reading $module with Yosys"
yosys -q -l "$build/yosys_read.log" -p "read_slang --top $module ${design[*]}; hierarchy -top $module; proc; write_json $build/$module.json" || {
  tail -n 20 "$build/yosys_read.log" >&2
  echo "run_skew: Yosys failed to read $module" >&2
  exit 1
}

# Give the cone of the flop its own late copy of the reset port
python3 tb/skew/skew_cone.py "$build/$module.json" "$build/${module}_late.json" \
  --module "$module" --flop "$flop" --port "$port" --late "$late"

# Write the skewed module with the delay on the late copy
skewed="$build/${module}_skewed.v"
yosys -q -l "$build/yosys_write.log" -p "read_json $build/${module}_late.json; write_verilog -noattr $skewed" || {
  tail -n 20 "$build/yosys_write.log" >&2
  echo "run_skew: Yosys failed to write the skewed $module" >&2
  exit 1
}
if [ "$(grep -c '^endmodule' "$skewed")" != 1 ]; then
  echo "run_skew: $skewed does not hold exactly one module" >&2
  exit 1
fi
sed -i "s/^endmodule/  assign #${delay_ps}ps $late = $port;\nendmodule/" "$skewed"
echo "run_skew: $skewed has $late $delay_ps ps behind $port"

# Run the test on the skewed crossing and on the crossing as written
skewed_design=()
for file in "${design[@]}"; do
  if [ "$(basename "$file")" = "$module.sv" ]; then
    skewed_design+=("$skewed")
  else
    skewed_design+=("$file")
  fi
done

failed=0
for variant in skewed plain; do
  if [ $variant = skewed ]; then
    files=("${skewed_design[@]}")
  else
    files=("${design[@]}")
  fi
  echo "run_skew: $variant build"
  set +e
  BENCH_DESIGN="${files[*]}" BENCH_BUILD="$build/$variant" tb/run_bench.sh reset_skew | tee "$build/$variant.table"
  code=${PIPESTATUS[0]}
  set -e
  log="$build/$variant/run.reset_skew.log"
  [ -f "$log" ] && grep -E "^reset_skew(:| attempt)|^error at|BENCH" "$log" | sed "s/^/run_skew: $variant: /"
  if [ "$code" -ne 0 ]; then
    failed=$((failed + 1))
    line=$(grep -m 1 -E "BENCH FAIL|error at" "$log" 2>/dev/null || echo "bench exit $code, see $build/$variant")
    echo "run_skew: $variant FAIL: $line"
  else
    echo "run_skew: $variant pass"
  fi
done

echo "run_skew: $rtl: $failed of 2 runs failed"
[ $failed -eq 0 ]
