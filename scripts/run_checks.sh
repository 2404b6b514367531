#!/usr/bin/env bash
# Runs the steps of make check in lanes side by side, each lane's steps in
# order, with a log for each step. Arguments: the log folder, then one
# quoted list of steps for each lane. The last line counts the steps.
set -u
log_dir=$1
shift
mkdir -p "$log_dir"
rm -f "$log_dir"/*.log "$log_dir"/*.status

run_lane() {
  local lane=$1
  shift
  local step start status
  for step in "$@"; do
    start=$(date +%s)
    make --no-print-directory "$step" > "$log_dir/$step.log" 2>&1
    status=$?

    # A program that a tool has only just written can still be open in a
    # child that another of its threads forked, and then fails to start
    # (ETXTBSY). Such a step runs once more, and its log keeps both runs.
    if [ $status -ne 0 ] && grep -q "Text file busy" "$log_dir/$step.log"; then
      echo "=== $step: a program could not start (Text file busy), run again (lane $lane)"
      mv "$log_dir/$step.log" "$log_dir/$step.first.log"
      make --no-print-directory "$step" > "$log_dir/$step.log" 2>&1
      status=$?
    fi
    echo "$step $status" >> "$log_dir/lane$lane.status"
    if [ $status -eq 0 ]; then
      echo "=== $step: passed in $(( $(date +%s) - start )) s (lane $lane)"
    else
      echo "=== $step: FAILED in $(( $(date +%s) - start )) s (lane $lane)"
    fi
  done
}

lane=0
pids=()
for steps in "$@"; do
  lane=$((lane + 1))
  run_lane $lane $steps &
  pids+=($!)
done
for pid in "${pids[@]}"; do
  wait "$pid"
done

# A lane that ended early leaves steps without a status, and they count as failed.
expected=0
for steps in "$@"; do
  for step in $steps; do
    expected=$((expected + 1))
  done
done
passed=$(cat "$log_dir"/lane*.status 2> /dev/null | awk '$2 == 0' | wc -l)
failed=$((expected - passed))
for step in $(cat "$log_dir"/lane*.status 2> /dev/null | awk '$2 != 0 {print $1}'); do
  echo "--- last lines of $step"
  tail -30 "$log_dir/$step.log"
done
echo "$passed passed, $failed failed"
test $failed -eq 0
