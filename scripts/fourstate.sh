#!/usr/bin/env bash
# Four-state reset check

set -euo pipefail
cd "$(dirname "$0")/.."

build=build/fourstate
rtl=${FOURSTATE_RTL:-rtl}
mkdir -p "$build"

# Require Icarus
for tool in iverilog vvp; do
  if ! command -v "$tool" > /dev/null; then
    echo "fourstate: $tool not found, the check cannot run" >&2
    exit 1
  fi
done
version=$({ iverilog -V 2>&1 || true; } | sed -n 1p)
echo "fourstate: $version, RTL from $rtl"

# Require Icarus 13, because 12 rejects the labelled immediate assertions of the RTL
major=$(echo "$version" | sed -n 's/.*version \([0-9]*\).*/\1/p')
if [ -z "$major" ] || [ "$major" -lt 13 ]; then
  echo "fourstate: Icarus 13 or later is needed, found '$version'" >&2
  exit 1
fi

# List the design in package, common, macro, bank, top order
if [ ! -f "$rtl/common/gs_pkg.sv" ] || [ ! -f "$rtl/bank/gs_bank.sv" ] || [ ! -f "$rtl/top/gs_engine.sv" ]; then
  echo "fourstate: $rtl lacks gs_pkg.sv, gs_bank.sv or gs_engine.sv" >&2
  exit 1
fi
bank_design=("$rtl/common/gs_pkg.sv")
for file in "$rtl"/common/*.sv "$rtl"/macros/*.v "$rtl"/bank/*.sv; do
  if [ "$file" != "$rtl/common/gs_pkg.sv" ]; then
    bank_design+=("$file")
  fi
done
engine_design=("${bank_design[@]}" "$rtl"/top/*.sv)
cell=tb/fourstate/icg_cell.v

# Build and run one level. Icarus reports every always_comb that reads a constant part
# select as "sorry", and such a process only wakes on more bits than it reads, so those
# lines are counted and every other "sorry" fails the build.
check_level() {
  local name=$1
  local top=$2
  shift 2
  local log_build="$build/$name.build.log"
  local log_run="$build/$name.run.log"

  echo "fourstate: building $name"
  if ! iverilog -g2012 -gsupported-assertions -o "$build/$name.vvp" -s "$top" "$@" > "$log_build" 2>&1; then
    grep -m 5 -i "error" "$log_build" >&2 || tail -n 5 "$log_build" >&2
    echo "fourstate: $name failed to compile, see $log_build" >&2
    return 1
  fi
  local selects
  local other
  selects=$(grep -c "sorry: constant selects in always_" "$log_build" || true)
  other=$(grep -i "sorry\|error" "$log_build" | grep -vc "sorry: constant selects in always_" || true)
  if [ "$other" -ne 0 ]; then
    grep -i "sorry\|error" "$log_build" | grep -v "sorry: constant selects in always_" | head -n 5 >&2
    echo "fourstate: $name has $other unsupported constructs, see $log_build" >&2
    return 1
  fi
  echo "fourstate: $name built, $selects notes on constant selects in always_comb"

  echo "fourstate: running $name"
  set +e
  timeout 300 vvp -n "$build/$name.vvp" 2>&1 | tee "$log_run" | grep --line-buffered -E "^(fourstate:|FOURSTATE)"
  local code=${PIPESTATUS[0]}
  set -e
  local asserts
  asserts=$(grep -c "^ERROR:" "$log_run" || true)
  if [ "$code" -ne 0 ] || [ "$asserts" -ne 0 ] || [ "$(tail -n 2 "$log_run" | grep -c "^FOURSTATE PASS")" -ne 1 ]; then
    grep -m 3 -A 1 "^ERROR:" "$log_run" >&2 || true
    echo "fourstate: $name FAIL (exit $code, $asserts design assertions failed), see $log_run" >&2
    return 1
  fi
  echo "fourstate: $name pass"
}

# Check the partition, then the top
failed=0
check_level gs_bank bank_fourstate_tb "${bank_design[@]}" "$cell" tb/fourstate/bank_fourstate_tb.sv || failed=$((failed + 1))
check_level gs_engine engine_fourstate_tb "${engine_design[@]}" "$cell" tb/fourstate/engine_fourstate_tb.sv || failed=$((failed + 1))

if [ "$failed" -ne 0 ]; then
  echo "fourstate: FAIL, $failed of 2 levels failed"
  exit 1
fi
echo "fourstate: PASS, both levels"
