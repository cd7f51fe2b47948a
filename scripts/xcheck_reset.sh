#!/usr/bin/env bash
# Reset X check of rcf_top
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
seed=${1:-1}
work=${XCHECK_DIR:-$(mktemp -d)}

fail() {
  echo "xcheck_reset: FAIL, $*"
  exit 1
}

# Take the simulator command from the make include
if [ -z "${SIM_CMD:-}" ]; then
  fail "SIM_CMD is not set (see tools/tools.mk)"
fi

# Collect the sources, the clock-gate cell model and the testbench
mkdir -p "$work" || fail "cannot create $work"
list=$work/xcheck_files.f
: > "$list" || fail "cannot write $list"
for pattern in rtl/common/*.sv rtl/fit/*.sv rtl/top/*.sv rtl/sim/*.v \
               tb/rcf_tb_mode.sv tb/cells/AO22x1_ASAP7_75t_R.sv tb/cells/ICGx1_ASAP7_75t_R.sv \
               tests/xcheck/xcheck_tb.sv; do
  found=0
  for file in "$root"/$pattern; do
    if [ -f "$file" ]; then
      echo "$file" >> "$list"
      found=1
    fi
  done
  [ "$found" = 1 ] || fail "no file matches $pattern"
done
echo "xcheck_reset: $(wc -l < "$list") source files, seed $seed, log in $work/xcheck.log"

# Run from an all-X start and keep the testbench's own lines
$SIM_CMD -f "$list" --top xcheck_tb --seed "$seed" > "$work/xcheck.log" 2>&1
status=$?
grep -i "xcheck\|error" "$work/xcheck.log" | head -40

if [ "$status" -ne 0 ]; then
  fail "the simulation exited with status $status"
fi
if ! grep -q "^xcheck: PASS" "$work/xcheck.log"; then
  fail "the testbench did not report a pass"
fi
echo "xcheck_reset: PASS"
