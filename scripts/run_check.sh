#!/usr/bin/env bash
# Check runner

# Run one named check and keep its log and verdict:
#   run_check.sh DIR NAME COMMAND...
# Count the verdicts of one or more folders and print the closing line:
#   run_check.sh --summary DIR [DIR...]
set -u

if [ "${1:-}" = "--summary" ]; then
  shift
  passed=0
  failed=0
  # Each folder after the first names its checks with its own name in front
  first=$1
  for result in $(for dir in "$@"; do ls "$dir"/*.result 2>/dev/null; done); do
    [ -e "$result" ] || continue
    name=$(basename "$result" .result)
    folder=$(dirname "$result")
    if [ "$folder" != "$first" ]; then
      name="$(basename "$(dirname "$folder")")/$name"
    fi
    verdict=$(cat "$result")
    echo "check: $name $verdict"
    if [ "$verdict" = "pass" ]; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
    fi
  done
  # A run with no check at all, or a folder with none, is a failure
  if [ $((passed + failed)) -eq 0 ]; then
    echo "check: no check ran"
    failed=$((failed + 1))
  fi
  for dir in "$@"; do
    if ! ls "$dir"/*.result >/dev/null 2>&1; then
      echo "check: no check ran in $dir"
      failed=$((failed + 1))
    fi
  done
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
