#!/bin/bash
# runs each named make target, keeps going after a failure, and ends with the count
set -uo pipefail

passed=0
failed=0
failures=()
log_dir=${STEP_LOG_DIR:-${BUILD:-build}/ci}
mkdir -p "$log_dir"

for target in "$@"; do
  start=$(date +%s)
  if make --no-print-directory "$target" >"$log_dir/$target.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $target ($(( $(date +%s) - start )) s)"
  else
    failed=$((failed + 1))
    failures+=("$target")
    echo "FAIL $target ($(( $(date +%s) - start )) s)"
    tail -n 40 "$log_dir/$target.log"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
