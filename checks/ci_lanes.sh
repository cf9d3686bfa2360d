#!/bin/bash
# each argument is a lane: make targets that run in turn, and NAME=VALUE words that each of its make calls gets.
# after=STEP holds the lane until STEP, a step of another lane, has its verdict; if STEP failed, the lane's steps fail
# without running, since each would build STEP's results again beside the lane that failed on them
set -uo pipefail

log_dir=${STEP_LOG_DIR:-${BUILD:-build}/ci}
mkdir -p "$log_dir"
verdicts=$log_dir/verdicts
: > "$verdicts"

run_lane() {
  local settings=() steps=() waits=() word target start verdict awaited
  for word in $1; do
    if [[ $word == after=* ]]; then
      waits+=("${word#after=}")
    elif [[ $word == *=* ]]; then
      settings+=("$word")
    else
      steps+=("$word")
    fi
  done
  for awaited in "${waits[@]}"; do
    until verdict=$(awk -v target="$awaited" '$2 == target { print $1 }' "$verdicts") && [ -n "$verdict" ]; do
      sleep 2
    done
    if [ "$verdict" != PASS ]; then
      for target in "${steps[@]}"; do
        echo "FAIL $target (not run: $awaited failed)" | tee -a "$verdicts"
      done
      return
    fi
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

# a step runs once, in one lane, and a lane waits only for a step that some lane runs
expected=()
awaited=()
for lane in "$@"; do
  for word in $lane; do
    if [[ $word == after=* ]]; then
      awaited+=("${word#after=}")
    elif [[ $word != *=* ]]; then
      expected+=("$word")
    fi
  done
done
repeated=$(printf '%s\n' "${expected[@]}" | sort | uniq -d)
if [ -n "$repeated" ]; then
  echo "steps listed more than once:" $repeated
  exit 1
fi
for step in "${awaited[@]}"; do
  if ! printf '%s\n' "${expected[@]}" | grep -qx -- "$step"; then
    echo "after=$step names a step that no lane runs"
    exit 1
  fi
done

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
      if [ -f "$log_dir/$target.log" ]; then
        echo "--- $target, last lines of $log_dir/$target.log"
        tail -n 40 "$log_dir/$target.log"
      else
        echo "--- $target did not run"
      fi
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
