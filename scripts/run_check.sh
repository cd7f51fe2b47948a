#!/usr/bin/env bash
# Check runner

# Run one named check and keep its log and verdict:
#   run_check.sh DIR NAME COMMAND...
# Count the verdicts and print the closing line:
#   run_check.sh --summary DIR
set -u

if [ "${1:-}" = "--summary" ]; then
  dir=$2
  passed=0
  failed=0
  for result in "$dir"/*.result; do
    [ -e "$result" ] || continue
    name=$(basename "$result" .result)
    verdict=$(cat "$result")
    echo "check: $name $verdict"
    if [ "$verdict" = "pass" ]; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
    fi
  done
  # A run with no check at all is a failure
  if [ $((passed + failed)) -eq 0 ]; then
    echo "check: no check ran"
    failed=1
  fi
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
  exit
fi

dir=$1
name=$2
shift 2
mkdir -p "$dir"
log="$dir/$name.log"
echo "check: $name started $(date +%T)"
start=$(date +%s)
"$@" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
if [ $status -eq 0 ]; then
  echo pass > "$dir/$name.result"
  echo "check: $name passed in ${seconds} s"
else
  echo fail > "$dir/$name.result"
  echo "check: $name failed in ${seconds} s (exit $status); last lines of $log:"
  tail -20 "$log"
fi
# Show the verdict lines of the sign-off command
grep -E "^(PASS|FAIL|OPEN|SIGNOFF|figures:) " "$log" | head -40 || true
exit $status
