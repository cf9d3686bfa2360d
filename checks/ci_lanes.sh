#!/bin/bash
# each argument is a lane: make targets that run in turn, and NAME=VALUE words that each of its make calls gets
set -uo pipefail

log_dir=${STEP_LOG_DIR:-${BUILD:-build}/ci}
mkdir -p "$log_dir"
verdicts=$log_dir/verdicts
: > "$verdicts"

run_lane() {
  local settings=() steps=() word target start verdict
  for word in $1; do
    if [[ $word == *=* ]]; then settings+=("$word"); else steps+=("$word"); fi
  done
  for target in "${steps[@]}"; do
    start=$(date +%s)
    if make --no-print-directory "${settings[@]}" "$target" > "$log_dir/$target.log" 2>&1; then
      verdict=PASS
    else
      verdict=FAIL
    fi
    echo "$verdict $target ($(( $(date +%s) - start )) s)" | tee -a "$verdicts"
  done
}

# a step runs once, in one lane
expected=()
for lane in "$@"; do
  for word in $lane; do
    [[ $word == *=* ]] || expected+=("$word")
  done
done
repeated=$(printf '%s\n' "${expected[@]}" | sort | uniq -d)
if [ -n "$repeated" ]; then
  echo "steps listed more than once:" $repeated
  exit 1
fi

# lanes
lane_pids=()
# a cancelled run stops every lane
trap 'kill "${lane_pids[@]}" 2>/dev/null; trap - INT TERM; kill 0' INT TERM
begin=$(date +%s)
for lane in "$@"; do
  echo "lane:" $lane
  run_lane "$lane" &
  lane_pids+=($!)
done
wait

# verdicts
passed=0
failed=0
for target in "${expected[@]}"; do
  verdict=$(awk -v target="$target" '$2 == target { print $1 }' "$verdicts")
  case $verdict in
    PASS) passed=$((passed + 1)) ;;
    FAIL)
      failed=$((failed + 1))
      echo "--- $target, last lines of $log_dir/$target.log"
      tail -n 40 "$log_dir/$target.log"
      ;;
    *)
      failed=$((failed + 1))
      echo "FAIL $target (no verdict)"
      ;;
  esac
done

echo "wall $(( $(date +%s) - begin )) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
